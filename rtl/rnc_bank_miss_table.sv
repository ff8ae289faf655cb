// ============================================================================
// rnc_bank_miss_table.sv : miss table, way reservations and miss port
// ============================================================================

module rnc_bank_miss_table
  import rnc_pkg::*;
#(
  parameter int POOL_INDEX_W = 6
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  // stage I lookup
  input  logic [PTR_W-1:0]        lookup_ptr,

  // stage T view of the lookup
  output logic                    t_match,
  output logic                    t_match_open,
  output logic [POOL_INDEX_W-1:0] t_match_tail,
  output logic [WAYS-1:0]         t_reserved,
  output logic                    t_free,

  // stage T updates
  input  logic                    allocate,
  input  logic                    append,
  input  logic [PTR_W-1:0]        t_ptr,
  input  logic [1:0]              t_victim,
  input  logic [POOL_INDEX_W-1:0] pool_index,
  input  logic                    fill_written,
  input  logic                    last_replay,
  input  logic [MT_W-1:0]         t_entry,

  // reads for a replay slot and the replay cursor
  input  logic [MT_W-1:0]         slot_entry,
  output logic [SET_W-1:0]        slot_set,
  output logic [1:0]              slot_way,
  input  logic [MT_W-1:0]         replay_entry,
  output logic [POOL_INDEX_W-1:0] replay_head,
  output logic [POOL_INDEX_W-1:0] replay_tail,

  // fill check
  input  logic [MT_W-1:0]         check_index,
  input  logic [PTR_W-1:0]        check_ptr,
  input  logic [GEN_W-1:0]        check_gen,
  output logic                    check_match,
  input  logic                    keep,
  output logic [1:0]              check_way,

  input  logic                    resend,
  input  logic                    keep_gen,

  // miss port
  output logic                    miss_valid,
  input  logic                    miss_ready,
  output logic [MT_W-1:0]         miss_index,
  output logic [GEN_W-1:0]        miss_gen,
  output logic [PTR_W-1:0]        miss_ptr,

  output logic                    busy
);

  localparam logic [1:0] FREE      = 2'd0;
  localparam logic [1:0] WAITING   = 2'd1;
  localparam logic [1:0] FILLING   = 2'd2;
  localparam logic [1:0] REPLAYING = 2'd3;

  // --------------------------------------------------------------------------
  // Entries
  // --------------------------------------------------------------------------

  logic [1:0]              state_q    [MT_ENTRIES];
  logic [GEN_W-1:0]        gen_q      [MT_ENTRIES];
  logic [MT_ENTRIES-1:0]   needed_q;
  logic [PTR_W-1:0]        entry_ptr  [MT_ENTRIES];
  logic [1:0]              entry_way  [MT_ENTRIES];
  logic [POOL_INDEX_W-1:0] entry_head [MT_ENTRIES];
  logic [POOL_INDEX_W-1:0] tail_q     [MT_ENTRIES];

  logic [MT_ENTRIES-1:0]   free_entries;
  logic [MT_W-1:0]         free_index;
  logic [MT_ENTRIES-1:0]   pending;
  logic                    any_pending;
  logic [MT_W-1:0]         pending_index;
  logic                    load;

  logic [MT_ENTRIES-1:0]   allocate_here;
  logic [MT_ENTRIES-1:0]   append_here;
  logic [MT_ENTRIES-1:0]   release_here;
  logic [MT_ENTRIES-1:0]   written_here;
  logic [MT_ENTRIES-1:0]   keep_here;
  logic [MT_ENTRIES-1:0]   load_here;
  logic [MT_ENTRIES-1:0]   resend_here;
  logic [MT_ENTRIES-1:0]   live;
  logic [MT_ENTRIES-1:0]   t_match_one;

  rnc_bank_find_first #(
    .WIDTH (MT_ENTRIES)
  ) u_free (
    .request (free_entries),
    .found   (t_free),
    .index   (free_index)
  );

  // events of this cycle
  always_comb begin
    for (int entry = 0; entry < MT_ENTRIES; entry++) begin
      free_entries[entry]  = (state_q[entry] == FREE);
      pending[entry]       = needed_q[entry] & (state_q[entry] == WAITING);
      allocate_here[entry] = allocate & (free_index == MT_W'(entry));
      append_here[entry]   = append & t_match_one[entry];
      release_here[entry]  = last_replay & (t_entry == MT_W'(entry));
      written_here[entry]  = fill_written & (t_entry == MT_W'(entry));
      keep_here[entry]     = keep & (check_index == MT_W'(entry));
      load_here[entry]     = load & (pending_index == MT_W'(entry));
      resend_here[entry]   = resend & (state_q[entry] == WAITING);
      live[entry]          = ~free_entries[entry] & ~release_here[entry];
    end
  end

  // control state
  // A kept fill wins over a resend in the same cycle, because the fill was
  // accepted before the resend arrived. A reset with keep_gen high leaves
  // the generations alone, so that no request after it can match a fill
  // that was requested before it.
  always_ff @(posedge clk) begin
    for (int entry = 0; entry < MT_ENTRIES; entry++) begin
      if (!rst_n) begin
        state_q[entry]  <= FREE;
        needed_q[entry] <= 1'b0;
        if (!keep_gen) begin
          gen_q[entry]  <= '0;
        end
      end else if (allocate_here[entry]) begin
        state_q[entry]  <= WAITING;
        gen_q[entry]    <= gen_q[entry] + 1'b1;
        needed_q[entry] <= 1'b1;
      end else if (release_here[entry]) begin
        state_q[entry]  <= FREE;
      end else if (written_here[entry]) begin
        state_q[entry]  <= REPLAYING;
      end else if (keep_here[entry]) begin
        state_q[entry]  <= FILLING;
        needed_q[entry] <= 1'b0;
      end else if (resend_here[entry]) begin
        gen_q[entry]    <= gen_q[entry] + 1'b1;
        needed_q[entry] <= 1'b1;
      end else if (load_here[entry]) begin
        needed_q[entry] <= 1'b0;
      end
    end
  end

  // list tail
  always_ff @(posedge clk) begin
    for (int entry = 0; entry < MT_ENTRIES; entry++) begin
      if (allocate_here[entry] | append_here[entry]) begin
        tail_q[entry] <= pool_index;
      end
    end
  end

  // allocation fields
  for (genvar entry = 0; entry < MT_ENTRIES; entry++) begin : g_entry
    logic                    entry_clk;
    logic [PTR_W-1:0]        ptr_q;
    logic [1:0]              way_q;
    logic [POOL_INDEX_W-1:0] head_q;

    rnc_clock_gate u_gate (
      .clk       (clk),
      .enable    (allocate_here[entry]),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      ptr_q  <= t_ptr;
      way_q  <= t_victim;
      head_q <= pool_index;
    end

    assign entry_ptr[entry]  = ptr_q;
    assign entry_way[entry]  = way_q;
    assign entry_head[entry] = head_q;
  end

  assign busy = ~&free_entries;

  // --------------------------------------------------------------------------
  // Stage I lookup
  // --------------------------------------------------------------------------

  // The lookup sees the entry that stage T allocates or frees in the same
  // cycle, so back-to-back misses to one pointer merge.
  logic [MT_ENTRIES-1:0] match_d;
  logic [WAYS-1:0]       reserved_d;
  logic [WAYS-1:0]       reserved_q;
  logic                  same_ptr;
  logic                  same_set;

  assign same_ptr = (t_ptr == lookup_ptr);
  assign same_set = (t_ptr[8:3] == lookup_ptr[8:3]);

  always_comb begin
    reserved_d = '0;
    for (int entry = 0; entry < MT_ENTRIES; entry++) begin
      match_d[entry] = (live[entry] & (entry_ptr[entry] == lookup_ptr)) | (allocate_here[entry] & same_ptr);
      if (live[entry] & (entry_ptr[entry][8:3] == lookup_ptr[8:3])) begin
        reserved_d[entry_way[entry]] = 1'b1;
      end
    end
    if (allocate & same_set) begin
      reserved_d[t_victim] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    t_match_one <= match_d;
    reserved_q  <= reserved_d;
  end

  // --------------------------------------------------------------------------
  // Stage T view
  // --------------------------------------------------------------------------

  always_comb begin
    t_match_open = 1'b0;
    t_match_tail = '0;
    for (int entry = 0; entry < MT_ENTRIES; entry++) begin
      t_match_open = t_match_open | (t_match_one[entry] & ((state_q[entry] == WAITING) | (state_q[entry] == FILLING)));
      t_match_tail = t_match_tail | ({POOL_INDEX_W{t_match_one[entry]}} & tail_q[entry]);
    end
  end

  assign t_match    = |t_match_one;
  assign t_reserved = reserved_q;

  // --------------------------------------------------------------------------
  // Reads and fill check
  // --------------------------------------------------------------------------

  assign slot_set    = entry_ptr[slot_entry][8:3];
  assign slot_way    = entry_way[slot_entry];
  assign replay_head = entry_head[replay_entry];
  assign replay_tail = tail_q[replay_entry];

  assign check_match = (state_q[check_index] == WAITING) & (entry_ptr[check_index] == check_ptr) & (gen_q[check_index] == check_gen);
  assign check_way   = entry_way[check_index];

  // --------------------------------------------------------------------------
  // Miss port
  // --------------------------------------------------------------------------

  logic                    miss_valid_q;
  logic [MT_W-1:0]         miss_index_q;
  logic [GEN_W-1:0]        miss_gen_q;
  logic [PTR_W-1:0]        miss_ptr_q;
  logic                    miss_clk;

  rnc_bank_find_first #(
    .WIDTH (MT_ENTRIES)
  ) u_pending (
    .request (pending),
    .found   (any_pending),
    .index   (pending_index)
  );

  assign load = any_pending & (~miss_valid_q | miss_ready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      miss_valid_q <= 1'b0;
    end else begin
      miss_valid_q <= load | (miss_valid_q & ~miss_ready);
    end
  end

  rnc_clock_gate u_miss_gate (
    .clk       (clk),
    .enable    (load),
    .scan_en   (scan_en),
    .gated_clk (miss_clk)
  );

  always_ff @(posedge miss_clk) begin
    miss_index_q <= pending_index;
    miss_gen_q   <= gen_q[pending_index];
    miss_ptr_q   <= entry_ptr[pending_index];
  end

  assign miss_valid = miss_valid_q;
  assign miss_index = miss_index_q;
  assign miss_gen   = miss_gen_q;
  assign miss_ptr   = miss_ptr_q;

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  // Two live entries never share a pointer or a reserved way.
  function automatic logic clash();
    logic found;
    found = 1'b0;
    for (int first = 0; first < MT_ENTRIES; first++) begin
      for (int second = first + 1; second < MT_ENTRIES; second++) begin
        if ((state_q[first] != FREE) && (state_q[second] != FREE)) begin
          if (entry_ptr[first] == entry_ptr[second]) begin
            found = 1'b1;
          end
          if ((entry_ptr[first][8:3] == entry_ptr[second][8:3]) && (entry_way[first] == entry_way[second])) begin
            found = 1'b1;
          end
        end
      end
    end
    return found;
  endfunction

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !clash())
    else $error("two live miss-table entries share a pointer or a way");
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) allocate |-> t_free && !t_match)
    else $error("allocation without a free entry or with a match");
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) append |-> t_match_open)
    else $error("append to an entry that is not waiting or filling");
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) $onehot0(t_match_one))
    else $error("pointer matches two miss-table entries");
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) keep |-> state_q[check_index] == WAITING)
    else $error("fill kept for an entry that is not waiting");
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) fill_written |-> state_q[t_entry] == FILLING)
    else $error("fill write for an entry that is not filling");
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) last_replay |-> state_q[t_entry] == REPLAYING)
    else $error("last replay for an entry that is not replaying");
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) miss_valid_q && !miss_ready |=> miss_valid_q && $stable(miss_index_q) && $stable(miss_gen_q) && $stable(miss_ptr_q))
    else $error("miss request changed before its transfer");

endmodule
