// ============================================================================
// rnc_bank_replay.sv : replay queue and list walk
// ============================================================================

module rnc_bank_replay
  import rnc_pkg::*;
#(
  parameter  int POOL_INDEX_W = 6,
  localparam int PAYLOAD_W    = POOL_INDEX_W + MT_W + 1
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  // entry whose fill write has executed
  input  logic                    start,
  input  logic [MT_W-1:0]         start_entry,

  // list of the oldest queued entry
  output logic [MT_W-1:0]         entry,
  input  logic [POOL_INDEX_W-1:0] entry_head,
  input  logic [POOL_INDEX_W-1:0] entry_tail,

  // pool read at the cursor
  output logic [POOL_INDEX_W-1:0] cursor,
  input  logic [1:0]              cursor_port,
  input  logic [POOL_INDEX_W-1:0] cursor_next,

  // own-slot push
  output logic                    request,
  output logic [1:0]              port,
  output logic [PAYLOAD_W-1:0]    payload,
  input  logic                    accept,

  output logic                    busy
);

  logic [MT_W-1:0]         queue_q [MT_ENTRIES];
  logic [MT_W-1:0]         write_q;
  logic [MT_W-1:0]         read_q;
  logic [MT_W:0]           count_q;
  logic                    active_q;
  logic [POOL_INDEX_W-1:0] cursor_q;
  logic                    last;
  logic                    finish;

  // list walk
  assign entry   = queue_q[read_q];
  assign cursor  = active_q ? cursor_q : entry_head;
  assign last    = (cursor == entry_tail);
  assign finish  = accept & last;
  assign request = (count_q != '0);
  assign port    = cursor_port;
  assign payload = {last, entry, cursor};
  assign busy    = request;

  // queue and cursor
  // The cursor's seven flip-flops would not pay for a gate of their own.
  logic queue_clk;

  rnc_clock_gate u_queue_gate (
    .clk       (clk),
    .enable    (start),
    .scan_en   (scan_en),
    .gated_clk (queue_clk)
  );

  always_ff @(posedge queue_clk) begin
    queue_q[write_q] <= start_entry;
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      cursor_q <= cursor_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_q  <= '0;
      read_q   <= '0;
      count_q  <= '0;
      active_q <= 1'b0;
    end else begin
      if (start) begin
        write_q <= write_q + 1'b1;
      end
      if (finish) begin
        read_q <= read_q + 1'b1;
      end
      count_q <= count_q + (MT_W+1)'(start) - (MT_W+1)'(finish);
      if (accept) begin
        active_q <= ~last;
      end
    end
  end

  // checks
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) accept |-> request)
    else $error("replay push without a queued entry");
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) count_q <= (MT_W+1)'(MT_ENTRIES))
    else $error("replay queue over the miss-table size");

endmodule
