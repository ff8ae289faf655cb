// ============================================================================
// miter.sv : own-slot FIFO against its mutant, outputs compared
// ============================================================================

module miter #(
  parameter bit FILL_BESIDE_SWEEP = 1'b0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        sweep_request,
  input  logic [5:0]  sweep_set,
  input  logic        fill_request_in,
  input  logic        replay_request,
  input  logic [1:0]  replay_port,
  input  logic [11:0] replay_payload,
  input  logic        grant
);

  // push sources
  // A sweep asks only while no miss-table entry is in use and a fill write
  // only for a kept fill, whose entry is in use, so the bank never raises
  // both. The parameter lets both ask at once, for the run that must fail.
  logic fill_request;

  assign fill_request = FILL_BESIDE_SWEEP ? fill_request_in : (fill_request_in & ~sweep_request);

  // design and mutant
  logic        sweep_accept  [2];
  logic        fill_accept   [2];
  logic        replay_accept [2];
  logic        own_req_valid [2];
  logic [1:0]  own_req_kind  [2];
  logic [1:0]  own_req_port  [2];
  logic [1:0]  head_kind     [2];
  logic [11:0] head_payload  [2];
  logic        empty         [2];

  rnc_bank_own_fifo u_design (
    .clk (clk), .rst_n (rst_n), .scan_en (1'b0),
    .sweep_request (sweep_request), .sweep_set (sweep_set), .sweep_accept (sweep_accept[0]),
    .fill_request (fill_request), .fill_accept (fill_accept[0]),
    .replay_request (replay_request), .replay_port (replay_port), .replay_payload (replay_payload),
    .replay_accept (replay_accept[0]),
    .own_req_valid (own_req_valid[0]), .own_req_kind (own_req_kind[0]), .own_req_port (own_req_port[0]),
    .grant (grant),
    .head_kind (head_kind[0]), .head_payload (head_payload[0]), .empty (empty[0])
  );

  rnc_bank_own_fifo_mutant u_mutant (
    .clk (clk), .rst_n (rst_n), .scan_en (1'b0),
    .sweep_request (sweep_request), .sweep_set (sweep_set), .sweep_accept (sweep_accept[1]),
    .fill_request (fill_request), .fill_accept (fill_accept[1]),
    .replay_request (replay_request), .replay_port (replay_port), .replay_payload (replay_payload),
    .replay_accept (replay_accept[1]),
    .own_req_valid (own_req_valid[1]), .own_req_kind (own_req_kind[1]), .own_req_port (own_req_port[1]),
    .grant (grant),
    .head_kind (head_kind[1]), .head_payload (head_payload[1]), .empty (empty[1])
  );

  // every output in every cycle
  always_comb begin
    assert (sweep_accept[0] == sweep_accept[1]);
    assert (fill_accept[0] == fill_accept[1]);
    assert (replay_accept[0] == replay_accept[1]);
    assert (own_req_valid[0] == own_req_valid[1]);
    assert (own_req_kind[0] == own_req_kind[1]);
    assert (own_req_port[0] == own_req_port[1]);
    assert (head_kind[0] == head_kind[1]);
    assert (head_payload[0] == head_payload[1]);
    assert (empty[0] == empty[1]);
  end

endmodule
