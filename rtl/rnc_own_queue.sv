// ============================================================================
// rnc_own_queue.sv : per-bank queue of own-slot requests
// ============================================================================

module rnc_own_queue
  import rnc_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  // push from the bank
  input  logic                 push,
  input  logic [1:0]           push_kind,
  input  logic [1:0]           push_port,

  // queue head
  output logic                 head_valid,
  output logic [NUM_PORTS-1:0] head_replay,
  output logic [NUM_PORTS-1:0] head_replay_next,
  input  logic                 head_pop
);

  localparam int ENTRIES = 4;

  logic [ENTRIES-1:0]                occupied_q;
  logic [ENTRIES-1:0]                occupied_pop;
  logic [ENTRIES-1:0]                occupied_next;
  logic [ENTRIES-1:0]                write_select;
  logic [NUM_PORTS-1:0]              new_replay;
  logic [ENTRIES-1:0][NUM_PORTS-1:0] replay_q;
  logic [NUM_PORTS-1:0]              head_next;

  // Entries keep only the replay's port, one-hot, and zero for a fill write
  // or a tag sweep, which take the bank slot alone.
  assign new_replay = (push_kind == OWN_REPLAY) ? (NUM_PORTS'(1) << push_port) : '0;

  // occupancy, head in entry 0
  assign occupied_pop = head_pop ? {1'b0, occupied_q[ENTRIES-1:1]} : occupied_q;

  always_comb begin
    write_select[0] = ~occupied_pop[0];
    for (int i = 1; i < ENTRIES; i++) begin
      write_select[i] = occupied_pop[i-1] & ~occupied_pop[i];
    end
  end

  assign occupied_next = occupied_pop | ({ENTRIES{push}} & write_select);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      occupied_q <= '0;
    end else begin
      occupied_q <= occupied_next;
    end
  end

  // entries
  always_ff @(posedge clk) begin
    for (int i = 0; i < ENTRIES - 1; i++) begin
      if (push && write_select[i]) begin
        replay_q[i] <= new_replay;
      end else if (head_pop) begin
        replay_q[i] <= replay_q[i+1];
      end
    end
    if (push && write_select[ENTRIES-1]) begin
      replay_q[ENTRIES-1] <= new_replay;
    end
  end

  // head, and its value after the edge for the arbiter's port mask
  always_comb begin
    if (push && write_select[0]) begin
      head_next = new_replay;
    end else if (head_pop) begin
      head_next = replay_q[1];
    end else begin
      head_next = replay_q[0];
    end
  end

  assign head_valid       = occupied_q[0];
  assign head_replay      = replay_q[0] & {NUM_PORTS{occupied_q[0]}};
  assign head_replay_next = head_next & {NUM_PORTS{occupied_next[0]}};

  // checks
  a_no_overflow : assert property (@(posedge clk) disable iff (!rst_n)
    push |-> write_select != '0);

  a_pop_valid : assert property (@(posedge clk) disable iff (!rst_n)
    head_pop |-> occupied_q[0]);

  a_known_kind : assert property (@(posedge clk) disable iff (!rst_n)
    push |-> push_kind != 2'd3);

endmodule
