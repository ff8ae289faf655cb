// ============================================================================
// rnc_sram_tag.sv : one tag way, 64 sets by 28 bits
// ============================================================================

module rnc_sram_tag (
  input  logic        clk,
  input  logic        clock_enable,
  input  logic        scan_en,
  input  logic        enable,
  input  logic        write,
  input  logic [5:0]  addr,
  input  logic [27:0] wdata,
  output logic [27:0] rdata
);

  logic gated_clk;

  // The macro charges its clock pin on every edge, enabled or not.
  rnc_clock_gate u_gate (
    .clk       (clk),
    .enable    (clock_enable),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  fakeram7_64x28 u_macro (
    .clk     (gated_clk),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
