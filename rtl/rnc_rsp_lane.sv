// ============================================================================
// rnc_rsp_lane.sv : AND-OR response lane of one port
// ============================================================================

module rnc_rsp_lane
  import rnc_pkg::*;
(
  input  logic [NUM_BANKS-1:0]             bank_valid,
  input  logic [NUM_BANKS-1:0]             bank_retry,
  input  logic [NUM_BANKS-1:0][NODE_W-1:0] bank_node,
  input  logic [NUM_BANKS-1:0][WTAG_W-1:0] bank_tag,
  output logic                             lane_valid,
  output logic                             lane_retry,
  output logic [NODE_W-1:0]                lane_node,
  output logic [WTAG_W-1:0]                lane_tag
);

  // Each bank drives the lane of its response's port only, and at most one
  // bank does so in a cycle, so no select is needed.
  always_comb begin
    lane_retry = 1'b0;
    lane_node  = '0;
    lane_tag   = '0;
    for (int b = 0; b < NUM_BANKS; b++) begin
      lane_retry = lane_retry | (bank_valid[b] & bank_retry[b]);
      lane_node  = lane_node | ({NODE_W{bank_valid[b]}} & bank_node[b]);
      lane_tag   = lane_tag | ({WTAG_W{bank_valid[b]}} & bank_tag[b]);
    end
  end

  assign lane_valid = bank_valid != '0;

endmodule
