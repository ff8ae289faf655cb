// ============================================================================
// rnc_bank.sv : cache bank partition
// ============================================================================

module rnc_bank
  import rnc_pkg::*;
#(
  parameter int POOL_ENTRIES = 80
) (
  input  logic                 core_clk,
  input  logic                 core_rst_n,

  input  logic                 req_valid,
  input  logic [1:0]           req_port,
  input  logic [PTR_W-1:0]     req_ptr,
  input  logic [WTAG_W-1:0]    req_tag,

  output logic                 own_req_valid,
  output logic [1:0]           own_req_kind,
  output logic [1:0]           own_req_port,
  input  logic                 own_grant,

  output logic [NUM_PORTS-1:0] rsp_valid,
  output logic                 rsp_retry,
  output logic [NODE_W-1:0]    rsp_node,
  output logic [WTAG_W-1:0]    rsp_tag,

  input  logic                 fill_valid,
  output logic                 fill_ready,
  input  logic [MT_W-1:0]      fill_index,
  input  logic [GEN_W-1:0]     fill_gen,
  input  logic [PTR_W-1:0]     fill_ptr,
  input  logic [NODE_W-1:0]    fill_node,

  output logic                 miss_valid,
  input  logic                 miss_ready,
  output logic [MT_W-1:0]      miss_index,
  output logic [GEN_W-1:0]     miss_gen,
  output logic [PTR_W-1:0]     miss_ptr,

  input  logic                 cfg_invalidate,
  input  logic                 cfg_resend,
  output logic                 status_idle,
  output logic                 status_sweeping,

  input  logic                 scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  // The layout stitches the chains onto scan_in, and test_mode has no use in
  // the bank, so both stay unread here.
  input  logic                 test_mode,
  input  logic [1:0]           scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [1:0]           scan_out
);

  localparam int POOL_INDEX_W = $clog2(POOL_ENTRIES);
  localparam int PAYLOAD_W    = POOL_INDEX_W + MT_W + 1;
  localparam int TAG_DATA_W   = CTAG_W + 1;

  assign scan_out = '0;

  // --------------------------------------------------------------------------
  // Boundary registers (E1)
  // --------------------------------------------------------------------------

  logic                 req_valid_q;
  logic [1:0]           req_port_q;
  logic [PTR_W-1:0]     req_ptr_q;
  logic [WTAG_W-1:0]    req_tag_q;
  logic                 own_grant_q;
  logic                 invalidate_q;
  logic                 resend_q;

  always_ff @(posedge core_clk) begin
    req_port_q <= req_port;
    req_ptr_q  <= req_ptr;
    req_tag_q  <= req_tag;
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      req_valid_q  <= 1'b0;
      own_grant_q  <= 1'b0;
      invalidate_q <= 1'b0;
      resend_q     <= 1'b0;
    end else begin
      req_valid_q  <= req_valid;
      own_grant_q  <= own_grant;
      invalidate_q <= cfg_invalidate;
      resend_q     <= cfg_resend;
    end
  end

  // --------------------------------------------------------------------------
  // Unit connections
  // --------------------------------------------------------------------------

  // own-slot queue
  logic [1:0]              head_kind;
  logic [PAYLOAD_W-1:0]    head_payload;
  logic                    own_empty;
  logic                    sweep_request;
  logic [SET_W-1:0]        sweep_set;
  logic                    sweep_accept;
  logic                    fill_push_request;
  logic                    fill_push_accept;
  logic                    replay_request;
  logic [1:0]              replay_port;
  logic [PAYLOAD_W-1:0]    replay_payload;
  logic                    replay_accept;

  // miss table
  logic                    t_match;
  logic                    t_match_open;
  logic [POOL_INDEX_W-1:0] t_match_tail;
  logic [WAYS-1:0]         t_reserved;
  logic                    t_free;
  logic [SET_W-1:0]        slot_set;
  logic [1:0]              slot_way;
  logic [MT_W-1:0]         replay_entry;
  logic [POOL_INDEX_W-1:0] replay_head;
  logic [POOL_INDEX_W-1:0] replay_tail;
  logic                    check_match;
  logic                    fill_keep;
  logic [1:0]              check_way;
  logic                    table_busy;

  // pool
  logic                    pool_ready;
  logic [POOL_INDEX_W-1:0] pool_index;
  logic [WTAG_W-1:0]       slot_tag;
  logic [1:0]              slot_port;
  logic [POOL_INDEX_W-1:0] replay_cursor;
  logic [1:0]              cursor_port;
  logic [POOL_INDEX_W-1:0] cursor_next;

  // fill buffer
  logic [MT_W-1:0]         buffer_index;
  logic [GEN_W-1:0]        buffer_gen;
  logic [PTR_W-1:0]        buffer_ptr;
  logic [NODE_W-1:0]       buffer_node;
  logic [1:0]              buffer_way;
  logic                    fill_busy;

  // pseudo-LRU
  logic [1:0]              victim_way;
  logic                    victim_ok;

  logic                    replay_busy;

  // --------------------------------------------------------------------------
  // Stage I: tag macro access
  // --------------------------------------------------------------------------

  logic                    i_request;
  logic                    i_replay;
  logic                    i_fill;
  logic                    i_sweep;
  logic [POOL_INDEX_W-1:0] i_pool_index;
  logic [MT_W-1:0]         i_entry;
  logic                    i_last;
  logic [SET_W-1:0]        i_sweep_set;
  logic [SET_W-1:0]        i_set;

  logic [WAYS-1:0]         tag_enable;
  logic                    tag_clock_enable;
  logic                    tag_write;
  logic [TAG_DATA_W-1:0]   tag_wdata;
  logic [TAG_DATA_W-1:0]   tag_rdata [WAYS];

  assign i_request    = req_valid_q;
  assign i_replay     = own_grant_q & (head_kind == OWN_REPLAY);
  assign i_fill       = own_grant_q & (head_kind == OWN_FILL);
  assign i_sweep      = own_grant_q & (head_kind == OWN_SWEEP);
  assign i_pool_index = head_payload[POOL_INDEX_W-1:0];
  assign i_entry      = head_payload[POOL_INDEX_W +: MT_W];
  assign i_last       = head_payload[PAYLOAD_W-1];
  assign i_sweep_set  = head_payload[SET_W-1:0];

  always_comb begin
    i_set = i_sweep_set;
    if (i_request) begin
      i_set = req_ptr_q[8:3];
    end else if (i_replay) begin
      i_set = slot_set;
    end else if (i_fill) begin
      i_set = buffer_ptr[8:3];
    end
  end

  // A fill writes only its reserved way, a sweep clears all four.
  for (genvar way = 0; way < WAYS; way++) begin : g_tag_enable
    assign tag_enable[way] = i_request | i_sweep | (i_fill & (buffer_way == 2'(way)));
  end

  // Tag clocks run only in cycles that read or write a tag.
  assign tag_clock_enable = i_request | i_fill | i_sweep;

  assign tag_write = i_fill | i_sweep;
  assign tag_wdata = i_fill ? {1'b1, buffer_ptr[35:9]} : '0;

  rnc_sram_tag u_tag0 (
    .clk          (core_clk),
    .clock_enable (tag_clock_enable),
    .scan_en      (scan_en),
    .enable       (tag_enable[0]),
    .write        (tag_write),
    .addr         (i_set),
    .wdata        (tag_wdata),
    .rdata        (tag_rdata[0])
  );

  rnc_sram_tag u_tag1 (
    .clk          (core_clk),
    .clock_enable (tag_clock_enable),
    .scan_en      (scan_en),
    .enable       (tag_enable[1]),
    .write        (tag_write),
    .addr         (i_set),
    .wdata        (tag_wdata),
    .rdata        (tag_rdata[1])
  );

  rnc_sram_tag u_tag2 (
    .clk          (core_clk),
    .clock_enable (tag_clock_enable),
    .scan_en      (scan_en),
    .enable       (tag_enable[2]),
    .write        (tag_write),
    .addr         (i_set),
    .wdata        (tag_wdata),
    .rdata        (tag_rdata[2])
  );

  rnc_sram_tag u_tag3 (
    .clk          (core_clk),
    .clock_enable (tag_clock_enable),
    .scan_en      (scan_en),
    .enable       (tag_enable[3]),
    .write        (tag_write),
    .addr         (i_set),
    .wdata        (tag_wdata),
    .rdata        (tag_rdata[3])
  );

  // stage T registers
  logic                    t_request_q;
  logic                    t_replay_q;
  logic                    t_fill_q;
  logic                    t_sweep_q;
  logic [PTR_W-1:0]        t_ptr_q;
  logic [WTAG_W-1:0]       t_walk_tag_q;
  logic [1:0]              t_port_q;
  logic [SET_W-1:0]        t_set_q;
  logic [1:0]              t_way_q;
  logic [MT_W-1:0]         t_entry_q;
  logic                    t_last_q;
  logic                    t_clk;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      t_request_q <= 1'b0;
      t_replay_q  <= 1'b0;
      t_fill_q    <= 1'b0;
      t_sweep_q   <= 1'b0;
    end else begin
      t_request_q <= i_request;
      t_replay_q  <= i_replay;
      t_fill_q    <= i_fill;
      t_sweep_q   <= i_sweep;
    end
  end

  rnc_clock_gate u_t_gate (
    .clk       (core_clk),
    .enable    (i_request | own_grant_q),
    .scan_en   (scan_en),
    .gated_clk (t_clk)
  );

  always_ff @(posedge t_clk) begin
    t_ptr_q      <= req_ptr_q;
    t_walk_tag_q <= i_request ? req_tag_q : slot_tag;
    t_port_q     <= i_request ? req_port_q : slot_port;
    t_set_q      <= i_set;
    t_way_q      <= i_replay ? slot_way : buffer_way;
    t_entry_q    <= i_replay ? i_entry : buffer_index;
    t_last_q     <= i_last;
  end

  // --------------------------------------------------------------------------
  // Stage T: tag compare, data macro access, miss handling
  // --------------------------------------------------------------------------

  logic [WAYS-1:0]         tag_hit;
  logic                    hit;
  logic                    miss;
  logic [1:0]              hit_way;
  logic                    append_ok;
  logic                    allocate_ok;
  logic                    do_append;
  logic                    do_allocate;
  logic                    do_retry;
  logic                    t_own_data;

  for (genvar way = 0; way < WAYS; way++) begin : g_compare
    assign tag_hit[way] = tag_rdata[way][CTAG_W] & (tag_rdata[way][CTAG_W-1:0] == t_ptr_q[35:9]);
  end

  assign hit     = t_request_q & (|tag_hit);
  assign miss    = t_request_q & ~(|tag_hit);
  assign hit_way = {tag_hit[2] | tag_hit[3], tag_hit[1] | tag_hit[3]};

  // A miss merges onto a waiting or filling entry, else allocates, else retries.
  assign append_ok   = t_match & t_match_open & pool_ready;
  assign allocate_ok = ~t_match & t_free & pool_ready & victim_ok;
  assign do_append   = miss & append_ok;
  assign do_allocate = miss & allocate_ok;
  assign do_retry    = miss & ~append_ok & ~allocate_ok;

  // data macros: only the row bank of the used way is enabled
  logic [1:0]              data_enable;
  logic [1:0]              data_clock_enable;
  logic                    data_write;
  logic [SET_W:0]          data_addr;
  logic [63:0]             data_rdata [2][4];
  logic                    data_way_low;

  assign t_own_data     = t_replay_q | t_fill_q;
  assign data_enable[0] = (t_request_q & (tag_hit[0] | tag_hit[1])) | (t_own_data & ~t_way_q[1]);
  assign data_enable[1] = (t_request_q & (tag_hit[2] | tag_hit[3])) | (t_own_data & t_way_q[1]);
  // Row-bank clocks come from stage T's registers, since the hit way is known
  // only after the tag compare.
  assign data_clock_enable[0] = t_request_q | (t_own_data & ~t_way_q[1]);
  assign data_clock_enable[1] = t_request_q | (t_own_data & t_way_q[1]);

  assign data_write     = t_fill_q;
  assign data_way_low   = t_request_q ? hit_way[0] : t_way_q[0];
  assign data_addr      = {data_way_low, t_set_q};

  rnc_sram_data u_data_r0_q0 (
    .clk          (core_clk),
    .clock_enable (data_clock_enable[0]),
    .scan_en      (scan_en),
    .enable       (data_enable[0]),
    .write        (data_write),
    .addr         (data_addr),
    .wdata        (buffer_node[63:0]),
    .rdata        (data_rdata[0][0])
  );

  rnc_sram_data u_data_r0_q1 (
    .clk          (core_clk),
    .clock_enable (data_clock_enable[0]),
    .scan_en      (scan_en),
    .enable       (data_enable[0]),
    .write        (data_write),
    .addr         (data_addr),
    .wdata        (buffer_node[127:64]),
    .rdata        (data_rdata[0][1])
  );

  rnc_sram_data u_data_r0_q2 (
    .clk          (core_clk),
    .clock_enable (data_clock_enable[0]),
    .scan_en      (scan_en),
    .enable       (data_enable[0]),
    .write        (data_write),
    .addr         (data_addr),
    .wdata        (buffer_node[191:128]),
    .rdata        (data_rdata[0][2])
  );

  rnc_sram_data u_data_r0_q3 (
    .clk          (core_clk),
    .clock_enable (data_clock_enable[0]),
    .scan_en      (scan_en),
    .enable       (data_enable[0]),
    .write        (data_write),
    .addr         (data_addr),
    .wdata        (buffer_node[255:192]),
    .rdata        (data_rdata[0][3])
  );

  rnc_sram_data u_data_r1_q0 (
    .clk          (core_clk),
    .clock_enable (data_clock_enable[1]),
    .scan_en      (scan_en),
    .enable       (data_enable[1]),
    .write        (data_write),
    .addr         (data_addr),
    .wdata        (buffer_node[63:0]),
    .rdata        (data_rdata[1][0])
  );

  rnc_sram_data u_data_r1_q1 (
    .clk          (core_clk),
    .clock_enable (data_clock_enable[1]),
    .scan_en      (scan_en),
    .enable       (data_enable[1]),
    .write        (data_write),
    .addr         (data_addr),
    .wdata        (buffer_node[127:64]),
    .rdata        (data_rdata[1][1])
  );

  rnc_sram_data u_data_r1_q2 (
    .clk          (core_clk),
    .clock_enable (data_clock_enable[1]),
    .scan_en      (scan_en),
    .enable       (data_enable[1]),
    .write        (data_write),
    .addr         (data_addr),
    .wdata        (buffer_node[191:128]),
    .rdata        (data_rdata[1][2])
  );

  rnc_sram_data u_data_r1_q3 (
    .clk          (core_clk),
    .clock_enable (data_clock_enable[1]),
    .scan_en      (scan_en),
    .enable       (data_enable[1]),
    .write        (data_write),
    .addr         (data_addr),
    .wdata        (buffer_node[255:192]),
    .rdata        (data_rdata[1][3])
  );

  // stage D registers
  logic                    d_node_q;
  logic                    d_retry_q;
  logic                    d_row_q;
  logic [1:0]              d_port_q;
  logic [WTAG_W-1:0]       d_walk_tag_q;
  logic [PTR_W-1:0]        d_ptr_q;
  logic                    d_clk;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      d_node_q  <= 1'b0;
      d_retry_q <= 1'b0;
    end else begin
      d_node_q  <= hit | t_replay_q;
      d_retry_q <= do_retry;
    end
  end

  always_ff @(posedge core_clk) begin
    d_row_q <= data_enable[1];
  end

  rnc_clock_gate u_d_gate (
    .clk       (core_clk),
    .enable    (t_request_q | t_replay_q),
    .scan_en   (scan_en),
    .gated_clk (d_clk)
  );

  always_ff @(posedge d_clk) begin
    d_port_q     <= t_port_q;
    d_walk_tag_q <= t_walk_tag_q;
    d_ptr_q      <= t_ptr_q;
  end

  // --------------------------------------------------------------------------
  // Stage D: row-bank select and response register (E4)
  // --------------------------------------------------------------------------

  logic [NODE_W-1:0]       node_data;
  logic                    d_respond;
  logic [NUM_PORTS-1:0]    rsp_valid_q;
  logic                    rsp_retry_q;
  logic [NODE_W-1:0]       rsp_node_q;
  logic [WTAG_W-1:0]       rsp_tag_q;

  for (genvar quarter = 0; quarter < 4; quarter++) begin : g_row_select
    assign node_data[64*quarter +: 64] = d_row_q ? data_rdata[1][quarter] : data_rdata[0][quarter];
  end

  assign d_respond = d_node_q | d_retry_q;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      rsp_valid_q <= '0;
      rsp_retry_q <= 1'b0;
    end else begin
      rsp_valid_q <= {NUM_PORTS{d_respond}} & (NUM_PORTS'(1) << d_port_q);
      rsp_retry_q <= d_retry_q;
    end
  end

  // Node and tag are zero outside a response, so the top can OR the banks.
  always_ff @(posedge core_clk) begin
    rsp_node_q <= ({NODE_W{d_node_q}} & node_data) | ({NODE_W{d_retry_q}} & NODE_W'(d_ptr_q));
    rsp_tag_q  <= {WTAG_W{d_respond}} & d_walk_tag_q;
  end

  assign rsp_valid = rsp_valid_q;
  assign rsp_retry = rsp_retry_q;
  assign rsp_node  = rsp_node_q;
  assign rsp_tag   = rsp_tag_q;

  // --------------------------------------------------------------------------
  // Units
  // --------------------------------------------------------------------------

  rnc_bank_miss_table #(
    .POOL_INDEX_W (POOL_INDEX_W)
  ) u_miss_table (
    .clk          (core_clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .lookup_ptr   (req_ptr_q),
    .t_match      (t_match),
    .t_match_open (t_match_open),
    .t_match_tail (t_match_tail),
    .t_reserved   (t_reserved),
    .t_free       (t_free),
    .allocate     (do_allocate),
    .append       (do_append),
    .t_ptr        (t_ptr_q),
    .t_victim     (victim_way),
    .pool_index   (pool_index),
    .fill_written (t_fill_q),
    .last_replay  (t_replay_q & t_last_q),
    .t_entry      (t_entry_q),
    .slot_entry   (i_entry),
    .slot_set     (slot_set),
    .slot_way     (slot_way),
    .replay_entry (replay_entry),
    .replay_head  (replay_head),
    .replay_tail  (replay_tail),
    .check_index  (buffer_index),
    .check_ptr    (buffer_ptr),
    .check_gen    (buffer_gen),
    .check_match  (check_match),
    .keep         (fill_keep),
    .check_way    (check_way),
    .resend       (resend_q),
    .keep_gen     (cfg_resend),
    .miss_valid   (miss_valid),
    .miss_ready   (miss_ready),
    .miss_index   (miss_index),
    .miss_gen     (miss_gen),
    .miss_ptr     (miss_ptr),
    .busy         (table_busy)
  );

  rnc_bank_pool #(
    .ENTRIES (POOL_ENTRIES)
  ) u_pool (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .ready         (pool_ready),
    .ready_index   (pool_index),
    .write         (do_allocate | do_append),
    .write_tag     (t_walk_tag_q),
    .write_port    (t_port_q),
    .link          (do_append),
    .link_index    (t_match_tail),
    .release_valid (i_replay),
    .slot_index    (i_pool_index),
    .slot_tag      (slot_tag),
    .slot_port     (slot_port),
    .cursor_valid  (replay_request),
    .cursor_index  (replay_cursor),
    .cursor_port   (cursor_port),
    .cursor_next   (cursor_next)
  );

  rnc_bank_plru u_plru (
    .clk        (core_clk),
    .scan_en    (scan_en),
    .lookup_set (req_ptr_q[8:3]),
    .touch      (hit | t_fill_q),
    .clear      (t_sweep_q),
    .update_set (t_set_q),
    .touch_way  (t_request_q ? hit_way : t_way_q),
    .reserved   (t_reserved),
    .victim_way (victim_way),
    .victim_ok  (victim_ok)
  );

  rnc_bank_fill u_fill (
    .clk          (core_clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .fill_valid   (fill_valid),
    .fill_ready   (fill_ready),
    .fill_index   (fill_index),
    .fill_gen     (fill_gen),
    .fill_ptr     (fill_ptr),
    .fill_node    (fill_node),
    .check_match  (check_match),
    .keep         (fill_keep),
    .check_way    (check_way),
    .push_request (fill_push_request),
    .push_accept  (fill_push_accept),
    .written      (t_fill_q),
    .buffer_index (buffer_index),
    .buffer_gen   (buffer_gen),
    .buffer_ptr   (buffer_ptr),
    .buffer_node  (buffer_node),
    .buffer_way   (buffer_way),
    .busy         (fill_busy)
  );

  rnc_bank_replay #(
    .POOL_INDEX_W (POOL_INDEX_W)
  ) u_replay (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .start       (t_fill_q),
    .start_entry (t_entry_q),
    .entry       (replay_entry),
    .entry_head  (replay_head),
    .entry_tail  (replay_tail),
    .cursor      (replay_cursor),
    .cursor_port (cursor_port),
    .cursor_next (cursor_next),
    .request     (replay_request),
    .port        (replay_port),
    .payload     (replay_payload),
    .accept      (replay_accept),
    .busy        (replay_busy)
  );

  rnc_bank_sweep u_sweep (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .invalidate (invalidate_q),
    .table_busy (table_busy),
    .request    (sweep_request),
    .set        (sweep_set),
    .accept     (sweep_accept),
    .done       (t_sweep_q & (t_set_q == SET_W'(SETS - 1))),
    .sweeping   (status_sweeping)
  );

  rnc_bank_own_fifo #(
    .PAYLOAD_W (PAYLOAD_W)
  ) u_own_fifo (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .sweep_request  (sweep_request),
    .sweep_set      (sweep_set),
    .sweep_accept   (sweep_accept),
    .fill_request   (fill_push_request),
    .fill_accept    (fill_push_accept),
    .replay_request (replay_request),
    .replay_port    (replay_port),
    .replay_payload (replay_payload),
    .replay_accept  (replay_accept),
    .own_req_valid  (own_req_valid),
    .own_req_kind   (own_req_kind),
    .own_req_port   (own_req_port),
    .grant          (own_grant_q),
    .head_kind      (head_kind),
    .head_payload   (head_payload),
    .empty          (own_empty)
  );

  // --------------------------------------------------------------------------
  // Status
  // --------------------------------------------------------------------------

  logic status_idle_q;
  logic slot_busy;
  logic sweep_busy;

  assign slot_busy  = req_valid_q | own_grant_q | t_request_q | t_replay_q | t_fill_q | t_sweep_q | d_respond;
  assign sweep_busy = invalidate_q | status_sweeping;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      status_idle_q <= 1'b0;
    end else begin
      status_idle_q <= ~table_busy & ~fill_busy & own_empty & ~sweep_busy & ~replay_busy & ~slot_busy;
    end
  end

  assign status_idle = status_idle_q;

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  assert property (@(posedge core_clk) disable iff (core_rst_n !== 1'b1) !(req_valid_q && own_grant_q))
    else $error("walker request and own grant in one slot");
  assert property (@(posedge core_clk) disable iff (core_rst_n !== 1'b1) $onehot0(rsp_valid_q))
    else $error("response valid on more than one port");
  assert property (@(posedge core_clk) disable iff (core_rst_n !== 1'b1) t_request_q |-> $onehot0(tag_hit))
    else $error("pointer hits in two ways");
  assert property (@(posedge core_clk) disable iff (core_rst_n !== 1'b1) req_valid_q |-> !status_sweeping)
    else $error("walker request during a tag sweep");
  assert property (@(posedge core_clk) disable iff (core_rst_n !== 1'b1) rsp_valid_q == '0 |-> rsp_node_q == '0 && rsp_tag_q == '0 && !rsp_retry_q)
    else $error("response fields not zero outside a response");

endmodule
