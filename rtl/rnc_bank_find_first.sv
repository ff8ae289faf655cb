// ============================================================================
// rnc_bank_find_first.sv : lowest set bit, balanced tree
// ============================================================================

module rnc_bank_find_first #(
  parameter  int WIDTH   = 16,
  localparam int INDEX_W = (WIDTH > 1) ? $clog2(WIDTH) : 1
) (
  input  logic [WIDTH-1:0]   request,
  output logic               found,
  output logic [INDEX_W-1:0] index
);

  localparam int SPAN = 1 << INDEX_W;

  // Heap order: node n has children 2n and 2n+1, leaves start at SPAN.
  logic [SPAN-1:0]    padded;
  logic               node_found [1:2*SPAN-1];
  logic [INDEX_W-1:0] node_index [1:2*SPAN-1];

  assign padded = SPAN'(request);

  always_comb begin
    for (int leaf = 0; leaf < SPAN; leaf++) begin
      node_found[SPAN + leaf] = padded[leaf];
      node_index[SPAN + leaf] = INDEX_W'(leaf);
    end

    for (int node = SPAN - 1; node >= 1; node--) begin
      node_found[node] = node_found[2*node] | node_found[2*node + 1];
      node_index[node] = node_found[2*node] ? node_index[2*node] : node_index[2*node + 1];
    end
  end

  assign found = node_found[1];
  assign index = node_index[1];

endmodule
