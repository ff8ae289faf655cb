// ============================================================================
// withdrawn_bad.v : netlist that still holds a withdrawn SRAM
// ============================================================================

module withdrawn_bad (
  input  wire        clk,
  input  wire [7:0]  addr,
  input  wire [31:0] wdata,
  output wire [31:0] rdata
);

  fakeram7_256x32 u_old (
    .clk     (clk),
    .ce_in   (1'b1),
    .we_in   (1'b0),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
