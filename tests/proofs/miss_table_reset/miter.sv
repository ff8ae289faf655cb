// ============================================================================
// miter.sv : miss table against its mutant, outputs compared
// ============================================================================

module miter #(
  parameter bit ONE_CYCLE_RESETS = 1'b0,
  parameter bit KEEP_GEN_HELD    = 1'b0
) (
  input  logic        clk,
  input  logic        rst_in_n,
  input  logic [35:0] lookup_ptr,
  input  logic        allocate,
  input  logic        append,
  input  logic [35:0] t_ptr,
  input  logic [1:0]  t_victim,
  input  logic [6:0]  pool_index,
  input  logic        fill_written,
  input  logic        last_replay,
  input  logic [3:0]  t_entry,
  input  logic [3:0]  slot_entry,
  input  logic [3:0]  replay_entry,
  input  logic [3:0]  check_index,
  input  logic [35:0] check_ptr,
  input  logic [2:0]  check_gen,
  input  logic        keep,
  input  logic        resend,
  input  logic        keep_gen_in,
  input  logic        miss_ready
);

  // reset length
  // Every reset is held for at least two cycles here, by stretching the free
  // input by one cycle. The specification asks for eight. The parameter
  // lets single-cycle resets through, for the run that must fail.
  logic rst_last_q = 1'b0;
  logic rst_n;

  always_ff @(posedge clk)
    rst_last_q <= rst_in_n;

  assign rst_n = ONE_CYCLE_RESETS ? rst_in_n : (rst_in_n & rst_last_q);

  // generation keep
  // The partition's testbench drives cfg_resend, which is keep_gen, low
  // from the first edge of a reset on, so keep_gen is free only in the
  // first cycle of each reset here. The top instead holds it high through a
  // core reset that comes without the link reset; the parameter holds it at
  // its first-cycle value through the reset, for the run that must fail.
  logic in_reset_q = 1'b0;
  logic keep_gen_q = 1'b0;
  logic keep_gen;

  always_ff @(posedge clk) begin
    in_reset_q <= ~rst_n;
    keep_gen_q <= keep_gen;
  end

  assign keep_gen = (~rst_n & in_reset_q) ? (KEEP_GEN_HELD & keep_gen_q) : keep_gen_in;

  // design and mutant
  logic        t_match      [2];
  logic        t_match_open [2];
  logic [6:0]  t_match_tail [2];
  logic [3:0]  t_reserved   [2];
  logic        t_free       [2];
  logic [5:0]  slot_set     [2];
  logic [1:0]  slot_way     [2];
  logic [6:0]  replay_head  [2];
  logic [6:0]  replay_tail  [2];
  logic        check_match  [2];
  logic [1:0]  check_way    [2];
  logic        miss_valid   [2];
  logic [3:0]  miss_index   [2];
  logic [2:0]  miss_gen     [2];
  logic [35:0] miss_ptr     [2];
  logic        busy         [2];

  rnc_bank_miss_table u_design (
    .clk (clk), .rst_n (rst_n), .scan_en (1'b0),
    .lookup_ptr (lookup_ptr),
    .t_match (t_match[0]), .t_match_open (t_match_open[0]), .t_match_tail (t_match_tail[0]),
    .t_reserved (t_reserved[0]), .t_free (t_free[0]),
    .allocate (allocate), .append (append), .t_ptr (t_ptr), .t_victim (t_victim),
    .pool_index (pool_index), .fill_written (fill_written), .last_replay (last_replay),
    .t_entry (t_entry), .slot_entry (slot_entry), .slot_set (slot_set[0]), .slot_way (slot_way[0]),
    .replay_entry (replay_entry), .replay_head (replay_head[0]), .replay_tail (replay_tail[0]),
    .check_index (check_index), .check_ptr (check_ptr), .check_gen (check_gen),
    .check_match (check_match[0]), .keep (keep), .check_way (check_way[0]),
    .resend (resend), .keep_gen (keep_gen),
    .miss_valid (miss_valid[0]), .miss_ready (miss_ready), .miss_index (miss_index[0]),
    .miss_gen (miss_gen[0]), .miss_ptr (miss_ptr[0]),
    .busy (busy[0])
  );

  rnc_bank_miss_table_mutant u_mutant (
    .clk (clk), .rst_n (rst_n), .scan_en (1'b0),
    .lookup_ptr (lookup_ptr),
    .t_match (t_match[1]), .t_match_open (t_match_open[1]), .t_match_tail (t_match_tail[1]),
    .t_reserved (t_reserved[1]), .t_free (t_free[1]),
    .allocate (allocate), .append (append), .t_ptr (t_ptr), .t_victim (t_victim),
    .pool_index (pool_index), .fill_written (fill_written), .last_replay (last_replay),
    .t_entry (t_entry), .slot_entry (slot_entry), .slot_set (slot_set[1]), .slot_way (slot_way[1]),
    .replay_entry (replay_entry), .replay_head (replay_head[1]), .replay_tail (replay_tail[1]),
    .check_index (check_index), .check_ptr (check_ptr), .check_gen (check_gen),
    .check_match (check_match[1]), .keep (keep), .check_way (check_way[1]),
    .resend (resend), .keep_gen (keep_gen),
    .miss_valid (miss_valid[1]), .miss_ready (miss_ready), .miss_index (miss_index[1]),
    .miss_gen (miss_gen[1]), .miss_ptr (miss_ptr[1]),
    .busy (busy[1])
  );

  // every output in every cycle
  always_comb begin
    assert (t_match[0] == t_match[1]);
    assert (t_match_open[0] == t_match_open[1]);
    assert (t_match_tail[0] == t_match_tail[1]);
    assert (t_reserved[0] == t_reserved[1]);
    assert (t_free[0] == t_free[1]);
    assert (slot_set[0] == slot_set[1]);
    assert (slot_way[0] == slot_way[1]);
    assert (replay_head[0] == replay_head[1]);
    assert (replay_tail[0] == replay_tail[1]);
    assert (check_match[0] == check_match[1]);
    assert (check_way[0] == check_way[1]);
    assert (miss_valid[0] == miss_valid[1]);
    assert (miss_index[0] == miss_index[1]);
    assert (miss_gen[0] == miss_gen[1]);
    assert (miss_ptr[0] == miss_ptr[1]);
    assert (busy[0] == busy[1]);
  end

endmodule
