// ============================================================================
// rnc_tb_home.sv : host and home chip on the link
// ============================================================================

`timescale 1ns/1ps

module rnc_tb_home
  import rnc_tb_pkg::*;
(
  input  logic        link_clk,
  input  logic        link_rst_n,
  input  logic        core_rst_n,
  input  int          step_number,

  // host operations from the sequencer
  input  int          op_seq,
  input  int          op_kind,
  input  logic [15:0] op_data,
  output int          op_taken,
  output int          op_done,
  input  int          release_seq,
  input  logic        router_hold,
  input  int          check_seq,
  output int          checked_seq,

  // link
  output logic        link_in_valid,
  input  logic        link_in_ready,
  output logic [63:0] link_in_flit,
  input  logic        link_out_valid,
  output logic        link_out_ready,
  input  logic [63:0] link_out_flit,

  // status
  output logic        idle,
  output logic        host_configured,
  output int          errors,
  output int          start_count,
  output int          start_kind,
  output int          accept_count,
  output int          accept_kind,
  output int          accept_pos,
  output int          request_count,
  output int          ack_count,
  output int          invalidate_writes,
  output int          in_stall_cycles,
  output int          out_stall_cycles,
  output int          fills_sent,
  output int          stale_sent,
  output int          bogus_sent,
  output int          junk_sent,
  output int          resends,
  output int          same_entry_count,
  output int          first_flit_count,
  output int          version
);

  // ==========================================================================
  // Case files
  // ==========================================================================

  step_t steps [MAX_STEPS];
  flit_t flits [MAX_FLITS];
  string test_name;
  bit    trace = 1'b0;

  initial begin
    for (int n = 0; n < MAX_STEPS; n++)
      steps[n] = '1;
    for (int n = 0; n < MAX_FLITS; n++)
      flits[n] = '1;
    test_name = "workload";
    void'($value$plusargs("test=%s", test_name));
    trace = $test$plusargs("trace");
    $readmemh({"tests/cases/", test_name, ".steps.hex"}, steps);
    $readmemh({"tests/cases/", test_name, ".flits.hex"}, flits);
  end

  // ==========================================================================
  // State
  // ==========================================================================

  typedef struct packed {
    logic [31:0] ready;
    logic [1:0]  kind;
    logic [35:0] ptr;
    logic [2:0]  bank;
    logic [3:0]  index;
    logic [2:0]  gen;
    logic [3:0]  epoch;
    logic [7:0]  version;
  } fill_t;

  typedef struct packed {
    logic        internal;
    logic [1:0]  kind;
    logic [15:0] data;
  } op_t;

  localparam logic [1:0] FILL_REAL  = 2'd0;
  localparam logic [1:0] FILL_STALE = 2'd1;
  localparam logic [1:0] FILL_BOGUS = 2'd2;
  localparam int OP_CHIP_ID    = 0;
  localparam int OP_INVALIDATE = 1;

  longint      now            = 0;
  int          current_step   = -1;
  step_t       settings;

  // expected request flits of the step
  logic [7:0]  expected   [logic [35:0]];
  bit          must_seen  [logic [35:0]];

  // registers as written by the host
  logic [7:0]  chip_id        = '0;
  logic [3:0]  epoch          = '0;
  bit          chip_known     = 1'b0;
  bit          reg0_confirmed = 1'b0;
  logic [7:0]  old_chip_id    = '0;
  logic [3:0]  old_epoch      = '0;
  logic [7:0]  ack_token      = '0;

  // requests seen, by pointer and by miss-table entry
  logic [6:0]  waiting    [logic [35:0]];
  bit          reset_ok   [logic [35:0]];
  bit          seen       [logic [35:0]];
  longint      filled_at  [logic [35:0]];
  bit          recent_ok  [logic [35:0]];
  bit          entry_busy  [128];
  logic [35:0] entry_ptr   [128];
  logic [2:0]  entry_gen   [128];
  bit          entry_known [128];
  bit          entry_reset [128];
  // core resets since the entry's last request flit, and whether the link reset came with one
  int          entry_resets [128];
  bit          entry_both   [128];

  // fills
  fill_t       schedule [$];
  fill_t       held     [$];
  fill_t       stash    [$];
  fill_t       late     [$];
  bit          late_sent     = 1'b0;
  bit          holding       = 1'b0;
  int          bogus_left    = 0;
  int          release_taken = 0;

  // host operations
  op_t         ops [$];
  bit          op_sent        = 1'b0;
  bit          op_accepted    = 1'b0;
  bit          inv_version    = 1'b0;
  longint      inv_write_at   = 0;

  // packet on link_in
  logic [63:0] packet [5];
  int          packet_length  = 0;
  int          packet_position = 0;
  int          packet_kind    = 0;
  fill_t       packet_fill;
  int          gap_left       = 0;
  bit          junk_next      = 1'b0;
  bit          packet_router  = 1'b0;

  // configuration flits that wait at the router across a core reset
  logic [63:0] router [$];

  // resets
  bit          link_in_reset  = 1'b1;
  bit          out_held       = 1'b0;
  logic [63:0] out_flit_held  = '0;
  longint      link_reset_end = -1000;
  bit          core_in_reset  = 1'b1;
  int          core_edges     = 0;
  bit          both_up_before = 1'b0;
  int          release_edges  = 0;
  bit          release_watch  = 1'b0;

  initial begin
    link_in_valid     = 1'b0;
    link_in_flit      = '0;
    link_out_ready    = 1'b0;
    op_taken          = 0;
    op_done           = 0;
    checked_seq       = -1;
    idle              = 1'b1;
    host_configured   = 1'b0;
    errors            = 0;
    start_count       = 0;
    start_kind        = 0;
    accept_count      = 0;
    accept_kind       = 0;
    accept_pos        = 0;
    request_count     = 0;
    ack_count         = 0;
    invalidate_writes = 0;
    in_stall_cycles   = 0;
    out_stall_cycles  = 0;
    fills_sent        = 0;
    stale_sent        = 0;
    bogus_sent        = 0;
    junk_sent         = 0;
    resends           = 0;
    same_entry_count  = 0;
    first_flit_count  = 0;
    version           = 0;
    settings          = '0;
    for (int k = 0; k < 128; k++) begin
      entry_busy[k]  = 1'b0;
      entry_ptr[k]   = '0;
      entry_gen[k]   = '0;
      entry_known[k] = 1'b0;
      entry_reset[k] = 1'b0;
      entry_resets[k] = 0;
      entry_both[k]   = 1'b0;
    end
    for (int k = 0; k < 5; k++)
      packet[k] = '0;
    packet_fill = '0;
  end

  task automatic fail(input string text);
    errors = errors + 1;
    $display("ERROR %0t link: %s", $time, text);
  endtask

  // ==========================================================================
  // Step setup and end
  // ==========================================================================

  task automatic start_step(input int number);
    current_step = number;
    settings     = steps[number];
    expected.delete();
    must_seen.delete();
    for (int n = 0; n < MAX_FLITS && flits[n].step != END_REQUEST; n++)
      if (int'(flits[n].step) == number)
        expected[flits[n].ptr] = flits[n].flags;
    holding    = settings.flags[S_HOLD];
    bogus_left = settings.bogus != 0 ? 8 : 0;
    late_sent  = 1'b0;
  endtask

  task automatic check_step(input int number);
    logic [35:0] ptr;
    if (expected.first(ptr))
      do
        if (expected[ptr][F_MUST] && !must_seen.exists(ptr))
          fail($sformatf("step %0d: no request flit for ptr %h, which misses", number, ptr));
      while (expected.next(ptr));
  endtask

  function automatic int random_delay();
    return int'($urandom_range(int'(settings.delay_max), int'(settings.delay_min)));
  endfunction

  // ==========================================================================
  // Fill scheduling
  // ==========================================================================

  task automatic add_fill(input fill_t fill);
    if (holding && fill.kind == FILL_REAL)
      held.push_back(fill);
    else
      schedule.push_back(fill);
  endtask

  task automatic release_held();
    int count;
    foreach (late[n]) begin
      late[n].ready = 32'(now + random_delay());
      schedule.push_back(late[n]);
    end
    late.delete();
    late_sent = 1'b1;
    count = held.size();
    for (int n = 0; n < count; n++) begin
      fill_t fill;
      fill = held.pop_front();
      fill.ready = settings.flags[S_REVERSE] ? 32'(now + 4 + 10 * (count - n))
                                             : 32'(now + random_delay());
      schedule.push_back(fill);
    end
    holding = 1'b0;
  endtask

  function automatic int next_fill();
    int     best;
    longint best_ready;
    best = -1;
    best_ready = 0;
    foreach (schedule[n])
      if (longint'(schedule[n].ready) <= now && (best < 0 || longint'(schedule[n].ready) < best_ready)) begin
        best = n;
        best_ready = longint'(schedule[n].ready);
      end
    return best;
  endfunction

  task automatic schedule_request(input logic [63:0] flit, input bit tracked);
    fill_t fill;
    logic [6:0] key;
    fill.kind    = FILL_REAL;
    fill.ptr     = flit[35:0];
    fill.bank    = flit[49:47];
    fill.index   = flit[46:43];
    fill.gen     = flit[42:40];
    fill.epoch   = flit[53:50];
    fill.version = 8'(version);
    fill.ready   = 32'(now + random_delay());
    key = {fill.bank, fill.index};

    // Old fills kept back from an earlier step go out ahead of the real one.
    // A fill of another epoch waits until its own entry is requested again,
    // where only the epoch tells it from the real fill.
    if (tracked && settings.flags[S_INJECT_STALE]) begin
      for (int n = stash.size() - 1; n >= 0; n--) begin
        if ({stash[n].bank, stash[n].index} == key)
          same_entry_count <= same_entry_count + 1;
        if (stash[n].epoch != fill.epoch) begin
          if ({stash[n].bank, stash[n].index} == key) begin
            stash[n].ready = 32'(now);
            stash[n].kind  = FILL_STALE;
            schedule.push_back(stash[n]);
            stash.delete(n);
          end
          continue;
        end
        if ({stash[n].bank, stash[n].index} != key || stash[n].gen != fill.gen) begin
          stash[n].ready = 32'(now);
          stash[n].kind  = FILL_STALE;
          schedule.push_back(stash[n]);
        end
        stash.delete(n);
      end
    end

    // fills that must be dropped, sent ahead of the real one
    if (tracked && bogus_left > 0) begin
      fill_t bogus;
      bogus_left--;
      bogus = fill;
      bogus.kind    = FILL_BOGUS;
      bogus.version = fill.version ^ 8'h80;
      bogus.ready   = 32'(now + settings.delay_min);
      if (settings.bogus[B_WRONG_EPOCH]) bogus.epoch = fill.epoch ^ 4'h5;
      if (settings.bogus[B_WRONG_GEN])   bogus.gen   = fill.gen + 3'd3;
      if (settings.bogus[B_WRONG_PTR])   bogus.ptr   = fill.ptr ^ 36'h0010_0000;
      if (settings.bogus[B_NOT_WAITING]) bogus.index = fill.index + 4'd8;
      schedule.push_back(bogus);
      if (fill.ready <= bogus.ready)
        fill.ready = bogus.ready + 1;
    end

    // late pointers are answered only after the step's link reset or hold
    if (tracked && !late_sent && expected.exists(fill.ptr) && expected[fill.ptr][F_LATE])
      late.push_back(fill);
    else
      add_fill(fill);
  endtask

  // ==========================================================================
  // Outbound flits
  // ==========================================================================

  task automatic take_request(input logic [63:0] flit);
    logic [35:0] ptr;
    logic [6:0]  key;
    logic [2:0]  gen;
    ptr = flit[35:0];
    key = {flit[49:47], flit[46:43]};
    gen = flit[42:40];
    request_count <= request_count + 1;

    // fields
    if (!chip_known)
      fail($sformatf("request flit %h before the chip ID write", flit));
    else if (flit[61:54] != chip_id || flit[53:50] != epoch)
      fail($sformatf("request flit %h: source %h epoch %h, expected %h and %h", flit,
                     flit[61:54], flit[53:50], chip_id, epoch));
    if (flit[49:47] != bank_of(ptr))
      fail($sformatf("request flit %h: bank %0d, ptr hashes to %0d", flit, flit[49:47],
                     bank_of(ptr)));
    if (flit[39:36] != 4'h0)
      fail($sformatf("request flit %h: reserved bits 39:36 not zero", flit));
    if (!expected.exists(ptr))
      fail($sformatf("request flit for ptr %h, which no walk of step %0d needs", ptr,
                     current_step));
    else
      must_seen[ptr] = 1'b1;
    reg0_confirmed = 1'b1;

    // second request for one pointer
    if (waiting.exists(ptr)) begin
      if (!reset_ok.exists(ptr))
        fail($sformatf("second request for ptr %h, still outstanding", ptr));
      else if (waiting[ptr] != key)
        fail($sformatf("ptr %h resent from entry %h, requested from entry %h", ptr, key,
                       waiting[ptr]));
      resends <= resends + 1;
    end else if (seen.exists(ptr) && !recent_ok.exists(ptr)
                 && !(expected.exists(ptr) && expected[ptr][F_REPEAT])) begin
      fail($sformatf("repeated request for ptr %h, already filled", ptr));
    end

    // miss-table entry and generation
    if (entry_busy[key] && entry_ptr[key] != ptr && waiting.exists(entry_ptr[key])
        && waiting[entry_ptr[key]] == key)
      fail($sformatf("entry %h requested for ptr %h while waiting for %h", key, ptr,
                     entry_ptr[key]));
    // A core reset does not restart a generation, so that a fill requested before it can never
    // match a request after it. Each reset may lose up to two flits of the entry, which are
    // skipped. A reset with the link reset may restart it at 1, and the first request flit after
    // the run's start is free.
    if (entry_known[key]) begin
      if (entry_resets[key] > 0) begin
        int skip;
        skip = int'(3'(gen - entry_gen[key]));
        if (!(skip >= 1 && skip <= 1 + 2 * entry_resets[key]) && !(entry_both[key] && gen == 3'd1))
          fail($sformatf("entry %h generation %0d after %0d across %0d core resets", key, gen,
                         entry_gen[key], entry_resets[key]));
      end else begin
        if (!entry_reset[key] && gen != entry_gen[key] + 3'd1)
          fail($sformatf("entry %h generation %0d after %0d", key, gen, entry_gen[key]));
        if (entry_reset[key] && gen == entry_gen[key])
          fail($sformatf("entry %h kept generation %0d across a link reset", key, gen));
      end
    end
    if (entry_busy[key] && entry_ptr[key] != ptr && waiting.exists(entry_ptr[key])
        && waiting[entry_ptr[key]] == key)
      waiting.delete(entry_ptr[key]);

    // an allocation flit still inside the block at a link reset leaves
    // after it, and its resend follows with the next generation
    waiting[ptr] = key;
    if (!reset_ok.exists(ptr) && now - link_reset_end < 300)
      reset_ok[ptr] = 1'b1;
    else
      reset_ok.delete(ptr);
    recent_ok.delete(ptr);
    seen[ptr]         = 1'b1;
    entry_busy[key]   = 1'b1;
    entry_ptr[key]    = ptr;
    entry_gen[key]    = gen;
    entry_known[key]  = 1'b1;
    entry_reset[key]  = 1'b0;
    entry_resets[key] = 0;
    entry_both[key]   = 1'b0;
    schedule_request(flit, 1'b1);
  endtask

  task automatic take_ack(input logic [63:0] flit);
    if (flit[61:58] != 4'd1)
      fail($sformatf("outbound configuration flit %h for register %0d", flit, flit[61:58]));
    if (flit[57:16] != '0)
      fail($sformatf("acknowledge flit %h: reserved bits not zero", flit));
    if (flit[7:0] != chip_id)
      fail($sformatf("acknowledge flit %h: chip ID %h, expected %h", flit, flit[7:0], chip_id));
    if (flit[15:8] != ack_token)
      fail($sformatf("acknowledge flit %h: token %h, expected %h", flit, flit[15:8], ack_token));
    if (waiting.num() > 0)
      fail($sformatf("acknowledge with %0d misses outstanding", waiting.num()));
    ack_count <= ack_count + 1;
    seen.delete();
    recent_ok.delete();
    if (ack_count + 1 > invalidate_writes)
      fail("acknowledge without an invalidate written");
    if (ops.size() > 0 && ops[0].kind == OP_INVALIDATE && op_accepted) begin
      if (!inv_version) begin
        inv_version = 1'b1;
        version <= version + 1;
      end
      if (now > inv_write_at)
        finish_op();
    end
  endtask

  task automatic take_outbound(input logic [63:0] flit);
    if (trace)
      $display("TRACE %0t out %h entry %h gen %0d ptr %h", $time, flit, flit[49:43], flit[42:40],
               flit[35:0]);
    if (core_edges > 0 && core_edges <= 2) begin
      // flit that left before the core reset reached the link side
      if (flit[63:62] == TYPE_REQUEST && (flit[61:54] != old_chip_id || flit[53:50] != old_epoch))
        fail($sformatf("request flit %h at a core reset: source or epoch wrong", flit));
      if (flit[63:62] == TYPE_REQUEST)
        schedule_request(flit, 1'b0);
      return;
    end
    case (flit[63:62])
      TYPE_REQUEST: take_request(flit);
      TYPE_CONFIG:  take_ack(flit);
      default:      fail($sformatf("outbound flit %h of type %b", flit, flit[63:62]));
    endcase
  endtask

  // ==========================================================================
  // Host operations
  // ==========================================================================

  task automatic finish_op();
    op_t op;
    op = ops.pop_front();
    op_sent     = 1'b0;
    op_accepted = 1'b0;
    inv_version = 1'b0;
    if (!op.internal)
      op_done <= op_done + 1;
  endtask

  task automatic config_accepted(input logic [63:0] flit);
    if (packet_router) begin
      // written by the block although the host has moved on
      if (!core_rst_n) begin
        router.push_front(flit);
      end else if (flit[61:58] == 4'd0) begin
        chip_id         = flit[7:0];
        epoch           = flit[11:8];
        chip_known      = 1'b1;
        reg0_confirmed  = 1'b0;
        host_configured <= 1'b1;
      end else begin
        invalidate_writes <= invalidate_writes + 1;
        ack_token = flit[15:8];
      end
      return;
    end
    if (!core_rst_n) begin
      // may be lost in the inbound FIFO; sent again after the reset
      op_sent = 1'b0;
      return;
    end
    if (ops.size() == 0 || !op_sent)
      return;
    if (ops[0].kind == OP_CHIP_ID) begin
      chip_id         = ops[0].data[7:0];
      epoch           = ops[0].data[11:8];
      chip_known      = 1'b1;
      reg0_confirmed  = 1'b0;
      host_configured <= 1'b1;
      finish_op();
    end else begin
      invalidate_writes <= invalidate_writes + 1;
      ack_token    = ops[0].data[15:8];
      inv_write_at = now;
      op_accepted  = 1'b1;
    end
  endtask

  // ==========================================================================
  // Link resets
  // ==========================================================================

  task automatic link_reset_begin();
    logic [35:0] ptr;

    // the router's end is reset: the packet in flight is lost
    if (packet_length > 0) begin
      if (packet_kind == PACKET_CONFIG && packet_router)
        router.push_front(packet[0]);
      else if (packet_kind == PACKET_CONFIG)
        op_sent = 1'b0;
      packet_length = 0;
    end
    if (ops.size() > 0 && ops[0].kind == OP_INVALIDATE) begin
      op_sent     = 1'b0;
      op_accepted = 1'b0;
    end

    // chip ID write possibly lost in the FIFO
    if (chip_known && !reg0_confirmed && !(ops.size() > 0 && ops[0].kind == OP_CHIP_ID)) begin
      op_t op;
      op.internal = 1'b1;
      op.kind     = OP_CHIP_ID;
      op.data     = {4'h0, epoch, chip_id};
      ops.push_back(op);
    end

    // waiting entries send again
    if (waiting.first(ptr))
      do
        reset_ok[ptr] = 1'b1;
      while (waiting.next(ptr));
    if (filled_at.first(ptr))
      do
        if (now - filled_at[ptr] < 48)
          recent_ok[ptr] = 1'b1;
      while (filled_at.next(ptr));
    filled_at.delete();
    for (int k = 0; k < 128; k++) begin
      entry_reset[k] = 1'b1;
      if (!core_rst_n)
        entry_both[k] = 1'b1;
    end

    // the late fills now carry an old generation
    foreach (late[n]) begin
      late[n].ready = 32'(now);
      schedule.push_back(late[n]);
    end
    late.delete();
    late_sent = 1'b1;

    // old-generation fills kept back for the stale-fill case
    if (settings.flags[S_STALE]) begin
      foreach (held[n])
        stash.push_back(held[n]);
      held.delete();
      holding = 1'b0;
    end
  endtask

  task automatic core_reset_begin();
    old_chip_id = chip_id;
    old_epoch   = epoch;
    chip_known  = 1'b0;
    waiting.delete();
    reset_ok.delete();
    seen.delete();
    filled_at.delete();
    recent_ok.delete();
    // the core reset frees every entry and keeps its generation; with the link reset it may
    // restart it
    for (int k = 0; k < 128; k++) begin
      entry_busy[k]   = 1'b0;
      entry_reset[k]  = 1'b0;
      entry_resets[k] = entry_resets[k] + 1;
      if (!link_rst_n)
        entry_both[k] = 1'b1;
    end
    ack_token = '0;

    // an invalidate lost in the reset is written again after register 0
    if (ops.size() > 0 && ops[0].kind == OP_INVALIDATE) begin
      op_sent     = 1'b0;
      op_accepted = 1'b0;
    end
    // held fills either follow at once or are kept back for a later step
    foreach (held[n])
      if (settings.flags[S_ROUTER])
        stash.push_back(held[n]);
      else
        schedule.push_back(held[n]);
    held.delete();
    holding = 1'b0;
    foreach (late[n])
      schedule.push_back(late[n]);
    late.delete();
    late_sent = 1'b1;
  endtask

  // ==========================================================================
  // Packets on link_in
  // ==========================================================================

  task automatic packet_done();
    if (packet_kind == PACKET_FILL) begin
      logic [6:0] key;
      key = {packet_fill.bank, packet_fill.index};
      case (packet_fill.kind)
        FILL_STALE: stale_sent <= stale_sent + 1;
        FILL_BOGUS: bogus_sent <= bogus_sent + 1;
        default:    fills_sent <= fills_sent + 1;
      endcase
      if (packet_fill.kind == FILL_REAL && entry_busy[key] && entry_ptr[key] == packet_fill.ptr
          && entry_gen[key] == packet_fill.gen && packet_fill.epoch == epoch
          && !entry_reset[key]) begin
        entry_busy[key] = 1'b0;
        waiting.delete(packet_fill.ptr);
        if (reset_ok.exists(packet_fill.ptr))
          recent_ok[packet_fill.ptr] = 1'b1;
        reset_ok.delete(packet_fill.ptr);
        filled_at[packet_fill.ptr] = now;

        // the old generation follows the resend's fill
        if (settings.flags[S_STALE])
          foreach (stash[n])
            if (stash[n].ptr == packet_fill.ptr) begin
              fill_t copy;
              copy = stash[n];
              copy.kind  = FILL_STALE;
              copy.ready = 32'(now);
              schedule.push_front(copy);
            end
      end
    end else if (packet_kind == PACKET_JUNK) begin
      junk_sent <= junk_sent + 1;
    end
    packet_length = 0;
  endtask

  // Register 0 is written before register 1 after a core reset.
  function automatic bit op_ready();
    return ops.size() > 0 && !op_sent && !(ops[0].kind == OP_CHIP_ID && !core_rst_n)
           && !(ops[0].kind == OP_INVALIDATE && !chip_known);
  endfunction

  task automatic begin_packet();
    int chosen;

    // flits left at the router, then the host's own
    packet_router = 1'b0;
    if (router.size() > 0 && !router_hold && core_rst_n) begin
      packet[0]     = router.pop_front();
      packet_length = 1;
      packet_kind   = PACKET_CONFIG;
      packet_router = 1'b1;
    end else if (op_ready()) begin
      packet[0] = config_flit(ops[0].kind == OP_CHIP_ID ? 4'd0 : 4'd1, ops[0].data,
                              {$urandom, $urandom});
      packet_length = 1;
      packet_kind   = PACKET_CONFIG;
      op_sent       = 1'b1;
    end else if (junk_next) begin
      junk_next = 1'b0;
      case ($urandom_range(2))
        0:       packet[0] = {2'b00, 30'($urandom), 32'($urandom)};
        1:       packet[0] = {2'b01, 30'($urandom), 32'($urandom)};
        default: packet[0] = config_flit(4'($urandom_range(15, 2)), 16'($urandom),
                                         {$urandom, $urandom});
      endcase
      packet_length = 1;
      packet_kind   = PACKET_JUNK;
    end else begin
      chosen = next_fill();
      if (chosen < 0)
        return;
      packet_fill = schedule[chosen];
      schedule.delete(chosen);
      packet[0] = fill_header(packet_fill.epoch, packet_fill.bank, packet_fill.index,
                              packet_fill.gen, packet_fill.ptr, 8'($urandom), 4'($urandom));
      for (int k = 0; k < 4; k++)
        packet[1 + k] = node_word(packet_fill.ptr, packet_fill.version, k);
      packet_length = 5;
      packet_kind   = PACKET_FILL;
      if (settings.flags[S_JUNK] && chance(30))
        junk_next = 1'b1;
    end
    packet_position = 0;
    start_count <= start_count + 1;
    start_kind  <= packet_kind;
  endtask

  // ==========================================================================
  // Link clock
  // ==========================================================================

  always @(posedge link_clk) begin : link
    bit accepted_flit;
    bit both_up;
    now++;

    // step changes, checks and host operations from the sequencer
    if (step_number != current_step && step_number >= 0)
      start_step(step_number);
    if (check_seq != checked_seq && check_seq >= 0) begin
      check_step(check_seq);
      checked_seq <= check_seq;
    end
    if (op_seq != op_taken) begin
      op_t op;
      op.internal = 1'b0;
      op.kind     = 2'(op_kind);
      op.data     = op_data;
      if (router_hold) begin
        router.push_back(config_flit(op.kind == OP_CHIP_ID ? 4'd0 : 4'd1, op.data,
                                     {$urandom, $urandom}));
        op_done <= op_done + 1;
      end else if (op.kind == OP_CHIP_ID && !chip_known && !op_sent)
        ops.push_front(op);
      else
        ops.push_back(op);
      op_taken <= op_seq;
    end
    if (release_seq != release_taken) begin
      release_taken = release_seq;
      release_held();
    end

    // core reset seen from the link side
    if (!core_rst_n) begin
      if (!core_in_reset)
        core_reset_begin();
      core_in_reset = 1'b1;
      core_edges++;
      host_configured <= 1'b0;
      out_held = 1'b0;
    end else begin
      core_in_reset = 1'b0;
      core_edges = 0;
    end

    accepted_flit = link_in_valid && link_in_ready;
    both_up = link_rst_n && core_rst_n;

    if (!link_rst_n) begin
      if (!link_in_reset)
        link_reset_begin();
      out_held = 1'b0;
      link_in_reset = 1'b1;
      link_in_valid  <= 1'b0;
      link_out_ready <= 1'b0;
    end else begin
      if (link_in_reset)
        link_reset_end = now;
      link_in_reset = 1'b0;

      // outbound, held until taken
      if (out_held && core_rst_n && (link_out_valid !== 1'b1 || link_out_flit !== out_flit_held))
        fail($sformatf("link_out flit %h changed or withdrawn before it was taken", out_flit_held));
      out_held      = link_out_valid === 1'b1 && !link_out_ready && core_rst_n;
      out_flit_held = link_out_flit;
      if (link_out_valid && link_out_ready)
        take_outbound(link_out_flit);
      if (link_out_valid && !link_out_ready && core_rst_n)
        out_stall_cycles <= out_stall_cycles + 1;
      link_out_ready <= chance(int'(settings.out_ready_pct));

      // inbound flit taken
      if (link_in_valid && !link_in_ready && both_up)
        in_stall_cycles <= in_stall_cycles + 1;
      if (accepted_flit && packet_length > 0) begin
        if (trace)
          $display("TRACE %0t in  %h kind %0d position %0d", $time, packet[packet_position],
                   packet_kind, packet_position);
        accept_count <= accept_count + 1;
        accept_kind  <= packet_kind;
        accept_pos   <= packet_position;
        if (packet_kind == PACKET_CONFIG)
          config_accepted(packet[0]);
        packet_position++;
        if (packet_position == packet_length)
          packet_done();
        if (!release_watch && chance(int'(settings.in_gap_pct)))
          gap_left = int'($urandom_range(3, 1));
      end

      // A flit presented from the first link_clk edge after a reset ends
      // must be taken two to three cycles later, so by the fifth edge.
      if (both_up && !both_up_before) begin
        release_watch = 1'b1;
        release_edges = 0;
        gap_left      = 0;
      end
      if (release_watch) begin
        release_edges++;
        if (release_edges > 1 && accepted_flit) begin
          release_watch = 1'b0;
          first_flit_count <= first_flit_count + 1;
        end else if (release_edges == 1 && packet_length == 0 && !op_ready() && next_fill() < 0
                     && (router.size() == 0 || router_hold)) begin
          packet[0]       = {2'b00, 62'($urandom)};
          packet_length   = 1;
          packet_kind     = PACKET_JUNK;
          packet_position = 0;
        end else if (release_edges > 5) begin
          fail("a flit presented after a reset ended was not taken by the fifth link_clk edge");
          release_watch = 1'b0;
        end
      end

      // next flit
      if (packet_length == 0 && gap_left == 0)
        begin_packet();
      if (gap_left > 0) begin
        gap_left--;
        link_in_valid <= 1'b0;
      end else if (packet_length > 0) begin
        link_in_valid <= 1'b1;
        link_in_flit  <= packet[packet_position];
      end else begin
        link_in_valid <= 1'b0;
      end
    end
    both_up_before = both_up;

    idle <= ops.size() == 0 && packet_length == 0 && schedule.size() == 0 && held.size() == 0
            && late.size() == 0 && router.size() == 0;
  end

endmodule
