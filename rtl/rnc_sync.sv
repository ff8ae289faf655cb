// ============================================================================
// rnc_sync.sv : two-stage synchronizer for a static or Gray-coded bus
// ============================================================================

module rnc_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] async_in,
  output logic [WIDTH-1:0] sync_out
);

  logic [WIDTH-1:0] stage1_q;
  logic [WIDTH-1:0] stage2_q;

  // No reset: the source is reset, and two edges bring a valid value.
  always_ff @(posedge clk) begin
    stage1_q <= async_in;
    stage2_q <= stage1_q;
  end

  assign sync_out = stage2_q;

endmodule
