// ============================================================================
// check.sv : bank never misses on a replaying entry's pointer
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

  localparam logic [1:0] FREE      = 2'd0;
  localparam logic [1:0] WAITING   = 2'd1;
  localparam logic [1:0] FILLING   = 2'd2;
  localparam logic [1:0] REPLAYING = 2'd3;
  localparam logic [1:0] KIND_REPLAY = 2'd0;
  localparam logic [1:0] KIND_FILL   = 2'd1;
  localparam logic [1:0] KIND_SWEEP  = 2'd2;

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
  logic       own_req_valid;
  logic [1:0] own_req_kind;
  logic [1:0] own_req_port;
  logic [2:0] queued_q;
  logic       own_grant;

  assign own_grant = own_grant_in & (queued_q != 3'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queued_q <= '0;
    end else begin
      queued_q <= queued_q + 3'(own_req_valid) - 3'(own_grant);
    end
  end

  // --------------------------------------------------------------------------
  // Invalidate and walker requests
  // --------------------------------------------------------------------------

  // The top pulses cfg_invalidate only while the bank reports idle and no
  // walker request came in the cycle before, and it sends walker requests
  // only while the bank neither sweeps nor has a pulse in flight. Both are
  // looser than the top's own rules, which wait eight idle cycles and open
  // the ports eight cycles after the pulse at the earliest.
  logic status_idle;
  logic status_sweeping;
  logic cfg_invalidate;
  logic req_valid;
  logic last_request_q;
  logic pulse_q;

  assign cfg_invalidate = cfg_invalidate_in & status_idle & ~last_request_q;
  assign req_valid      = req_valid_in & ~own_grant & ~status_sweeping & ~pulse_q & ~cfg_invalidate;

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
  // Bank
  // --------------------------------------------------------------------------

  logic [3:0]   rsp_valid;
  logic         rsp_retry;
  logic [255:0] rsp_node;
  logic [15:0]  rsp_tag;
  logic         fill_ready;
  logic         miss_valid;
  logic [3:0]   miss_index;
  logic [2:0]   miss_gen;
  logic [35:0]  miss_ptr;
  logic [1:0]   scan_out;

  rnc_bank dut (
    .core_clk        (clk),
    .core_rst_n      (rst_n),
    .req_valid       (req_valid),
    .req_port        (req_port),
    .req_ptr         (req_ptr),
    .req_tag         (req_tag),
    .own_req_valid   (own_req_valid),
    .own_req_kind    (own_req_kind),
    .own_req_port    (own_req_port),
    .own_grant       (own_grant),
    .rsp_valid       (rsp_valid),
    .rsp_retry       (rsp_retry),
    .rsp_node        (rsp_node),
    .rsp_tag         (rsp_tag),
    .fill_valid      (fill_valid),
    .fill_ready      (fill_ready),
    .fill_index      (fill_index),
    .fill_gen        (fill_gen),
    .fill_ptr        (fill_ptr),
    .fill_node       (fill_node),
    .miss_valid      (miss_valid),
    .miss_ready      (miss_ready),
    .miss_index      (miss_index),
    .miss_gen        (miss_gen),
    .miss_ptr        (miss_ptr),
    .cfg_invalidate  (cfg_invalidate),
    .cfg_resend      (cfg_resend),
    .status_idle     (status_idle),
    .status_sweeping (status_sweeping),
    .scan_en         (1'b0),
    .test_mode       (1'b0),
    .scan_in         (2'b00),
    .scan_out        (scan_out)
  );

  // reset at power-up
  logic started_q = 1'b0;

  always_ff @(posedge clk)
    started_q <= 1'b1;

  always_comb
    if (!started_q) assume (!rst_n);

  // --------------------------------------------------------------------------
  // Followed tag set
  // --------------------------------------------------------------------------

  // Every tag macro follows the same set, held from the first step on.
  logic [5:0] followed;
  logic [5:0] followed_before;

  assign followed = dut.u_tag0.u_macro.tracked;

  past_set u_past_set (
    .now      (followed),
    .previous (followed_before)
  );

  always_comb begin
    assume (dut.u_tag1.u_macro.tracked == followed);
    assume (dut.u_tag2.u_macro.tracked == followed);
    assume (dut.u_tag3.u_macro.tracked == followed);
    if (started_q) assume (followed == followed_before);
  end

  logic [27:0] content [4];
  logic [27:0] read    [4];

  assign content[0] = dut.u_tag0.u_macro.content_q;
  assign content[1] = dut.u_tag1.u_macro.content_q;
  assign content[2] = dut.u_tag2.u_macro.content_q;
  assign content[3] = dut.u_tag3.u_macro.content_q;
  assign read[0]    = dut.u_tag0.u_macro.rd_out;
  assign read[1]    = dut.u_tag1.u_macro.rd_out;
  assign read[2]    = dut.u_tag2.u_macro.rd_out;
  assign read[3]    = dut.u_tag3.u_macro.rd_out;

  // --------------------------------------------------------------------------
  // Views of the bank's state
  // --------------------------------------------------------------------------

  logic [1:0]  state        [16];
  logic [3:0]  queue_entry  [16];
  logic [3:0]  queue_age    [16];
  logic [15:0] queue_used;
  logic [15:0] queued_entries;
  logic [1:0]  fifo_kind    [4];
  logic [11:0] fifo_payload [4];
  logic [1:0]  fifo_age     [4];
  logic [3:0]  fifo_used;
  int          fills;

  for (genvar entry = 0; entry < 16; entry++) begin : g_entry
    assign state[entry]       = dut.u_miss_table.state_q[entry];
    assign queue_entry[entry] = dut.u_replay.queue_q[entry];
    assign queue_age[entry]   = 4'(entry) - dut.u_replay.read_q;
    assign queue_used[entry]  = {1'b0, queue_age[entry]} < dut.u_replay.count_q;
  end

  for (genvar slot = 0; slot < 4; slot++) begin : g_slot
    assign fifo_kind[slot]    = dut.u_own_fifo.kind_q[slot];
    assign fifo_payload[slot] = dut.u_own_fifo.payload_q[slot];
    assign fifo_age[slot]     = 2'(slot) - dut.u_own_fifo.read_q;   // 0 for the oldest
    assign fifo_used[slot]    = {1'b0, fifo_age[slot]} < dut.u_own_fifo.count_q;
  end

  function automatic logic [1:0] state_of(input logic [3:0] entry);
    logic [1:0] value;
    value = '0;
    for (int index = 0; index < 16; index++)
      if (entry == 4'(index)) value = state[index];
    return value;
  endfunction

  // Entries in the replay queue, recorded from its start and finish events.
  // Counting this record, rather than the slots, keeps each step's query
  // small.
  logic [15:0] member_q;
  logic [4:0]  member_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      member_q <= '0;
    end else begin
      member_q <= (member_q & ~(16'(dut.u_replay.finish) << dut.u_replay.entry))
                  | (16'(dut.u_replay.start) << dut.u_replay.start_entry);
    end
  end

  always_comb begin
    member_count = '0;
    for (int entry = 0; entry < 16; entry++)
      member_count = member_count + 5'(member_q[entry]);
  end

  // entries that the replay queue's slots hold
  always_comb begin
    queued_entries = '0;
    for (int slot = 0; slot < 16; slot++)
      if (queue_used[slot]) queued_entries[queue_entry[slot]] = 1'b1;
  end

  always_comb begin
    fills = int'(dut.t_fill_q);
    for (int slot = 0; slot < 4; slot++)
      if (fifo_used[slot] && fifo_kind[slot] == KIND_FILL) fills++;
  end

  // entries and their lines
  logic [35:0] entry_ptr [16];
  logic [1:0]  entry_way [16];
  logic [15:0] in_use;
  logic [15:0] followed_use;

  for (genvar entry = 0; entry < 16; entry++) begin : g_line
    assign entry_ptr[entry]    = dut.u_miss_table.entry_ptr[entry];
    assign entry_way[entry]    = dut.u_miss_table.entry_way[entry];
    assign in_use[entry]       = state[entry] != FREE;
    assign followed_use[entry] = in_use[entry] && entry_ptr[entry][8:3] == followed;
  end

  function automatic logic [35:0] ptr_of(input logic [3:0] entry);
    logic [35:0] value;
    value = '0;
    for (int index = 0; index < 16; index++)
      if (entry == 4'(index)) value = entry_ptr[index];
    return value;
  endfunction

  function automatic logic [1:0] way_of(input logic [3:0] entry);
    logic [1:0] value;
    value = '0;
    for (int index = 0; index < 16; index++)
      if (entry == 4'(index)) value = entry_way[index];
    return value;
  endfunction

  function automatic logic [27:0] content_of(input logic [1:0] way);
    logic [27:0] value;
    value = '0;
    for (int index = 0; index < 4; index++)
      if (way == 2'(index)) value = content[index];
    return value;
  endfunction

  // --------------------------------------------------------------------------
  // Property and its invariants
  // --------------------------------------------------------------------------

  // Invariant 0 is the property, for walks to the followed set. Each run
  // proves one invariant for a step from a state in which all of them held,
  // and from reset, so together the runs prove all of them.
  localparam int INVARIANTS = 96;

  logic [INVARIANTS-1:0] holds;
  logic                  sweeping;

  assign sweeping    = dut.u_sweep.sweeping_q;

  always_comb begin
    holds = '1;

    holds[0] = !(dut.miss && dut.t_match && !dut.t_match_open && dut.t_set_q == followed);

    // own-slot queue against the top's count
    holds[1] = queued_q <= 3'd4;
    holds[2] = dut.u_own_fifo.count_q <= 3'd4;
    holds[3] = dut.u_own_fifo.write_q == 2'(dut.u_own_fifo.read_q + 2'(dut.u_own_fifo.count_q));
    holds[4] = 5'(dut.u_own_fifo.count_q) == 5'(queued_q) + 5'(dut.u_own_fifo.valid_q) + 5'(dut.own_grant_q);
    holds[5] = !(dut.req_valid_q && dut.own_grant_q);

    // fill buffer and the entry that it holds
    holds[6]  = !dut.u_fill.ready_q || !dut.u_fill.full_q;
    holds[7]  = !dut.u_fill.checked_q || dut.u_fill.full_q;
    holds[8]  = !dut.u_fill.kept_q || dut.u_fill.checked_q;
    holds[9]  = !dut.u_fill.pushed_q || dut.u_fill.kept_q;
    holds[10] = !dut.u_fill.kept_q || state_of(dut.u_fill.index_q) == FILLING;
    holds[11] = !(dut.u_fill.checked_q && !dut.u_fill.kept_q && dut.u_fill.match_q)
                || state_of(dut.u_fill.index_q) == WAITING;
    holds[12] = fills <= 1;
    holds[13] = fills == 0 || dut.u_fill.pushed_q;
    holds[14] = !dut.t_fill_q || dut.t_entry_q == dut.u_fill.index_q;

    // replays belong to replaying entries
    holds[15] = !dut.t_replay_q || state_of(dut.t_entry_q) == REPLAYING;
    for (int slot = 0; slot < 4; slot++)
      if (fifo_used[slot] && fifo_kind[slot] == KIND_REPLAY)
        holds[16] &= state_of(fifo_payload[slot][10:7]) == REPLAYING;
    holds[17] = dut.u_replay.count_q <= 5'd16;
    holds[18] = dut.u_replay.count_q == member_count;
    holds[19] = dut.u_replay.write_q == 4'(dut.u_replay.read_q + 4'(dut.u_replay.count_q));
    for (int entry = 0; entry < 16; entry++)
      if (member_q[entry])
        holds[20] &= state[entry] == REPLAYING;
    for (int first = 0; first < 16; first++)
      for (int second = first + 1; second < 16; second++)
        if (queue_used[first] && queue_used[second])
          holds[21] &= queue_entry[first] != queue_entry[second];

    // replay queue against its record
    for (int entry = 0; entry < 16; entry++)
      holds[26 + entry] = member_q[entry] == queued_entries[entry];

    // the last replay of an entry is its youngest
    if (dut.t_replay_q && dut.t_last_q) begin
      for (int slot = 0; slot < 4; slot++)
        if (fifo_used[slot] && fifo_kind[slot] == KIND_REPLAY)
          holds[22] &= fifo_payload[slot][10:7] != dut.t_entry_q;
      holds[23] = !member_q[dut.t_entry_q];
    end
    for (int slot = 0; slot < 4; slot++) begin
      if (fifo_used[slot] && fifo_kind[slot] == KIND_REPLAY && fifo_payload[slot][11]) begin
        for (int later = 0; later < 4; later++)
          if (fifo_used[later] && fifo_kind[later] == KIND_REPLAY && fifo_age[later] > fifo_age[slot])
            holds[24] &= fifo_payload[later][10:7] != fifo_payload[slot][10:7];
        holds[25] &= !member_q[fifo_payload[slot][10:7]];
      end
    end

    // a fill write only for a filling entry
    holds[42] = !dut.t_fill_q || state_of(dut.t_entry_q) == FILLING;

    // replaying lines stay valid in the followed set
    for (int entry = 0; entry < 16; entry++)
      if (state[entry] == REPLAYING && entry_ptr[entry][8:3] == followed)
        holds[43] &= content_of(entry_way[entry]) == {1'b1, entry_ptr[entry][35:9]};
    if (dut.t_fill_q && dut.u_fill.ptr_q[8:3] == followed)
      holds[44] = content_of(dut.u_fill.way_q) == {1'b1, dut.u_fill.ptr_q[35:9]};

    // fill buffer against its entry
    holds[45] = !dut.u_fill.kept_q || ptr_of(dut.u_fill.index_q) == dut.u_fill.ptr_q;
    holds[46] = !dut.u_fill.kept_q || way_of(dut.u_fill.index_q) == dut.u_fill.way_q;
    holds[47] = !(dut.u_fill.checked_q && !dut.u_fill.kept_q && dut.u_fill.match_q)
                || ptr_of(dut.u_fill.index_q) == dut.u_fill.ptr_q;

    // One entry a way in the followed set, and a walk in stage T matched
    // only to an entry in use with its pointer, one invariant an entry each.
    for (int entry = 0; entry < 16; entry++) begin
      for (int other = 0; other < 16; other++)
        if (other != entry && followed_use[entry] && followed_use[other])
          holds[48 + entry] &= entry_way[entry] != entry_way[other];
      if (dut.t_request_q && dut.u_miss_table.t_match_one[entry])
        holds[64 + entry] = entry_ptr[entry] == dut.t_ptr_q && in_use[entry];
    end

    // stage T of a walker request
    if (dut.t_request_q && dut.t_set_q == followed)
      for (int entry = 0; entry < 16; entry++)
        if (followed_use[entry])
          holds[80] &= dut.t_reserved[entry_way[entry]];
    holds[81] = !dut.t_request_q || dut.t_set_q == dut.t_ptr_q[8:3];
    if (dut.t_request_q && dut.t_set_q == followed)
      for (int way = 0; way < 4; way++)
        holds[82] &= read[way] == content[way];

    // no entry in use and no walker request while a sweep is due
    holds[83] = !(dut.invalidate_q || sweeping) || in_use == '0;
    holds[84] = !(dut.invalidate_q || sweeping) || (!dut.req_valid_q && !dut.t_request_q);

    // sweeps queued in set order, all before the sweep ends
    for (int slot = 0; slot < 4; slot++)
      if (fifo_used[slot] && fifo_kind[slot] == KIND_SWEEP)
        holds[85] &= sweeping;
    holds[86] = !dut.t_sweep_q || sweeping;
    holds[87] = sweeping || dut.u_sweep.count_q == 7'd64;
    holds[88] = dut.u_sweep.count_q <= 7'd64;
    for (int slot = 0; slot < 4; slot++)
      if (fifo_used[slot] && fifo_kind[slot] == KIND_SWEEP)
        holds[89] &= {1'b0, fifo_payload[slot][5:0]} < dut.u_sweep.count_q;
    for (int first = 0; first < 4; first++)
      for (int second = 0; second < 4; second++)
        if (fifo_used[first] && fifo_kind[first] == KIND_SWEEP && fifo_used[second]
            && fifo_kind[second] == KIND_SWEEP && fifo_age[first] < fifo_age[second])
          holds[90] &= fifo_payload[first][5:0] < fifo_payload[second][5:0];
    if (dut.t_sweep_q)
      for (int slot = 0; slot < 4; slot++)
        if (fifo_used[slot] && fifo_kind[slot] == KIND_SWEEP)
          holds[91] &= fifo_payload[slot][5:0] > dut.t_set_q;
    holds[92] = !dut.t_sweep_q || {1'b0, dut.t_set_q} < dut.u_sweep.count_q;

    // idle bank and the driver's records
    holds[93] = !status_idle || (in_use == '0 && !dut.t_request_q);
    holds[94] = dut.req_valid_q == last_request_q;
    holds[95] = dut.invalidate_q == pulse_q;
  end

  // All invariants held at the step before; CHECK -1 asks for all. CHECK -2
  // asks for the property alone and assumes none, for a bounded search from
  // reset that must find a fault.
  logic held_before;

  past_step u_past (
    .now      (&holds | !started_q),
    .previous (held_before)
  );

  always_comb begin
    if (started_q) begin
      if (CHECK == -2) begin
        assert (holds[0]);
      end else if (CHECK < 0) begin
        assume (held_before);
        assert (&holds);
      end else begin
        assume (held_before);
        assert (holds[CHECK]);
      end
    end
  end

endmodule
