// ============================================================================
// rnc_retry_queue.sv : per-port queue of retried walks
// ============================================================================

module rnc_retry_queue
  import rnc_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // write at E5
  input  logic                 write_slot,
  input  logic                 push,
  input  logic [PTR_W-1:0]     push_ptr,
  input  logic [WTAG_W-1:0]    push_tag,
  input  logic [NUM_BANKS-1:0] push_bank,

  // queue head
  output logic                 head_valid,
  output logic                 head_select,
  output logic [PTR_W-1:0]     head_ptr,
  output logic [WTAG_W-1:0]    head_tag,
  output logic [NUM_BANKS-1:0] head_bank,
  input  logic                 head_pop
);

  localparam int ENTRIES = 6;

  logic [ENTRIES-1:0]                occupied_q;
  logic                              select_q;
  logic [ENTRIES-1:0]                occupied_pop;
  logic [ENTRIES-1:0]                occupied_next;
  logic [ENTRIES-1:0]                write_select;
  logic [ENTRIES-1:0]                first_free;
  logic [ENTRIES-2:0]                shift;
  logic [ENTRIES-1:0]                enable;
  logic [ENTRIES-1:0]                write;
  logic [ENTRIES-1:0]                entry_clk;
  logic [ENTRIES-1:0][PTR_W-1:0]     entry_ptr;
  logic [ENTRIES-1:0][WTAG_W-1:0]    entry_tag;
  logic [ENTRIES-1:0][NUM_BANKS-1:0] entry_bank;

  // occupancy, head in entry 0
  assign occupied_pop = head_pop ? {1'b0, occupied_q[ENTRIES-1:1]} : occupied_q;

  always_comb begin
    write_select[0] = ~occupied_pop[0];
    for (int i = 1; i < ENTRIES; i++) begin
      write_select[i] = occupied_pop[i-1] & ~occupied_pop[i];
    end
  end

  assign occupied_next = occupied_pop | ({ENTRIES{push}} & write_select);

  // A copy of the head flag selects the candidate's data in the port, so
  // that its fan-out of 60 mux selects stays off the arbiter's input.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      occupied_q <= '0;
      select_q   <= 1'b0;
    end else begin
      occupied_q <= occupied_next;
      select_q   <= occupied_next[0];
    end
  end

  // entry loads
  // The free entry is written in every slot that may retry, before the lane
  // shows whether it did, and only push marks it occupied. The clock gates
  // see the occupancy and the slot but not the grant, which arrives late
  // from the arbiter, so an entry that is clocked without a change holds
  // through its mux.
  always_comb begin
    first_free[0] = ~occupied_q[0];
    for (int i = 1; i < ENTRIES; i++) begin
      first_free[i] = occupied_q[i-1] & ~occupied_q[i];
    end
  end

  always_comb begin
    for (int i = 0; i < ENTRIES - 1; i++) begin
      shift[i]  = head_pop & occupied_q[i+1];
      enable[i] = occupied_q[i+1] | (write_slot & (first_free[i] | first_free[i+1]));
    end
    enable[ENTRIES-1] = write_slot & (first_free[ENTRIES-1] | occupied_q[ENTRIES-1]);
  end

  assign write = {ENTRIES{write_slot}} & write_select;

  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    logic [PTR_W-1:0]     ptr_q;
    logic [WTAG_W-1:0]    tag_q;
    logic [NUM_BANKS-1:0] bank_q;

    rnc_clock_gate u_gate (
      .clk       (clk),
      .enable    (enable[i]),
      .scan_en   (scan_en),
      .gated_clk (entry_clk[i])
    );

    if (i < ENTRIES - 1) begin : g_shift
      always_ff @(posedge entry_clk[i]) begin
        if (write[i]) begin
          ptr_q  <= push_ptr;
          tag_q  <= push_tag;
          bank_q <= push_bank;
        end else if (shift[i]) begin
          ptr_q  <= entry_ptr[i+1];
          tag_q  <= entry_tag[i+1];
          bank_q <= entry_bank[i+1];
        end
      end
    end else begin : g_last
      always_ff @(posedge entry_clk[i]) begin
        if (write[i]) begin
          ptr_q  <= push_ptr;
          tag_q  <= push_tag;
          bank_q <= push_bank;
        end
      end
    end

    assign entry_ptr[i]  = ptr_q;
    assign entry_tag[i]  = tag_q;
    assign entry_bank[i] = bank_q;
  end

  // head
  assign head_valid  = occupied_q[0];
  assign head_select = select_q;
  assign head_ptr    = entry_ptr[0];
  assign head_tag    = entry_tag[0];
  assign head_bank   = entry_bank[0];

  // checks
  a_no_overflow : assert property (@(posedge clk) disable iff (!rst_n)
    push |-> (write_slot && write_select != '0));

  a_select_copy : assert property (@(posedge clk) disable iff (!rst_n)
    select_q == occupied_q[0]);

  a_pop_valid : assert property (@(posedge clk) disable iff (!rst_n)
    head_pop |-> occupied_q[0]);

endmodule
