// ============================================================================
// rnc_tb.sv : self-checking top-level testbench of rnc
// ============================================================================

`timescale 1ns/1ps

module rnc_tb;

  import rnc_tb_pkg::*;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  real core_period  = 1.111;
  real link_period  = 1.428;
  real reset_length = 11.5;

  logic core_clk   = 1'b0;
  logic link_clk   = 1'b0;
  logic core_rst_n = 1'b1;
  logic link_rst_n = 1'b1;

  // Both resets fall just after time zero, so that their asynchronous
  // assertion reaches every reset synchronizer before the first clock edge.
  initial begin
    #0.001;
    core_rst_n = 1'b0;
    link_rst_n = 1'b0;
  end

  longint cycle = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period));

    // at least eight cycles of each clock, rounded up to 0.1 ns
    reset_length = 8.0 * (core_period > link_period ? core_period : link_period);
    reset_length = $ceil(reset_length * 10.0 - 0.001) / 10.0;
  end

  initial begin : core_clock
    real high;
    #0.001;
    high = $floor(core_period * 500.0) / 1000.0;
    forever begin
      #(core_period - high) core_clk = 1'b1;
      #(high) core_clk = 1'b0;
    end
  end

  initial begin : link_clock
    #0.3;
    forever begin
      #(link_period / 2.0) link_clk = 1'b1;
      #(link_period / 2.0) link_clk = 1'b0;
    end
  end

  always @(posedge core_clk)
    cycle <= cycle + 1;

  // ==========================================================================
  // Design
  // ==========================================================================

  logic [3:0]         walker_req_valid;
  logic [3:0]         walker_req_ready;
  logic [3:0][35:0]   walker_req_ptr;
  logic [3:0][15:0]   walker_req_tag;
  logic [3:0]         walker_rsp_valid;
  logic [3:0]         walker_rsp_ready;
  logic [3:0][255:0]  walker_rsp_node;
  logic [3:0][15:0]   walker_rsp_tag;
  logic               link_out_valid;
  logic               link_out_ready;
  logic [63:0]        link_out_flit;
  logic               link_in_valid;
  logic               link_in_ready;
  logic [63:0]        link_in_flit;
  logic [7:0]         scan_out;

  rnc dut (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .link_clk         (link_clk),
    .link_rst_n       (link_rst_n),
    .scan_en          (1'b0),
    .test_mode        (1'b0),
    .scan_in          (8'h00),
    .scan_out         (scan_out),
    .walker_req_valid (walker_req_valid),
    .walker_req_ready (walker_req_ready),
    .walker_req_ptr   (walker_req_ptr),
    .walker_req_tag   (walker_req_tag),
    .walker_rsp_valid (walker_rsp_valid),
    .walker_rsp_ready (walker_rsp_ready),
    .walker_rsp_node  (walker_rsp_node),
    .walker_rsp_tag   (walker_rsp_tag),
    .link_out_valid   (link_out_valid),
    .link_out_ready   (link_out_ready),
    .link_out_flit    (link_out_flit),
    .link_in_valid    (link_in_valid),
    .link_in_ready    (link_in_ready),
    .link_in_flit     (link_in_flit)
  );

  // ==========================================================================
  // Walkers and home chip
  // ==========================================================================

  int   walk_step = -1;
  int   ack_count;
  logic walker_done      [4];
  logic walker_gate_done [4];
  int   walker_accepted  [4];
  int   walker_responded [4];
  int   walker_lost      [4];
  int   walker_errors    [4];
  int   walker_load      [4];
  logic walker_load_end  [4];
  int   walker_triggers  [4];
  int   walker_first     [4];
  int   latency_min      [4];
  int   latency_max      [4];
  int   latency_count    [4];
  int   burst_count      [4];
  int     walker_ack_first [4];
  longint walker_ack_cycle [4];
  int     walker_ack_wait  [4];

  for (genvar p = 0; p < 4; p++) begin : walker
    rnc_tb_walker #(.PORT(p)) u_walker (
      .core_clk          (core_clk),
      .core_rst_n        (core_rst_n),
      .walk_step         (walk_step),
      .cycle             (cycle),
      .ack_count         (ack_count),
      .req_valid         (walker_req_valid[p]),
      .req_ready         (walker_req_ready[p]),
      .req_ptr           (walker_req_ptr[p]),
      .req_tag           (walker_req_tag[p]),
      .rsp_valid         (walker_rsp_valid[p]),
      .rsp_ready         (walker_rsp_ready[p]),
      .rsp_node          (walker_rsp_node[p]),
      .rsp_tag           (walker_rsp_tag[p]),
      .done              (walker_done[p]),
      .gate_done         (walker_gate_done[p]),
      .accepted          (walker_accepted[p]),
      .responded         (walker_responded[p]),
      .lost              (walker_lost[p]),
      .errors            (walker_errors[p]),
      .load_accepted     (walker_load[p]),
      .load_finished     (walker_load_end[p]),
      .trigger_count     (walker_triggers[p]),
      .first_cycle_count (walker_first[p]),
      .latency_min       (latency_min[p]),
      .latency_max       (latency_max[p]),
      .latency_count     (latency_count[p]),
      .burst_count       (burst_count[p]),
      .ack_first_count   (walker_ack_first[p]),
      .ack_first_cycle   (walker_ack_cycle[p]),
      .ack_wait_max      (walker_ack_wait[p])
    );
  end

  int          step_number = -1;
  int          op_seq      = 0;
  int          op_kind     = 0;
  logic [15:0] op_data     = '0;
  int          op_taken;
  int          op_done;
  int          release_seq = 0;
  logic        router_hold = 1'b0;
  int          check_seq   = -1;
  int          checked_seq;
  logic        home_idle;
  logic        host_configured;
  int          home_errors;
  int          start_count, start_kind;
  int          accept_count, accept_kind, accept_pos;
  int          request_count;
  int          invalidate_writes;
  int          in_stall_cycles, out_stall_cycles;
  int          fills_sent, stale_sent, bogus_sent, junk_sent, resends, same_entry_count;
  int          first_flit_count;
  int          version;

  rnc_tb_home u_home (
    .link_clk          (link_clk),
    .link_rst_n        (link_rst_n),
    .core_rst_n        (core_rst_n),
    .step_number       (step_number),
    .op_seq            (op_seq),
    .op_kind           (op_kind),
    .op_data           (op_data),
    .op_taken          (op_taken),
    .op_done           (op_done),
    .release_seq       (release_seq),
    .router_hold       (router_hold),
    .check_seq         (check_seq),
    .checked_seq       (checked_seq),
    .link_in_valid     (link_in_valid),
    .link_in_ready     (link_in_ready),
    .link_in_flit      (link_in_flit),
    .link_out_valid    (link_out_valid),
    .link_out_ready    (link_out_ready),
    .link_out_flit     (link_out_flit),
    .idle              (home_idle),
    .host_configured   (host_configured),
    .errors            (home_errors),
    .start_count       (start_count),
    .start_kind        (start_kind),
    .accept_count      (accept_count),
    .accept_kind       (accept_kind),
    .accept_pos        (accept_pos),
    .request_count     (request_count),
    .ack_count         (ack_count),
    .invalidate_writes (invalidate_writes),
    .in_stall_cycles   (in_stall_cycles),
    .out_stall_cycles  (out_stall_cycles),
    .fills_sent        (fills_sent),
    .stale_sent        (stale_sent),
    .bogus_sent        (bogus_sent),
    .junk_sent         (junk_sent),
    .resends           (resends),
    .same_entry_count  (same_entry_count),
    .first_flit_count  (first_flit_count),
    .version           (version)
  );

  // ==========================================================================
  // Errors
  // ==========================================================================

  int top_errors = 0;

  task automatic fail(input string text);
    top_errors = top_errors + 1;
    $display("ERROR %0t: %s", $time, text);
  endtask

  function automatic int total_errors();
    int sum;
    sum = top_errors + home_errors;
    for (int p = 0; p < 4; p++)
      sum += walker_errors[p];
    return sum;
  endfunction

  function automatic int sum4(input int values [4]);
    return values[0] + values[1] + values[2] + values[3];
  endfunction

  // ==========================================================================
  // Handshakes in reset
  // ==========================================================================

  bit checks_on      = 1'b0;
  int core_low_edges = 0;
  int up_edges       = 0;

  always @(posedge core_clk) begin : walker_port_checks
    if (checks_on) begin
      if (!core_rst_n) begin
        if (walker_req_ready !== 4'h0 || walker_rsp_valid !== 4'h0)
          fail($sformatf("walker ready %b, response valid %b in core reset", walker_req_ready,
                         walker_rsp_valid));
      end else begin
        if ($isunknown({walker_req_ready, walker_rsp_valid}))
          fail("walker ready or response valid unknown");
        if (|(walker_req_valid & walker_req_ready) && !host_configured)
          fail($sformatf("walker request accepted on ports %b before the chip ID write",
                         walker_req_valid & walker_req_ready));
      end
    end
  end

  always @(negedge core_rst_n) begin : core_reset_falls
    #0.02;
    if (checks_on && (walker_req_ready !== 4'h0 || walker_rsp_valid !== 4'h0))
      fail("walker ready or response valid did not fall when core_rst_n fell");
  end

  always @(negedge link_rst_n) begin : link_reset_falls
    #0.02;
    if (checks_on && (link_in_ready !== 1'b0 || link_out_valid !== 1'b0))
      fail("link_in_ready or link_out_valid did not fall when link_rst_n fell");
  end

  // The core reset reaches the link ports through a two-stage synchronizer
  // and closes them at its second edge, so transfers are allowed at two.
  always @(posedge link_clk) begin : link_port_checks
    bit in_transfer;
    bit out_transfer;
    in_transfer  = link_in_valid && link_in_ready === 1'b1;
    out_transfer = link_out_valid === 1'b1 && link_out_ready;
    core_low_edges = core_rst_n ? 0 : core_low_edges + 1;
    up_edges       = (core_rst_n && link_rst_n) ? up_edges + 1 : 0;
    if (checks_on) begin
      if (!link_rst_n && (link_in_ready !== 1'b0 || link_out_valid !== 1'b0))
        fail("link_in_ready or link_out_valid high in link reset");
      if (link_rst_n && core_low_edges > 2 && (link_in_ready !== 1'b0 || link_out_valid !== 1'b0))
        fail($sformatf("link_in_ready or link_out_valid high %0d link_clk edges into a core reset",
                       core_low_edges));
      if (up_edges > 0 && up_edges <= 2 && (in_transfer || out_transfer))
        fail($sformatf("link transfer at link_clk edge %0d after a reset ended", up_edges));
      if (core_rst_n && link_rst_n && $isunknown({link_in_ready, link_out_valid}))
        fail("link_in_ready or link_out_valid unknown");
    end
  end

  // first core edge at which the home chip has taken an acknowledge
  int     ack_count_seen = 0;
  longint ack_edge_cycle = -1;

  always @(posedge core_clk)
    if (ack_count != ack_count_seen) begin
      ack_count_seen = ack_count;
      ack_edge_cycle = cycle;
    end

  // ==========================================================================
  // Watchdog and throughput window
  // ==========================================================================

  int     quiet_cycles = 0;
  int     link_moves   = 0;
  int     link_seen    = 0;
  longint cycle_limit  = 400000;

  always @(posedge link_clk)
    if ((link_in_valid && link_in_ready) || (link_out_valid && link_out_ready))
      link_moves <= link_moves + 1;

  always @(posedge core_clk) begin : watchdog
    if (|(walker_req_valid & walker_req_ready) || |(walker_rsp_valid & walker_rsp_ready)
        || link_moves != link_seen || !core_rst_n)
      quiet_cycles = 0;
    else
      quiet_cycles++;
    link_seen = link_moves;
    if (quiet_cycles > 6000 || cycle > cycle_limit) begin
      $display("ERROR %0t: watchdog, %0s at step %0d", $time,
               quiet_cycles > 6000 ? "no transfer for 6000 core cycles" : "cycle limit reached",
               step_number);
      report(1'b1);
    end
  end

  bit     window_on     = 1'b0;
  bit     window_closed = 1'b0;
  longint window_cycles = 0;
  longint window_nodes  = 0;
  realtime window_start = 0;
  realtime window_end   = 0;

  always @(posedge core_clk) begin : throughput
    int low;
    if (window_on && !window_closed) begin
      low = walker_load[0];
      for (int p = 1; p < 4; p++)
        if (walker_load[p] < low)
          low = walker_load[p];
      if (walker_load_end[0] || walker_load_end[1] || walker_load_end[2] || walker_load_end[3]) begin
        if (window_cycles > 0) begin
          window_closed = 1'b1;
          window_end    = $realtime;
        end
      end else if (low >= 16) begin
        if (window_cycles == 0)
          window_start = $realtime;
        window_cycles++;
        window_nodes += $countones(walker_rsp_valid & walker_rsp_ready);
      end
    end
  end

  // ==========================================================================
  // Case files and results
  // ==========================================================================

  step_t         steps      [MAX_STEPS];
  logic [255:0]  case_names [MAX_CASES];
  string         test_name;

  int    case_steps   [MAX_CASES];
  int    case_errors  [MAX_CASES];
  int    case_walks   [MAX_CASES];
  int    case_lost    [MAX_CASES];
  int    case_resets  [MAX_CASES];
  int    case_first   [MAX_CASES];
  int    case_flits   [MAX_CASES];
  string case_note    [MAX_CASES];
  int    resets_applied = 0;

  // step in progress, for a report cut short
  int    running_case   = -1;
  int    running_errors = 0;

  initial begin
    for (int n = 0; n < MAX_STEPS; n++)
      steps[n] = '1;
    for (int n = 0; n < MAX_CASES; n++) begin
      case_names[n]  = '0;
      case_steps[n]  = 0;
      case_errors[n] = 0;
      case_walks[n]  = 0;
      case_lost[n]   = 0;
      case_resets[n] = 0;
      case_first[n]  = 0;
      case_flits[n]  = 0;
      case_note[n]   = "";
    end
    test_name = "workload";
    void'($value$plusargs("test=%s", test_name));
    $readmemh({"tests/cases/", test_name, ".steps.hex"}, steps);
    $readmemh({"tests/cases/", test_name, ".cases.hex"}, case_names);
  end

  // ports whose first walk of a step waits for the step's acknowledge
  request_t   requests      [MAX_REQUESTS];
  logic [3:0] ack_ports     [MAX_STEPS];

  initial begin
    for (int n = 0; n < MAX_REQUESTS; n++)
      requests[n] = '1;
    for (int n = 0; n < MAX_STEPS; n++)
      ack_ports[n] = '0;
    $readmemh({"tests/cases/", test_name, ".requests.hex"}, requests);
    for (int n = 0; n < MAX_REQUESTS && requests[n].step != END_REQUEST; n++)
      if (requests[n].flags[R_AFTER_ACK] && int'(requests[n].step) < MAX_STEPS)
        ack_ports[requests[n].step][requests[n].port] = 1'b1;
  end

  // ==========================================================================
  // Sequencer tasks
  // ==========================================================================

  int ops_issued = 0;

  task automatic core_cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic host_op(input int kind, input logic [15:0] data, input bit wait_done);
    int mine;
    while (op_taken != op_seq)
      @(posedge link_clk);
    op_kind = kind;
    op_data = data;
    op_seq  = op_seq + 1;
    ops_issued++;
    mine = ops_issued;
    while (op_taken != op_seq)
      @(posedge link_clk);
    while (wait_done && op_done < mine)
      @(posedge link_clk);
  endtask

  // a new token for every invalidate started, never zero
  logic [7:0] token = 8'h00;

  function automatic logic [15:0] new_token();
    token = token + 8'h4D;
    if (token == 8'h00)
      token = 8'h4D;
    return {token, 8'h00};
  endfunction

  task automatic invalidate();
    host_op(1, new_token(), 1'b1);

    // a repeated invalidate may be acknowledged twice
    core_cycles(200);
  endtask

  realtime last_core_edge = 0;
  realtime last_link_edge = 0;

  always @(posedge core_clk)
    last_core_edge = $realtime;

  always @(posedge link_clk)
    last_link_edge = $realtime;

  // Reset edges never fall on a clock edge, where the order of events in
  // the simulator would decide the outcome.
  task automatic off_edge();
    if ($realtime - last_core_edge < 0.002 || last_core_edge + core_period - $realtime < 0.002
        || $realtime - last_link_edge < 0.002 || last_link_edge + link_period - $realtime < 0.002)
      #0.01;
  endtask

  task automatic apply_reset(input int kind);
    off_edge();
    if (kind & RESET_CORE)
      core_rst_n = 1'b0;
    if (kind & RESET_LINK)
      link_rst_n = 1'b0;
    resets_applied++;
    if ($test$plusargs("trace"))
      $display("TRACE %0t reset %0d for %0.1f ns", $time, kind, reset_length);
    #(reset_length);
    off_edge();
    core_rst_n = 1'b1;
    link_rst_n = 1'b1;
  endtask

  function automatic bit all_walkers(input logic flags [4]);
    return flags[0] && flags[1] && flags[2] && flags[3];
  endfunction

  task automatic wait_phase(input int percent);
    #(core_period * real'(percent) / 100.0);
  endtask

  // link_clk edge at which the home reports a packet event
  task automatic wait_link_event(input bit accepted, input int kind, input int position,
                                 output bit found);
    int     last;
    longint deadline;
    last = accepted ? accept_count : start_count;
    deadline = cycle + 8000;
    found = 1'b0;
    while (!found && cycle < deadline) begin
      @(posedge link_clk);
      #0.01;
      if (accepted && accept_count != last) begin
        last = accept_count;
        found = accept_kind == kind && accept_pos == position;
      end else if (!accepted && start_count != last) begin
        last = start_count;
        found = start_kind == kind;
      end
    end
  endtask

  bit reset_busy    = 1'b0;
  bit reset_walking = 1'b0;

  task automatic reset_control(input int number);
    step_t  st;
    bit     found;
    int     last;
    longint deadline;
    st = steps[number];
    found = 1'b0;
    case (int'(st.reset_trigger))
      AT_TIME: begin
        while (walk_step != number)
          core_cycles(1);
        core_cycles(int'(st.reset_param));
        wait_phase(int'(st.reset_phase));
        found = 1'b1;
      end
      AT_FILL_FLIT, AT_CONFIG_FLIT: begin
        wait_link_event(st.reset_param != 0,
                        int'(st.reset_trigger) == AT_FILL_FLIT ? PACKET_FILL : PACKET_CONFIG,
                        int'(st.reset_param) - 1, found);
        #0.09;
      end
      AFTER_HEADER: begin
        wait_link_event(1'b1, PACKET_FILL, 0, found);
        core_cycles(int'(st.reset_param));
        wait_phase(int'(st.reset_phase));
      end
      BEFORE_LINK_EDGE: begin
        wait_link_event(1'b1, PACKET_FILL, int'(st.reset_param) - 1, found);
        #(link_period - 0.04);
      end
      AFTER_MISS: begin
        last = sum4(walker_triggers);
        deadline = cycle + 8000;
        while (sum4(walker_triggers) == last && cycle < deadline)
          core_cycles(1);
        found = sum4(walker_triggers) != last;
        core_cycles(int'(st.reset_param));
        wait_phase(int'(st.reset_phase));
      end
      AFTER_REQUEST: begin
        last = request_count;
        deadline = cycle + 8000;
        while (request_count == last && cycle < deadline)
          @(posedge link_clk);
        found = request_count != last;
        repeat (int'(st.reset_param)) @(posedge link_clk);
        #0.1;
      end
      default: ;
    endcase

    if (!found) begin
      fail($sformatf("step %0d: reset trigger %0d not reached", number, st.reset_trigger));
    end else begin
      reset_walking = walk_step == number;
      apply_reset(int'(st.reset_kind));
      case_resets[st.case_id]++;

      // L2: the host's writes wait at the router across a second core reset,
      // and reach the block after it, ahead of the host's new writes
      if (st.reset_kind[0] && st.flags[S_ROUTER]) begin
        core_cycles(int'(st.post_delay));
        router_hold = 1'b1;
        host_op(0, {4'h0, st.left_epoch[3:0], st.left_chip}, 1'b0);
        host_op(1, new_token(), 1'b0);
        core_cycles(30);
        apply_reset(RESET_CORE);
        case_resets[st.case_id]++;
        router_hold = 1'b0;
      end

      // host after a core reset: register 0, then register 1 if the walkers
      // wait for the acknowledge
      if (st.reset_kind[0]) begin
        core_cycles(int'(st.post_delay));
        host_op(0, {4'h0, st.post_epoch[3:0], st.post_chip}, 1'b1);
        if (st.flags[S_HOST_WAIT])
          host_op(1, new_token(), 1'b1);
      end
    end
    reset_busy = 1'b0;
  endtask

  // release held fills once the gated walks are in, or once no walk moves
  bit hold_busy = 1'b0;

  task automatic wait_gated();
    int     last;
    int     still;
    still = 0;
    last  = sum4(walker_accepted);
    while (!all_walkers(walker_gate_done) && still < 150) begin
      core_cycles(1);
      still = sum4(walker_accepted) == last ? still + 1 : 0;
      last  = sum4(walker_accepted);
    end
  endtask

  task automatic hold_control(input int number);
    core_cycles(2);
    wait_gated();
    if (steps[number].flags[S_ALL_IN] && !all_walkers(walker_gate_done))
      fail($sformatf("step %0d: walks that merge were not all taken while their fills were held",
                     number));
    core_cycles(10);

    // fills in reverse order only once every request of the step is out
    if (steps[number].flags[S_REVERSE]) begin
      int quiet;
      int last;
      quiet = 0;
      last  = request_count;
      while (quiet < 60) begin
        core_cycles(1);
        quiet = request_count == last ? quiet + 1 : 0;
        last  = request_count;
      end
    end
    release_seq = release_seq + 1;
    hold_busy = 1'b0;
  endtask

  task automatic invalidate_control(input int number);
    int writes;
    int mine;
    core_cycles(2);
    wait_gated();
    writes = invalidate_writes;
    host_op(1, new_token(), 1'b0);
    mine = ops_issued;

    // fills held well past the time a sweep takes
    while (invalidate_writes == writes)
      @(posedge link_clk);
    core_cycles(250);
    release_seq = release_seq + 1;
    while (op_done < mine)
      @(posedge link_clk);
    core_cycles(200);
    hold_busy = 1'b0;
  endtask

  // ==========================================================================
  // Steps
  // ==========================================================================

  task automatic run_step(input int number);
    step_t st;
    int    errors_before;
    int    walks_before;
    int    lost_before;
    int    first_before;
    int    flits_before;
    int    acks_before;
    int    stall_before;
    int    resets_before;
    int    ack_first_before [4];
    int    id;
    st = steps[number];
    id = int'(st.case_id);
    errors_before = total_errors();
    walks_before  = sum4(walker_accepted);
    lost_before   = sum4(walker_lost);
    first_before  = sum4(walker_first);
    flits_before  = first_flit_count;
    acks_before   = ack_count;
    stall_before  = in_stall_cycles;
    resets_before = resets_applied;
    ack_first_before = walker_ack_first;
    reset_walking = 1'b0;
    step_number   = number;

    running_case   = id;
    running_errors = errors_before;
    repeat (2) @(posedge link_clk);
    window_on = st.flags[S_WINDOW];

    if (st.reset_kind != 0) begin
      reset_busy = 1'b1;
      fork
        reset_control(number);
      join_none
    end
    if (st.flags[S_CONFIG])
      host_op(0, {4'h0, st.epoch[3:0], st.chip_id}, 1'b1);
    // Walks that wait for the acknowledge are handed out before the
    // invalidate, so that each is presented at the first edge after it.
    if (st.flags[S_INVALIDATE] && ack_ports[number] != '0) begin
      walk_step = number;
      host_op(1, new_token(), 1'b1);
    end else if (st.flags[S_INVALIDATE]) begin
      invalidate();
    end

    walk_step = number;
    if (st.flags[S_INV_MID]) begin
      hold_busy = 1'b1;
      fork
        invalidate_control(number);
      join_none
    end else if ((st.flags[S_HOLD] || st.flags[S_HOLD_LATE]) && !st.flags[S_STALE]
                 && !st.flags[S_ROUTER]) begin
      hold_busy = 1'b1;
      fork
        hold_control(number);
      join_none
    end

    core_cycles(3);
    while (reset_busy || hold_busy)
      core_cycles(1);
    core_cycles(2);
    while (!all_walkers(walker_done))
      core_cycles(1);
    do
      repeat (2) @(posedge link_clk);
    while (!home_idle || !all_walkers(walker_done));
    check_seq = number;
    while (checked_seq != number)
      @(posedge link_clk);
    window_on = 1'b0;

    // step checks
    if (st.flags[S_WINDOW] && (window_cycles == 0
        || real'(window_nodes) / real'(window_cycles) < 3.0))
      fail($sformatf("step %0d: hit throughput %0d nodes in %0d cycles, below 3.0 per cycle",
                     number, window_nodes, window_cycles));
    if (st.flags[S_NEED_IN_BP] && in_stall_cycles == stall_before)
      fail($sformatf("step %0d: link_in_ready never held a flit back", number));
    if (st.flags[S_ONE_ACK] && ack_count - acks_before != 1)
      fail($sformatf("step %0d: %0d acknowledges for one invalidate that arrived",
                     number, ack_count - acks_before));
    for (int p = 0; p < 4; p++)
      if (ack_ports[number][p] && (walker_ack_first[p] == ack_first_before[p]
                                   || walker_ack_cycle[p] != ack_edge_cycle))
        fail($sformatf("step %0d: port %0d presented no walk in the first cycle after the acknowledge",
                       number, p));
    if (resets_applied > resets_before && reset_walking && st.reset_kind[0]
        && !st.flags[S_HOST_WAIT] && sum4(walker_first) == first_before)
      fail($sformatf("step %0d: no walker request was presented in the first cycle after the reset",
                     number));

    // case totals
    running_case = -1;
    case_steps[id]++;
    case_errors[id] += total_errors() - errors_before;
    case_walks[id]  += sum4(walker_accepted) - walks_before;
    case_lost[id]   += sum4(walker_lost) - lost_before;
    case_first[id]  += sum4(walker_first) - first_before;
    case_flits[id]  += first_flit_count - flits_before;
    if (st.flags[S_NEED_IN_BP])
      case_note[id] = $sformatf("link_in held back %0d cycles, link_out %0d",
                                in_stall_cycles - stall_before, out_stall_cycles);
    if (st.flags[S_ONE_ACK] || st.flags[S_INVALIDATE] || st.flags[S_INV_MID])
      case_note[id] = $sformatf("acknowledges %0d for %0d invalidate writes", ack_count,
                                invalidate_writes);
    if (ack_ports[number] != '0) begin
      int waited;
      waited = 0;
      for (int p = 0; p < 4; p++)
        if (walker_ack_wait[p] > waited)
          waited = walker_ack_wait[p];
      case_note[id] = $sformatf("acknowledges %0d, walks in the first cycle after one %0d, ready after %0d cycles at most",
                                ack_count, sum4(walker_ack_first), waited);
    end
    if (st.flags[S_INJECT_STALE] || st.flags[S_STALE])
      case_note[id] = $sformatf("old fills %0d, same entry reallocated %0d",
                                stale_sent, same_entry_count);
    if (st.bogus != 0 || st.flags[S_JUNK])
      case_note[id] = $sformatf("bogus fills %0d, junk packets %0d", bogus_sent, junk_sent);
  endtask

  // ==========================================================================
  // Report
  // ==========================================================================

  bit reported = 1'b0;

  function automatic string trim(input logic [255:0] text);
    string name;
    name = string'(text);
    while (name.len() > 0 && name[name.len() - 1] == " ")
      name = name.substr(0, name.len() - 2);
    return name;
  endfunction

  task automatic report(input bit aborted);
    int lat_min;
    int lat_max;
    int lat_count;
    int failed;
    if (reported)
      return;
    reported = 1'b1;
    lat_min = 1 << 30;
    lat_max = 0;
    lat_count = 0;
    for (int p = 0; p < 4; p++) begin
      lat_count += latency_count[p];
      if (latency_count[p] > 0 && latency_min[p] < lat_min) lat_min = latency_min[p];
      if (latency_max[p] > lat_max) lat_max = latency_max[p];
    end
    failed = aborted || total_errors() > 0;

    // a step cut short by the watchdog fails its case
    if (running_case >= 0) begin
      case_steps[running_case]++;
      case_errors[running_case] += total_errors() - running_errors + 1;
    end

    for (int id = 0; id < MAX_CASES; id++) begin
      string note;
      if (case_names[id] == '0)
        continue;
      note = case_note[id];
      if (trim(case_names[id]) == "hit_latency")
        note = $sformatf("hit latency %0d to %0d cycles over %0d uncontended hits", lat_min,
                         lat_max, lat_count);
      if (trim(case_names[id]) == "r1_back_to_back")
        note = $sformatf("%0d hits accepted back to back", sum4(burst_count));
      if (trim(case_names[id]) == "workload_throughput")
        note = $sformatf("%0d nodes in %0d cycles", window_nodes, window_cycles);
      if (case_resets[id] > 0 && note == "")
        note = $sformatf("%0d resets, %0d walks lost, first cycle after: %0d requests, %0d flits",
                         case_resets[id], case_lost[id], case_first[id], case_flits[id]);
      $display("CASE %s %s steps %3d walks %5d %s", string'(case_names[id]),
               case_errors[id] > 0 || case_steps[id] == 0 ? "FAIL" : "pass", case_steps[id],
               case_walks[id], note);
    end
    $display("totals: %0d walks, %0d responses, %0d lost at core resets, %0d request flits, %0d resends, %0d fills, %0d resets, %0d errors",
             sum4(walker_accepted), sum4(walker_responded), sum4(walker_lost), request_count,
             resends, fills_sent, resets_applied, total_errors());
    if (lat_count > 0)
      $display("FIGURE hit_latency_cycles %0d", lat_max);
    if (window_cycles > 0) begin
      $display("FIGURE workload_start_ns %0.1f", window_start);
      $display("FIGURE workload_end_ns %0.1f", window_end);
      $display("FIGURE hit_nodes_per_cycle %0.2f", real'(window_nodes) / real'(window_cycles));
    end
    if (failed)
      $display("BENCH FAIL");
    else
      $display("BENCH PASS");
    $finish;
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin : sequencer
    int number;
    #0.001;
    if (steps[0].case_id === END_STEP || $isunknown(steps[0])) begin
      $display("ERROR: no steps read for test %s", test_name);
      report(1'b1);
    end

    // both resets from the start, at the minimum length
    #(reset_length);
    core_rst_n = 1'b1;
    link_rst_n = 1'b1;
    checks_on  = 1'b1;
    core_cycles(2);

    for (number = 0; number < MAX_STEPS && steps[number].case_id != END_STEP; number++)
      run_step(number);

    report(1'b0);
  end

endmodule
