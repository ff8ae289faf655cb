// ============================================================================
// fakeram7_64x28.v : simulation model of the 64x28 SRAM macro
// ============================================================================

module fakeram7_64x28 (
  output reg  [27:0] rd_out,
  input  wire [5:0]  addr_in,
  input  wire        we_in,
  input  wire [27:0] wd_in,
  input  wire        clk,
  input  wire        ce_in
);

  reg [27:0] mem [0:63];

  // Read data is registered and holds until the next read.
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in)
        mem[addr_in] <= wd_in;
      else
        rd_out <= mem[addr_in];
    end
  end

endmodule
