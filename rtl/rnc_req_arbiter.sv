// ============================================================================
// rnc_req_arbiter.sv : bank slot arbiter and request crossbar
// ============================================================================

module rnc_req_arbiter
  import rnc_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,

  // port candidates
  input  logic [NUM_PORTS-1:0]                cand_valid,
  input  logic [NUM_PORTS-1:0]                cand_from_retry,
  input  logic [NUM_PORTS-1:0][NUM_BANKS-1:0] cand_bank,
  input  logic [NUM_PORTS-1:0][PTR_W-1:0]     cand_ptr,
  input  logic [NUM_PORTS-1:0][WTAG_W-1:0]    cand_tag,
  input  logic [NUM_PORTS-1:0]                rsp_credit_ok,
  input  logic [NUM_PORTS-1:0]                retry_credit_ok,

  // own-slot queue heads
  input  logic [NUM_BANKS-1:0]                own_valid,
  input  logic [NUM_BANKS-1:0][NUM_PORTS-1:0] own_replay,
  input  logic [NUM_BANKS-1:0][NUM_PORTS-1:0] own_replay_next,

  // bank slots
  output logic [NUM_BANKS-1:0]                bank_req_valid,
  output logic [NUM_BANKS-1:0][1:0]           bank_req_port,
  output logic [NUM_BANKS-1:0][PTR_W-1:0]     bank_req_ptr,
  output logic [NUM_BANKS-1:0][WTAG_W-1:0]    bank_req_tag,
  output logic [NUM_BANKS-1:0]                bank_own_grant,

  // port grants
  output logic [NUM_PORTS-1:0]                port_grant,
  output logic [NUM_PORTS-1:0]                port_replay,
  output logic [NUM_PORTS-1:0][NUM_BANKS-1:0] port_replay_bank
);

  logic [NUM_PORTS-1:0]                eligible;
  logic [NUM_PORTS-1:0][NUM_BANKS-1:0] replay_request;
  logic [NUM_PORTS-1:0]                replay_waiting_next;
  logic [NUM_PORTS-1:0]                replay_waiting_q;
  logic [NUM_PORTS-1:0][NUM_BANKS-1:0] replay_winner;
  logic [NUM_BANKS-1:0]                replay_granted;
  logic [NUM_BANKS-1:0]                own_blocked;
  logic [2:0]                          rotate_q;
  logic [NUM_BANKS-1:0]                rotate_mask;
  logic [NUM_BANKS-1:0][NUM_PORTS-1:0] walker_request;
  logic [NUM_BANKS-1:0][NUM_PORTS-1:0] walker_pick;
  logic [NUM_BANKS-1:0][NUM_PORTS-1:0] round_robin_q;
  logic [NUM_BANKS-1:0][NUM_PORTS-1:0] round_robin_next;
  logic                                passed;

  function automatic logic [NUM_BANKS-1:0] first_bank(input logic [NUM_BANKS-1:0] request);
    logic [NUM_BANKS-1:0] pick;
    logic                 seen;
    seen = 1'b0;
    for (int i = 0; i < NUM_BANKS; i++) begin
      pick[i] = request[i] & ~seen;
      seen    = seen | request[i];
    end
    return pick;
  endfunction

  function automatic logic [NUM_PORTS-1:0] first_port(input logic [NUM_PORTS-1:0] request);
    logic [NUM_PORTS-1:0] pick;
    logic                 seen;
    seen = 1'b0;
    for (int i = 0; i < NUM_PORTS; i++) begin
      pick[i] = request[i] & ~seen;
      seen    = seen | request[i];
    end
    return pick;
  endfunction

  // candidate eligibility
  // A retry-queue candidate already holds its retry credit, so it needs only
  // a response credit.
  assign eligible = cand_valid & rsp_credit_ok & (cand_from_retry | retry_credit_ok);

  // --------------------------------------------------------------------------
  // Replays
  // --------------------------------------------------------------------------

  // rotating bank priority, one step per cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rotate_q <= '0;
    end else begin
      rotate_q <= rotate_q + 3'd1;
    end
  end

  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      rotate_mask[b] = 3'(b) >= rotate_q;
    end
  end

  // one replay per port
  always_comb begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      for (int b = 0; b < NUM_BANKS; b++) begin
        replay_request[p][b] = own_replay[b][p];
      end
      if ((replay_request[p] & rotate_mask) != '0) begin
        replay_winner[p] = first_bank(replay_request[p] & rotate_mask);
      end else begin
        replay_winner[p] = first_bank(replay_request[p]);
      end
    end
  end

  // Whether some queue head holds a replay for a port is registered from
  // the heads' next values, to keep the OR over the banks off the crossbar
  // select path.
  always_comb begin
    replay_waiting_next = '0;
    for (int b = 0; b < NUM_BANKS; b++) begin
      replay_waiting_next = replay_waiting_next | own_replay_next[b];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      replay_waiting_q <= '0;
    end else begin
      replay_waiting_q <= replay_waiting_next;
    end
  end

  assign port_replay      = rsp_credit_ok & replay_waiting_q;
  assign port_replay_bank = replay_winner;

  always_comb begin
    replay_granted = '0;
    for (int p = 0; p < NUM_PORTS; p++) begin
      replay_granted = replay_granted | (replay_winner[p] & {NUM_BANKS{rsp_credit_ok[p]}});
    end
  end

  // A replay that cannot be granted keeps the head of its own-slot queue and
  // leaves the bank slot to walker requests.
  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      own_blocked[b]    = (own_replay[b] != '0) & ~replay_granted[b];
      bank_own_grant[b] = own_valid[b] & ~own_blocked[b];
    end
  end

  // --------------------------------------------------------------------------
  // Walker requests
  // --------------------------------------------------------------------------

  // The pick ignores the bank's own grant, which only gates the slot valid,
  // so the crossbar select does not wait for the replay arbitration.
  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      for (int p = 0; p < NUM_PORTS; p++) begin
        walker_request[b][p] = eligible[p] & cand_bank[p][b] & ~port_replay[p];
      end
      if ((walker_request[b] & round_robin_q[b]) != '0) begin
        walker_pick[b] = first_port(walker_request[b] & round_robin_q[b]);
      end else begin
        walker_pick[b] = first_port(walker_request[b]);
      end
    end
  end

  // round-robin over ports, per bank, from the port after the last grant
  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      passed = 1'b0;
      for (int p = 0; p < NUM_PORTS; p++) begin
        round_robin_next[b][p] = passed;
        passed                 = passed | walker_pick[b][p];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      round_robin_q <= '0;
    end else begin
      for (int b = 0; b < NUM_BANKS; b++) begin
        if (bank_req_valid[b]) begin
          round_robin_q[b] <= round_robin_next[b];
        end
      end
    end
  end

  // slot and crossbar
  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      bank_req_valid[b]   = (walker_request[b] != '0) & ~bank_own_grant[b];
      bank_req_port[b][0] = walker_pick[b][1] | walker_pick[b][3];
      bank_req_port[b][1] = walker_pick[b][2] | walker_pick[b][3];
      bank_req_ptr[b]     = '0;
      bank_req_tag[b]     = '0;
      for (int p = 0; p < NUM_PORTS; p++) begin
        bank_req_ptr[b] = bank_req_ptr[b] | ({PTR_W{walker_pick[b][p]}} & cand_ptr[p]);
        bank_req_tag[b] = bank_req_tag[b] | ({WTAG_W{walker_pick[b][p]}} & cand_tag[p]);
      end
    end
  end

  always_comb begin
    port_grant = '0;
    for (int b = 0; b < NUM_BANKS; b++) begin
      port_grant = port_grant | (walker_pick[b] & {NUM_PORTS{bank_req_valid[b]}});
    end
  end

  // checks
  a_one_slot_per_bank : assert property (@(posedge clk) disable iff (!rst_n)
    (bank_req_valid & bank_own_grant) == '0);

  a_one_grant_per_port : assert property (@(posedge clk) disable iff (!rst_n)
    (port_grant & port_replay) == '0);

  for (genvar p = 0; p < NUM_PORTS; p++) begin : g_check
    a_replay_mask : assert property (@(posedge clk) disable iff (!rst_n)
      replay_waiting_q[p] == (replay_request[p] != '0));
  end

endmodule
