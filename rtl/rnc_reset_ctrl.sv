// ============================================================================
// rnc_reset_ctrl.sv : reset synchronizers and cross-domain resets
// ============================================================================

module rnc_reset_ctrl
  import rnc_pkg::*;
(
  input  logic                 core_clk,
  input  logic                 link_clk,
  input  logic                 core_rst_n,
  input  logic                 link_rst_n,
  input  logic                 test_mode,

  // core domain
  output logic                 core_reset_n,
  output logic                 core_logic_reset_n,
  output logic                 core_link_reset_n,
  output logic [NUM_BANKS-1:0] bank_reset_n,

  // link domain
  output logic                 link_reset_n,
  output logic                 link_core_reset_n,
  output logic                 link_fifo_reset_n
);

  logic                 link_core_reset_d_n;
  logic                 logic_reset_q;
  logic [NUM_BANKS-1:0] bank_reset_q;

  // own-domain synchronizers
  rnc_reset_sync u_core_sync (
    .clk       (core_clk),
    .rst_in_n  (core_rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_reset_n)
  );

  rnc_reset_sync u_link_sync (
    .clk       (link_clk),
    .rst_in_n  (link_rst_n),
    .test_mode (test_mode),
    .rst_out_n (link_reset_n)
  );

  // link reset into the core domain
  // Asserted at once, so the FIFO core sides stop before a reset pointer
  // can reach them through the Gray synchronizers.
  rnc_reset_sync u_core_link_sync (
    .clk       (core_clk),
    .rst_in_n  (link_rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_link_reset_n)
  );

  // core reset into the link domain
  rnc_sync #(
    .WIDTH (1)
  ) u_link_core_sync (
    .clk      (link_clk),
    .async_in (core_reset_n),
    .sync_out (link_core_reset_n)
  );

  always_ff @(posedge link_clk) begin
    link_core_reset_d_n <= link_core_reset_n;
  end

  // The link ports close at the first edge of a synchronized core reset and
  // the FIFO link sides reset from the next one, so a flit accepted at the
  // closing edge is still written. Both reopen together.
  assign link_fifo_reset_n = link_reset_n & (link_core_reset_n | link_core_reset_d_n);

  // registered core reset, one flop per bank and one for the top
  // Each copy is asserted with the synchronizer output, so the top and every
  // bank enter reset together at once, before any clock edge, and each is
  // released one edge after the synchronizer.
  always_ff @(posedge core_clk) begin
    logic_reset_q <= core_reset_n;
    bank_reset_q  <= {NUM_BANKS{core_reset_n}};
  end

  assign core_logic_reset_n = logic_reset_q & core_reset_n;
  assign bank_reset_n       = bank_reset_q & {NUM_BANKS{core_reset_n}};

endmodule
