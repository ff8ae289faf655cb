// ============================================================================
// rnc_rsp_lane.sv : segment of a response lane, AND-OR of a few banks
// ============================================================================

// Kept as a module through synthesis, so that layout can place each segment
// and its select registers beside the pins of the banks that it reads.
(* keep_hierarchy *)
module rnc_rsp_lane
  import rnc_pkg::*;
#(
  parameter int BANKS  = 1,
  parameter int CHAINS = 1
)
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic [BANKS-1:0]              select_next,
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

  logic [BANKS-1:0] select_q;

  // scheduled bank, loaded one edge ahead of its slot
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_q <= '0;
    end else begin
      select_q <= select_next;
    end
  end

  // Node and tag are taken from the bank that the slot was scheduled on, so
  // the late port valid drives only the valid and retry gates. A bank holds
  // its node and tag at zero outside a response, so a merged miss still
  // leaves the lane at zero.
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
      lane_node  = lane_node | ({NODE_W{select_q[b]}} & bank_node[b]);
      lane_tag   = lane_tag | ({WTAG_W{select_q[b]}} & bank_tag[b]);
    end
  end

  // checks
  a_valid_scheduled : assert property (@(posedge clk) disable iff (!rst_n)
    (bank_valid & ~select_q) == '0);

  a_one_select : assert property (@(posedge clk) disable iff (!rst_n)
    $onehot0(select_q));

endmodule
