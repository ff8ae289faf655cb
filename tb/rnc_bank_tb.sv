// ============================================================================
// rnc_bank_tb.sv : self-checking testbench of the cache-bank partition
// ============================================================================

`timescale 1ns/1ps

module rnc_bank_tb;

  import rnc_tb_pkg::*;

  // ==========================================================================
  // Clock and reset
  // ==========================================================================

  real  period = 1.111;
  logic clk    = 1'b0;
  logic rst_n  = 1'b0;
  int   now    = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", period));
    forever begin
      #(period / 2.0) clk = 1'b1;
      #(period / 2.0) clk = 1'b0;
    end
  end

  // ==========================================================================
  // Design
  // ==========================================================================

  logic         req_valid      = 1'b0;
  logic [1:0]   req_port       = '0;
  logic [35:0]  req_ptr        = '0;
  logic [15:0]  req_tag        = '0;
  logic         own_req_valid;
  logic [1:0]   own_req_kind;
  logic [1:0]   own_req_port;
  logic         own_grant      = 1'b0;
  logic [3:0]   rsp_valid;
  logic         rsp_retry;
  logic [255:0] rsp_node;
  logic [15:0]  rsp_tag;
  logic         fill_valid     = 1'b0;
  logic         fill_ready;
  logic [3:0]   fill_index     = '0;
  logic [2:0]   fill_gen       = '0;
  logic [35:0]  fill_ptr       = '0;
  logic [255:0] fill_node      = '0;
  logic         miss_valid;
  logic         miss_ready     = 1'b0;
  logic [3:0]   miss_index;
  logic [2:0]   miss_gen;
  logic [35:0]  miss_ptr;
  logic         cfg_invalidate = 1'b0;
  logic         cfg_resend     = 1'b0;
  logic         status_idle;
  logic         status_sweeping;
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

  // ==========================================================================
  // Bench state
  // ==========================================================================

  localparam int SETS_PER_BANK = 64;
  localparam int POOL_SIZE     = 80;
  localparam int TABLE_SIZE    = 16;
  localparam int RESPONSE_LAG  = 5;

  localparam logic [1:0] KIND_REPLAY = 2'd0;
  localparam logic [1:0] KIND_FILL   = 2'd1;
  localparam logic [1:0] KIND_SWEEP  = 2'd2;

  localparam int OUT_NONE   = 0;
  localparam int OUT_PARKED = 1;
  localparam int OUT_RETRY  = 2;
  localparam int OUT_HIT    = 3;
  localparam int OUT_REPLAY = 4;

  typedef struct {
    int          port;
    logic [15:0] tag;
    logic [35:0] ptr;
  } walk_t;

  typedef struct {
    bit          walker;
    logic [1:0]  kind;
    int          port;
    walk_t       walk;
    int          due;
  } slot_t;

  typedef struct {
    logic [1:0] kind;
    int         port;
  } push_t;

  typedef struct {
    bit           valid;
    bit           waiting;
    bit           held;
    bit           sent;
    bit           resend_due;
    logic [35:0]  ptr;
    logic [2:0]   gen;
    int           send_at;
  } entry_t;

  typedef struct {
    logic [3:0]   index;
    logic [2:0]   gen;
    logic [35:0]  ptr;
  } fill_t;

  // walks
  walk_t        new_walks   [$];
  walk_t        retry_walks [$];
  walk_t        parked      [$];
  slot_t        slots       [$];
  int           outcome     [int];
  logic [15:0]  next_tag          = 16'd1;
  bit           issue_on          = 1'b0;
  bit           reissue_on        = 1'b1;
  int           replays_in_flight = 0;

  // own-slot queue as the top holds it
  push_t        own_queue   [$];
  int           grant_gap_percent = 0;

  // misses and fills
  entry_t       entries     [TABLE_SIZE];
  logic [2:0]   last_gen    [TABLE_SIZE];
  bit           gen_known   [TABLE_SIZE];   // free until the entry's first request flit
  int           gen_resets  [TABLE_SIZE];   // resets since the entry's last request flit
  fill_t        stale_fills [$];
  logic [255:0] line        [logic [35:0]];
  bit           hold_all           = 1'b0;
  int           fill_delay_max     = 12;
  int           miss_ready_percent = 100;
  logic [7:0]   version            = 8'd1;
  bit           miss_seen_q        = 1'b0;
  logic [3:0]   miss_index_q;
  logic [2:0]   miss_gen_q;
  logic [35:0]  miss_ptr_q;
  logic         miss_ready_q       = 1'b0;

  // sweeps
  bit  sweeping_expected = 1'b0;
  int  sweep_pushes      = 0;
  int  sweep_grants      = 0;
  int  sweep_end         = -1000;
  int  sweep_start       = 0;
  int  sweeps_done       = 0;
  bit  want_invalidate   = 1'b0;
  bit  want_resend       = 1'b0;
  int  invalidate_pulses = 0;

  // counts
  int  outcome_count [int];
  int  miss_flits    = 0;
  int  fills_kept    = 0;
  int  fills_sent    = 0;

  // checks
  int  errors        = 0;
  bit  checks_on     = 1'b0;
  bit  busy_last     = 1'b0;
  int  quiet_edges   = 0;
  int  last_progress = 0;

  // cases
  string case_name   = "";
  string case_names  [$];
  int    case_errors [$];
  int    case_start_errors = 0;

  task automatic fail(input string text);
    errors++;
    if (errors <= 40)
      $display("ERROR %0t: %s (case %s)", $time, text, case_name);
  endtask

  function automatic logic [255:0] node_at(input logic [35:0] ptr);
    return node_of(ptr, version);
  endfunction

  // Every pointer of this bench hashes to bank 0, as the top sends the
  // partition only pointers of one bank.
  function automatic logic [35:0] pointer(input int set, input int number);
    logic [35:0] ptr;
    ptr        = '0;
    ptr[8:3]   = 6'(set);
    ptr[26:12] = 15'(number);
    ptr[35:28] = 8'h5A;
    ptr[11:9]  = 3'(number >> 3);
    ptr[2:0]   = ptr[11:9];
    return ptr;
  endfunction

  function automatic int entries_in_use();
    int count = 0;
    for (int index = 0; index < TABLE_SIZE; index++)
      if (entries[index].valid)
        count++;
    return count;
  endfunction

  function automatic bit table_in_use();
    return entries_in_use() > 0 || parked.size() > replays_in_flight;
  endfunction

  // ==========================================================================
  // Top side: slots, own-slot queue, miss and fill ports
  // ==========================================================================

  always @(posedge clk) begin : hub
    bit          granted;
    bit          found;
    slot_t       slot;
    walk_t       walk;
    push_t       push;
    fill_t       fill;
    int          position;

    if (!rst_n) begin
      req_valid      <= 1'b0;
      own_grant      <= 1'b0;
      fill_valid     <= 1'b0;
      miss_ready     <= 1'b0;
      cfg_invalidate <= 1'b0;
      cfg_resend     <= 1'b0;
      own_queue.delete();
      slots.delete();
      replays_in_flight = 0;
      miss_seen_q  = 1'b0;
      miss_ready_q = 1'b0;
    end else begin

      // ---- status rules ----------------------------------------------------
      if (checks_on) begin
        if (status_idle && status_sweeping)
          fail("status_idle and status_sweeping high together");
        if (busy_last && status_idle)
          fail($sformatf("status_idle high with %0d parked walks, %0d entries and %0d pushes not granted",
                         parked.size(), entries_in_use(), own_queue.size()));
        // The top reads status_sweeping eight cycles after its pulse.
        if (sweeping_expected && (sweep_pushes > 0 || now >= sweep_start + 8) && !status_sweeping)
          fail($sformatf("status_sweeping low after %0d of 64 sweep pushes", sweep_pushes));
        if (sweeping_expected && sweep_pushes > 0 && status_idle)
          fail("status_idle high during a tag sweep");
        if (!sweeping_expected && now > sweep_end + 6 && status_sweeping)
          fail("status_sweeping high with no sweep in progress");
        if (quiet_edges >= 12 && !status_idle)
          fail("status_idle low on a quiet partition");
      end

      // ---- own-slot pushes -------------------------------------------------
      if (own_req_valid) begin
        push.kind = own_req_kind;
        push.port = own_req_port;
        own_queue.push_back(push);
        if (own_queue.size() > 4)
          fail($sformatf("%0d own-slot requests pushed against four credits", own_queue.size()));
        if (own_req_kind == KIND_SWEEP) begin
          if (!sweeping_expected)
            fail("tag sweep pushed without an invalidate");
          else if (table_in_use())
            fail("tag sweep pushed while a miss-table entry is in use");
          sweep_pushes++;
          if (sweep_pushes > SETS_PER_BANK)
            fail("more than 64 tag sweeps for one invalidate");
        end
        if (own_req_kind != KIND_REPLAY && own_req_port != 2'd0)
          fail("own-slot port not zero for a fill write or a sweep");
        if (own_req_kind == 2'd3)
          fail("own-slot kind 3 pushed");
        last_progress = now;
      end

      // ---- response of the slot due at this edge ---------------------------
      found = 1'b0;
      if (slots.size() > 0 && slots[0].due == now) begin
        slot  = slots.pop_front();
        found = 1'b1;
      end
      if (!found || (!slot.walker && slot.kind != KIND_REPLAY)) begin
        if (rsp_valid != '0)
          fail($sformatf("response on ports %b with no slot due", rsp_valid));
        if (rsp_retry || rsp_node != '0 || rsp_tag != '0)
          fail("response fields not zero outside a response");
      end else if (slot.walker) begin
        walk = slot.walk;
        if (rsp_valid == '0) begin
          if (rsp_retry || rsp_node != '0 || rsp_tag != '0)
            fail("response fields not zero outside a response");
          parked.push_back(walk);
          outcome[int'(walk.tag)] = OUT_PARKED;
          outcome_count[OUT_PARKED]++;
        end else begin
          if (rsp_valid != (4'b1 << walk.port))
            fail($sformatf("response on ports %b for a walk of port %0d", rsp_valid, walk.port));
          if (rsp_tag != walk.tag)
            fail($sformatf("response tag %h for walk %h", rsp_tag, walk.tag));
          if (rsp_retry) begin
            if (rsp_node != 256'(walk.ptr))
              fail($sformatf("retry of %h returns %h", walk.ptr, rsp_node[35:0]));
            outcome[int'(walk.tag)] = OUT_RETRY;
            outcome_count[OUT_RETRY]++;
            if (reissue_on)
              retry_walks.push_back(walk);
          end else begin
            if (!line.exists(walk.ptr))
              fail($sformatf("hit on %h, which was not filled since the last invalidate", walk.ptr));
            else if (rsp_node != line[walk.ptr])
              fail($sformatf("hit on %h returns the wrong node", walk.ptr));
            outcome[int'(walk.tag)] = OUT_HIT;
            outcome_count[OUT_HIT]++;
          end
        end
        last_progress = now;
      end else begin
        // a replay returns the oldest parked walk of its pointer
        replays_in_flight--;
        position = -1;
        for (int n = 0; n < parked.size(); n++)
          if (parked[n].tag == rsp_tag && position < 0)
            position = n;
        if (rsp_valid != (4'b1 << slot.port) || rsp_retry)
          fail($sformatf("replay of port %0d answered on ports %b, retry %b", slot.port, rsp_valid, rsp_retry));
        if (position < 0) begin
          fail($sformatf("replay returns tag %h, which is not parked", rsp_tag));
        end else begin
          walk = parked[position];
          for (int n = 0; n < position; n++)
            if (parked[n].ptr == walk.ptr)
              fail($sformatf("walk %h to %h replayed ahead of the older walk %h", walk.tag, walk.ptr, parked[n].tag));
          if (walk.port != slot.port)
            fail($sformatf("replay of walk %h pushed for port %0d, walk came from port %0d", walk.tag, slot.port, walk.port));
          if (!line.exists(walk.ptr) || rsp_node != line[walk.ptr])
            fail($sformatf("replay of %h returns the wrong node", walk.ptr));
          parked.delete(position);
          outcome[int'(walk.tag)] = OUT_REPLAY;
          outcome_count[OUT_REPLAY]++;
        end
        last_progress = now;
      end

      // ---- miss port -------------------------------------------------------
      if (miss_seen_q && miss_valid && !miss_ready_q) begin
        if (miss_index != miss_index_q || miss_gen != miss_gen_q || miss_ptr != miss_ptr_q)
          fail("miss request changed before its transfer");
      end
      miss_seen_q = miss_valid && !miss_ready_q;
      miss_index_q = miss_index;
      miss_gen_q   = miss_gen;
      miss_ptr_q   = miss_ptr;
      if (miss_valid && miss_ready_q) begin
        if (entries[miss_index].valid) begin
          if (!entries[miss_index].resend_due)
            fail($sformatf("second request from entry %0d without a resend", miss_index));
          else if (miss_ptr != entries[miss_index].ptr)
            fail($sformatf("resend of entry %0d carries %h, not %h", miss_index, miss_ptr, entries[miss_index].ptr));
          if (miss_gen != 3'(entries[miss_index].gen + 3'd1))
            fail($sformatf("resend of entry %0d has generation %0d after %0d", miss_index, miss_gen, entries[miss_index].gen));
          entries[miss_index].resend_due = 1'b0;
          entries[miss_index].gen        = miss_gen;
          entries[miss_index].sent       = 1'b0;
          entries[miss_index].send_at    = now + 2 + $urandom_range(fill_delay_max);
        end else begin
          for (int index = 0; index < TABLE_SIZE; index++)
            if (entries[index].valid && entries[index].ptr == miss_ptr)
              fail($sformatf("entries %0d and %0d both request %h", index, miss_index, miss_ptr));
          // after a reset the entry restarts at 1 or goes on, skipping up to two flits that each
          // reset lost
          if (gen_known[miss_index] && gen_resets[miss_index] > 0) begin
            if (miss_gen != 3'd1 && !(int'(3'(miss_gen - last_gen[miss_index])) inside {[1 : 1 + 2 * gen_resets[miss_index]]}))
              fail($sformatf("entry %0d allocated after a reset with generation %0d after %0d", miss_index, miss_gen, last_gen[miss_index]));
          end else if (gen_known[miss_index] && miss_gen != 3'(last_gen[miss_index] + 3'd1))
            fail($sformatf("entry %0d allocated with generation %0d after %0d", miss_index, miss_gen, last_gen[miss_index]));
          entries[miss_index].valid      = 1'b1;
          entries[miss_index].waiting    = 1'b1;
          entries[miss_index].held       = hold_all;
          entries[miss_index].sent       = 1'b0;
          entries[miss_index].resend_due = 1'b0;
          entries[miss_index].ptr        = miss_ptr;
          entries[miss_index].gen        = miss_gen;
          entries[miss_index].send_at    = now + 2 + $urandom_range(fill_delay_max);
        end
        last_gen[miss_index]  = miss_gen;
        gen_known[miss_index] = 1'b1;
        gen_resets[miss_index] = 0;
        miss_flits++;
        last_progress = now;
      end
      miss_ready_q = chance(miss_ready_percent);
      miss_ready  <= miss_ready_q;

      // ---- fill port -------------------------------------------------------
      if (fill_valid && fill_ready) begin
        fills_sent++;
        if (entries[fill_index].valid && entries[fill_index].waiting &&
            entries[fill_index].gen == fill_gen && entries[fill_index].ptr == fill_ptr) begin
          line[fill_ptr] = fill_node;
          fills_kept++;
          entries[fill_index].valid   = 1'b0;
          entries[fill_index].waiting = 1'b0;
        end
        last_progress = now;
      end
      if (!fill_valid || fill_ready) begin
        found = 1'b0;
        if (stale_fills.size() > 0) begin
          fill  = stale_fills.pop_front();
          found = 1'b1;
        end else begin
          for (int index = 0; index < TABLE_SIZE; index++) begin
            if (!found && entries[index].valid && entries[index].waiting && !entries[index].held &&
                !entries[index].sent && entries[index].send_at <= now) begin
              fill.index = 4'(index);
              fill.gen   = entries[index].gen;
              fill.ptr   = entries[index].ptr;
              entries[index].sent = 1'b1;
              found = 1'b1;
            end
          end
        end
        fill_valid <= found;
        if (found) begin
          fill_index <= fill.index;
          fill_gen   <= fill.gen;
          fill_ptr   <= fill.ptr;
          fill_node  <= node_at(fill.ptr);
        end
      end

      // ---- invalidate and resend pulses ------------------------------------
      cfg_invalidate <= 1'b0;
      cfg_resend     <= 1'b0;
      if (want_invalidate) begin
        want_invalidate = 1'b0;
        cfg_invalidate <= 1'b1;
        invalidate_pulses++;
        // A pulse during a sweep is ignored, because that sweep already
        // ends with every set invalid.
        if (!sweeping_expected) begin
          sweeping_expected = 1'b1;
          sweep_pushes      = 0;
          sweep_grants      = 0;
          sweep_start       = now;
          version           = version + 8'd1;
        end
      end
      if (want_resend) begin
        want_resend = 1'b0;
        cfg_resend <= 1'b1;
        for (int index = 0; index < TABLE_SIZE; index++)
          if (entries[index].valid && entries[index].waiting)
            entries[index].resend_due = 1'b1;
      end

      // ---- next slot: own-slot head first, else a walk ---------------------
      granted = 1'b0;
      if (own_queue.size() > 0 && !chance(grant_gap_percent)) begin
        push = own_queue.pop_front();
        slot.walker = 1'b0;
        slot.kind   = push.kind;
        slot.port   = push.port;
        slot.due    = now + RESPONSE_LAG;
        slots.push_back(slot);
        granted = 1'b1;
        if (push.kind == KIND_REPLAY)
          replays_in_flight++;
        if (push.kind == KIND_SWEEP && sweeping_expected) begin
          sweep_grants++;
          if (sweep_grants == SETS_PER_BANK) begin
            sweeping_expected = 1'b0;
            sweep_end = now;
            sweeps_done++;
            line.delete();
          end
        end
      end
      own_grant <= granted;

      req_valid <= 1'b0;
      if (!granted && issue_on && !sweeping_expected &&
          (retry_walks.size() > 0 || new_walks.size() > 0)) begin
        if (retry_walks.size() > 0)
          walk = retry_walks.pop_front();
        else
          walk = new_walks.pop_front();
        slot.walker = 1'b1;
        slot.kind   = KIND_REPLAY;
        slot.port   = walk.port;
        slot.walk   = walk;
        slot.due    = now + RESPONSE_LAG;
        slots.push_back(slot);
        req_valid <= 1'b1;
        req_port  <= 2'(walk.port);
        req_ptr   <= walk.ptr;
        req_tag   <= walk.tag;
      end

      // ---- state seen by the next edge's rules -----------------------------
      busy_last = parked.size() > replays_in_flight || own_queue.size() > 0;
      if (slots.size() == 0 && own_queue.size() == 0 && parked.size() == 0 && entries_in_use() == 0 &&
          !fill_valid && !sweeping_expected && new_walks.size() == 0 && retry_walks.size() == 0 &&
          stale_fills.size() == 0 && !own_req_valid)
        quiet_edges++;
      else
        quiet_edges = 0;
    end
    now++;
  end

  // ==========================================================================
  // Watchdog
  // ==========================================================================

  always @(posedge clk) begin : watchdog
    if (checks_on && now - last_progress > 4000 &&
        (parked.size() > 0 || new_walks.size() > 0 || retry_walks.size() > 0 || sweeping_expected)) begin
      fail($sformatf("no progress for 4000 cycles: %0d parked, %0d to issue, %0d sweep grants",
                     parked.size(), new_walks.size() + retry_walks.size(), sweep_grants));
      report();
    end
  end

  // ==========================================================================
  // Steps
  // ==========================================================================

  task automatic cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic begin_case(input string name);
    case_name = name;
    case_start_errors = errors;
  endtask

  task automatic end_case();
    case_names.push_back(case_name);
    case_errors.push_back(errors - case_start_errors);
  endtask

  task automatic add_walk(input logic [35:0] ptr, input int port);
    walk_t walk;
    walk.port = port;
    walk.tag  = next_tag;
    walk.ptr  = ptr;
    next_tag  = next_tag + 16'd1;
    new_walks.push_back(walk);
  endtask

  // Waits until every walk is answered, every fill sent and every push
  // granted, except what is held on purpose.
  task automatic settle(input int limit);
    int waited = 0;
    do begin
      cycles(1);
      waited++;
    end while (waited < limit &&
               (new_walks.size() > 0 || retry_walks.size() > 0 || slots.size() > 0 ||
                own_queue.size() > 0 || sweeping_expected || want_invalidate ||
                parked.size() > held_walks() || fill_valid));
    if (waited >= limit)
      fail($sformatf("step did not settle in %0d cycles", limit));
    cycles(4);
  endtask

  function automatic int held_walks();
    int count = 0;
    for (int n = 0; n < parked.size(); n++)
      for (int index = 0; index < TABLE_SIZE; index++)
        if (entries[index].valid && entries[index].held && entries[index].ptr == parked[n].ptr)
          count++;
    return count;
  endfunction

  task automatic release_fills();
    for (int index = 0; index < TABLE_SIZE; index++) begin
      entries[index].held    = 1'b0;
      entries[index].send_at = now + 2 + $urandom_range(fill_delay_max);
    end
    hold_all = 1'b0;
  endtask

  task automatic invalidate();
    want_invalidate = 1'b1;
    cycles(2);
  endtask

  task automatic reset_bank();
    checks_on = 1'b0;
    rst_n     = 1'b0;
    cycles(8);
    new_walks.delete();
    retry_walks.delete();
    parked.delete();
    stale_fills.delete();
    line.delete();
    for (int index = 0; index < TABLE_SIZE; index++) begin
      entries[index] = '{default: '0};
      gen_resets[index] = gen_resets[index] + 1;
    end
    rst_n = 1'b1;

    // the partition sweeps every set after a reset
    sweeping_expected = 1'b1;
    sweep_pushes  = 0;
    sweep_grants  = 0;
    sweep_start   = now;
    last_progress = now;
    quiet_edges   = 0;
    busy_last     = 1'b0;
    checks_on     = 1'b1;
  endtask

  // expected outcome of each walk, in issue order
  task automatic expect_outcomes(input logic [15:0] first_tag, input int count, input int kind,
                                 input string what);
    int wrong = 0;
    for (int n = 0; n < count; n++) begin
      int tag = int'(16'(first_tag + 16'(n)));
      if (!outcome.exists(tag) || outcome[tag] != kind)
        wrong++;
    end
    if (wrong > 0)
      fail($sformatf("%0d of %0d walks not %s", wrong, count, what));
  endtask

  // ==========================================================================
  // Cases
  // ==========================================================================

  task automatic case_reset_sweep();
    begin_case("reset_sweep");
    reset_bank();
    issue_on = 1'b1;
    settle(400);
    if (sweeps_done != 1)
      fail("no complete sweep after the reset");
    end_case();
  endtask

  task automatic case_misses_and_hits();
    begin_case("misses_and_hits");
    fill_delay_max = 40;
    miss_ready_percent = 60;
    grant_gap_percent  = 20;
    for (int n = 0; n < 48; n++)
      add_walk(pointer(n % 24, 100 + n % 24), n % 4);
    settle(4000);
    for (int n = 0; n < 96; n++)
      add_walk(pointer(n % 24, 100 + n % 24), $urandom_range(3));
    settle(4000);
    fill_delay_max = 12;
    miss_ready_percent = 100;
    grant_gap_percent  = 0;
    end_case();
  endtask

  task automatic case_invalidate_idle();
    int sweeps_before;
    begin_case("invalidate_idle");
    sweeps_before = sweeps_done;
    cycles(20);
    invalidate();
    settle(400);
    if (sweeps_done != sweeps_before + 1)
      fail("invalidate on an idle partition gave no complete sweep");
    // old lines miss
    for (int n = 0; n < 8; n++)
      add_walk(pointer(n, 100 + n), n % 4);
    settle(2000);
    end_case();
  endtask

  task automatic case_invalidate_during_sweep();
    int sweeps_before;
    begin_case("invalidate_during_sweep");
    sweeps_before = sweeps_done;
    invalidate();
    while (sweep_grants < 20)
      cycles(1);
    invalidate();
    settle(400);
    if (sweeps_done != sweeps_before + 1)
      fail("second pulse changed the sweep count");
    cycles(80);
    if (sweep_pushes != SETS_PER_BANK)
      fail($sformatf("%0d sweep pushes for two pulses in one sweep", sweep_pushes));
    end_case();
  endtask

  task automatic case_invalidate_outstanding();
    int sweeps_before;
    begin_case("invalidate_outstanding");
    sweeps_before = sweeps_done;
    hold_all = 1'b1;
    for (int n = 0; n < 3; n++)
      add_walk(pointer(30 + n, 300 + n), n);
    add_walk(pointer(30, 300), 3);
    cycles(40);
    if (entries_in_use() != 3)
      fail($sformatf("%0d entries in use sweeps_before the invalidate, expected 3", entries_in_use()));
    invalidate();
    cycles(100);
    if (sweep_pushes != 0)
      fail("sweep started while entries wait for their fills");
    if (!status_sweeping)
      fail("status_sweeping low while an invalidate waits for the miss table");
    release_fills();
    settle(2000);
    if (sweeps_done != sweeps_before + 1)
      fail("no sweep after the outstanding misses finished");
    for (int n = 0; n < 3; n++)
      add_walk(pointer(30 + n, 300 + n), n);
    settle(2000);
    end_case();
  endtask

  task automatic case_resend();
    logic [2:0] old_gen [TABLE_SIZE];
    begin_case("resend");
    hold_all = 1'b1;
    for (int n = 0; n < 3; n++)
      add_walk(pointer(40 + n, 400 + n), n);
    cycles(40);
    for (int index = 0; index < TABLE_SIZE; index++)
      old_gen[index] = entries[index].gen;
    want_resend = 1'b1;
    cycles(40);
    for (int index = 0; index < TABLE_SIZE; index++) begin
      if (entries[index].valid && entries[index].resend_due)
        fail($sformatf("waiting entry %0d sent no request after a resend", index));
      if (entries[index].valid) begin
        fill_t fill;
        fill.index = 4'(index);
        fill.gen   = old_gen[index];
        fill.ptr   = entries[index].ptr;
        stale_fills.push_back(fill);
      end
    end
    cycles(40);
    if (entries_in_use() != 3 || parked.size() != 3)
      fail("a fill of the earlier generation was kept");
    release_fills();
    settle(2000);
    end_case();
  endtask

  task automatic case_pool_limit();
    logic [15:0] first;
    logic [35:0] ptr;
    logic [35:0] other;
    begin_case("pool_limit");
    hold_all   = 1'b1;
    reissue_on = 1'b0;
    ptr   = pointer(50, 500);
    other = pointer(51, 501);
    first = next_tag;
    // one walk allocates, 79 merge, and then the pool is full
    for (int n = 0; n < POOL_SIZE + 1; n++)
      add_walk(ptr, n % 4);
    add_walk(other, 1);
    while (new_walks.size() > 0 || slots.size() > 0)
      cycles(1);
    cycles(10);
    expect_outcomes(first, POOL_SIZE, OUT_PARKED, "parked while the pool has room");
    expect_outcomes(16'(first + 16'(POOL_SIZE)), 2, OUT_RETRY, "retried with the pool full");
    if (parked.size() != POOL_SIZE)
      fail($sformatf("%0d walks parked, the pool holds %0d", parked.size(), POOL_SIZE));
    release_fills();
    reissue_on = 1'b1;
    settle(3000);
    expect_outcomes(first, POOL_SIZE, OUT_REPLAY, "replayed");
    // the two retried walks again
    add_walk(ptr, 0);
    add_walk(other, 1);
    settle(2000);
    end_case();
  endtask

  task automatic case_table_limit();
    logic [15:0] first;
    begin_case("table_limit");
    hold_all   = 1'b1;
    reissue_on = 1'b0;
    first = next_tag;
    for (int n = 0; n < TABLE_SIZE + 1; n++)
      add_walk(pointer(n, 600 + n), n % 4);
    while (new_walks.size() > 0 || slots.size() > 0)
      cycles(1);
    cycles(10);
    expect_outcomes(first, TABLE_SIZE, OUT_PARKED, "parked while the miss table has room");
    expect_outcomes(16'(first + 16'(TABLE_SIZE)), 1, OUT_RETRY, "retried with the miss table full");
    release_fills();
    reissue_on = 1'b1;
    settle(3000);
    end_case();
  endtask

  task automatic case_reserved_ways();
    logic [15:0] first;
    begin_case("reserved_ways");
    hold_all   = 1'b1;
    reissue_on = 1'b0;
    first = next_tag;
    for (int n = 0; n < 5; n++)
      add_walk(pointer(60, 700 + n), n % 4);
    while (new_walks.size() > 0 || slots.size() > 0)
      cycles(1);
    cycles(10);
    expect_outcomes(first, 4, OUT_PARKED, "parked on a free way");
    expect_outcomes(16'(first + 16'd4), 1, OUT_RETRY, "retried with four ways reserved");
    release_fills();
    reissue_on = 1'b1;
    settle(3000);
    end_case();
  endtask

  // ==========================================================================
  // Report
  // ==========================================================================

  task automatic report();
    for (int n = 0; n < case_names.size(); n++)
      $display("CASE %s %s", case_names[n], case_errors[n] > 0 ? "FAIL" : "pass");
    if (case_name != "" && (case_names.size() == 0 || case_names[case_names.size() - 1] != case_name))
      $display("CASE %s FAIL (cut short)", case_name);
    for (int kind = OUT_PARKED; kind <= OUT_REPLAY; kind++)
      if (!outcome_count.exists(kind))
        outcome_count[kind] = 0;
    $display("totals: %0d cycles, %0d hits, %0d parked, %0d replayed, %0d retried, %0d request flits, %0d fills (%0d kept), %0d sweeps, %0d invalidate pulses, %0d errors",
             now, outcome_count[OUT_HIT], outcome_count[OUT_PARKED], outcome_count[OUT_REPLAY], outcome_count[OUT_RETRY],
             miss_flits, fills_sent, fills_kept, sweeps_done, invalidate_pulses, errors);
    if (errors > 0)
      $display("BENCH FAIL");
    else
      $display("BENCH PASS");
    $finish;
  endtask

  initial begin : sequencer
    string test_name = "status";
    void'($value$plusargs("test=%s", test_name));
    for (int index = 0; index < TABLE_SIZE; index++)
      entries[index] = '{default: '0};
    cycles(2);

    case_reset_sweep();
    if (test_name == "status") begin
      case_misses_and_hits();
      case_invalidate_idle();
      case_invalidate_during_sweep();
      case_invalidate_outstanding();
      case_resend();
    end else if (test_name == "limits") begin
      case_pool_limit();
      case_table_limit();
      case_reserved_ways();
      case_misses_and_hits();
    end else begin
      fail($sformatf("unknown test %s", test_name));
    end
    report();
  end

endmodule
