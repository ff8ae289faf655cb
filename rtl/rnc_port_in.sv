// ============================================================================
// rnc_port_in.sv : walker request port with two-entry queue
// ============================================================================

module rnc_port_in
  import rnc_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 reset_gate_n,
  input  logic                 scan_en,
  input  logic                 ports_open,

  // walker request
  input  logic                 req_valid,
  output logic                 req_ready,
  input  logic [PTR_W-1:0]     req_ptr,
  input  logic [WTAG_W-1:0]    req_tag,

  // queue head
  output logic                 head_valid,
  output logic [PTR_W-1:0]     head_ptr,
  output logic [WTAG_W-1:0]    head_tag,
  output logic [NUM_BANKS-1:0] head_bank,
  input  logic                 head_pop
);

  localparam int ENTRIES = 2;

  logic [ENTRIES-1:0]                occupied_q;
  logic [ENTRIES-1:0]                occupied_pop;
  logic [ENTRIES-1:0]                occupied_next;
  logic [ENTRIES-1:0]                write_select;
  logic [ENTRIES-1:0]                load;
  logic [ENTRIES-1:0]                entry_clk;
  logic                              ready_q;
  logic                              push;
  logic [NUM_BANKS-1:0]              new_bank;
  logic [PTR_W-1:0]                  first_ptr_q;
  logic [WTAG_W-1:0]                 first_tag_q;
  logic [NUM_BANKS-1:0]              first_bank_q;
  logic [PTR_W-1:0]                  second_ptr_q;
  logic [WTAG_W-1:0]                 second_tag_q;
  logic [NUM_BANKS-1:0]              second_bank_q;

  // handshake
  assign req_ready = ready_q & reset_gate_n;
  assign push      = req_valid & req_ready;

  // bank hash ahead of the port register
  assign new_bank = NUM_BANKS'(1) << bank_of(req_ptr);

  // occupancy, head in entry 0
  assign occupied_pop     = head_pop ? {1'b0, occupied_q[ENTRIES-1:1]} : occupied_q;
  assign write_select[0]  = ~occupied_pop[0];
  assign write_select[1]  = occupied_pop[0] & ~occupied_pop[1];
  assign occupied_next    = occupied_pop | ({ENTRIES{push}} & write_select);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      occupied_q <= '0;
      ready_q    <= 1'b0;
    end else begin
      occupied_q <= occupied_next;
      ready_q    <= ports_open & ~occupied_next[ENTRIES-1];
    end
  end

  // entries
  // The clock gates see only the push and the occupancy, not the grant,
  // which arrives late from the arbiter; entry 0 holds through its mux when
  // it is clocked without a change.
  assign load[0] = push | occupied_q[1];
  assign load[1] = push;

  for (genvar i = 0; i < ENTRIES; i++) begin : g_gate
    rnc_clock_gate u_gate (
      .clk       (clk),
      .enable    (load[i]),
      .scan_en   (scan_en),
      .gated_clk (entry_clk[i])
    );
  end

  always_ff @(posedge entry_clk[0]) begin
    if (head_pop && occupied_q[1]) begin
      first_ptr_q  <= second_ptr_q;
      first_tag_q  <= second_tag_q;
      first_bank_q <= second_bank_q;
    end else if (push && write_select[0]) begin
      first_ptr_q  <= req_ptr;
      first_tag_q  <= req_tag;
      first_bank_q <= new_bank;
    end
  end

  always_ff @(posedge entry_clk[1]) begin
    second_ptr_q  <= req_ptr;
    second_tag_q  <= req_tag;
    second_bank_q <= new_bank;
  end

  // head
  assign head_valid = occupied_q[0];
  assign head_ptr   = first_ptr_q;
  assign head_tag   = first_tag_q;
  assign head_bank  = first_bank_q;

  // checks
  a_no_overflow : assert property (@(posedge clk) disable iff (!rst_n)
    push |-> write_select != '0);

  a_pop_valid : assert property (@(posedge clk) disable iff (!rst_n)
    head_pop |-> occupied_q[0]);

  a_no_accept_in_reset : assert property (@(posedge clk)
    (req_valid && req_ready) |-> (reset_gate_n && rst_n));

endmodule
