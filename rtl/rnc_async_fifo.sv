// ============================================================================
// rnc_async_fifo.sv : eight-entry clock-crossing FIFO, Gray pointers
// ============================================================================

module rnc_async_fifo #(
  parameter int WIDTH = 64
) (
  input  logic             scan_en,

  // write side
  input  logic             write_clk,
  input  logic             write_rst_n,
  input  logic             write_push,
  input  logic [WIDTH-1:0] write_data,
  output logic             write_ready_next,

  // read side
  input  logic             read_clk,
  input  logic             read_rst_n,
  input  logic             read_pop,
  output logic             read_valid,
  output logic [WIDTH-1:0] read_data
);

  localparam int DEPTH   = 8;
  localparam int INDEX_W = 3;

  logic [INDEX_W:0]            write_bin_q;
  logic [INDEX_W:0]            write_bin_next;
  logic [INDEX_W:0]            write_gray_q;
  logic [INDEX_W:0]            write_gray_next;
  logic [INDEX_W:0]            read_gray_sync;
  logic [INDEX_W:0]            full_gray;
  logic                        full;
  logic [INDEX_W:0]            read_bin_q;
  logic [INDEX_W:0]            read_bin_next;
  logic [INDEX_W:0]            read_gray_q;
  logic [INDEX_W:0]            write_gray_sync;
  logic [DEPTH-1:0]            entry_clk;
  logic [DEPTH-1:0][WIDTH-1:0] entry_data;

  // --------------------------------------------------------------------------
  // Write side
  // --------------------------------------------------------------------------

  assign write_bin_next  = write_bin_q + {{INDEX_W{1'b0}}, write_push};
  assign write_gray_next = write_bin_next ^ (write_bin_next >> 1);

  always_ff @(posedge write_clk) begin
    if (!write_rst_n) begin
      write_bin_q  <= '0;
      write_gray_q <= '0;
    end else begin
      write_bin_q  <= write_bin_next;
      write_gray_q <= write_gray_next;
    end
  end

  rnc_sync #(
    .WIDTH (INDEX_W + 1)
  ) u_read_ptr_sync (
    .clk      (write_clk),
    .async_in (read_gray_q),
    .sync_out (read_gray_sync)
  );

  // full when the pointers differ in the two top Gray bits only
  assign full_gray        = {~read_gray_sync[INDEX_W:INDEX_W-1], read_gray_sync[INDEX_W-2:0]};
  assign full             = write_gray_q == full_gray;
  assign write_ready_next = write_gray_next != full_gray;

  // entries
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic [WIDTH-1:0] data_q;

    rnc_clock_gate u_gate (
      .clk       (write_clk),
      .enable    (write_push & (write_bin_q[INDEX_W-1:0] == INDEX_W'(i))),
      .scan_en   (scan_en),
      .gated_clk (entry_clk[i])
    );

    always_ff @(posedge entry_clk[i]) begin
      data_q <= write_data;
    end

    assign entry_data[i] = data_q;
  end

  // --------------------------------------------------------------------------
  // Read side
  // --------------------------------------------------------------------------

  assign read_bin_next = read_bin_q + {{INDEX_W{1'b0}}, read_pop};

  always_ff @(posedge read_clk) begin
    if (!read_rst_n) begin
      read_bin_q  <= '0;
      read_gray_q <= '0;
    end else begin
      read_bin_q  <= read_bin_next;
      read_gray_q <= read_bin_next ^ (read_bin_next >> 1);
    end
  end

  rnc_sync #(
    .WIDTH (INDEX_W + 1)
  ) u_write_ptr_sync (
    .clk      (read_clk),
    .async_in (write_gray_q),
    .sync_out (write_gray_sync)
  );

  // An entry and the write pointer that covers it load at the same write_clk
  // edge. The pointer is seen here only after its two-stage synchronizer, at
  // least one full read_clk period later, and the crossing's delay bound,
  // below one period of the faster clock, covers the entry's path through
  // this mux, so the entry is stable whenever read_valid shows it.
  assign read_valid = read_gray_q != write_gray_sync;
  assign read_data  = entry_data[read_bin_q[INDEX_W-1:0]];

  // checks
  a_no_write_full : assert property (@(posedge write_clk) disable iff (!write_rst_n)
    write_push |-> !full);

  a_no_read_empty : assert property (@(posedge read_clk) disable iff (!read_rst_n)
    read_pop |-> read_valid);

endmodule
