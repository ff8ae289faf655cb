// ============================================================================
// rnc_bank_fill.sv : single fill buffer and its acceptance check
// ============================================================================

module rnc_bank_fill
  import rnc_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  // fill port
  input  logic              fill_valid,
  output logic              fill_ready,
  input  logic [MT_W-1:0]   fill_index,
  input  logic [GEN_W-1:0]  fill_gen,
  input  logic [PTR_W-1:0]  fill_ptr,
  input  logic [NODE_W-1:0] fill_node,

  // check against the miss table: compare, then keep or drop
  input  logic              check_match,
  output logic              keep,
  input  logic [1:0]        check_way,

  // fill-write slot
  output logic              push_request,
  input  logic              push_accept,
  input  logic              written,

  // buffer contents
  output logic [MT_W-1:0]   buffer_index,
  output logic [GEN_W-1:0]  buffer_gen,
  output logic [PTR_W-1:0]  buffer_ptr,
  output logic [NODE_W-1:0] buffer_node,
  output logic [1:0]        buffer_way,

  output logic              busy
);

  logic              ready_q;
  logic              full_q;
  logic              checked_q;
  logic              match_q;
  logic              kept_q;
  logic              pushed_q;
  logic              accept;
  logic              compare;
  logic              decide;
  logic              drop;
  logic              full_d;
  logic              buffer_clk;

  logic [MT_W-1:0]   index_q;
  logic [GEN_W-1:0]  gen_q;
  logic [PTR_W-1:0]  ptr_q;
  logic [NODE_W-1:0] node_q;
  logic [1:0]        way_q;

  assign accept  = fill_valid & ready_q;
  assign compare = full_q & ~checked_q;
  assign decide  = checked_q & ~kept_q;
  assign keep    = decide & match_q;
  assign drop    = decide & ~match_q;

  // buffer
  rnc_clock_gate u_gate (
    .clk       (clk),
    .enable    (accept),
    .scan_en   (scan_en),
    .gated_clk (buffer_clk)
  );

  always_ff @(posedge buffer_clk) begin
    index_q <= fill_index;
    gen_q   <= fill_gen;
    ptr_q   <= fill_ptr;
    node_q  <= fill_node;
  end

  always_ff @(posedge clk) begin
    if (compare) begin
      match_q <= check_match;
    end
    if (keep) begin
      way_q <= check_way;
    end
  end

  // control
  // The compare is registered before the entry is updated, so a fill that
  // fails it is dropped two cycles after its transfer. Only this buffer moves
  // a waiting entry on, and a resend in between keeps the match because the
  // fill arrived first.
  always_comb begin
    full_d = full_q;
    if (accept) begin
      full_d = 1'b1;
    end
    if (drop) begin
      full_d = 1'b0;
    end
    if (written) begin
      full_d = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q   <= 1'b0;
      full_q    <= 1'b0;
      checked_q <= 1'b0;
      kept_q    <= 1'b0;
      pushed_q  <= 1'b0;
    end else begin
      ready_q <= ~full_d;
      full_q  <= full_d;
      if (written | drop) begin
        checked_q <= 1'b0;
        kept_q    <= 1'b0;
        pushed_q  <= 1'b0;
      end else begin
        if (compare) begin
          checked_q <= 1'b1;
        end
        if (keep) begin
          kept_q <= 1'b1;
        end
        if (push_accept) begin
          pushed_q <= 1'b1;
        end
      end
    end
  end

  assign fill_ready   = ready_q;
  assign push_request = kept_q & ~pushed_q;
  assign busy         = full_q;

  assign buffer_index = index_q;
  assign buffer_gen   = gen_q;
  assign buffer_ptr   = ptr_q;
  assign buffer_node  = node_q;
  assign buffer_way   = way_q;

  // checks
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) written |-> pushed_q)
    else $error("fill write executed without a pushed request");
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) push_accept |-> push_request)
    else $error("fill-write push without a request");
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) accept |-> !full_q)
    else $error("fill accepted into a full buffer");

endmodule
