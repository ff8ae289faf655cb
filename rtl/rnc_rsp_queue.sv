// ============================================================================
// rnc_rsp_queue.sv : per-port response queue and walker response
// ============================================================================

module rnc_rsp_queue
  import rnc_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              reset_gate_n,
  input  logic              scan_en,

  // write at E5
  input  logic              write_slot,
  input  logic              push,
  input  logic [NODE_W-1:0] push_node,
  input  logic [WTAG_W-1:0] push_tag,

  // walker response
  output logic              rsp_valid,
  input  logic              rsp_ready,
  output logic [NODE_W-1:0] rsp_node,
  output logic [WTAG_W-1:0] rsp_tag,
  output logic              rsp_pop
);

  // The head is a register of its own that drives the walker pins, and the
  // other five entries wait in a circular store behind it.
  localparam int         STORE      = 5;
  localparam logic [2:0] STORE_FULL = 3'(STORE);

  logic                          head_valid_q;
  logic                          head_clk;
  logic [NODE_W-1:0]             head_node_q;
  logic [WTAG_W-1:0]             head_tag_q;
  logic                          store_push;
  logic                          store_pop;
  logic [STORE-1:0]              write_q;
  logic [STORE-1:0]              read_q;
  logic [2:0]                    count_q;
  logic                          store_valid_q;
  logic [2:0]                    count_next;
  logic [STORE-1:0]              entry_clk;
  logic [STORE-1:0][NODE_W-1:0]  entry_node;
  logic [STORE-1:0][WTAG_W-1:0]  entry_tag;
  logic [NODE_W-1:0]             store_node;
  logic [WTAG_W-1:0]             store_tag;

  // handshake
  assign rsp_valid = head_valid_q & reset_gate_n;
  assign rsp_pop   = rsp_valid & rsp_ready;

  // A push goes to the head when the head is empty or leaves with nothing
  // behind it, and to the store otherwise.
  assign store_push = push & head_valid_q & (~rsp_pop | store_valid_q);
  assign store_pop  = rsp_pop & store_valid_q;
  assign count_next = count_q + {2'b00, store_push} - {2'b00, store_pop};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid_q  <= 1'b0;
      write_q       <= STORE'(1);
      read_q        <= STORE'(1);
      count_q       <= '0;
      store_valid_q <= 1'b0;
    end else begin
      head_valid_q <= (head_valid_q & (~rsp_pop | store_valid_q)) | push;
      if (store_push) begin
        write_q <= {write_q[STORE-2:0], write_q[STORE-1]};
      end
      if (store_pop) begin
        read_q <= {read_q[STORE-2:0], read_q[STORE-1]};
      end
      count_q       <= count_next;
      store_valid_q <= count_next != '0;
    end
  end

  // --------------------------------------------------------------------------
  // Store
  // --------------------------------------------------------------------------

  // The tail entry is written in every slot that may return a node, before
  // the lane shows whether it did, to keep the late lane valid off the clock
  // gates. Only a store push advances the tail.
  for (genvar i = 0; i < STORE; i++) begin : g_entry
    logic [NODE_W-1:0] node_q;
    logic [WTAG_W-1:0] tag_q;

    rnc_clock_gate u_gate (
      .clk       (clk),
      .enable    (write_slot & write_q[i]),
      .scan_en   (scan_en),
      .gated_clk (entry_clk[i])
    );

    always_ff @(posedge entry_clk[i]) begin
      node_q <= push_node;
      tag_q  <= push_tag;
    end

    assign entry_node[i] = node_q;
    assign entry_tag[i]  = tag_q;
  end

  always_comb begin
    store_node = '0;
    store_tag  = '0;
    for (int i = 0; i < STORE; i++) begin
      store_node = store_node | ({NODE_W{read_q[i]}} & entry_node[i]);
      store_tag  = store_tag | ({WTAG_W{read_q[i]}} & entry_tag[i]);
    end
  end

  // --------------------------------------------------------------------------
  // Head
  // --------------------------------------------------------------------------

  // Clocked on a pop, or in a slot while the head is empty. The store is
  // never occupied while the head is empty, so its flag alone picks the
  // source.
  rnc_clock_gate u_head_gate (
    .clk       (clk),
    .enable    (rsp_pop | (write_slot & ~head_valid_q)),
    .scan_en   (scan_en),
    .gated_clk (head_clk)
  );

  always_ff @(posedge head_clk) begin
    if (store_valid_q) begin
      head_node_q <= store_node;
      head_tag_q  <= store_tag;
    end else begin
      head_node_q <= push_node;
      head_tag_q  <= push_tag;
    end
  end

  assign rsp_node = head_node_q;
  assign rsp_tag  = head_tag_q;

  // checks
  a_no_overflow : assert property (@(posedge clk) disable iff (!rst_n)
    store_push |-> (write_slot && count_q != STORE_FULL));

  a_head_push_in_slot : assert property (@(posedge clk) disable iff (!rst_n)
    push |-> write_slot);

  a_store_behind_head : assert property (@(posedge clk) disable iff (!rst_n)
    store_valid_q |-> head_valid_q);

  a_tail_free : assert property (@(posedge clk) disable iff (!rst_n)
    write_slot |-> count_q != STORE_FULL);

  a_no_response_in_reset : assert property (@(posedge clk)
    (rsp_valid && rsp_ready) |-> (reset_gate_n && rst_n));

endmodule
