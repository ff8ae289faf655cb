// ============================================================================
// rnc.sv : remote tree-node cache, top level
// ============================================================================

module rnc
  import rnc_pkg::*;
(
  // clocks, resets and test
  input  logic                              core_clk,
  input  logic                              core_rst_n,
  input  logic                              link_clk,
  input  logic                              link_rst_n,
  input  logic                              scan_en,
  input  logic                              test_mode,
  input  logic [7:0]                        scan_in,
  output logic [7:0]                        scan_out,

  // walker ports
  input  logic [NUM_PORTS-1:0]              walker_req_valid,
  output logic [NUM_PORTS-1:0]              walker_req_ready,
  input  logic [NUM_PORTS-1:0][PTR_W-1:0]   walker_req_ptr,
  input  logic [NUM_PORTS-1:0][WTAG_W-1:0]  walker_req_tag,
  output logic [NUM_PORTS-1:0]              walker_rsp_valid,
  input  logic [NUM_PORTS-1:0]              walker_rsp_ready,
  output logic [NUM_PORTS-1:0][NODE_W-1:0]  walker_rsp_node,
  output logic [NUM_PORTS-1:0][WTAG_W-1:0]  walker_rsp_tag,

  // link ports
  output logic                              link_out_valid,
  input  logic                              link_out_ready,
  output logic [FLIT_W-1:0]                 link_out_flit,
  input  logic                              link_in_valid,
  output logic                              link_in_ready,
  input  logic [FLIT_W-1:0]                 link_in_flit
);

  // resets
  logic                                 core_reset_n;
  logic                                 core_logic_reset_n;
  logic                                 core_link_reset_n;
  logic                                 link_side_reset_n;
  logic [NUM_BANKS-1:0]                 bank_reset_n;
  logic                                 link_reset_n;
  logic                                 link_core_reset_n;
  logic                                 link_fifo_reset_n;

  // port queues and candidates
  logic [NUM_PORTS-1:0]                 in_valid;
  logic [NUM_PORTS-1:0][PTR_W-1:0]      in_ptr;
  logic [NUM_PORTS-1:0][WTAG_W-1:0]     in_tag;
  logic [NUM_PORTS-1:0][NUM_BANKS-1:0]  in_bank;
  logic [NUM_PORTS-1:0]                 retry_valid;
  logic [NUM_PORTS-1:0]                 retry_select;
  logic [NUM_PORTS-1:0][PTR_W-1:0]      retry_ptr;
  logic [NUM_PORTS-1:0][WTAG_W-1:0]     retry_tag;
  logic [NUM_PORTS-1:0][NUM_BANKS-1:0]  retry_bank;
  logic [NUM_PORTS-1:0]                 cand_valid;
  logic [NUM_PORTS-1:0]                 cand_from_retry;
  logic [NUM_PORTS-1:0][NUM_BANKS-1:0]  cand_bank;
  logic [NUM_PORTS-1:0][PTR_W-1:0]      cand_ptr;
  logic [NUM_PORTS-1:0][WTAG_W-1:0]     cand_tag;

  // grants, slots and credits
  logic [NUM_PORTS-1:0]                 port_grant;
  logic [NUM_PORTS-1:0]                 port_replay;
  logic [NUM_PORTS-1:0][NUM_BANKS-1:0]  port_replay_bank;
  logic [NUM_PORTS-1:0]                 rsp_credit_ok;
  logic [NUM_PORTS-1:0]                 retry_credit_ok;
  logic [NUM_PORTS-1:0]                 slot_due;
  logic [NUM_PORTS-1:0]                 walker_due;
  logic [NUM_PORTS-1:0][NUM_BANKS-1:0]  due_bank;
  logic [NUM_PORTS-1:0][NUM_BANKS-1:0]  due_bank_next;
  logic [NUM_PORTS-1:0]                 rsp_push;
  logic [NUM_PORTS-1:0]                 retry_push;
  logic [NUM_PORTS-1:0]                 rsp_pop;
  logic [NUM_PORTS-1:0]                 tracker_idle;
  logic                                 top_idle;

  // response lanes
  typedef struct packed {
    logic              valid;
    logic              retry;
    logic [NODE_W-1:0] node;
    logic [WTAG_W-1:0] tag;
  } lane_t;

  logic [NUM_PORTS-1:0][NUM_BANKS-1:0]  lane_bank_valid;
  logic [NUM_PORTS-1:0]                 lane_valid;
  logic [NUM_PORTS-1:0]                 lane_retry;
  logic [NUM_PORTS-1:0][NODE_W-1:0]     lane_node;
  logic [NUM_PORTS-1:0][WTAG_W-1:0]     lane_tag;

  // bank slots
  logic [NUM_BANKS-1:0]                 bank_req_valid;
  logic [NUM_BANKS-1:0][1:0]            bank_req_port;
  logic [NUM_BANKS-1:0][PTR_W-1:0]      bank_req_ptr;
  logic [NUM_BANKS-1:0][WTAG_W-1:0]     bank_req_tag;
  logic [NUM_BANKS-1:0]                 own_req_valid;
  logic [NUM_BANKS-1:0][1:0]            own_req_kind;
  logic [NUM_BANKS-1:0][1:0]            own_req_port;
  logic [NUM_BANKS-1:0]                 own_grant;
  logic [NUM_BANKS-1:0]                 own_valid;
  logic [NUM_BANKS-1:0][NUM_PORTS-1:0]  own_replay;
  logic [NUM_BANKS-1:0][NUM_PORTS-1:0]  own_replay_next;

  // bank responses
  logic [NUM_BANKS-1:0][NUM_PORTS-1:0]  bank_rsp_valid;
  logic [NUM_BANKS-1:0]                 bank_rsp_retry;
  logic [NUM_BANKS-1:0][NODE_W-1:0]     bank_rsp_node;
  logic [NUM_BANKS-1:0][WTAG_W-1:0]     bank_rsp_tag;

  // fills and misses
  logic [NUM_BANKS-1:0]                 fill_valid;
  logic [NUM_BANKS-1:0]                 fill_ready;
  logic [MT_W-1:0]                      fill_index;
  logic [GEN_W-1:0]                     fill_gen;
  logic [PTR_W-1:0]                     fill_ptr;
  logic [NODE_W-1:0]                    fill_node;
  logic [NUM_BANKS-1:0]                 miss_valid;
  logic [NUM_BANKS-1:0]                 miss_ready;
  logic [NUM_BANKS-1:0][MT_W-1:0]       miss_index;
  logic [NUM_BANKS-1:0][GEN_W-1:0]      miss_gen;
  logic [NUM_BANKS-1:0][PTR_W-1:0]      miss_ptr;

  // configuration and status
  logic                                 cfg_write;
  logic [3:0]                           cfg_register;
  logic [15:0]                          cfg_data;
  logic [CHIP_W-1:0]                    chip_id;
  logic [EPOCH_W-1:0]                   epoch;
  logic                                 ports_open;
  logic                                 cfg_invalidate;
  logic                                 cfg_resend;
  logic                                 bank_resend;
  logic                                 ack_valid;
  logic [7:0]                           ack_token;
  logic                                 ack_taken;
  logic [NUM_BANKS-1:0]                 bank_idle;
  logic [NUM_BANKS-1:0]                 bank_sweeping;

  // link FIFOs
  logic                                 in_push;
  logic [FLIT_W:0]                      in_push_data;
  logic                                 in_ready_next;
  logic                                 in_fifo_valid;
  logic [FLIT_W:0]                      in_fifo_data;
  logic                                 in_fifo_pop;
  logic                                 out_push;
  logic [FLIT_W-1:0]                    out_push_data;
  logic                                 out_ready_next;
  logic                                 out_fifo_valid;
  logic [FLIT_W-1:0]                    out_fifo_data;
  logic                                 out_fifo_pop;

  // scan
  logic [NUM_BANKS-1:0]                 bank_scan_link;

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  rnc_reset_ctrl u_reset_ctrl (
    .core_clk           (core_clk),
    .link_clk           (link_clk),
    .core_rst_n         (core_rst_n),
    .link_rst_n         (link_rst_n),
    .test_mode          (test_mode),
    .core_reset_n       (core_reset_n),
    .core_logic_reset_n (core_logic_reset_n),
    .core_link_reset_n  (core_link_reset_n),
    .bank_reset_n       (bank_reset_n),
    .link_reset_n       (link_reset_n),
    .link_core_reset_n  (link_core_reset_n),
    .link_fifo_reset_n  (link_fifo_reset_n)
  );

  // core-side link logic is cleared by either reset
  assign link_side_reset_n = core_logic_reset_n & core_link_reset_n;

  // The banks keep their miss-table generations through a core reset that
  // comes without the link reset, so that no request flit after it can equal
  // one whose answer is still in the network. A reset of both restarts them.
  assign bank_resend = cfg_resend | (~core_logic_reset_n & core_link_reset_n);

  // --------------------------------------------------------------------------
  // Walker ports
  // --------------------------------------------------------------------------

  // The port queues, the own-slot queues and the arbiter are kept as
  // modules through synthesis, so that layout can hold each port's queues
  // level with its pins and its lane, and the arbiter between them.
  for (genvar p = 0; p < NUM_PORTS; p++) begin : g_port

    (* keep_hierarchy *)
    rnc_port_in u_port_in (
      .clk          (core_clk),
      .rst_n        (core_logic_reset_n),
      .reset_gate_n (core_reset_n),
      .scan_en      (scan_en),
      .ports_open   (ports_open),
      .req_valid    (walker_req_valid[p]),
      .req_ready    (walker_req_ready[p]),
      .req_ptr      (walker_req_ptr[p]),
      .req_tag      (walker_req_tag[p]),
      .head_valid   (in_valid[p]),
      .head_ptr     (in_ptr[p]),
      .head_tag     (in_tag[p]),
      .head_bank    (in_bank[p]),
      .head_pop     (port_grant[p] & ~cand_from_retry[p])
    );

    (* keep_hierarchy *)
    rnc_retry_queue u_retry_queue (
      .clk         (core_clk),
      .rst_n       (core_logic_reset_n),
      .scan_en     (scan_en),
      .write_slot  (walker_due[p]),
      .push        (retry_push[p]),
      .push_ptr    (lane_node[p][PTR_W-1:0]),
      .push_tag    (lane_tag[p]),
      .push_bank   (due_bank[p]),
      .head_valid  (retry_valid[p]),
      .head_select (retry_select[p]),
      .head_ptr    (retry_ptr[p]),
      .head_tag    (retry_tag[p]),
      .head_bank   (retry_bank[p]),
      .head_pop    (port_grant[p] & cand_from_retry[p])
    );

    // retries go ahead of new requests
    assign cand_from_retry[p] = retry_valid[p];
    assign cand_valid[p]      = retry_valid[p] | in_valid[p];
    assign cand_bank[p]       = retry_valid[p] ? retry_bank[p] : in_bank[p];
    assign cand_ptr[p]        = retry_select[p] ? retry_ptr[p] : in_ptr[p];
    assign cand_tag[p]        = retry_select[p] ? retry_tag[p] : in_tag[p];

    (* keep_hierarchy *)
    rnc_slot_tracker u_slot_tracker (
      .clk              (core_clk),
      .rst_n            (core_logic_reset_n),
      .grant_walker     (port_grant[p]),
      .grant_from_retry (cand_from_retry[p]),
      .grant_replay     (port_replay[p]),
      .grant_bank       (cand_bank[p]),
      .replay_bank      (port_replay_bank[p]),
      .lane_valid       (lane_valid[p]),
      .lane_retry       (lane_retry[p]),
      .rsp_pop          (rsp_pop[p]),
      .slot_due         (slot_due[p]),
      .walker_due       (walker_due[p]),
      .due_bank         (due_bank[p]),
      .rsp_push         (rsp_push[p]),
      .retry_push       (retry_push[p]),
      .due_bank_next    (due_bank_next[p]),
      .rsp_credit_ok    (rsp_credit_ok[p]),
      .retry_credit_ok  (retry_credit_ok[p]),
      .idle             (tracker_idle[p])
    );

    for (genvar b = 0; b < NUM_BANKS; b++) begin : g_tap
      assign lane_bank_valid[p][b] = bank_rsp_valid[b][p];
    end

    // Response lane
    // The lane is built in segments that stand beside the banks they read:
    // banks 6 and 7 in the link hub, and in each column of the west leg a
    // hub segment in channel 1, where the column's responses meet, and a
    // near segment in the lane's own corridor, which takes the bank facing
    // that corridor. Lane 1 runs in channel 1, so there the near segments
    // take all three banks of their column. Each segment gates node and tag
    // with registers of its own, loaded from the slot tracker one edge ahead
    // of the slot, so the banks' port valids only reach the valid and retry
    // gates.
    lane_t leg;
    lane_t near_b;
    lane_t lane;

    rnc_rsp_lane #(
      .BANKS  (2),
      .CHAINS (1)
    ) u_lane_leg (
      .clk         (core_clk),
      .rst_n       (core_logic_reset_n),
      .select_next (due_bank_next[p][7:6]),
      .bank_valid  (lane_bank_valid[p][7:6]),
      .bank_retry  (bank_rsp_retry[7:6]),
      .bank_node   (bank_rsp_node[7:6]),
      .bank_tag    (bank_rsp_tag[7:6]),
      .chain_valid (1'b0),
      .chain_retry (1'b0),
      .chain_node  ('0),
      .chain_tag   ('0),
      .lane_valid  (leg.valid),
      .lane_retry  (leg.retry),
      .lane_node   (leg.node),
      .lane_tag    (leg.tag)
    );

    if (p == 1) begin : g_channel

      rnc_rsp_lane #(
        .BANKS  (3),
        .CHAINS (1)
      ) u_lane_near_b (
        .clk         (core_clk),
        .rst_n       (core_logic_reset_n),
        .select_next ({due_bank_next[p][5], due_bank_next[p][3], due_bank_next[p][1]}),
        .bank_valid  ({lane_bank_valid[p][5], lane_bank_valid[p][3], lane_bank_valid[p][1]}),
        .bank_retry  ({bank_rsp_retry[5], bank_rsp_retry[3], bank_rsp_retry[1]}),
        .bank_node   ({bank_rsp_node[5], bank_rsp_node[3], bank_rsp_node[1]}),
        .bank_tag    ({bank_rsp_tag[5], bank_rsp_tag[3], bank_rsp_tag[1]}),
        .chain_valid (leg.valid),
        .chain_retry (leg.retry),
        .chain_node  (leg.node),
        .chain_tag   (leg.tag),
        .lane_valid  (near_b.valid),
        .lane_retry  (near_b.retry),
        .lane_node   (near_b.node),
        .lane_tag    (near_b.tag)
      );

      rnc_rsp_lane #(
        .BANKS  (3),
        .CHAINS (1)
      ) u_lane_near_a (
        .clk         (core_clk),
        .rst_n       (core_logic_reset_n),
        .select_next ({due_bank_next[p][4], due_bank_next[p][2], due_bank_next[p][0]}),
        .bank_valid  ({lane_bank_valid[p][4], lane_bank_valid[p][2], lane_bank_valid[p][0]}),
        .bank_retry  ({bank_rsp_retry[4], bank_rsp_retry[2], bank_rsp_retry[0]}),
        .bank_node   ({bank_rsp_node[4], bank_rsp_node[2], bank_rsp_node[0]}),
        .bank_tag    ({bank_rsp_tag[4], bank_rsp_tag[2], bank_rsp_tag[0]}),
        .chain_valid (near_b.valid),
        .chain_retry (near_b.retry),
        .chain_node  (near_b.node),
        .chain_tag   (near_b.tag),
        .lane_valid  (lane.valid),
        .lane_retry  (lane.retry),
        .lane_node   (lane.node),
        .lane_tag    (lane.tag)
      );

    end else begin : g_corridor

      // bank facing the lane's corridor, and the one at the column's far end
      localparam int NEAR_A = (p == 0) ? 0 : 4;
      localparam int FAR_A  = (p == 0) ? 4 : 0;
      localparam int NEAR_B = NEAR_A + 1;
      localparam int FAR_B  = FAR_A + 1;

      lane_t hub_a;
      lane_t hub_b;

      rnc_rsp_lane #(
        .BANKS  (2),
        .CHAINS (1)
      ) u_lane_hub_b (
        .clk         (core_clk),
        .rst_n       (core_logic_reset_n),
        .select_next ({due_bank_next[p][FAR_B], due_bank_next[p][3]}),
        .bank_valid  ({lane_bank_valid[p][FAR_B], lane_bank_valid[p][3]}),
        .bank_retry  ({bank_rsp_retry[FAR_B], bank_rsp_retry[3]}),
        .bank_node   ({bank_rsp_node[FAR_B], bank_rsp_node[3]}),
        .bank_tag    ({bank_rsp_tag[FAR_B], bank_rsp_tag[3]}),
        .chain_valid (1'b0),
        .chain_retry (1'b0),
        .chain_node  ('0),
        .chain_tag   ('0),
        .lane_valid  (hub_b.valid),
        .lane_retry  (hub_b.retry),
        .lane_node   (hub_b.node),
        .lane_tag    (hub_b.tag)
      );

      rnc_rsp_lane #(
        .BANKS  (2),
        .CHAINS (1)
      ) u_lane_hub_a (
        .clk         (core_clk),
        .rst_n       (core_logic_reset_n),
        .select_next ({due_bank_next[p][FAR_A], due_bank_next[p][2]}),
        .bank_valid  ({lane_bank_valid[p][FAR_A], lane_bank_valid[p][2]}),
        .bank_retry  ({bank_rsp_retry[FAR_A], bank_rsp_retry[2]}),
        .bank_node   ({bank_rsp_node[FAR_A], bank_rsp_node[2]}),
        .bank_tag    ({bank_rsp_tag[FAR_A], bank_rsp_tag[2]}),
        .chain_valid (1'b0),
        .chain_retry (1'b0),
        .chain_node  ('0),
        .chain_tag   ('0),
        .lane_valid  (hub_a.valid),
        .lane_retry  (hub_a.retry),
        .lane_node   (hub_a.node),
        .lane_tag    (hub_a.tag)
      );

      rnc_rsp_lane #(
        .BANKS  (1),
        .CHAINS (2)
      ) u_lane_near_b (
        .clk         (core_clk),
        .rst_n       (core_logic_reset_n),
        .select_next (due_bank_next[p][NEAR_B]),
        .bank_valid  (lane_bank_valid[p][NEAR_B]),
        .bank_retry  (bank_rsp_retry[NEAR_B]),
        .bank_node   (bank_rsp_node[NEAR_B]),
        .bank_tag    (bank_rsp_tag[NEAR_B]),
        .chain_valid ({hub_b.valid, leg.valid}),
        .chain_retry ({hub_b.retry, leg.retry}),
        .chain_node  ({hub_b.node, leg.node}),
        .chain_tag   ({hub_b.tag, leg.tag}),
        .lane_valid  (near_b.valid),
        .lane_retry  (near_b.retry),
        .lane_node   (near_b.node),
        .lane_tag    (near_b.tag)
      );

      rnc_rsp_lane #(
        .BANKS  (1),
        .CHAINS (2)
      ) u_lane_near_a (
        .clk         (core_clk),
        .rst_n       (core_logic_reset_n),
        .select_next (due_bank_next[p][NEAR_A]),
        .bank_valid  (lane_bank_valid[p][NEAR_A]),
        .bank_retry  (bank_rsp_retry[NEAR_A]),
        .bank_node   (bank_rsp_node[NEAR_A]),
        .bank_tag    (bank_rsp_tag[NEAR_A]),
        .chain_valid ({hub_a.valid, near_b.valid}),
        .chain_retry ({hub_a.retry, near_b.retry}),
        .chain_node  ({hub_a.node, near_b.node}),
        .chain_tag   ({hub_a.tag, near_b.tag}),
        .lane_valid  (lane.valid),
        .lane_retry  (lane.retry),
        .lane_node   (lane.node),
        .lane_tag    (lane.tag)
      );

    end

    assign lane_valid[p] = lane.valid;
    assign lane_retry[p] = lane.retry;
    assign lane_node[p]  = lane.node;
    assign lane_tag[p]   = lane.tag;

    (* keep_hierarchy *)
    rnc_rsp_queue u_rsp_queue (
      .clk          (core_clk),
      .rst_n        (core_logic_reset_n),
      .reset_gate_n (core_reset_n),
      .scan_en      (scan_en),
      .write_slot   (slot_due[p]),
      .push         (rsp_push[p]),
      .push_node    (lane_node[p]),
      .push_tag     (lane_tag[p]),
      .rsp_valid    (walker_rsp_valid[p]),
      .rsp_ready    (walker_rsp_ready[p]),
      .rsp_node     (walker_rsp_node[p]),
      .rsp_tag      (walker_rsp_tag[p]),
      .rsp_pop      (rsp_pop[p])
    );

  end

  // --------------------------------------------------------------------------
  // Request crossbar
  // --------------------------------------------------------------------------

  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_own
    (* keep_hierarchy *)
    rnc_own_queue u_own_queue (
      .clk              (core_clk),
      .rst_n            (core_logic_reset_n),
      .push             (own_req_valid[b]),
      .push_kind        (own_req_kind[b]),
      .push_port        (own_req_port[b]),
      .head_valid       (own_valid[b]),
      .head_replay      (own_replay[b]),
      .head_replay_next (own_replay_next[b]),
      .head_pop         (own_grant[b])
    );
  end

  (* keep_hierarchy *)
  rnc_req_arbiter u_req_arbiter (
    .clk              (core_clk),
    .rst_n            (core_logic_reset_n),
    .cand_valid       (cand_valid),
    .cand_from_retry  (cand_from_retry),
    .cand_bank        (cand_bank),
    .cand_ptr         (cand_ptr),
    .cand_tag         (cand_tag),
    .rsp_credit_ok    (rsp_credit_ok),
    .retry_credit_ok  (retry_credit_ok),
    .own_valid        (own_valid),
    .own_replay       (own_replay),
    .own_replay_next  (own_replay_next),
    .bank_req_valid   (bank_req_valid),
    .bank_req_port    (bank_req_port),
    .bank_req_ptr     (bank_req_ptr),
    .bank_req_tag     (bank_req_tag),
    .bank_own_grant   (own_grant),
    .port_grant       (port_grant),
    .port_replay      (port_replay),
    .port_replay_bank (port_replay_bank)
  );

  // An invalidate waits for empty port queues and no slot in flight.
  assign top_idle = (in_valid == '0) & (retry_valid == '0) & (tracker_idle == '1) & (own_valid == '0);

  // --------------------------------------------------------------------------
  // Link side
  // --------------------------------------------------------------------------

  rnc_link_in u_link_in (
    .link_clk          (link_clk),
    .link_reset_n      (link_reset_n),
    .link_core_reset_n (link_core_reset_n),
    .link_in_valid     (link_in_valid),
    .link_in_ready     (link_in_ready),
    .link_in_flit      (link_in_flit),
    .fifo_ready_next   (in_ready_next),
    .fifo_push         (in_push),
    .fifo_data         (in_push_data)
  );

  rnc_async_fifo #(
    .WIDTH (FLIT_W + 1)
  ) u_fifo_in (
    .scan_en          (scan_en),
    .write_clk        (link_clk),
    .write_rst_n      (link_fifo_reset_n),
    .write_push       (in_push),
    .write_data       (in_push_data),
    .write_ready_next (in_ready_next),
    .read_clk         (core_clk),
    .read_rst_n       (link_side_reset_n),
    .read_pop         (in_fifo_pop),
    .read_valid       (in_fifo_valid),
    .read_data        (in_fifo_data)
  );

  rnc_async_fifo #(
    .WIDTH (FLIT_W)
  ) u_fifo_out (
    .scan_en          (scan_en),
    .write_clk        (core_clk),
    .write_rst_n      (link_side_reset_n),
    .write_push       (out_push),
    .write_data       (out_push_data),
    .write_ready_next (out_ready_next),
    .read_clk         (link_clk),
    .read_rst_n       (link_fifo_reset_n),
    .read_pop         (out_fifo_pop),
    .read_valid       (out_fifo_valid),
    .read_data        (out_fifo_data)
  );

  rnc_link_out u_link_out (
    .link_clk          (link_clk),
    .link_reset_n      (link_reset_n),
    .link_core_reset_n (link_core_reset_n),
    .scan_en           (scan_en),
    .link_out_valid    (link_out_valid),
    .link_out_ready    (link_out_ready),
    .link_out_flit     (link_out_flit),
    .fifo_valid        (out_fifo_valid),
    .fifo_data         (out_fifo_data),
    .fifo_pop          (out_fifo_pop)
  );

  // --------------------------------------------------------------------------
  // Link hub
  // --------------------------------------------------------------------------

  rnc_fill_assembler u_fill_assembler (
    .clk          (core_clk),
    .rst_n        (link_side_reset_n),
    .scan_en      (scan_en),
    .fifo_valid   (in_fifo_valid),
    .fifo_data    (in_fifo_data),
    .fifo_pop     (in_fifo_pop),
    .epoch        (epoch),
    .fill_valid   (fill_valid),
    .fill_ready   (fill_ready),
    .fill_index   (fill_index),
    .fill_gen     (fill_gen),
    .fill_ptr     (fill_ptr),
    .fill_node    (fill_node),
    .cfg_write    (cfg_write),
    .cfg_register (cfg_register),
    .cfg_data     (cfg_data)
  );

  rnc_miss_arbiter u_miss_arbiter (
    .clk             (core_clk),
    .rst_n           (link_side_reset_n),
    .miss_valid      (miss_valid),
    .miss_ready      (miss_ready),
    .miss_index      (miss_index),
    .miss_gen        (miss_gen),
    .miss_ptr        (miss_ptr),
    .ack_valid       (ack_valid),
    .ack_token       (ack_token),
    .ack_taken       (ack_taken),
    .chip_id         (chip_id),
    .epoch           (epoch),
    .fifo_ready_next (out_ready_next),
    .fifo_push       (out_push),
    .fifo_data       (out_push_data)
  );

  rnc_config u_config (
    .clk            (core_clk),
    .rst_n          (core_logic_reset_n),
    .link_reset_n   (core_link_reset_n),
    .cfg_write      (cfg_write),
    .cfg_register   (cfg_register),
    .cfg_data       (cfg_data),
    .top_idle       (top_idle),
    .bank_idle      (bank_idle),
    .bank_sweeping  (bank_sweeping),
    .chip_id        (chip_id),
    .epoch          (epoch),
    .ports_open     (ports_open),
    .cfg_invalidate (cfg_invalidate),
    .cfg_resend     (cfg_resend),
    .ack_valid      (ack_valid),
    .ack_token      (ack_token),
    .ack_taken      (ack_taken)
  );

  // --------------------------------------------------------------------------
  // Banks
  // --------------------------------------------------------------------------

  // Chain b of the top runs through both chains of bank b.
  rnc_bank u_bank0 (
    .core_clk        (core_clk),
    .core_rst_n      (bank_reset_n[0]),
    .req_valid       (bank_req_valid[0]),
    .req_port        (bank_req_port[0]),
    .req_ptr         (bank_req_ptr[0]),
    .req_tag         (bank_req_tag[0]),
    .own_req_valid   (own_req_valid[0]),
    .own_req_kind    (own_req_kind[0]),
    .own_req_port    (own_req_port[0]),
    .own_grant       (own_grant[0]),
    .rsp_valid       (bank_rsp_valid[0]),
    .rsp_retry       (bank_rsp_retry[0]),
    .rsp_node        (bank_rsp_node[0]),
    .rsp_tag         (bank_rsp_tag[0]),
    .fill_valid      (fill_valid[0]),
    .fill_ready      (fill_ready[0]),
    .fill_index      (fill_index),
    .fill_gen        (fill_gen),
    .fill_ptr        (fill_ptr),
    .fill_node       (fill_node),
    .miss_valid      (miss_valid[0]),
    .miss_ready      (miss_ready[0]),
    .miss_index      (miss_index[0]),
    .miss_gen        (miss_gen[0]),
    .miss_ptr        (miss_ptr[0]),
    .cfg_invalidate  (cfg_invalidate),
    .cfg_resend      (bank_resend),
    .status_idle     (bank_idle[0]),
    .status_sweeping (bank_sweeping[0]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         ({bank_scan_link[0], scan_in[0]}),
    .scan_out        ({scan_out[0], bank_scan_link[0]})
  );

  rnc_bank u_bank1 (
    .core_clk        (core_clk),
    .core_rst_n      (bank_reset_n[1]),
    .req_valid       (bank_req_valid[1]),
    .req_port        (bank_req_port[1]),
    .req_ptr         (bank_req_ptr[1]),
    .req_tag         (bank_req_tag[1]),
    .own_req_valid   (own_req_valid[1]),
    .own_req_kind    (own_req_kind[1]),
    .own_req_port    (own_req_port[1]),
    .own_grant       (own_grant[1]),
    .rsp_valid       (bank_rsp_valid[1]),
    .rsp_retry       (bank_rsp_retry[1]),
    .rsp_node        (bank_rsp_node[1]),
    .rsp_tag         (bank_rsp_tag[1]),
    .fill_valid      (fill_valid[1]),
    .fill_ready      (fill_ready[1]),
    .fill_index      (fill_index),
    .fill_gen        (fill_gen),
    .fill_ptr        (fill_ptr),
    .fill_node       (fill_node),
    .miss_valid      (miss_valid[1]),
    .miss_ready      (miss_ready[1]),
    .miss_index      (miss_index[1]),
    .miss_gen        (miss_gen[1]),
    .miss_ptr        (miss_ptr[1]),
    .cfg_invalidate  (cfg_invalidate),
    .cfg_resend      (bank_resend),
    .status_idle     (bank_idle[1]),
    .status_sweeping (bank_sweeping[1]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         ({bank_scan_link[1], scan_in[1]}),
    .scan_out        ({scan_out[1], bank_scan_link[1]})
  );

  rnc_bank u_bank2 (
    .core_clk        (core_clk),
    .core_rst_n      (bank_reset_n[2]),
    .req_valid       (bank_req_valid[2]),
    .req_port        (bank_req_port[2]),
    .req_ptr         (bank_req_ptr[2]),
    .req_tag         (bank_req_tag[2]),
    .own_req_valid   (own_req_valid[2]),
    .own_req_kind    (own_req_kind[2]),
    .own_req_port    (own_req_port[2]),
    .own_grant       (own_grant[2]),
    .rsp_valid       (bank_rsp_valid[2]),
    .rsp_retry       (bank_rsp_retry[2]),
    .rsp_node        (bank_rsp_node[2]),
    .rsp_tag         (bank_rsp_tag[2]),
    .fill_valid      (fill_valid[2]),
    .fill_ready      (fill_ready[2]),
    .fill_index      (fill_index),
    .fill_gen        (fill_gen),
    .fill_ptr        (fill_ptr),
    .fill_node       (fill_node),
    .miss_valid      (miss_valid[2]),
    .miss_ready      (miss_ready[2]),
    .miss_index      (miss_index[2]),
    .miss_gen        (miss_gen[2]),
    .miss_ptr        (miss_ptr[2]),
    .cfg_invalidate  (cfg_invalidate),
    .cfg_resend      (bank_resend),
    .status_idle     (bank_idle[2]),
    .status_sweeping (bank_sweeping[2]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         ({bank_scan_link[2], scan_in[2]}),
    .scan_out        ({scan_out[2], bank_scan_link[2]})
  );

  rnc_bank u_bank3 (
    .core_clk        (core_clk),
    .core_rst_n      (bank_reset_n[3]),
    .req_valid       (bank_req_valid[3]),
    .req_port        (bank_req_port[3]),
    .req_ptr         (bank_req_ptr[3]),
    .req_tag         (bank_req_tag[3]),
    .own_req_valid   (own_req_valid[3]),
    .own_req_kind    (own_req_kind[3]),
    .own_req_port    (own_req_port[3]),
    .own_grant       (own_grant[3]),
    .rsp_valid       (bank_rsp_valid[3]),
    .rsp_retry       (bank_rsp_retry[3]),
    .rsp_node        (bank_rsp_node[3]),
    .rsp_tag         (bank_rsp_tag[3]),
    .fill_valid      (fill_valid[3]),
    .fill_ready      (fill_ready[3]),
    .fill_index      (fill_index),
    .fill_gen        (fill_gen),
    .fill_ptr        (fill_ptr),
    .fill_node       (fill_node),
    .miss_valid      (miss_valid[3]),
    .miss_ready      (miss_ready[3]),
    .miss_index      (miss_index[3]),
    .miss_gen        (miss_gen[3]),
    .miss_ptr        (miss_ptr[3]),
    .cfg_invalidate  (cfg_invalidate),
    .cfg_resend      (bank_resend),
    .status_idle     (bank_idle[3]),
    .status_sweeping (bank_sweeping[3]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         ({bank_scan_link[3], scan_in[3]}),
    .scan_out        ({scan_out[3], bank_scan_link[3]})
  );

  rnc_bank u_bank4 (
    .core_clk        (core_clk),
    .core_rst_n      (bank_reset_n[4]),
    .req_valid       (bank_req_valid[4]),
    .req_port        (bank_req_port[4]),
    .req_ptr         (bank_req_ptr[4]),
    .req_tag         (bank_req_tag[4]),
    .own_req_valid   (own_req_valid[4]),
    .own_req_kind    (own_req_kind[4]),
    .own_req_port    (own_req_port[4]),
    .own_grant       (own_grant[4]),
    .rsp_valid       (bank_rsp_valid[4]),
    .rsp_retry       (bank_rsp_retry[4]),
    .rsp_node        (bank_rsp_node[4]),
    .rsp_tag         (bank_rsp_tag[4]),
    .fill_valid      (fill_valid[4]),
    .fill_ready      (fill_ready[4]),
    .fill_index      (fill_index),
    .fill_gen        (fill_gen),
    .fill_ptr        (fill_ptr),
    .fill_node       (fill_node),
    .miss_valid      (miss_valid[4]),
    .miss_ready      (miss_ready[4]),
    .miss_index      (miss_index[4]),
    .miss_gen        (miss_gen[4]),
    .miss_ptr        (miss_ptr[4]),
    .cfg_invalidate  (cfg_invalidate),
    .cfg_resend      (bank_resend),
    .status_idle     (bank_idle[4]),
    .status_sweeping (bank_sweeping[4]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         ({bank_scan_link[4], scan_in[4]}),
    .scan_out        ({scan_out[4], bank_scan_link[4]})
  );

  rnc_bank u_bank5 (
    .core_clk        (core_clk),
    .core_rst_n      (bank_reset_n[5]),
    .req_valid       (bank_req_valid[5]),
    .req_port        (bank_req_port[5]),
    .req_ptr         (bank_req_ptr[5]),
    .req_tag         (bank_req_tag[5]),
    .own_req_valid   (own_req_valid[5]),
    .own_req_kind    (own_req_kind[5]),
    .own_req_port    (own_req_port[5]),
    .own_grant       (own_grant[5]),
    .rsp_valid       (bank_rsp_valid[5]),
    .rsp_retry       (bank_rsp_retry[5]),
    .rsp_node        (bank_rsp_node[5]),
    .rsp_tag         (bank_rsp_tag[5]),
    .fill_valid      (fill_valid[5]),
    .fill_ready      (fill_ready[5]),
    .fill_index      (fill_index),
    .fill_gen        (fill_gen),
    .fill_ptr        (fill_ptr),
    .fill_node       (fill_node),
    .miss_valid      (miss_valid[5]),
    .miss_ready      (miss_ready[5]),
    .miss_index      (miss_index[5]),
    .miss_gen        (miss_gen[5]),
    .miss_ptr        (miss_ptr[5]),
    .cfg_invalidate  (cfg_invalidate),
    .cfg_resend      (bank_resend),
    .status_idle     (bank_idle[5]),
    .status_sweeping (bank_sweeping[5]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         ({bank_scan_link[5], scan_in[5]}),
    .scan_out        ({scan_out[5], bank_scan_link[5]})
  );

  rnc_bank u_bank6 (
    .core_clk        (core_clk),
    .core_rst_n      (bank_reset_n[6]),
    .req_valid       (bank_req_valid[6]),
    .req_port        (bank_req_port[6]),
    .req_ptr         (bank_req_ptr[6]),
    .req_tag         (bank_req_tag[6]),
    .own_req_valid   (own_req_valid[6]),
    .own_req_kind    (own_req_kind[6]),
    .own_req_port    (own_req_port[6]),
    .own_grant       (own_grant[6]),
    .rsp_valid       (bank_rsp_valid[6]),
    .rsp_retry       (bank_rsp_retry[6]),
    .rsp_node        (bank_rsp_node[6]),
    .rsp_tag         (bank_rsp_tag[6]),
    .fill_valid      (fill_valid[6]),
    .fill_ready      (fill_ready[6]),
    .fill_index      (fill_index),
    .fill_gen        (fill_gen),
    .fill_ptr        (fill_ptr),
    .fill_node       (fill_node),
    .miss_valid      (miss_valid[6]),
    .miss_ready      (miss_ready[6]),
    .miss_index      (miss_index[6]),
    .miss_gen        (miss_gen[6]),
    .miss_ptr        (miss_ptr[6]),
    .cfg_invalidate  (cfg_invalidate),
    .cfg_resend      (bank_resend),
    .status_idle     (bank_idle[6]),
    .status_sweeping (bank_sweeping[6]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         ({bank_scan_link[6], scan_in[6]}),
    .scan_out        ({scan_out[6], bank_scan_link[6]})
  );

  rnc_bank u_bank7 (
    .core_clk        (core_clk),
    .core_rst_n      (bank_reset_n[7]),
    .req_valid       (bank_req_valid[7]),
    .req_port        (bank_req_port[7]),
    .req_ptr         (bank_req_ptr[7]),
    .req_tag         (bank_req_tag[7]),
    .own_req_valid   (own_req_valid[7]),
    .own_req_kind    (own_req_kind[7]),
    .own_req_port    (own_req_port[7]),
    .own_grant       (own_grant[7]),
    .rsp_valid       (bank_rsp_valid[7]),
    .rsp_retry       (bank_rsp_retry[7]),
    .rsp_node        (bank_rsp_node[7]),
    .rsp_tag         (bank_rsp_tag[7]),
    .fill_valid      (fill_valid[7]),
    .fill_ready      (fill_ready[7]),
    .fill_index      (fill_index),
    .fill_gen        (fill_gen),
    .fill_ptr        (fill_ptr),
    .fill_node       (fill_node),
    .miss_valid      (miss_valid[7]),
    .miss_ready      (miss_ready[7]),
    .miss_index      (miss_index[7]),
    .miss_gen        (miss_gen[7]),
    .miss_ptr        (miss_ptr[7]),
    .cfg_invalidate  (cfg_invalidate),
    .cfg_resend      (bank_resend),
    .status_idle     (bank_idle[7]),
    .status_sweeping (bank_sweeping[7]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         ({bank_scan_link[7], scan_in[7]}),
    .scan_out        ({scan_out[7], bank_scan_link[7]})
  );

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  for (genvar p = 0; p < NUM_PORTS; p++) begin : g_check
    a_one_bank_per_lane : assert property (@(posedge core_clk) disable iff (!core_logic_reset_n)
      $onehot0(lane_bank_valid[p]));

    a_one_select_per_lane : assert property (@(posedge core_clk) disable iff (!core_logic_reset_n)
      $onehot0(due_bank_next[p]));
  end

  a_no_request_in_reset : assert property (@(posedge core_clk)
    (walker_req_valid & walker_req_ready) != '0 |-> (core_reset_n && core_logic_reset_n));

  a_no_response_in_reset : assert property (@(posedge core_clk)
    (walker_rsp_valid & walker_rsp_ready) != '0 |-> (core_reset_n && core_logic_reset_n));

  a_no_link_in_in_reset : assert property (@(posedge link_clk)
    (link_in_valid && link_in_ready) |-> link_fifo_reset_n);

  a_no_link_out_in_reset : assert property (@(posedge link_clk)
    (link_out_valid && link_out_ready) |-> link_fifo_reset_n);

  a_no_miss_in_reset : assert property (@(posedge core_clk)
    (miss_valid & miss_ready) != '0 |-> link_side_reset_n);

endmodule
