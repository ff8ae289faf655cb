// ============================================================================
// check.sv : bank with mutant 16's sweep order against the design
// ============================================================================

module check #(
  parameter int CHECK = -1
) (
  input logic         rst_n,
  input logic         req_valid_in,
  input logic [1:0]   req_port,
  input logic [35:0]  req_ptr,
  input logic [15:0]  req_tag,
  input logic         own_grant_in,
  input logic         fill_valid,
  input logic [3:0]   fill_index,
  input logic [2:0]   fill_gen,
  input logic [35:0]  fill_ptr,
  input logic [255:0] fill_node,
  input logic         miss_ready,
  input logic         cfg_invalidate_in,
  input logic         cfg_resend
);

  localparam logic [1:0] FREE       = 2'd0;
  localparam logic [1:0] KIND_SWEEP = 2'd2;

  // The invariants are proved together by one run of proof.toml, which
  // carries the text change that gives the sweep unit its mutant, so the
  // runner adds no runs of its own. Runs of single invariants on the two
  // banks took longer than the whole query, two of them over 5 minutes.
  localparam int INVARIANTS = 0;
  localparam int COUNT      = 14;

  // The clock toggles at every step, so every solver step is half a cycle.
  logic clk;

  clock_driver u_clock (
    .clk (clk)
  );

  // --------------------------------------------------------------------------
  // Top side of the own-slot queue
  // --------------------------------------------------------------------------

  // The top grants only pushes that it has seen, from the cycle after, and
  // never gives a walker request and an own grant in one slot.
  logic [1:0] own_req_valid;
  logic [1:0] own_req_kind  [2];
  logic [1:0] own_req_port  [2];
  logic [2:0] queued_q;
  logic       own_grant;

  assign own_grant = own_grant_in & (queued_q != 3'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queued_q <= '0;
    end else begin
      queued_q <= queued_q + 3'(own_req_valid[0]) - 3'(own_grant);
    end
  end

  // --------------------------------------------------------------------------
  // Invalidate and walker requests
  // --------------------------------------------------------------------------

  // The top pulses cfg_invalidate only while the design's bank reports idle
  // and no walker request came in the cycle before, and sends walker
  // requests only while that bank neither sweeps nor has a pulse in flight.
  logic [1:0] status_idle;
  logic [1:0] status_sweeping;
  logic       cfg_invalidate;
  logic       req_valid;
  logic       last_request_q;
  logic       pulse_q;

  assign cfg_invalidate = cfg_invalidate_in & status_idle[0] & ~last_request_q;
  assign req_valid      = req_valid_in & ~own_grant & ~status_sweeping[0] & ~pulse_q & ~cfg_invalidate;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_request_q <= 1'b0;
      pulse_q        <= 1'b0;
    end else begin
      last_request_q <= req_valid;
      pulse_q        <= cfg_invalidate;
    end
  end

  // --------------------------------------------------------------------------
  // Design and mutant
  // --------------------------------------------------------------------------

  logic [3:0]   rsp_valid  [2];
  logic         rsp_retry  [2];
  logic [255:0] rsp_node   [2];
  logic [15:0]  rsp_tag    [2];
  logic         fill_ready [2];
  logic         miss_valid [2];
  logic [3:0]   miss_index [2];
  logic [2:0]   miss_gen   [2];
  logic [35:0]  miss_ptr   [2];
  logic [1:0]   scan_out   [2];

  rnc_bank original (
    .core_clk        (clk),
    .core_rst_n      (rst_n),
    .req_valid       (req_valid),
    .req_port        (req_port),
    .req_ptr         (req_ptr),
    .req_tag         (req_tag),
    .own_req_valid   (own_req_valid[0]),
    .own_req_kind    (own_req_kind[0]),
    .own_req_port    (own_req_port[0]),
    .own_grant       (own_grant),
    .rsp_valid       (rsp_valid[0]),
    .rsp_retry       (rsp_retry[0]),
    .rsp_node        (rsp_node[0]),
    .rsp_tag         (rsp_tag[0]),
    .fill_valid      (fill_valid),
    .fill_ready      (fill_ready[0]),
    .fill_index      (fill_index),
    .fill_gen        (fill_gen),
    .fill_ptr        (fill_ptr),
    .fill_node       (fill_node),
    .miss_valid      (miss_valid[0]),
    .miss_ready      (miss_ready),
    .miss_index      (miss_index[0]),
    .miss_gen        (miss_gen[0]),
    .miss_ptr        (miss_ptr[0]),
    .cfg_invalidate  (cfg_invalidate),
    .cfg_resend      (cfg_resend),
    .status_idle     (status_idle[0]),
    .status_sweeping (status_sweeping[0]),
    .scan_en         (1'b0),
    .test_mode       (1'b0),
    .scan_in         (2'b00),
    .scan_out        (scan_out[0])
  );

  rnc_bank mutant (
    .core_clk        (clk),
    .core_rst_n      (rst_n),
    .req_valid       (req_valid),
    .req_port        (req_port),
    .req_ptr         (req_ptr),
    .req_tag         (req_tag),
    .own_req_valid   (own_req_valid[1]),
    .own_req_kind    (own_req_kind[1]),
    .own_req_port    (own_req_port[1]),
    .own_grant       (own_grant),
    .rsp_valid       (rsp_valid[1]),
    .rsp_retry       (rsp_retry[1]),
    .rsp_node        (rsp_node[1]),
    .rsp_tag         (rsp_tag[1]),
    .fill_valid      (fill_valid),
    .fill_ready      (fill_ready[1]),
    .fill_index      (fill_index),
    .fill_gen        (fill_gen),
    .fill_ptr        (fill_ptr),
    .fill_node       (fill_node),
    .miss_valid      (miss_valid[1]),
    .miss_ready      (miss_ready),
    .miss_index      (miss_index[1]),
    .miss_gen        (miss_gen[1]),
    .miss_ptr        (miss_ptr[1]),
    .cfg_invalidate  (cfg_invalidate),
    .cfg_resend      (cfg_resend),
    .status_idle     (status_idle[1]),
    .status_sweeping (status_sweeping[1]),
    .scan_en         (1'b0),
    .test_mode       (1'b0),
    .scan_in         (2'b00),
    .scan_out        (scan_out[1])
  );

  defparam mutant.u_sweep.MUTANT = 1'b1;

  // reset at power-up
  logic started_q = 1'b0;

  always_ff @(posedge clk)
    started_q <= 1'b1;

  always_comb
    if (!started_q) assume (!rst_n);

  // --------------------------------------------------------------------------
  // Shared units
  // --------------------------------------------------------------------------

  // Every tag model follows one set, held from the first step on, and both
  // banks read the same data from the other sets.
  logic [5:0] followed;
  logic [5:0] followed_before;

  assign followed = original.u_tag0.tracked;

  past_set u_past_set (
    .now      (followed),
    .previous (followed_before)
  );

  always_comb begin
    assume (original.u_tag1.tracked == followed);
    assume (original.u_tag2.tracked == followed);
    assume (original.u_tag3.tracked == followed);
    assume (mutant.u_tag0.tracked == followed);
    assume (mutant.u_tag1.tracked == followed);
    assume (mutant.u_tag2.tracked == followed);
    assume (mutant.u_tag3.tracked == followed);
    assume (mutant.u_tag0.other == original.u_tag0.other);
    assume (mutant.u_tag1.other == original.u_tag1.other);
    assume (mutant.u_tag2.other == original.u_tag2.other);
    assume (mutant.u_tag3.other == original.u_tag3.other);
    if (started_q) assume (followed == followed_before);
  end

  // The data macros and the pool are free, the same in both banks, which
  // holds as long as both get the same accesses (property below). A read
  // port of the pool gives the same data for the same index.
  always_comb begin
    assume (mutant.data_rdata[0][0] == original.data_rdata[0][0]);
    assume (mutant.data_rdata[0][1] == original.data_rdata[0][1]);
    assume (mutant.data_rdata[0][2] == original.data_rdata[0][2]);
    assume (mutant.data_rdata[0][3] == original.data_rdata[0][3]);
    assume (mutant.data_rdata[1][0] == original.data_rdata[1][0]);
    assume (mutant.data_rdata[1][1] == original.data_rdata[1][1]);
    assume (mutant.data_rdata[1][2] == original.data_rdata[1][2]);
    assume (mutant.data_rdata[1][3] == original.data_rdata[1][3]);
    assume (mutant.pool_ready == original.pool_ready);
    assume (mutant.pool_index == original.pool_index);
    if (mutant.i_pool_index == original.i_pool_index) begin
      assume (mutant.slot_tag == original.slot_tag);
      assume (mutant.slot_port == original.slot_port);
    end
    if (mutant.replay_cursor == original.replay_cursor) begin
      assume (mutant.cursor_port == original.cursor_port);
      assume (mutant.cursor_next == original.cursor_next);
    end
  end

  // --------------------------------------------------------------------------
  // Sweep order
  // --------------------------------------------------------------------------

  // The mutant's count steps through c ^ {c[0], 4'b0}, so its n-th sweep
  // writes set n with bit 4 flipped for odd n, and the order is its own
  // inverse. Its set 63 is the 48th sweep (index 47).
  function automatic logic [5:0] order(input logic [5:0] set);
    return {set[5], set[4] ^ set[0], set[3:0]};
  endfunction

  function automatic logic [6:0] count_of(input logic [6:0] count);
    return {count[6:5], count[4] ^ count[0], count[3:0]};
  endfunction

  // --------------------------------------------------------------------------
  // Views of the banks' state
  // --------------------------------------------------------------------------

  logic [1:0]  state       [16];
  logic [15:0] in_use;
  logic [1:0]  fifo_age    [4];
  logic [3:0]  fifo_used;
  logic        sweeping;
  logic [6:0]  issued;
  logic [6:0]  executed;
  logic        window;

  for (genvar entry = 0; entry < 16; entry++) begin : g_entry
    assign state[entry]  = original.u_miss_table.state_q[entry];
    assign in_use[entry] = state[entry] != FREE;
  end

  for (genvar slot = 0; slot < 4; slot++) begin : g_slot
    assign fifo_age[slot]  = 2'(slot) - original.u_own_fifo.read_q;   // 0 for the oldest
    assign fifo_used[slot] = {1'b0, fifo_age[slot]} < original.u_own_fifo.count_q;
  end

  // Sweeps past stage I and past stage T, while the queue holds only sweeps.
  assign sweeping = original.u_sweep.sweeping_q;
  assign issued   = original.u_sweep.count_q - 7'(original.u_own_fifo.count_q);
  assign executed = issued - 7'(original.t_sweep_q);
  assign window   = sweeping | original.invalidate_q;

  // Stage T's set register loads only in a slot, and the pseudo-LRU's
  // delayed write one cycle after stage T. These records say whether the
  // last load was a sweep's, and whether a sweep's clear waits in the
  // delayed write. The first load after power-up is the same in both banks.
  logic from_sweep_q      = 1'b0;
  logic late_from_sweep_q = 1'b0;
  logic late_sweep_q      = 1'b0;
  logic mixed_q           = 1'b0;

  always_ff @(posedge clk) begin
    if (!started_q) begin
      from_sweep_q <= 1'b0;
    end else if (original.i_request | original.own_grant_q) begin
      from_sweep_q <= original.i_sweep;
    end
    late_from_sweep_q <= started_q & from_sweep_q;
    late_sweep_q      <= started_q & rst_n & original.t_sweep_q;
  end

  // sweep and delayed writes of the pseudo-LRU
  logic plru_window;
  logic late_write;

  assign plru_window = sweeping | late_sweep_q;
  assign late_write  = original.u_plru.late_root_q | original.u_plru.late_low_q | original.u_plru.late_high_q;

  // A reset during a sweep starts it again, while sets swept before it may
  // differ between the banks until the new sweep reaches them.
  always_ff @(posedge clk)
    mixed_q <= started_q & (mixed_q | ~rst_n) & plru_window;

  // tag contents of the followed set
  logic [27:0] content [2][4];

  assign content[0][0] = original.u_tag0.content_q;
  assign content[0][1] = original.u_tag1.content_q;
  assign content[0][2] = original.u_tag2.content_q;
  assign content[0][3] = original.u_tag3.content_q;
  assign content[1][0] = mutant.u_tag0.content_q;
  assign content[1][1] = mutant.u_tag1.content_q;
  assign content[1][2] = mutant.u_tag2.content_q;
  assign content[1][3] = mutant.u_tag3.content_q;

  // --------------------------------------------------------------------------
  // Registers that are equal in both banks
  // --------------------------------------------------------------------------

  logic same_boundary;
  logic same_stage_t;
  logic same_stage_d;
  logic same_table;
  logic same_entries;
  logic same_lookup;
  logic same_miss_port;
  logic same_fill;
  logic same_replay;
  logic same_fifo;
  logic same_fifo_entries;
  logic same_plru_late;
  logic same_tag_read;
  logic same_walk;
  logic same_set;
  logic same_sweep;
  logic same_plru;
  logic same_content;

  always_comb begin
    same_boundary = original.req_valid_q == mutant.req_valid_q
                    && original.req_port_q == mutant.req_port_q
                    && original.req_ptr_q == mutant.req_ptr_q
                    && original.req_tag_q == mutant.req_tag_q
                    && original.own_grant_q == mutant.own_grant_q
                    && original.invalidate_q == mutant.invalidate_q
                    && original.resend_q == mutant.resend_q
                    && original.status_idle_q == mutant.status_idle_q;

    same_stage_t = original.t_request_q == mutant.t_request_q
                   && original.t_replay_q == mutant.t_replay_q
                   && original.t_fill_q == mutant.t_fill_q
                   && original.t_sweep_q == mutant.t_sweep_q
                   && original.t_ptr_q == mutant.t_ptr_q
                   && original.t_way_q == mutant.t_way_q
                   && original.t_entry_q == mutant.t_entry_q
                   && (!original.t_replay_q || original.t_last_q == mutant.t_last_q);

    same_stage_d = original.d_node_q == mutant.d_node_q
                   && original.d_retry_q == mutant.d_retry_q
                   && original.d_row_q == mutant.d_row_q
                   && original.d_port_q == mutant.d_port_q
                   && original.d_walk_tag_q == mutant.d_walk_tag_q
                   && original.d_ptr_q == mutant.d_ptr_q
                   && original.rsp_valid_q == mutant.rsp_valid_q
                   && original.rsp_retry_q == mutant.rsp_retry_q
                   && original.rsp_node_q == mutant.rsp_node_q
                   && original.rsp_tag_q == mutant.rsp_tag_q;

    same_table = original.u_miss_table.needed_q == mutant.u_miss_table.needed_q;
    same_entries = 1'b1;
    for (int entry = 0; entry < 16; entry++) begin
      same_table &= original.u_miss_table.state_q[entry] == mutant.u_miss_table.state_q[entry]
                    && original.u_miss_table.gen_q[entry] == mutant.u_miss_table.gen_q[entry]
                    && original.u_miss_table.tail_q[entry] == mutant.u_miss_table.tail_q[entry];
      same_entries &= original.u_miss_table.entry_ptr[entry] == mutant.u_miss_table.entry_ptr[entry]
                      && original.u_miss_table.entry_way[entry] == mutant.u_miss_table.entry_way[entry]
                      && original.u_miss_table.entry_head[entry] == mutant.u_miss_table.entry_head[entry];
    end

    same_lookup = original.u_miss_table.t_match_one == mutant.u_miss_table.t_match_one
                  && original.u_miss_table.reserved_q == mutant.u_miss_table.reserved_q;

    same_miss_port = original.u_miss_table.miss_valid_q == mutant.u_miss_table.miss_valid_q
                     && original.u_miss_table.miss_index_q == mutant.u_miss_table.miss_index_q
                     && original.u_miss_table.miss_gen_q == mutant.u_miss_table.miss_gen_q
                     && original.u_miss_table.miss_ptr_q == mutant.u_miss_table.miss_ptr_q;

    same_fill = original.u_fill.ready_q == mutant.u_fill.ready_q
                && original.u_fill.full_q == mutant.u_fill.full_q
                && original.u_fill.checked_q == mutant.u_fill.checked_q
                && original.u_fill.match_q == mutant.u_fill.match_q
                && original.u_fill.kept_q == mutant.u_fill.kept_q
                && original.u_fill.pushed_q == mutant.u_fill.pushed_q
                && original.u_fill.index_q == mutant.u_fill.index_q
                && original.u_fill.gen_q == mutant.u_fill.gen_q
                && original.u_fill.ptr_q == mutant.u_fill.ptr_q
                && original.u_fill.node_q == mutant.u_fill.node_q
                && original.u_fill.way_q == mutant.u_fill.way_q;

    same_replay = original.u_replay.write_q == mutant.u_replay.write_q
                  && original.u_replay.read_q == mutant.u_replay.read_q
                  && original.u_replay.count_q == mutant.u_replay.count_q
                  && original.u_replay.active_q == mutant.u_replay.active_q
                  && original.u_replay.cursor_q == mutant.u_replay.cursor_q;
    for (int entry = 0; entry < 16; entry++)
      same_replay &= original.u_replay.queue_q[entry] == mutant.u_replay.queue_q[entry];

    same_fifo = original.u_own_fifo.write_q == mutant.u_own_fifo.write_q
                && original.u_own_fifo.read_q == mutant.u_own_fifo.read_q
                && original.u_own_fifo.count_q == mutant.u_own_fifo.count_q
                && original.u_own_fifo.valid_q == mutant.u_own_fifo.valid_q
                && original.u_own_fifo.req_kind_q == mutant.u_own_fifo.req_kind_q
                && original.u_own_fifo.req_port_q == mutant.u_own_fifo.req_port_q;

    // A sweep entry holds its set, the mutant's in its own order.
    same_fifo_entries = 1'b1;
    for (int slot = 0; slot < 4; slot++)
      if (fifo_used[slot])
        same_fifo_entries &= original.u_own_fifo.kind_q[slot] == mutant.u_own_fifo.kind_q[slot]
                             && mutant.u_own_fifo.payload_q[slot]
                                == ((original.u_own_fifo.kind_q[slot] == KIND_SWEEP)
                                    ? {original.u_own_fifo.payload_q[slot][11:6],
                                       order(original.u_own_fifo.payload_q[slot][5:0])}
                                    : original.u_own_fifo.payload_q[slot]);

    same_plru_late = original.u_plru.late_root_q == mutant.u_plru.late_root_q
                     && original.u_plru.late_low_q == mutant.u_plru.late_low_q
                     && original.u_plru.late_high_q == mutant.u_plru.late_high_q
                     && original.u_plru.late_root_value_q == mutant.u_plru.late_root_value_q
                     && original.u_plru.late_pair_value_q == mutant.u_plru.late_pair_value_q
                     && mutant.u_plru.late_set_q == (late_from_sweep_q ? order(original.u_plru.late_set_q)
                                                                       : original.u_plru.late_set_q)
                     && (!original.t_request_q || original.u_plru.t_bits_q == mutant.u_plru.t_bits_q);

    same_tag_read = original.u_tag0.read_q == mutant.u_tag0.read_q
                    && original.u_tag1.read_q == mutant.u_tag1.read_q
                    && original.u_tag2.read_q == mutant.u_tag2.read_q
                    && original.u_tag3.read_q == mutant.u_tag3.read_q;

    // Stage T's walk fields load from the pool at the index of a sweep's set
    // too, where they are never read.
    same_walk = from_sweep_q || (original.t_walk_tag_q == mutant.t_walk_tag_q
                                 && original.t_port_q == mutant.t_port_q);

    same_set = mutant.t_set_q == (from_sweep_q ? order(original.t_set_q) : original.t_set_q);

    same_sweep = mutant.u_sweep.count_q == count_of(original.u_sweep.count_q)
                 && mutant.u_sweep.sweeping_q == (sweeping && executed <= 7'd47);
  end

  // pseudo-LRU bits of every set and tag contents of the followed set
  logic [6:0] cleared;

  assign cleared = executed - 7'(late_sweep_q);

  always_comb begin
    same_plru = 1'b1;
    for (int set = 0; set < 64; set++) begin
      if (plru_window) begin
        if (7'(set) < cleared)
          same_plru &= original.u_plru.set_bits[set] == 3'b000;
        if (7'(order(6'(set))) < cleared)
          same_plru &= mutant.u_plru.set_bits[set] == 3'b000;
        if (!mixed_q && 7'(set) >= cleared && 7'(order(6'(set))) >= cleared)
          same_plru &= original.u_plru.set_bits[set] == mutant.u_plru.set_bits[set];
      end else begin
        same_plru &= original.u_plru.set_bits[set] == mutant.u_plru.set_bits[set];
      end
    end

    same_content = 1'b1;
    for (int way = 0; way < 4; way++) begin
      if (sweeping) begin
        if (7'(followed) < issued)
          same_content &= content[0][way] == '0;
        if (7'(order(followed)) < issued)
          same_content &= content[1][way] == '0;
        if (!mixed_q && 7'(followed) >= issued && 7'(order(followed)) >= issued)
          same_content &= content[0][way] == content[1][way];
      end else begin
        same_content &= content[0][way] == content[1][way];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Property and its invariants
  // --------------------------------------------------------------------------

  // Invariant 0 is the property: every output but status_sweeping is the
  // design's, the mutant sweeps only while the design does, and the shared
  // units get the same accesses from both banks.
  logic [COUNT-1:0] holds;

  always_comb begin
    holds = '1;

    holds[0] = own_req_valid[0] == own_req_valid[1]
               && own_req_kind[0] == own_req_kind[1]
               && own_req_port[0] == own_req_port[1]
               && rsp_valid[0] == rsp_valid[1]
               && rsp_retry[0] == rsp_retry[1]
               && rsp_node[0] == rsp_node[1]
               && rsp_tag[0] == rsp_tag[1]
               && fill_ready[0] == fill_ready[1]
               && miss_valid[0] == miss_valid[1]
               && miss_index[0] == miss_index[1]
               && miss_gen[0] == miss_gen[1]
               && miss_ptr[0] == miss_ptr[1]
               && status_idle[0] == status_idle[1]
               && scan_out[0] == scan_out[1]
               && (!status_sweeping[1] || status_sweeping[0]);

    // shared units' accesses
    holds[1] = original.data_enable == mutant.data_enable
               && (original.data_enable == '0
                   || (original.data_write == mutant.data_write && original.data_addr == mutant.data_addr
                       && original.buffer_node == mutant.buffer_node))
               && (original.do_allocate | original.do_append) == (mutant.do_allocate | mutant.do_append)
               && original.do_append == mutant.do_append
               && (!(original.do_allocate | original.do_append)
                   || (original.t_walk_tag_q == mutant.t_walk_tag_q && original.t_port_q == mutant.t_port_q))
               && (!original.do_append || original.t_match_tail == mutant.t_match_tail)
               && original.i_replay == mutant.i_replay
               && (!original.i_replay || original.i_pool_index == mutant.i_pool_index);

    // equal registers, and those that follow the sweep order
    holds[2] = same_boundary && same_stage_t && same_stage_d;
    holds[3] = same_table && same_entries && same_lookup && same_miss_port;
    holds[4] = same_fill && same_replay && same_fifo && same_fifo_entries;
    holds[5] = same_plru_late && same_tag_read && same_walk && same_set;
    holds[6] = same_sweep;
    holds[7] = same_plru;
    holds[8] = same_content;

    // own-slot queue against the top's count, driver's records, fill buffer
    holds[9] = queued_q <= 3'd4 && original.u_own_fifo.count_q <= 3'd4
               && original.u_own_fifo.write_q == 2'(original.u_own_fifo.read_q + 2'(original.u_own_fifo.count_q))
               && 5'(original.u_own_fifo.count_q)
                  == 5'(queued_q) + 5'(original.u_own_fifo.valid_q) + 5'(original.own_grant_q)
               && !(original.req_valid_q && original.own_grant_q)
               && original.req_valid_q == last_request_q && original.invalidate_q == pulse_q
               && (!original.u_fill.checked_q || original.u_fill.full_q)
               && (!original.u_fill.kept_q || original.u_fill.checked_q);

    // idle bank
    holds[10] = !status_idle[0]
                || (in_use == '0 && !original.t_request_q && !sweeping
                    && original.u_own_fifo.count_q == '0 && !original.own_grant_q
                    && !original.t_fill_q && !original.t_replay_q && !original.t_sweep_q
                    && !original.u_fill.checked_q && !original.u_fill.kept_q
                    && original.u_replay.count_q == '0);

    // no walk, fill write or replay while a sweep is due
    holds[11] = !window
                || (in_use == '0 && !original.req_valid_q && !original.t_request_q
                    && !original.t_fill_q && !original.t_replay_q && !original.u_fill.kept_q
                    && !(original.u_fill.checked_q && original.u_fill.match_q)
                    && original.u_replay.count_q == '0);

    // sweep count and the sweeps queued in set order
    holds[12] = sweeping || (original.u_sweep.count_q == 7'd64 && !original.t_sweep_q);
    holds[12] &= !sweeping || (original.u_sweep.count_q <= 7'd64
                               && 7'(original.u_own_fifo.count_q) <= original.u_sweep.count_q
                               && 7'(original.t_sweep_q) <= issued && executed <= 7'd63);
    for (int slot = 0; slot < 4; slot++) begin
      if (!sweeping && fifo_used[slot])
        holds[12] &= original.u_own_fifo.kind_q[slot] != KIND_SWEEP;
      if (sweeping && fifo_used[slot])
        holds[12] &= original.u_own_fifo.kind_q[slot] == KIND_SWEEP
                     && original.u_own_fifo.payload_q[slot] == 12'(6'(issued + 7'(fifo_age[slot])));
    end
    holds[12] &= !original.t_sweep_q || (sweeping && original.t_set_q == 6'(executed));
    holds[12] &= !(original.invalidate_q && sweeping)
                 || (original.u_sweep.count_q == '0 && original.u_own_fifo.count_q == '0
                     && !original.t_sweep_q);
    holds[12] &= !original.invalidate_q || sweeping
                 || (original.u_own_fifo.count_q == '0 && !original.own_grant_q);

    // An own slot goes to a queued sweep without a gap, so the queue is
    // empty only before the first push and after the last.
    holds[12] &= !(sweeping && original.u_sweep.count_q != '0 && original.u_sweep.count_q != 7'd64)
                 || original.u_own_fifo.count_q != '0;

    // delayed pseudo-LRU writes and the records of the set loads
    holds[13] = !plru_window || late_sweep_q || !late_write || executed == '0;
    holds[13] &= !late_sweep_q
                 || (original.u_plru.late_root_q && original.u_plru.late_low_q && original.u_plru.late_high_q
                     && !original.u_plru.late_root_value_q && !original.u_plru.late_pair_value_q
                     && late_from_sweep_q && original.u_plru.late_set_q == 6'(executed - 7'd1));
    holds[13] &= late_sweep_q || (mixed_q && sweeping) || !late_from_sweep_q || !late_write;
    holds[13] &= (!original.t_sweep_q || from_sweep_q)
                 && (!(original.t_request_q || original.t_replay_q || original.t_fill_q) || !from_sweep_q);
    holds[13] &= !plru_window || sweeping || (executed == 7'd64 && late_sweep_q);
  end

  // Both banks start from one power-up state.
  logic same_power_up;

  always_comb begin
    same_power_up = !from_sweep_q && !late_from_sweep_q && !late_sweep_q && !mixed_q
                    && same_boundary && same_stage_t && same_stage_d && same_table && same_entries
                    && same_lookup && same_miss_port && same_fill && same_replay && same_fifo
                    && same_plru_late && same_tag_read
                    && original.t_walk_tag_q == mutant.t_walk_tag_q && original.t_port_q == mutant.t_port_q
                    && original.t_set_q == mutant.t_set_q && original.t_last_q == mutant.t_last_q
                    && original.u_sweep.count_q == mutant.u_sweep.count_q
                    && original.u_sweep.sweeping_q == mutant.u_sweep.sweeping_q
                    && original.u_plru.t_bits_q == mutant.u_plru.t_bits_q;
    for (int slot = 0; slot < 4; slot++)
      same_power_up &= original.u_own_fifo.kind_q[slot] == mutant.u_own_fifo.kind_q[slot]
                       && original.u_own_fifo.payload_q[slot] == mutant.u_own_fifo.payload_q[slot];
    for (int set = 0; set < 64; set++)
      same_power_up &= original.u_plru.set_bits[set] == mutant.u_plru.set_bits[set];
    for (int way = 0; way < 4; way++)
      same_power_up &= content[0][way] == content[1][way];
  end

  always_comb
    if (!started_q) assume (same_power_up);

  // All invariants held at the step before; CHECK -1 asks for all.
  logic held_before;

  past_step u_past (
    .now      (&holds | !started_q),
    .previous (held_before)
  );

  always_comb begin
    if (started_q) begin
      if (CHECK < 0) begin
        assume (held_before);
        assert (&holds);
      end else begin
        assume (held_before);
        assert (holds[CHECK]);
      end
    end
  end

endmodule
