// ============================================================================
// rnc_slot_tracker.sv : granted slots of one port and its credits
// ============================================================================

module rnc_slot_tracker
  import rnc_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  // grant at E0 to E1
  input  logic                 grant_walker,
  input  logic                 grant_from_retry,
  input  logic                 grant_replay,
  input  logic [NUM_BANKS-1:0] grant_bank,
  input  logic [NUM_BANKS-1:0] replay_bank,

  // lane at E4 to E5
  input  logic                 lane_valid,
  input  logic                 lane_retry,
  input  logic                 rsp_pop,

  // slot due at E5
  output logic                 slot_due,
  output logic                 walker_due,
  output logic [NUM_BANKS-1:0] due_bank,
  output logic                 rsp_push,
  output logic                 retry_push,

  // lane selects at E4
  output logic [NUM_BANKS-1:0] due_bank_next,

  // credits
  output logic                 rsp_credit_ok,
  output logic                 retry_credit_ok,
  output logic                 idle
);

  localparam int         STAGES  = 4;
  localparam logic [2:0] CREDITS = 3'd6;

  logic [STAGES-1:0]       valid_q;
  logic [STAGES-1:0]       walker_q;
  logic [STAGES-1:0][2:0]  bank_q;
  logic [NUM_BANKS-1:0]    slot_bank;
  logic [2:0]              grant_index;
  logic                    rsp_take;
  logic                    retry_take;
  logic                    rsp_return_q;
  logic                    retry_return_q;
  logic [2:0]              rsp_credit_q;
  logic [2:0]              retry_credit_q;
  logic [2:0]              rsp_credit_next;
  logic [2:0]              retry_credit_next;
  logic                    rsp_credit_ok_q;
  logic                    retry_credit_ok_q;

  // slot shift register, E1 to E4
  // A replay slot is on the bank whose own-slot queue won the port, not on
  // the bank of the port's candidate.
  assign slot_bank = grant_replay ? replay_bank : grant_bank;

  always_comb begin
    grant_index = '0;
    for (int b = 0; b < NUM_BANKS; b++) begin
      grant_index = grant_index | ({3{slot_bank[b]}} & 3'(b));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= '0;
    end else begin
      valid_q <= {valid_q[STAGES-2:0], grant_walker | grant_replay};
    end
  end

  always_ff @(posedge clk) begin
    walker_q <= {walker_q[STAGES-2:0], grant_walker};
    bank_q   <= {bank_q[STAGES-2:0], grant_index};
  end

  // outcome at E5
  assign slot_due   = valid_q[STAGES-1];
  assign walker_due = valid_q[STAGES-1] & walker_q[STAGES-1];
  assign due_bank   = NUM_BANKS'(1) << bank_q[STAGES-1];
  assign rsp_push   = lane_valid & ~lane_retry;
  assign retry_push = lane_valid & lane_retry;

  // next slot's bank
  assign due_bank_next = {NUM_BANKS{valid_q[STAGES-2]}} & (NUM_BANKS'(1) << bank_q[STAGES-2]);

  // credits
  // A walker slot holds one credit of each kind and a replay slot a response
  // credit only. At E5 a hit keeps the response credit, a retry keeps the
  // retry credit and a merged miss gives both back. What a slot gives back
  // is counted one edge later, to keep the late lane flags out of the
  // counters.
  assign rsp_take     = grant_walker | grant_replay;
  assign retry_take   = grant_walker & ~grant_from_retry;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_return_q   <= 1'b0;
      retry_return_q <= 1'b0;
    end else begin
      rsp_return_q   <= walker_due & ~rsp_push;
      retry_return_q <= walker_due & ~retry_push;
    end
  end

  assign rsp_credit_next   = rsp_credit_q + {2'b00, rsp_return_q} + {2'b00, rsp_pop} - {2'b00, rsp_take};
  assign retry_credit_next = retry_credit_q + {2'b00, retry_return_q} - {2'b00, retry_take};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_credit_q      <= CREDITS;
      retry_credit_q    <= CREDITS;
      rsp_credit_ok_q   <= 1'b1;
      retry_credit_ok_q <= 1'b1;
    end else begin
      rsp_credit_q      <= rsp_credit_next;
      retry_credit_q    <= retry_credit_next;
      rsp_credit_ok_q   <= rsp_credit_next != '0;
      retry_credit_ok_q <= retry_credit_next != '0;
    end
  end

  assign rsp_credit_ok   = rsp_credit_ok_q;
  assign retry_credit_ok = retry_credit_ok_q;
  assign idle            = valid_q == '0;

  // checks
  a_rsp_credit_taken : assert property (@(posedge clk) disable iff (!rst_n)
    rsp_take |-> rsp_credit_q != '0);

  a_retry_credit_taken : assert property (@(posedge clk) disable iff (!rst_n)
    retry_take |-> retry_credit_q != '0);

  a_rsp_credit_range : assert property (@(posedge clk) disable iff (!rst_n)
    rsp_credit_q <= CREDITS);

  a_retry_credit_range : assert property (@(posedge clk) disable iff (!rst_n)
    retry_credit_q <= CREDITS);

  a_credit_flags : assert property (@(posedge clk) disable iff (!rst_n)
    (rsp_credit_ok_q == (rsp_credit_q != '0)) && (retry_credit_ok_q == (retry_credit_q != '0)));

  a_one_grant : assert property (@(posedge clk) disable iff (!rst_n)
    !(grant_walker && grant_replay));

  a_expected_response : assert property (@(posedge clk) disable iff (!rst_n)
    lane_valid |-> slot_due);

  a_one_slot_bank : assert property (@(posedge clk) disable iff (!rst_n)
    (grant_walker || grant_replay) |-> $onehot(slot_bank));

  a_replay_returns_node : assert property (@(posedge clk) disable iff (!rst_n)
    (slot_due && !walker_due) |-> rsp_push);

endmodule
