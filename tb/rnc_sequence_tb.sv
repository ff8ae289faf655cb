// ============================================================================
// rnc_sequence_tb.sv : directed reset, configuration and contention sequences of rnc
// ============================================================================

`timescale 1ns/1ps

module rnc_sequence_tb;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  real   core_period  = 1.111;
  real   link_period  = 1.428;
  real   link_phase   = 0.37;
  real   reset_length = 11.5;
  string case_name    = "";

  logic core_clk   = 1'b0;
  logic link_clk   = 1'b0;
  logic core_rst_n = 1'b1;
  logic link_rst_n = 1'b1;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    void'($value$plusargs("link_phase_ns=%f", link_phase));
    void'($value$plusargs("case=%s", case_name));

    // eight cycles of the slower clock, rounded up to 0.1 ns
    reset_length = 8.0 * (core_period > link_period ? core_period : link_period);
    reset_length = $ceil(reset_length * 10.0 - 0.001) / 10.0;
  end

  // Both resets fall just after time zero, so that their asynchronous
  // assertion reaches every synchronizer before the first clock edge.
  initial begin
    #0.001;
    core_rst_n = 1'b0;
    link_rst_n = 1'b0;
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
    #(link_phase);
    forever begin
      #(link_period / 2.0) link_clk = 1'b1;
      #(link_period / 2.0) link_clk = 1'b0;
    end
  end

  // ==========================================================================
  // Design
  // ==========================================================================

  logic [3:0]        walker_req_valid;
  logic [3:0]        walker_req_ready;
  logic [3:0][35:0]  walker_req_ptr;
  logic [3:0][15:0]  walker_req_tag;
  logic [3:0]        walker_rsp_valid;
  logic [3:0]        walker_rsp_ready = 4'hF;
  logic [3:0][255:0] walker_rsp_node;
  logic [3:0][15:0]  walker_rsp_tag;
  logic              link_out_valid;
  logic              link_out_ready = 1'b1;
  logic [63:0]       link_out_flit;
  logic              link_in_valid  = 1'b0;
  logic              link_in_ready;
  logic [63:0]       link_in_flit   = '0;
  logic [7:0]        scan_out;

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
  // Flits and home node contents
  // ==========================================================================

  localparam logic [1:0] TYPE_REQUEST = 2'b01;
  localparam logic [1:0] TYPE_FILL    = 2'b10;
  localparam logic [1:0] TYPE_CONFIG  = 2'b11;

  function automatic logic [2:0] bank_of(input logic [35:0] ptr);
    return ptr[2:0] ^ ptr[11:9];
  endfunction

  function automatic logic [63:0] config_flit(input logic [3:0] register, input logic [15:0] data);
    return {TYPE_CONFIG, register, 42'd0, data};
  endfunction

  // Word k of the node at ptr in tree version v is splitmix64 of
  // {ptr, v, 18'b0, k}, as in the top-level testbench.
  function automatic logic [63:0] mix64(input logic [63:0] value);
    logic [63:0] z;
    z = value + 64'h9E3779B97F4A7C15;
    z = (z ^ (z >> 30)) * 64'hBF58476D1CE4E5B9;
    z = (z ^ (z >> 27)) * 64'h94D049BB133111EB;
    return z ^ (z >> 31);
  endfunction

  function automatic logic [255:0] node_of(input logic [35:0] ptr, input int version);
    logic [255:0] node;
    for (int k = 0; k < 4; k++)
      node[64*k +: 64] = mix64({ptr, 8'(version), 18'b0, 2'(k)});
    return node;
  endfunction

  // ==========================================================================
  // Errors and end of run
  // ==========================================================================

  string failures [$];

  task automatic fail(input string text);
    failures.push_back(text);
    $display("ERROR %0t: %s", $realtime, text);
  endtask

  task automatic finish_run();
    if (failures.size() == 0)
      $display("BENCH PASS");
    else if (failures.size() == 1)
      $display("BENCH FAIL: %s", failures[0]);
    else
      $display("BENCH FAIL: %s (and %0d more errors above)", failures[0], failures.size() - 1);
    $finish;
  endtask

  // ==========================================================================
  // Walkers
  // ==========================================================================

  localparam int MAX_WALKS = 128;

  localparam int WALK_PRESENTED = 0;
  localparam int WALK_ACCEPTED  = 1;
  localparam int WALK_RETURNED  = 2;
  localparam int WALK_LOST      = 3;

  int           walk_count = 0;
  int           walk_port          [MAX_WALKS];
  logic [35:0]  walk_ptr           [MAX_WALKS];
  logic [15:0]  walk_tag           [MAX_WALKS];
  int           walk_state         [MAX_WALKS];
  longint       walk_accept_cycle  [MAX_WALKS];
  longint       walk_return_cycle  [MAX_WALKS];
  int           walk_responses     [MAX_WALKS];
  int           walk_version       [MAX_WALKS];
  int           walk_expected      [MAX_WALKS];

  // valid is high while a port has presented more walks than it had accepted
  int port_walk      [4] = '{-1, -1, -1, -1};
  int port_presented [4] = '{0, 0, 0, 0};
  int port_accepted  [4] = '{0, 0, 0, 0};

  for (genvar p = 0; p < 4; p++) begin : walker
    assign walker_req_valid[p] = port_presented[p] != port_accepted[p];
    assign walker_req_ptr[p]   = port_walk[p] >= 0 ? walk_ptr[port_walk[p]] : '0;
    assign walker_req_tag[p]   = port_walk[p] >= 0 ? walk_tag[port_walk[p]] : '0;
  end

  // ==========================================================================
  // Home chip state
  // ==========================================================================

  // The tree version steps at every acknowledge that carries the token of
  // the latest register 1 write, as the host starts a tree step there.
  int          tree_version   = 0;
  logic [3:0]  written_epoch  = '0;
  logic [7:0]  written_token  = '0;
  int          latest_version [logic [35:0]];

  logic [63:0] request_flits    [$];
  int          request_versions [$];
  longint      request_cycles   [$];

  logic [7:0]  ack_tokens [$];
  logic [7:0]  ack_chips  [$];
  longint      ack_cycles [$];

  bit          answer_requests = 1'b0;
  int          answer_delay    = 40;
  int          stale_epoch_fills = 0;

  // ==========================================================================
  // Core clock monitor
  // ==========================================================================

  longint  core_edges      = 0;
  realtime core_edge_time  = 0;
  logic [3:0] ready_sample = '0;
  longint  release_cycle   = 0;
  bit      checks_on       = 1'b0;
  longint  cycle_limit     = 60000;

  // cycles in which some walker_req_ready was high, while logging
  bit          log_ready = 1'b0;
  longint      open_cycles [$];
  logic [3:0]  open_ports  [$];

  // Cycle c lies between core edges c and c + 1, so the ready sampled at
  // edge e belongs to cycle e - 1.
  always @(posedge core_clk) begin : core_monitor
    int w;
    ready_sample   = walker_req_ready;
    core_edges     = core_edges + 1;
    core_edge_time = $realtime;

    if (log_ready && ready_sample != 4'h0) begin
      open_cycles.push_back(core_edges - 1);
      open_ports.push_back(ready_sample);
    end

    if (checks_on && core_rst_n && core_edges > release_cycle + 1
        && $isunknown({walker_req_ready, walker_rsp_valid}))
      fail("walker_req_ready or walker_rsp_valid unknown out of reset");

    for (int p = 0; p < 4; p++) begin
      // request taken
      if (walker_req_valid[p] && walker_req_ready[p] === 1'b1) begin
        w = port_walk[p];
        walk_state[w]        = WALK_ACCEPTED;
        walk_accept_cycle[w] = core_edges;
        port_accepted[p]    <= port_accepted[p] + 1;
        $display("%0t: port %0d accepted walk %0d (ptr %h tag %h) at core edge %0d", $realtime, p,
                 w, walk_ptr[w], walk_tag[w], core_edges);
      end

      // response taken
      if (walker_rsp_valid[p] === 1'b1 && walker_rsp_ready[p]) begin
        w = -1;
        for (int n = 0; n < walk_count; n++)
          if (walk_port[n] == p && walk_tag[n] == walker_rsp_tag[p]
              && (walk_state[n] == WALK_ACCEPTED || walk_state[n] == WALK_RETURNED))
            w = n;
        if (w < 0) begin
          fail($sformatf("port %0d response with tag %h, which no accepted walk holds", p,
                         walker_rsp_tag[p]));
        end else begin
          walk_responses[w]++;
          if (walk_responses[w] == 1) begin
            walk_state[w]        = WALK_RETURNED;
            walk_return_cycle[w] = core_edges;
            walk_expected[w]     = latest_version.exists(walk_ptr[w]) ? latest_version[walk_ptr[w]] : -1;
            walk_version[w]      = -1;
            for (int v = 0; v <= tree_version; v++)
              if (walker_rsp_node[p] === node_of(walk_ptr[w], v))
                walk_version[w] = v;
            $display("%0t: port %0d returned walk %0d (ptr %h tag %h) with tree version %0d at core edge %0d",
                     $realtime, p, w, walk_ptr[w], walk_tag[w], walk_version[w], core_edges);
          end else begin
            fail($sformatf("port %0d walk %0d (tag %h) answered %0d times", p, w, walk_tag[w],
                           walk_responses[w]));
          end
        end
      end
    end

    if (core_edges > cycle_limit) begin
      fail($sformatf("watchdog: case %s still running after %0d core cycles", case_name,
                     cycle_limit));
      finish_run();
    end
  end

  // ==========================================================================
  // Link side: host, router and home chip
  // ==========================================================================

  localparam logic [1:0] PACKET_CONFIG = 2'd1;
  localparam logic [1:0] PACKET_FILL   = 2'd2;

  // A packet goes out once the link edge count reaches ready, and, when it
  // follows another packet, gap link cycles after that packet was taken.
  typedef struct packed {
    logic [4:0][63:0] flits;
    logic [2:0]       length;
    logic [1:0]       kind;
    logic [31:0]      serial;
    logic [31:0]      after;
    logic [7:0]       gap;
    logic [63:0]      ready;
  } packet_t;

  packet_t inbound [$];
  packet_t current;
  bit      sending     = 1'b0;
  int      position    = 0;
  int      next_serial = 1;

  longint  link_edges     = 0;
  realtime link_edge_time = 0;
  realtime taken_time  [int];
  longint  taken_cycle [int];
  longint  taken_link  [int];

  function automatic packet_t fill_packet(input logic [63:0] request, input int version);
    packet_t packet;
    packet        = '0;
    packet.kind   = PACKET_FILL;
    packet.length = 3'd5;
    packet.flits[0] = {TYPE_FILL, 8'h00, request[53:40], 4'h0, request[35:0]};
    for (int k = 0; k < 4; k++)
      packet.flits[1 + k] = node_of(request[35:0], version)[64*k +: 64];
    return packet;
  endfunction

  task automatic take_outbound(input logic [63:0] flit);
    packet_t fill;
    case (flit[63:62])
      TYPE_REQUEST: begin
        request_flits.push_back(flit);
        request_versions.push_back(tree_version);
        request_cycles.push_back(core_edges);
        latest_version[flit[35:0]] = tree_version;
        $display("%0t: request flit %h (source %h epoch %0d bank %0d entry %0d generation %0d ptr %h)",
                 $realtime, flit, flit[61:54], flit[53:50], flit[49:47], flit[46:43], flit[42:40],
                 flit[35:0]);
        if (flit[49:47] != bank_of(flit[35:0]))
          fail($sformatf("request flit %h: bank %0d, the pointer hashes to %0d", flit,
                         flit[49:47], bank_of(flit[35:0])));
        if (answer_requests) begin
          fill        = fill_packet(flit, tree_version);
          fill.serial = next_serial++;
          fill.ready  = link_edges + answer_delay;
          inbound.push_back(fill);
        end
      end
      TYPE_CONFIG: begin
        ack_tokens.push_back(flit[15:8]);
        ack_chips.push_back(flit[7:0]);
        ack_cycles.push_back(core_edges);
        $display("%0t: acknowledge flit %h (token %h chip %h) at core edge %0d", $realtime, flit,
                 flit[15:8], flit[7:0], core_edges);
        if (flit[61:58] != 4'd1 || flit[57:16] != '0)
          fail($sformatf("outbound configuration flit %h is not an acknowledge", flit));
        if (flit[15:8] == written_token)
          tree_version++;
      end
      default:
        fail($sformatf("outbound flit %h of type %b", flit, flit[63:62]));
    endcase
  endtask

  function automatic bit may_send(input packet_t packet);
    if (packet.ready > 64'(link_edges))
      return 1'b0;
    if (packet.after != 0)
      return taken_link.exists(int'(packet.after))
             && link_edges >= taken_link[int'(packet.after)] + longint'(packet.gap) - 1;
    return 1'b1;
  endfunction

  always @(posedge link_clk) begin : link_agent
    logic [63:0] flit;
    link_edges     = link_edges + 1;
    link_edge_time = $realtime;

    if (checks_on && core_rst_n && $isunknown({link_in_ready, link_out_valid}))
      fail("link_in_ready or link_out_valid unknown out of reset");

    // outbound
    if (link_out_valid === 1'b1 && link_out_ready)
      take_outbound(link_out_flit);

    // inbound flit taken
    if (sending && link_in_valid && link_in_ready === 1'b1) begin
      flit = current.flits[position];
      if (position == 0) begin
        taken_time[int'(current.serial)]  = $realtime;
        taken_cycle[int'(current.serial)] = core_edges;
        taken_link[int'(current.serial)]  = link_edges;
        if (current.kind == PACKET_CONFIG) begin
          $display("%0t: configuration flit %h taken (register %0d data %h) at core edge %0d",
                   $realtime, flit, flit[61:58], flit[15:0], core_edges);
          if (flit[61:58] == 4'd0)
            written_epoch = flit[11:8];
          else if (flit[61:58] == 4'd1)
            written_token = flit[15:8];
        end else begin
          $display("%0t: fill header %h taken (epoch %0d, register 0 epoch %0d) at core edge %0d",
                   $realtime, flit, flit[53:50], written_epoch, core_edges);
          if (flit[53:50] != written_epoch)
            stale_epoch_fills++;
        end
      end
      position++;
      if (position == int'(current.length))
        sending = 1'b0;
    end

    // next packet, in queue order among those that may go
    if (!sending) begin
      for (int n = 0; n < inbound.size(); n++)
        if (may_send(inbound[n])) begin
          current  = inbound[n];
          inbound.delete(n);
          sending  = 1'b1;
          position = 0;
          break;
        end
    end
    link_in_valid <= sending;
    if (sending)
      link_in_flit <= current.flits[position];
  end

  // ==========================================================================
  // Sequencer tasks
  // ==========================================================================

  logic [7:0] token = 8'h00;

  function automatic logic [7:0] new_token();
    token = token + 8'h35;
    if (token == 8'h00)
      token = 8'h35;
    return token;
  endfunction

  // Each wait returns 50 ps after an edge, so that the walker and link
  // signals that follow never change at an edge.
  task automatic core_cycles(input int count);
    repeat (count) @(posedge core_clk);
    #0.05;
  endtask

  task automatic link_cycles(input int count);
    repeat (count) @(posedge link_clk);
    #0.05;
  endtask

  // Reset edges never fall on a clock edge, where the order of events in
  // the simulator would decide the outcome.
  task automatic off_edge();
    while ($realtime - core_edge_time < 0.01 || core_edge_time + core_period - $realtime < 0.01
           || $realtime - link_edge_time < 0.01 || link_edge_time + link_period - $realtime < 0.01)
      #0.01;
  endtask

  // The walker cluster is reset with the block, so walks in flight are lost
  // and a presented request is withdrawn.
  task automatic core_reset();
    off_edge();
    core_rst_n = 1'b0;
    for (int p = 0; p < 4; p++)
      port_presented[p] = port_accepted[p];
    for (int n = 0; n < walk_count; n++)
      if (walk_state[n] == WALK_PRESENTED || walk_state[n] == WALK_ACCEPTED)
        walk_state[n] = WALK_LOST;
    $display("%0t: core reset for %0.1f ns", $realtime, reset_length);
    #(reset_length);
    off_edge();
    core_rst_n    = 1'b1;
    release_cycle = core_edges;
  endtask

  // The router's end of the link is not modelled, so no packet may be on
  // link_in when the link reset starts.
  task automatic link_reset();
    off_edge();
    if (sending)
      fail($sformatf("%s: link reset while a packet is on link_in", case_name));
    link_rst_n = 1'b0;
    $display("%0t: link reset for %0.1f ns", $realtime, reset_length);
    #(reset_length);
    off_edge();
    link_rst_n = 1'b1;
  endtask

  // Both resets together, as at power-on. No packet may be on link_in.
  task automatic both_reset();
    off_edge();
    if (sending)
      fail($sformatf("%s: reset of both while a packet is on link_in", case_name));
    core_rst_n = 1'b0;
    link_rst_n = 1'b0;
    for (int p = 0; p < 4; p++)
      port_presented[p] = port_accepted[p];
    for (int n = 0; n < walk_count; n++)
      if (walk_state[n] == WALK_PRESENTED || walk_state[n] == WALK_ACCEPTED)
        walk_state[n] = WALK_LOST;
    $display("%0t: core and link reset for %0.1f ns", $realtime, reset_length);
    #(reset_length);
    off_edge();
    core_rst_n    = 1'b1;
    link_rst_n    = 1'b1;
    release_cycle = core_edges;
  endtask

  task automatic present(input int port, input logic [35:0] ptr, output int walk);
    walk = walk_count++;
    walk_port[walk]      = port;
    walk_ptr[walk]       = ptr;
    walk_tag[walk]       = 16'h5100 + 16'(walk);
    walk_state[walk]     = WALK_PRESENTED;
    walk_responses[walk] = 0;
    walk_version[walk]   = -1;
    walk_expected[walk]  = -1;
    port_walk[port]      = walk;
    port_presented[port] = port_presented[port] + 1;
  endtask

  function automatic packet_t config_packet(input logic [3:0] register, input logic [15:0] data);
    packet_t packet;
    packet          = '0;
    packet.kind     = PACKET_CONFIG;
    packet.length   = 3'd1;
    packet.flits[0] = config_flit(register, data);
    return packet;
  endfunction

  task automatic send(input packet_t packet, output int serial);
    packet.serial = next_serial++;
    serial        = int'(packet.serial);
    inbound.push_back(packet);
  endtask

  task automatic host_write(input logic [3:0] register, input logic [15:0] data, output int serial);
    send(config_packet(register, data), serial);
  endtask

  task automatic wait_taken(input int serial, input int limit, input string what);
    longint deadline;
    deadline = core_edges + limit;
    while (!taken_time.exists(serial) && core_edges < deadline)
      core_cycles(1);
    if (!taken_time.exists(serial))
      fail($sformatf("%s: %s not taken on link_in within %0d core cycles", case_name, what, limit));
  endtask

  // index of the first acknowledge from index first on that carries the token
  task automatic wait_ack(input logic [7:0] ack_token, input int first, input longint deadline,
                          output int index);
    index = -1;
    while (index < 0 && core_edges < deadline) begin
      for (int n = first; n < ack_tokens.size(); n++)
        if (ack_tokens[n] == ack_token && index < 0)
          index = n;
      if (index < 0)
        core_cycles(1);
    end
  endtask

  // register 0, then register 1 with a new token, and its acknowledge
  task automatic configure(input logic [7:0] chip, input logic [3:0] epoch);
    int          serial;
    int          index;
    logic [7:0]  ack_token;
    ack_token = new_token();
    host_write(4'd0, {4'h0, epoch, chip}, serial);
    host_write(4'd1, {ack_token, 8'h00}, serial);
    wait_ack(ack_token, ack_tokens.size(), core_edges + 4000, index);
    if (index < 0)
      fail($sformatf("%s: no acknowledge for token %h within 4000 core cycles of the writes",
                     case_name, ack_token));
  endtask

  task automatic wait_request(input logic [35:0] ptr, input int first, input int limit,
                              output int index);
    longint deadline;
    deadline = core_edges + limit;
    index = -1;
    while (index < 0 && core_edges < deadline) begin
      for (int n = first; n < request_flits.size(); n++)
        if (request_flits[n][35:0] == ptr && index < 0)
          index = n;
      if (index < 0)
        core_cycles(1);
    end
  endtask

  task automatic wait_walks(input int first, input int last, input longint deadline);
    bit busy;
    do begin
      busy = 1'b0;
      for (int n = first; n <= last; n++)
        if (walk_state[n] == WALK_PRESENTED || walk_state[n] == WALK_ACCEPTED)
          busy = 1'b1;
      if (busy)
        core_cycles(1);
    end while (busy && core_edges < deadline);
  endtask

  // Every accepted walk is answered exactly once, with the node of the
  // tree version at which the home chip saw its pointer's last request.
  task automatic check_walks(input int first, input int last);
    for (int n = first; n <= last; n++) begin
      if (walk_state[n] == WALK_ACCEPTED)
        fail($sformatf("%s: walk %0d on port %0d (ptr %h) accepted at core edge %0d never returned",
                       case_name, n, walk_port[n], walk_ptr[n], walk_accept_cycle[n]));
      else if (walk_state[n] == WALK_RETURNED && walk_version[n] != walk_expected[n])
        fail($sformatf("%s: walk %0d on port %0d (ptr %h) returned tree version %0d, expected %0d",
                       case_name, n, walk_port[n], walk_ptr[n], walk_version[n],
                       walk_expected[n]));
    end
  endtask

  // ==========================================================================
  // Case stale_fill
  // ==========================================================================

  task automatic run_stale_fill();
    localparam logic [35:0] POINTER = 36'hafbc836e6;
    int          first_walk;
    int          second_walk;
    int          first_index;
    int          second_index;
    logic [63:0] first_flit;
    logic [63:0] second_flit;
    int          version_a;
    int          version_b;
    int          serial;
    string       same;

    configure(8'd103, 4'd2);

    // first miss, left unanswered across both core resets
    present(0, POINTER, first_walk);
    wait_request(POINTER, request_flits.size(), 2000, first_index);
    if (first_index < 0) begin
      fail($sformatf("stale_fill: no request flit for ptr %h (bank %0d)", POINTER, bank_of(POINTER)));
      return;
    end
    first_flit = request_flits[first_index];
    version_a  = request_versions[first_index];
    core_cycles(20);

    core_reset();
    configure(8'd103, 4'd3);
    core_reset();
    configure(8'd103, 4'd2);

    present(0, POINTER, second_walk);
    wait_request(POINTER, first_index + 1, 2000, second_index);
    if (second_index < 0) begin
      fail($sformatf("stale_fill: no second request flit for ptr %h", POINTER));
      return;
    end
    second_flit = request_flits[second_index];
    version_b   = request_versions[second_index];
    same        = first_flit == second_flit ? "the same flit" : "different flits";
    $display("stale_fill: first request flit  %h, tree version A = %0d", first_flit, version_a);
    $display("stale_fill: second request flit %h, tree version B = %0d", second_flit, version_b);
    core_cycles(20);

    // the old tree's answer first, then the new one's
    send(fill_packet(first_flit, version_a), serial);
    send(fill_packet(second_flit, version_b), serial);
    wait_walks(second_walk, second_walk, core_edges + 3000);
    core_cycles(300);

    if (walk_state[second_walk] != WALK_RETURNED)
      fail($sformatf("stale_fill: the second walk (ptr %h) did not return within 3000 core cycles of the fills",
                     POINTER));
    else if (walk_version[second_walk] == version_a)
      fail($sformatf("stale_fill: old fill taken, the walk returned the node of version A (%0d) instead of B (%0d); the requests before and after the two core resets were %s (epoch %0d, entry %0d, generation %0d)",
                     version_a, version_b, same, second_flit[53:50], second_flit[46:43],
                     second_flit[42:40]));
    else if (walk_version[second_walk] != version_b)
      fail($sformatf("stale_fill: the walk returned tree version %0d, expected B (%0d)",
                     walk_version[second_walk], version_b));
  endtask

  // ==========================================================================
  // Case held_repeat
  // ==========================================================================

  task automatic run_held_repeat();
    localparam logic [7:0]  CHIP    = 8'h15;
    localparam logic [35:0] POINTER = 36'h6_24b8_63e0;
    localparam logic [7:0]  TOKEN   = 8'd75;
    packet_t     held [$];
    int          first_walk;
    int          second_walk;
    int          first_index;
    int          resend_index;
    int          second_index;
    logic [63:0] first_flit;
    logic [63:0] resend_flit;
    logic [63:0] second_flit;
    int          first_version;
    int          acks_before;
    int          serial;
    int          repeat_serial;
    int          fill_serial;
    int          index;
    int          first_request;
    logic [7:0]  last_token;
    longint      deadline;

    configure(CHIP, 4'd6);

    // core reset, register 0 with epoch 0, a walk from the first cycle
    core_reset();
    host_write(4'd0, {4'h0, 4'd0, CHIP}, serial);
    present(0, POINTER, first_walk);
    wait_request(POINTER, request_flits.size(), 2000, first_index);
    if (first_index < 0) begin
      fail($sformatf("held_repeat: no request flit for ptr %h after the first core reset", POINTER));
      return;
    end
    first_flit    = request_flits[first_index];
    first_version = request_versions[first_index];
    if (first_flit[53:50] != 4'd0 || first_flit[42:40] != 3'd1) begin
      fail($sformatf("held_repeat: first request flit %h has epoch %0d and generation %0d, expected epoch 0 and generation 1",
                     first_flit, first_flit[53:50], first_flit[42:40]));
      return;
    end

    // register 1, whose invalidate waits for the unanswered miss
    acks_before = ack_tokens.size();
    host_write(4'd1, {TOKEN, 8'h00}, serial);
    wait_taken(serial, 200, "register 1 write");
    core_cycles(100);
    if (ack_tokens.size() != acks_before) begin
      fail($sformatf("held_repeat: acknowledge flit while the miss for ptr %h was outstanding", POINTER));
      return;
    end

    // link reset before the acknowledge, and the entry's resend
    link_reset();
    wait_request(POINTER, first_index + 1, 2000, resend_index);
    if (resend_index < 0) begin
      fail($sformatf("held_repeat: no request flit for ptr %h after the link reset", POINTER));
      return;
    end
    resend_flit = request_flits[resend_index];
    if (resend_flit[53:50] != 4'd0 || resend_flit[42:40] != first_flit[42:40] + 3'd1) begin
      fail($sformatf("held_repeat: request flit %h after the link reset, expected epoch 0 and generation %0d",
                     resend_flit, first_flit[42:40] + 3'd1));
      return;
    end

    // The host repeats both writes and the router holds them. The home
    // chip's tree steps before the second core reset, so that an answer
    // read before it holds a node one version old.
    held.push_back(config_packet(4'd0, {4'h0, 4'd0, CHIP}));
    held.push_back(config_packet(4'd1, {TOKEN, 8'h00}));
    core_cycles(20);
    tree_version++;
    $display("%0t: home chip steps to tree version %0d", $realtime, tree_version);
    core_cycles(20);

    // second core reset, a walk from the first cycle, new writes behind
    core_reset();
    first_request = request_flits.size();
    present(0, POINTER, second_walk);
    last_token = new_token();
    held.push_back(config_packet(4'd0, {4'h0, 4'd3, CHIP}));
    held.push_back(config_packet(4'd1, {last_token, 8'h00}));
    send(held.pop_front(), repeat_serial);
    wait_taken(repeat_serial, 200, "held register 0 repeat");
    if (!taken_cycle.exists(repeat_serial) || taken_cycle[repeat_serial] <= release_cycle) begin
      fail("held_repeat: the held register 0 repeat was not taken after the second core reset");
      return;
    end
    wait_request(POINTER, first_request, 2000, second_index);
    if (second_index < 0) begin
      fail($sformatf("held_repeat: no request flit for ptr %h after the held register 0 repeat", POINTER));
      return;
    end
    second_flit = request_flits[second_index];
    if (request_cycles[second_index] < taken_cycle[repeat_serial] || second_flit[53:50] != 4'd0) begin
      fail($sformatf("held_repeat: request flit %h at core edge %0d, expected epoch 0 after the held register 0 repeat taken at %0d",
                     second_flit, request_cycles[second_index], taken_cycle[repeat_serial]));
      return;
    end
    $display("held_repeat: request flits %h (version %0d), %h after the link reset, %h after the held repeat (version %0d)",
             first_flit, first_version, resend_flit, second_flit, request_versions[second_index]);

    // the answer to the first request, then the rest of the router's flits
    send(fill_packet(first_flit, first_version), fill_serial);
    wait_taken(fill_serial, 200, "answer to the first request");
    core_cycles(200);
    answer_requests = 1'b1;
    answer_delay    = 40;
    while (held.size() > 0)
      send(held.pop_front(), serial);

    deadline = core_edges + 8000;
    wait_walks(second_walk, second_walk, deadline);
    wait_ack(last_token, 0, deadline, index);

    if (walk_state[second_walk] != WALK_RETURNED)
      fail($sformatf("held_repeat: the walk after the second core reset (ptr %h) did not return within 8000 core cycles of the router's last flits",
                     POINTER));
    else if (walk_version[second_walk] == first_version && walk_expected[second_walk] != first_version)
      fail($sformatf("held_repeat: old fill taken, the walk returned tree version %0d, read before the resets, instead of %0d; request flits %h before the resets, %h after the link reset and %h after the held register 0 repeat",
                     first_version, walk_expected[second_walk], first_flit, resend_flit, second_flit));
    else if (walk_version[second_walk] != walk_expected[second_walk])
      fail($sformatf("held_repeat: the walk returned tree version %0d, expected %0d",
                     walk_version[second_walk], walk_expected[second_walk]));
    if (index < 0)
      fail($sformatf("held_repeat: no acknowledge for token %h within 8000 core cycles", last_token));
  endtask

  // ==========================================================================
  // Case config_router
  // ==========================================================================

  task automatic run_config_router();
    localparam logic [7:0] CHIP = 8'h96;
    packet_t held [$];
    packet_t packet;
    int      walks [4];
    int      serial;
    int      index;
    int      first_request;
    int      held_epoch;
    int      held_invalidate;
    longint  deadline;
    bit      all_in;

    configure(CHIP, 4'd2);
    answer_requests = 1'b1;
    answer_delay    = 40;

    // writes after the first core reset wait at the router
    core_reset();
    held.push_back(config_packet(4'd0, {4'h0, 4'd3, CHIP}));
    held.push_back(config_packet(4'd1, {8'd201, 8'h00}));
    core_cycles(30);

    // second core reset, walkers from its first cycle, new writes behind
    core_reset();
    for (int p = 0; p < 4; p++)
      present(p, 36'h7_3e41_2000 + 36'(p) * 36'h200 + 36'(p) * 36'h1000, walks[p]);
    held.push_back(config_packet(4'd0, {4'h0, 4'd15, CHIP}));
    held.push_back(config_packet(4'd1, {8'd202, 8'h00}));
    deadline      = core_edges + 8000;
    first_request = request_flits.size();
    core_cycles(110);

    // the held writes of the first reset, three link cycles apart
    packet = held.pop_front();
    send(packet, held_epoch);
    packet       = held.pop_front();
    packet.after = 32'(held_epoch);
    packet.gap   = 8'd3;
    send(packet, held_invalidate);

    // the new writes once the walks are in and their request flits have left
    do begin
      core_cycles(1);
      all_in = request_flits.size() - first_request >= 4;
      for (int p = 0; p < 4; p++)
        if (walk_state[walks[p]] == WALK_PRESENTED)
          all_in = 1'b0;
    end while (!all_in && core_edges < deadline - 6000);
    if (!all_in)
      $display("config_router: walks or request flits still missing %0d core cycles after the release; new writes sent",
               core_edges - release_cycle);
    while (held.size() > 0) begin
      send(held.pop_front(), serial);
    end

    wait_ack(8'd202, 0, deadline, index);
    wait_walks(walks[0], walks[3], deadline);

    if (index < 0 || walk_state[walks[0]] != WALK_RETURNED || walk_state[walks[1]] != WALK_RETURNED
        || walk_state[walks[2]] != WALK_RETURNED || walk_state[walks[3]] != WALK_RETURNED) begin
      int    waiting;
      string accepted;
      string epochs;
      waiting  = 0;
      accepted = "";
      for (int p = 0; p < 4; p++) begin
        if (walk_state[walks[p]] != WALK_RETURNED)
          waiting++;
        if (walk_state[walks[p]] != WALK_PRESENTED)
          accepted = {accepted, $sformatf(" %0d", walk_accept_cycle[walks[p]])};
      end
      epochs = "";
      for (int n = first_request; n < request_flits.size(); n++)
        epochs = {epochs, $sformatf(" %0d", request_flits[n][53:50])};
      fail($sformatf("config_router: %0d of 4 walks not returned and %s acknowledge for token 202 within 8000 core cycles of the second reset; walks accepted at edges%s, the held epoch-3 write taken at %0d and its register 1 at %0d; request flit epochs%s; %0d answers reached link_in after a register 0 write of another epoch",
                     waiting, index < 0 ? "no" : "an", accepted,
                     taken_cycle.exists(held_epoch) ? taken_cycle[held_epoch] : -1,
                     taken_cycle.exists(held_invalidate) ? taken_cycle[held_invalidate] : -1,
                     epochs, stale_epoch_fills));
    end
    if (index >= 0 && ack_chips[index] != CHIP)
      fail($sformatf("config_router: acknowledge for token 202 with chip ID %h, expected %h",
                     ack_chips[index], CHIP));
    check_walks(walks[0], walks[3]);
  endtask

  // ==========================================================================
  // Case port_closure
  // ==========================================================================

  // No port may be ready from CLOSE_AFTER_WRITE cycles after a register 1
  // flit is taken until OPEN_BEFORE_ACK cycles before its acknowledge is
  // taken. The flit crosses the inbound FIFO's two synchronizer stages, is
  // decoded in the next cycle, and the ports close within three cycles of
  // the decode (interface manual, section 6.6), the port's ready register
  // included. That is 6 edges, or 7 where the first stage misses the flit's
  // edge. The acknowledge is raised as the ports open and passes the flit
  // arbiter's grant register, the outbound FIFO write, two link_clk
  // synchronizer stages and the link_out register, at most 2 core and 4 link
  // cycles (7.9 ns, 7.2 core cycles). A port that opens with it is therefore
  // ready at most 7 cycles before the acknowledge is taken.
  localparam int CLOSE_AFTER_WRITE = 8;
  localparam int OPEN_BEFORE_ACK   = 12;
  localparam int PHASE_BINS        = 8;

  task automatic run_port_closure();
    localparam logic [7:0]  CHIP    = 8'h5a;
    localparam logic [35:0] POINTER = 36'h2_6d07_1b48;
    logic [7:0] ack_token;
    int         reg0_serial;
    int         reg1_serial;
    int         walk;
    int         index;
    longint     write_cycle;
    longint     ack_cycle;
    int         closure_max;

    configure(CHIP, 4'd1);
    answer_requests = 1'b1;
    answer_delay    = 20;

    // register 0 and 1 during the sweep, a walk from the first cycle
    core_reset();
    log_ready = 1'b1;
    open_cycles.delete();
    open_ports.delete();
    ack_token = new_token();
    host_write(4'd0, {4'h0, 4'd2, CHIP}, reg0_serial);
    host_write(4'd1, {ack_token, 8'h00}, reg1_serial);
    present(0, POINTER, walk);

    wait_taken(reg1_serial, 200, "register 1 write");
    wait_ack(ack_token, ack_tokens.size(), core_edges + 8000, index);
    wait_walks(walk, walk, core_edges + 4000);
    core_cycles(20);
    log_ready = 1'b0;

    if (index < 0) begin
      fail($sformatf("port_closure: no acknowledge for token %h within 8000 core cycles", ack_token));
    end else if (taken_cycle.exists(reg1_serial)) begin
      write_cycle = taken_cycle[reg1_serial];
      ack_cycle   = ack_cycles[index];
      $display("port_closure: register 1 taken in cycle %0d (%0d after the release), acknowledge taken in cycle %0d",
               write_cycle, write_cycle - release_cycle, ack_cycle);
      foreach (open_cycles[n])
        if (open_cycles[n] >= write_cycle + CLOSE_AFTER_WRITE
            && open_cycles[n] <= ack_cycle - OPEN_BEFORE_ACK) begin
          fail($sformatf("port_closure: ports %b ready in cycle %0d, %0d cycles after the register 1 write was taken and %0d before its acknowledge; the ports opened while the write waited%s",
                         open_ports[n], open_cycles[n], open_cycles[n] - write_cycle,
                         ack_cycle - open_cycles[n],
                         walk_accept_cycle[walk] <= ack_cycle - OPEN_BEFORE_ACK
                         ? $sformatf(", and walk %0d was accepted at edge %0d", walk,
                                     walk_accept_cycle[walk]) : ""));
          break;
        end
    end
    check_walks(walk, walk);

    measure_closure(closure_max);
    $display("FIGURE closure_cycles %0d", closure_max);
  endtask

  // Register 1 alone on an idle block with open ports, with the flit taken
  // at each eighth of a core cycle after a core edge in turn.
  task automatic measure_closure(output int closure_max);
    logic [7:0] ack_token;
    int         serial;
    int         index;
    int         closure;
    real        phase;
    real        target;
    longint     start_cycle;
    longint     deadline;
    bit         found;

    closure_max = -1;
    for (int bin = 0; bin < PHASE_BINS; bin++) begin
      deadline = core_edges + 3000;
      while (ready_sample != 4'hF && core_edges < deadline)
        core_cycles(1);
      core_cycles(20);
      if (ready_sample != 4'hF) begin
        fail($sformatf("port_closure: ports %b, not all open before closure measurement %0d",
                       ready_sample, bin));
        return;
      end

      // The flit is queued 50 ps after a link edge and taken two edges
      // later, so that edge's phase is known here.
      found = 1'b0;
      while (!found) begin
        link_cycles(1);
        target = link_edge_time + 2.0 * link_period;
        phase  = (target - core_edge_time) / core_period;
        phase  = phase - $floor(phase);
        found  = phase >= (real'(bin) + 0.1) / PHASE_BINS && phase < (real'(bin) + 0.9) / PHASE_BINS;
      end
      ack_token = new_token();
      host_write(4'd1, {ack_token, 8'h00}, serial);
      wait_taken(serial, 50, "register 1 write of the closure measurement");
      if (!taken_time.exists(serial))
        return;
      phase = (taken_time[serial] - core_edge_time) / core_period;
      phase = phase - $floor(phase);
      start_cycle = taken_cycle[serial];

      // first cycle after the flit's edge in which every port is closed
      closure = -1;
      while (closure < 0 && core_edges <= start_cycle + 100) begin
        core_cycles(1);
        if (ready_sample == 4'h0 && core_edges - 1 > start_cycle)
          closure = int'(core_edges - 1 - start_cycle);
      end
      $display("closure %0d: flit taken %0.3f of a core cycle after a core edge, every port closed after %0d cycles",
               bin, phase, closure);
      if (closure < 0) begin
        fail("port_closure: the ports did not close within 100 cycles of a register 1 write");
        return;
      end
      if (closure > closure_max)
        closure_max = closure;
      wait_ack(ack_token, 0, core_edges + 4000, index);
      if (index < 0) begin
        fail($sformatf("port_closure: no acknowledge for token %h of closure measurement %0d",
                       ack_token, bin));
        return;
      end
    end
  endtask

  // ==========================================================================
  // Case generation_restart
  // ==========================================================================

  localparam logic [2:0] RESTART_BANK = 3'd1;
  localparam int         ENTRIES      = 16;
  localparam int         UNUSED       = -1;
  localparam int         UNKNOWN      = -2;

  // Pointer of a walk in one round: bank RESTART_BANK, a set of its own in
  // the round, and upper bits that no other round uses.
  function automatic logic [35:0] restart_pointer(input int round, input int slot);
    logic [2:0] high;
    high = 3'(round);
    return {24'h3c5a00 + 24'(round), high, 6'(slot * 4 + round % 4), high ^ RESTART_BANK};
  endfunction

  function automatic string generation_text(input int generation);
    if (generation == UNKNOWN)
      return "unknown";
    return $sformatf("%0d", generation);
  endfunction

  // 16 misses of the bank, whose answers are held until every entry has
  // sent its request flit. generations[e] is the generation of entry e's
  // first request flit in the round.
  task automatic restart_requests(input int round, output int walks [ENTRIES], output int first,
                                  output int generations [ENTRIES]);
    int          entry;
    longint      deadline;
    logic [63:0] flit;
    string       line;

    foreach (generations[e])
      generations[e] = UNUSED;
    first = request_flits.size();

    // four ports in turn
    deadline = core_edges + 4000;
    for (int slot = 0; slot < ENTRIES; slot++) begin
      while (port_presented[slot % 4] != port_accepted[slot % 4] && core_edges < deadline)
        core_cycles(1);
      present(slot % 4, restart_pointer(round, slot), walks[slot]);
    end

    while (request_flits.size() - first < ENTRIES && core_edges < deadline)
      core_cycles(1);
    core_cycles(50);
    if (request_flits.size() - first != ENTRIES)
      fail($sformatf("generation_restart: round %0d sent %0d request flits for %0d misses",
                     round, request_flits.size() - first, ENTRIES));

    for (int n = first; n < request_flits.size(); n++) begin
      flit = request_flits[n];
      if (flit[49:47] != RESTART_BANK || $isunknown(flit[46:43])) begin
        fail($sformatf("generation_restart: round %0d request flit %h from bank %0d entry %0d",
                       round, flit, flit[49:47], flit[46:43]));
        continue;
      end
      entry = int'(flit[46:43]);
      if (generations[entry] != UNUSED)
        fail($sformatf("generation_restart: round %0d entry %0d sent twice, flit %h", round, entry,
                       flit));
      else if ($isunknown(flit[42:40]))
        generations[entry] = UNKNOWN;
      else
        generations[entry] = int'(flit[42:40]);
    end
    foreach (generations[e])
      if (generations[e] == UNUSED)
        fail($sformatf("generation_restart: round %0d left entry %0d unused", round, e));

    line = "";
    foreach (generations[e])
      line = {line, " ", generation_text(generations[e])};
    $display("generation_restart: round %0d, generations of entries 0 to 15:%s", round, line);
  endtask

  // the answers, with the tree version seen at each request
  task automatic restart_answers(input int round, input int walks [ENTRIES], input int first);
    int serial;
    for (int n = first; n < request_flits.size(); n++)
      send(fill_packet(request_flits[n], request_versions[n]), serial);
    wait_walks(walks[0], walks[ENTRIES - 1], core_edges + 4000);
    check_walks(walks[0], walks[ENTRIES - 1]);
    for (int slot = 0; slot < ENTRIES; slot++)
      if (walk_state[walks[slot]] != WALK_RETURNED)
        fail($sformatf("generation_restart: round %0d walk %0d (ptr %h) did not return within 4000 core cycles of the fills",
                       round, walks[slot], walk_ptr[walks[slot]]));
  endtask

  // Power-on is a reset of both, so the three rounds before the resets give
  // generations 1, 2 and 3 in every entry. A core reset alone keeps them,
  // and each entry's first flit after it must lie 1 to 3 past its last, a
  // window that excludes 1 because the last is 3. A reset of both restarts
  // them, and each first flit after it must carry 1.
  task automatic run_generation_restart();
    localparam logic [7:0] CHIP          = 8'h2c;
    localparam int         ROUNDS_BEFORE = 3;
    int walks       [ENTRIES];
    int generations [ENTRIES];
    int last        [ENTRIES];
    int first;
    int step;

    configure(CHIP, 4'd4);
    foreach (last[e])
      last[e] = 0;

    for (int round = 1; round <= ROUNDS_BEFORE; round++) begin
      restart_requests(round, walks, first, generations);
      foreach (generations[e])
        if (generations[e] != UNUSED && generations[e] != (last[e] + 1) % 8)
          fail($sformatf("generation_restart: round %0d entry %0d generation %s, last %s, expected %0d",
                         round, e, generation_text(generations[e]), generation_text(last[e]),
                         (last[e] + 1) % 8));
      restart_answers(round, walks, first);
      last = generations;
    end

    // core reset alone
    core_reset();
    configure(CHIP, 4'd9);
    restart_requests(ROUNDS_BEFORE + 1, walks, first, generations);
    foreach (generations[e]) begin
      if (generations[e] == UNUSED)
        continue;
      step = (generations[e] - last[e] + 8) % 8;
      if (generations[e] < 0 || last[e] < 0 || step < 1 || step > 3)
        fail($sformatf("generation_restart: entry %0d generation %s after a core reset alone, last %s; expected %0d to %0d%s",
                       e, generation_text(generations[e]), generation_text(last[e]),
                       (last[e] + 1) % 8, (last[e] + 3) % 8,
                       generations[e] == 1 ? ", the generation restarted" : ""));
    end
    restart_answers(ROUNDS_BEFORE + 1, walks, first);
    last = generations;

    // core and link reset together
    both_reset();
    configure(CHIP, 4'd5);
    restart_requests(ROUNDS_BEFORE + 2, walks, first, generations);
    foreach (generations[e])
      if (generations[e] != UNUSED && generations[e] != 1)
        fail($sformatf("generation_restart: entry %0d generation %s after a reset of both, last %s; expected 1, the generation did not restart",
                       e, generation_text(generations[e]), generation_text(last[e])));
    restart_answers(ROUNDS_BEFORE + 2, walks, first);
  endtask

  // ==========================================================================
  // Case round_robin
  // ==========================================================================

  // Each bank picks among the ports' eligible candidates round-robin,
  // starting after the last port it granted (interface manual, sections 6.3
  // and 6.7). Hits of one bank pass the same pipeline after their grants, so
  // their responses leave in grant order, and a hit without contention takes
  // exactly six cycles (section 6.2).
  localparam logic [2:0] CONTEND_BANK = 3'd6;
  localparam int         HIT_CYCLES   = 6;

  // one line of the bank for each port, each in a set of its own
  function automatic logic [35:0] contend_pointer(input int port);
    logic [2:0] high;
    high = 3'(port + 1);
    return {24'h5e1700 + 24'(port), high, 6'(9 + 13 * port), high ^ CONTEND_BANK};
  endfunction

  task automatic run_round_robin();
    localparam logic [7:0] CHIP = 8'h3b;
    int     fetch [4];
    int     walks [4];
    int     solo;
    int     port;
    int     previous;
    longint accepted;
    string  expected;
    string  seen;

    configure(CHIP, 4'd7);
    answer_requests = 1'b1;
    answer_delay    = 20;

    // the four lines, fetched one port at a time
    for (int p = 0; p < 4; p++) begin
      present(p, contend_pointer(p), fetch[p]);
      wait_walks(fetch[p], fetch[p], core_edges + 2000);
      if (walk_state[fetch[p]] != WALK_RETURNED) begin
        fail($sformatf("round_robin: the fetch of ptr %h on port %0d did not return within 2000 core cycles",
                       contend_pointer(p), p));
        return;
      end
    end
    check_walks(fetch[0], fetch[3]);
    core_cycles(20);

    for (int last = 0; last < 4; last++) begin
      // port last alone, so that the bank's last grant is that port's
      present(last, contend_pointer(last), solo);
      wait_walks(solo, solo, core_edges + 200);
      if (walk_state[solo] != WALK_RETURNED
          || walk_return_cycle[solo] - walk_accept_cycle[solo] != HIT_CYCLES) begin
        fail($sformatf("round_robin: round %0d, the hit of port %0d alone (ptr %h) %s, expected %0d cycles after its acceptance",
                       last, last, contend_pointer(last),
                       walk_state[solo] == WALK_RETURNED
                       ? $sformatf("returned after %0d cycles",
                                   walk_return_cycle[solo] - walk_accept_cycle[solo])
                       : "did not return", HIT_CYCLES));
        return;
      end
      core_cycles(10);

      // every port at once
      for (int p = 0; p < 4; p++)
        present(p, contend_pointer(p), walks[p]);
      wait_walks(walks[0], walks[3], core_edges + 400);
      check_walks(walks[0], walks[3]);
      accepted = walk_accept_cycle[walks[0]];
      for (int p = 0; p < 4; p++) begin
        if (walk_state[walks[p]] != WALK_RETURNED) begin
          fail($sformatf("round_robin: round %0d, the hit of port %0d did not return within 400 core cycles",
                         last, p));
          return;
        end
        if (walk_accept_cycle[walks[p]] != accepted) begin
          fail($sformatf("round_robin: round %0d, port %0d accepted at edge %0d and port 0 at %0d, not at one edge",
                         last, p, walk_accept_cycle[walks[p]], accepted));
          return;
        end
      end

      // grant order: the ports after last, in turn, and last at the end
      expected = "";
      seen     = "";
      for (int k = 0; k < 4; k++) begin
        port     = (last + 1 + k) % 4;
        expected = {expected, $sformatf(" %0d", port)};
        seen     = {seen, $sformatf(" port %0d at +%0d", port,
                                    walk_return_cycle[walks[port]] - accepted)};
      end
      $display("round_robin: round %0d, after port %0d alone, hits of all four ports accepted at edge %0d returned:%s",
               last, last, accepted, seen);
      for (int k = 1; k < 4; k++) begin
        port   = (last + 1 + k) % 4;
        previous = (last + k) % 4;
        if (walk_return_cycle[walks[port]] <= walk_return_cycle[walks[previous]]) begin
          fail($sformatf("round_robin: round %0d, after port %0d alone the bank's grants did not follow the ports%s in turn; returned:%s",
                         last, last, expected, seen));
          break;
        end
      end
      core_cycles(10);
    end
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin : sequencer
    $timeformat(-9, 3, " ns", 0);
    #0.001;
    #(reset_length);
    core_rst_n = 1'b1;
    link_rst_n = 1'b1;
    release_cycle = core_edges;
    checks_on  = 1'b1;
    core_cycles(4);
    $display("case %s, core_clk %0.3f ns, link_clk %0.3f ns, resets %0.1f ns", case_name,
             core_period, link_period, reset_length);

    case (case_name)
      "stale_fill":         run_stale_fill();
      "config_router":      run_config_router();
      "held_repeat":        run_held_repeat();
      "port_closure":       run_port_closure();
      "generation_restart": run_generation_restart();
      "round_robin":        run_round_robin();
      default:              fail($sformatf("unknown case '%s' (+case=stale_fill, held_repeat, config_router, port_closure, generation_restart or round_robin)",
                                           case_name));
    endcase
    core_cycles(10);
    finish_run();
  end

endmodule
