// ============================================================================
// check.sv : the release of the core reset synchronizer reaches no
//            partition reset in the cycle that it is launched
// ============================================================================
//
// The top's timing constraints cut the paths from the core reset
// synchronizer's second stage to the partitions' core_rst_n pins. Each
// partition's reset is the AND of its own register copy and the
// synchronizer's output. The synchronizer's output changes at a clock edge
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

  logic                 past_valid = 1'b0;
  logic                 past_rst_n;
  logic                 past_core_reset_n;
  logic [NUM_BANKS-1:0] past_bank_reset_n;

  always @(posedge clk) begin
    past_valid        <= 1'b1;
    past_rst_n        <= core_rst_n;
    past_core_reset_n <= core_reset_n;
    past_bank_reset_n <= bank_reset_n;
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
    end
  end
endmodule
