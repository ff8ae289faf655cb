// ============================================================================
// check.sv : the release of the core reset synchronizer reaches no
//            partition pin in the cycle that it is launched
// ============================================================================
//
// The top's timing constraints cut the paths from the core reset
// synchronizer's second stage to the partitions' core_rst_n and miss_ready
// pins. Each partition's reset is the AND of its own register copy and the
// synchronizer's output; miss_ready is gated by the link side's reset, which
// takes the top's registered copy the same way. The synchronizer's output changes at a clock edge
// only when it is released (its assertion comes through the asynchronous
// clear, which the reset port's bound covers), and at that edge every copy
// still holds the old, asserted value. So a release launched at the second
// stage cannot change any partition reset within the cycle: the copies
// release them one edge later, on the paths that stay timed.
//
// Functional mode: test_mode is low. Both clocks are one clock here, since
// only the core domain's logic is asked about.

module check (
  input logic clk,
  input logic core_rst_n,
  input logic link_rst_n
);
  import rnc_pkg::*;

  logic                 core_reset_n;
  logic                 core_logic_reset_n;
  logic                 core_link_reset_n;
  logic [NUM_BANKS-1:0] bank_reset_n;
  logic                 link_reset_n;
  logic                 link_core_reset_n;
  logic                 link_fifo_reset_n;

  rnc_reset_ctrl dut (
    .core_clk           (clk),
    .link_clk           (clk),
    .core_rst_n         (core_rst_n),
    .link_rst_n         (link_rst_n),
    .test_mode          (1'b0),
    .core_reset_n       (core_reset_n),
    .core_logic_reset_n (core_logic_reset_n),
    .core_link_reset_n  (core_link_reset_n),
    .bank_reset_n       (bank_reset_n),
    .link_reset_n       (link_reset_n),
    .link_core_reset_n  (link_core_reset_n),
    .link_fifo_reset_n  (link_fifo_reset_n)
  );

  // The miss arbiter, with every other input free. It takes the reset of
  // the link side, as in the top.
  logic link_side_reset_n;
  assign link_side_reset_n = core_logic_reset_n & core_link_reset_n;

  logic [NUM_BANKS-1:0]            miss_valid;
  logic [NUM_BANKS-1:0]            miss_ready;
  logic [NUM_BANKS-1:0][MT_W-1:0]  miss_index;
  logic [NUM_BANKS-1:0][GEN_W-1:0] miss_gen;
  logic [NUM_BANKS-1:0][PTR_W-1:0] miss_ptr;
  logic                            ack_valid;
  logic [7:0]                      ack_token;
  logic                            ack_taken;
  logic [CHIP_W-1:0]               chip_id;
  logic [EPOCH_W-1:0]              epoch;
  logic                            fifo_ready_next;
  logic                            out_push;
  logic [FLIT_W-1:0]               out_data;

  rnc_miss_arbiter u_miss_arbiter (
    .clk             (clk),
    .rst_n           (link_side_reset_n),
    .miss_valid      (miss_valid),
    .miss_ready      (miss_ready),
    .miss_index      (miss_index),
    .miss_gen        (miss_gen),
    .miss_ptr        (miss_ptr),
    .ack_valid       (ack_valid),
    .ack_token       (ack_token),
    .ack_taken       (ack_taken),
    .chip_id         (chip_id),
    .epoch           (epoch),
    .fifo_ready_next (fifo_ready_next),
    .fifo_push       (out_push),
    .fifo_data       (out_data)
  );

  logic                 past_valid = 1'b0;
  logic                 past_rst_n;
  logic                 past_core_reset_n;
  logic [NUM_BANKS-1:0] past_bank_reset_n;
  logic [NUM_BANKS-1:0] past_miss_ready;
  logic                 past_logic_reset_n;

  always @(posedge clk) begin
    past_valid        <= 1'b1;
    past_rst_n        <= core_rst_n;
    past_core_reset_n <= core_reset_n;
    past_bank_reset_n <= bank_reset_n;
    past_miss_ready   <= miss_ready;
    past_logic_reset_n <= core_logic_reset_n;
  end

  // The block is reset after power-up, as the specification requires: the
  // core reset is asserted in the first cycle.
  always @(*) begin
    if (!past_valid) begin
      assume (!core_rst_n);
    end
  end

  // A change of the synchronizer's output at an edge with the reset port
  // high before and after it: it is a release, every copy still holds
  // reset, and no partition reset changes.
  always @(posedge clk) begin
    if (past_valid && past_rst_n && core_rst_n && core_reset_n != past_core_reset_n) begin
      a_release_only   : assert (core_reset_n);
      a_copies_held    : assert (dut.bank_reset_q == '0);
      a_banks_unchanged: assert (bank_reset_n == past_bank_reset_n);
      a_logic_held     : assert (dut.logic_reset_q == 1'b0);
      a_logic_unchanged: assert (core_logic_reset_n == past_logic_reset_n);
      a_miss_unchanged : assert (miss_ready == past_miss_ready);
    end
  end
endmodule
