// ============================================================================
// rnc_bank_pool.sv : pending pool of parked walks
// ============================================================================

module rnc_bank_pool
  import rnc_pkg::*;
#(
  parameter  int ENTRIES = 64,
  localparam int INDEX_W = $clog2(ENTRIES)
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  // next free entry, kept in a register
  output logic               ready,
  output logic [INDEX_W-1:0] ready_index,

  // stage T: park a walk in the ready entry
  input  logic               write,
  input  logic [WTAG_W-1:0]  write_tag,
  input  logic [1:0]         write_port,
  input  logic               link,
  input  logic [INDEX_W-1:0] link_index,

  // stage I of a replay: read and release
  input  logic               release_valid,
  input  logic [INDEX_W-1:0] slot_index,
  output logic [WTAG_W-1:0]  slot_tag,
  output logic [1:0]         slot_port,

  // replay cursor
  input  logic               cursor_valid,
  input  logic [INDEX_W-1:0] cursor_index,
  output logic [1:0]         cursor_port,
  output logic [INDEX_W-1:0] cursor_next
);

  logic [ENTRIES-1:0] free_q;
  logic               ready_q;
  logic [INDEX_W-1:0] ready_index_q;
  localparam int SLOTS = 1 << INDEX_W;

  logic [WTAG_W-1:0]  entry_tag  [SLOTS];
  logic [1:0]         entry_port [SLOTS];
  logic [INDEX_W-1:0] entry_next [SLOTS];
  logic [INDEX_W-1:0] next_q [ENTRIES];

  logic               take;
  logic               first_found;
  logic [INDEX_W-1:0] first_index;

  // free list
  rnc_bank_find_first #(
    .WIDTH (ENTRIES)
  ) u_first (
    .request (free_q),
    .found   (first_found),
    .index   (first_index)
  );

  // A write consumes the ready entry, and an empty ready register refills
  // from the free list as soon as an entry comes back.
  assign take = write | ~ready_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_q  <= '1;
      ready_q <= 1'b0;
    end else begin
      for (int entry = 0; entry < ENTRIES; entry++) begin
        if (take & first_found & (first_index == INDEX_W'(entry))) begin
          free_q[entry] <= 1'b0;
        end
        if (release_valid & (slot_index == INDEX_W'(entry))) begin
          free_q[entry] <= 1'b1;
        end
      end
      if (take) begin
        ready_q <= first_found;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      ready_index_q <= first_index;
    end
  end

  assign ready       = ready_q;
  assign ready_index = ready_index_q;

  // delayed writes
  // Parked walks and links reach the entries one cycle after stage T, so the
  // tag hit drives one staging register instead of every entry's enable. No
  // entry is read within two cycles of being written.
  logic               park_q;
  logic [INDEX_W-1:0] park_index_q;
  logic [WTAG_W-1:0]  park_tag_q;
  logic [1:0]         park_port_q;
  logic               link_q;
  logic [INDEX_W-1:0] link_index_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      park_q <= 1'b0;
      link_q <= 1'b0;
    end else begin
      park_q <= write;
      link_q <= link;
    end
  end

  always_ff @(posedge clk) begin
    park_index_q <= ready_index_q;
    park_tag_q   <= write_tag;
    park_port_q  <= write_port;
    link_index_q <= link_index;
  end

  // entries
  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
    logic              entry_clk;
    logic [WTAG_W-1:0] tag_q;
    logic [1:0]        port_q;

    rnc_clock_gate u_gate (
      .clk       (clk),
      .enable    (park_q & (park_index_q == INDEX_W'(entry))),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      tag_q  <= park_tag_q;
      port_q <= park_port_q;
    end

    assign entry_tag[entry]  = tag_q;
    assign entry_port[entry] = port_q;
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (link_q & (link_index_q == INDEX_W'(entry))) begin
        next_q[entry] <= park_index_q;
      end
    end
  end

  // Indices past the last entry read zero, so that every read of an
  // 80-entry pool through a 7-bit index is defined.
  for (genvar entry = 0; entry < SLOTS; entry++) begin : g_read
    if (entry < ENTRIES) begin : g_entry
      assign entry_next[entry] = next_q[entry];
    end else begin : g_unused
      assign entry_tag[entry]  = '0;
      assign entry_port[entry] = '0;
      assign entry_next[entry] = '0;
    end
  end

  // reads
  assign slot_tag    = entry_tag[slot_index];
  assign slot_port   = entry_port[slot_index];
  assign cursor_port = entry_port[cursor_index];
  assign cursor_next = entry_next[cursor_index];

  // checks
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) (write || link) |-> ready_q)
    else $error("pool write without a ready entry");
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) release_valid && park_q |-> slot_index != park_index_q)
    else $error("replay reads a pool entry before its delayed write");
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) release_valid |-> !free_q[slot_index])
    else $error("pool entry released twice");
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) cursor_valid && park_q |-> cursor_index != park_index_q)
    else $error("replay cursor reads a pool entry before its delayed write");
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) ready_q |-> !free_q[ready_index_q])
    else $error("ready pool entry still on the free list");

endmodule
