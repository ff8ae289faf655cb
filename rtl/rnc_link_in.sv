// ============================================================================
// rnc_link_in.sv : inbound link port and packet framer
// ============================================================================

module rnc_link_in
  import rnc_pkg::*;
(
  input  logic              link_clk,
  input  logic              link_reset_n,
  input  logic              link_core_reset_n,

  // link port
  input  logic              link_in_valid,
  output logic              link_in_ready,
  input  logic [FLIT_W-1:0] link_in_flit,

  // inbound FIFO write side
  input  logic              fifo_ready_next,
  output logic              fifo_push,
  output logic [FLIT_W:0]   fifo_data
);

  localparam logic [2:0] FILL_DATA_FLITS = 3'd4;

  logic       ready_q;
  logic [2:0] remaining_q;
  logic       first;

  // ready from registers, dropped at once by the link reset
  // The synchronized core reset closes the port at the edge at which it
  // shows, because the read pointer of a FIFO whose core side is being reset
  // can reach this side at that same edge.
  always_ff @(posedge link_clk) begin
    if (!link_reset_n || !link_core_reset_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= fifo_ready_next;
    end
  end

  assign link_in_ready = ready_q & link_reset_n & link_core_reset_n;
  assign fifo_push     = link_in_valid & link_in_ready;

  // framer
  // Cleared by the link reset alone, which also resets the router's end,
  // so packet boundaries survive a core reset.
  assign first = remaining_q == '0;

  always_ff @(posedge link_clk) begin
    if (!link_reset_n) begin
      remaining_q <= '0;
    end else if (fifo_push) begin
      if (!first) begin
        remaining_q <= remaining_q - 3'd1;
      end else if (link_in_flit[F_TYPE_HI:F_TYPE_LO] == FLIT_FILL) begin
        remaining_q <= FILL_DATA_FLITS;
      end
    end
  end

  assign fifo_data = {first, link_in_flit};

  // checks
  a_remaining_range : assert property (@(posedge link_clk) disable iff (!link_reset_n)
    remaining_q <= FILL_DATA_FLITS);

endmodule
