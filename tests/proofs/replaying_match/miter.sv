// ============================================================================
// miter.sv : miss table against its mutant, open match compared when read
// ============================================================================

module miter #(
  parameter bit OPEN_ALWAYS   = 1'b0,
  parameter bit FILL_ANYWHERE = 1'b0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [35:0] lookup_ptr,
  input  logic        allocate,
  input  logic        append,
  input  logic [35:0] t_ptr,
  input  logic [1:0]  t_victim,
  input  logic [6:0]  pool_index,
  input  logic        fill_written_in,
  input  logic        last_replay,
  input  logic [3:0]  t_entry,
  input  logic [3:0]  slot_entry,
  input  logic [3:0]  replay_entry,
  input  logic [3:0]  check_index,
  input  logic [35:0] check_ptr,
  input  logic [2:0]  check_gen,
  input  logic        keep,
  input  logic        resend,
  input  logic        keep_gen,
  input  logic        miss_ready
);

  // fill write
  // The bank writes a fill only for a filling entry, as its proof shows
  // (check.sv), and both copies move it on from there. The parameter lets
  // a fill write reach any entry, for a run that must fail.
  localparam logic [1:0] FILLING = 2'd2;

  logic fill_written;

  assign fill_written = fill_written_in & (FILL_ANYWHERE | (u_design.state_q[t_entry] == FILLING));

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

  rnc_bank_miss_table #(.POOL_INDEX_W (7)) u_design (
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

  rnc_bank_miss_table_mutant #(.POOL_INDEX_W (7)) u_mutant (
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

  // open match read by the bank
  // The bank reads t_match_open only when the tags miss, and then never
  // with its pointer matched to a replaying entry (check.sv). A match that
  // is not open therefore goes unread. The parameter compares it always,
  // for the runs that must fail.
  logic compare_open;

  assign compare_open = OPEN_ALWAYS | ~(t_match[0] & ~t_match_open[0]);

  // every output in every cycle
  always_comb begin
    assert (t_match[0] == t_match[1]);
    assert (!compare_open || t_match_open[0] == t_match_open[1]);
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
