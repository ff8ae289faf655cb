// ============================================================================
// rnc_link_out.sv : outbound link port register
// ============================================================================

module rnc_link_out
  import rnc_pkg::*;
(
  input  logic              link_clk,
  input  logic              link_reset_n,
  input  logic              link_core_reset_n,
  input  logic              scan_en,

  // link port
  output logic              link_out_valid,
  input  logic              link_out_ready,
  output logic [FLIT_W-1:0] link_out_flit,

  // outbound FIFO read side
  input  logic              fifo_valid,
  input  logic [FLIT_W-1:0] fifo_data,
  output logic              fifo_pop
);

  logic              valid_q;
  logic              taken;
  logic              load;
  logic              flit_clk;
  logic [FLIT_W-1:0] flit_q;

  // valid from registers, dropped at once by the link reset and at the
  // edge at which the synchronized core reset shows
  assign link_out_valid = valid_q & link_reset_n & link_core_reset_n;
  assign taken          = link_out_valid & link_out_ready;

  // No new flit is loaded once a synchronized core reset has closed the port.
  assign load     = fifo_valid & (~valid_q | taken) & link_reset_n & link_core_reset_n;
  assign fifo_pop = load;

  always_ff @(posedge link_clk) begin
    if (!link_reset_n || !link_core_reset_n) begin
      valid_q <= 1'b0;
    end else if (load) begin
      valid_q <= 1'b1;
    end else if (taken) begin
      valid_q <= 1'b0;
    end
  end

  rnc_clock_gate u_gate (
    .clk       (link_clk),
    .enable    (load),
    .scan_en   (scan_en),
    .gated_clk (flit_clk)
  );

  always_ff @(posedge flit_clk) begin
    flit_q <= fifo_data;
  end

  assign link_out_flit = flit_q;

endmodule
