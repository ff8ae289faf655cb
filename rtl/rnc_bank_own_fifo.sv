// ============================================================================
// rnc_bank_own_fifo.sv : own-slot pushes and mirror of the top queue
// ============================================================================

module rnc_bank_own_fifo
  import rnc_pkg::*;
#(
  parameter int PAYLOAD_W = 11
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // push sources, highest priority first
  input  logic                 sweep_request,
  input  logic [SET_W-1:0]     sweep_set,
  output logic                 sweep_accept,
  input  logic                 fill_request,
  output logic                 fill_accept,
  input  logic                 replay_request,
  input  logic [1:0]           replay_port,
  input  logic [PAYLOAD_W-1:0] replay_payload,
  output logic                 replay_accept,

  // top queue
  output logic                 own_req_valid,
  output logic [1:0]           own_req_kind,
  output logic [1:0]           own_req_port,
  input  logic                 grant,

  // oldest entry, executed in stage I of a granted slot
  output logic [1:0]           head_kind,
  output logic [PAYLOAD_W-1:0] head_payload,
  output logic                 empty
);

  localparam int DEPTH = 4;

  logic [1:0]           kind_q    [DEPTH];
  logic [PAYLOAD_W-1:0] payload_q [DEPTH];
  logic [1:0]           write_q;
  logic [1:0]           read_q;
  logic [2:0]           count_q;

  logic                 credit;
  logic                 push;
  logic [1:0]           push_kind;
  logic [1:0]           push_port;
  logic [PAYLOAD_W-1:0] push_payload;

  logic                 valid_q;
  logic [1:0]           req_kind_q;
  logic [1:0]           req_port_q;

  // credit and priority
  // The grant register returns its credit in the same cycle, so four credits
  // cover the full loop through the top queue at one push per cycle.
  assign credit        = (count_q != 3'(DEPTH)) | grant;
  assign sweep_accept  = credit & sweep_request;
  assign fill_accept   = credit & fill_request & ~sweep_request;
  assign replay_accept = credit & replay_request & ~sweep_request & ~fill_request;
  assign push          = sweep_accept | fill_accept | replay_accept;

  always_comb begin
    push_kind    = OWN_REPLAY;
    push_port    = replay_port;
    push_payload = replay_payload;
    if (sweep_request) begin
      push_kind    = OWN_SWEEP;
      push_port    = '0;
      push_payload = PAYLOAD_W'(sweep_set);
    end else if (fill_request) begin
      push_kind    = OWN_FILL;
      push_port    = '0;
      push_payload = '0;
    end
  end

  // mirror entries
  // The gate opens on the push itself, a few gates of credit and priority
  // behind the registers of this FIFO and of the push sources.
  logic entry_clk;

  rnc_clock_gate u_gate (
    .clk       (clk),
    .enable    (push),
    .scan_en   (scan_en),
    .gated_clk (entry_clk)
  );

  always_ff @(posedge entry_clk) begin
    kind_q[write_q]    <= push_kind;
    payload_q[write_q] <= push_payload;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_q <= '0;
      read_q  <= '0;
      count_q <= '0;
    end else begin
      if (push) begin
        write_q <= write_q + 1'b1;
      end
      if (grant) begin
        read_q <= read_q + 1'b1;
      end
      count_q <= count_q + 3'(push) - 3'(grant);
    end
  end

  assign head_kind    = kind_q[read_q];
  assign head_payload = payload_q[read_q];
  assign empty        = (count_q == '0);

  // push register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q    <= 1'b0;
      req_kind_q <= '0;
      req_port_q <= '0;
    end else begin
      valid_q    <= push;
      req_kind_q <= push ? push_kind : 2'd0;
      req_port_q <= push ? push_port : 2'd0;
    end
  end

  assign own_req_valid = valid_q;
  assign own_req_kind  = req_kind_q;
  assign own_req_port  = req_port_q;

  // checks
  // The top sees a push one edge after it is made and grants from the next
  // cycle, so the pushes of the last two edges cannot be granted yet.
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) grant |-> count_q > 3'(valid_q) + 3'($past(valid_q)))
    else $error("own_grant without a pushed own-slot request");
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) count_q <= 3'(DEPTH))
    else $error("own-slot mirror over four entries");

endmodule
