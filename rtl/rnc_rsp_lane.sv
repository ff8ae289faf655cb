// ============================================================================
// rnc_rsp_lane.sv : segment of a response lane, AND-OR of a few banks
// ============================================================================

// Kept as a module through synthesis, so that layout can place each segment
// beside the pins of the banks that it reads.
(* keep_hierarchy *)
module rnc_rsp_lane
  import rnc_pkg::*;
#(
  parameter int BANKS  = 1,
  parameter int CHAINS = 1
)
(
  input  logic [BANKS-1:0]              bank_valid,
  input  logic [BANKS-1:0]              bank_retry,
  input  logic [BANKS-1:0][NODE_W-1:0]  bank_node,
  input  logic [BANKS-1:0][WTAG_W-1:0]  bank_tag,
  input  logic [CHAINS-1:0]             chain_valid,
  input  logic [CHAINS-1:0]             chain_retry,
  input  logic [CHAINS-1:0][NODE_W-1:0] chain_node,
  input  logic [CHAINS-1:0][WTAG_W-1:0] chain_tag,
  output logic                          lane_valid,
  output logic                          lane_retry,
  output logic [NODE_W-1:0]             lane_node,
  output logic [WTAG_W-1:0]             lane_tag
);

  // Each bank drives the lane of its response's port only, and at most one
  // bank does so in a cycle, so no select is needed.
  always_comb begin
    lane_valid = 1'b0;
    lane_retry = 1'b0;
    lane_node  = '0;
    lane_tag   = '0;
    for (int c = 0; c < CHAINS; c++) begin
      lane_valid = lane_valid | chain_valid[c];
      lane_retry = lane_retry | chain_retry[c];
      lane_node  = lane_node | chain_node[c];
      lane_tag   = lane_tag | chain_tag[c];
    end
    for (int b = 0; b < BANKS; b++) begin
      lane_valid = lane_valid | bank_valid[b];
      lane_retry = lane_retry | (bank_valid[b] & bank_retry[b]);
      lane_node  = lane_node | ({NODE_W{bank_valid[b]}} & bank_node[b]);
      lane_tag   = lane_tag | ({WTAG_W{bank_valid[b]}} & bank_tag[b]);
    end
  end

endmodule
