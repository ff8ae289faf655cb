// ============================================================================
// rnc_miss_arbiter.sv : request and acknowledge flits to the link
// ============================================================================

module rnc_miss_arbiter
  import rnc_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,

  // bank miss requests
  input  logic [NUM_BANKS-1:0]              miss_valid,
  output logic [NUM_BANKS-1:0]              miss_ready,
  input  logic [NUM_BANKS-1:0][MT_W-1:0]    miss_index,
  input  logic [NUM_BANKS-1:0][GEN_W-1:0]   miss_gen,
  input  logic [NUM_BANKS-1:0][PTR_W-1:0]   miss_ptr,

  // invalidate acknowledge
  input  logic                              ack_valid,
  input  logic [7:0]                        ack_token,
  output logic                              ack_taken,

  // register 0
  input  logic [CHIP_W-1:0]                 chip_id,
  input  logic [EPOCH_W-1:0]                epoch,

  // outbound FIFO write side
  input  logic                              fifo_ready_next,
  output logic                              fifo_push,
  output logic [FLIT_W-1:0]                 fifo_data
);

  localparam int SOURCES = NUM_BANKS + 1;
  localparam int ACK     = NUM_BANKS;

  logic [SOURCES-1:0]             source_valid;
  logic [SOURCES-1:0]             request;
  logic [SOURCES-1:0]             masked;
  logic [SOURCES-1:0]             pick;
  logic [SOURCES-1:0]             grant_q;
  logic [SOURCES-1:0]             round_robin_q;
  logic [SOURCES-1:0]             round_robin_next;
  logic                           passed;
  logic [SOURCES-1:0][FLIT_W-1:0] source_flit;

  function automatic logic [SOURCES-1:0] first_source(input logic [SOURCES-1:0] candidates);
    logic [SOURCES-1:0] first;
    logic               seen;
    seen = 1'b0;
    for (int i = 0; i < SOURCES; i++) begin
      first[i] = candidates[i] & ~seen;
      seen     = seen | candidates[i];
    end
    return first;
  endfunction

  // --------------------------------------------------------------------------
  // Grant
  // --------------------------------------------------------------------------

  // The grant is registered, so the ready seen by a far bank comes from a
  // flop. A granted source holds its valid until the transfer, which takes
  // place in the cycle after the pick. The source granted in this cycle
  // stays out of the next pick, and a pick is made only if the FIFO keeps a
  // free entry for it.
  assign source_valid = {ack_valid, miss_valid};
  assign request      = source_valid & ~grant_q;
  assign masked       = request & round_robin_q;
  assign pick         = (masked != '0) ? first_source(masked) : first_source(request);

  always_comb begin
    passed = 1'b0;
    for (int i = 0; i < SOURCES; i++) begin
      round_robin_next[i] = passed;
      passed              = passed | pick[i];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_q       <= '0;
      round_robin_q <= '0;
    end else begin
      grant_q <= pick & {SOURCES{fifo_ready_next}};
      if (pick != '0 && fifo_ready_next) begin
        round_robin_q <= round_robin_next;
      end
    end
  end

  assign miss_ready = grant_q[NUM_BANKS-1:0] & {NUM_BANKS{rst_n}};
  assign ack_taken  = grant_q[ACK] & ack_valid;
  assign fifo_push  = (grant_q & source_valid) != '0;

  // --------------------------------------------------------------------------
  // Flits
  // --------------------------------------------------------------------------

  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      source_flit[b] = {FLIT_REQUEST, chip_id, epoch, 3'(b), miss_index[b], miss_gen[b], 4'b0000, miss_ptr[b]};
    end
    source_flit[ACK] = {FLIT_CONFIG, REG_INVALIDATE, 42'd0, ack_token, chip_id};
  end

  always_comb begin
    fifo_data = '0;
    for (int i = 0; i < SOURCES; i++) begin
      fifo_data = fifo_data | ({FLIT_W{grant_q[i]}} & source_flit[i]);
    end
  end

  // checks
  a_one_grant : assert property (@(posedge clk) disable iff (!rst_n)
    $onehot0(grant_q));

  a_granted_holds : assert property (@(posedge clk) disable iff (!rst_n)
    grant_q != '0 |-> (grant_q & source_valid) != '0);

endmodule
