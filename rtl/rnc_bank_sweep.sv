// ============================================================================
// rnc_bank_sweep.sv : tag sweep counter and sweeping status
// ============================================================================

module rnc_bank_sweep
  import rnc_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,

  input  logic             invalidate,
  input  logic             table_busy,

  output logic             request,
  output logic [SET_W-1:0] set,
  input  logic             accept,
  input  logic             done,

  output logic             sweeping
);

  logic [SET_W:0] count_q;
  logic           sweeping_q;

  // Pushes hold off while a miss-table entry is in use, so an invalidate
  // never clears a reserved line under a pending fill.
  assign request = ~count_q[SET_W] & ~table_busy;
  assign set     = count_q[SET_W-1:0];

  // A pulse during a sweep is ignored, because the sweep in progress already
  // ends with every set invalid.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_q    <= '0;
      sweeping_q <= 1'b1;
    end else if (invalidate & ~sweeping_q) begin
      count_q    <= '0;
      sweeping_q <= 1'b1;
    end else begin
      if (accept) begin
        count_q <= count_q + 1'b1;
      end
      if (done) begin
        sweeping_q <= 1'b0;
      end
    end
  end

  assign sweeping = sweeping_q;

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) accept |-> request)
    else $error("sweep push without a pending set");
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) done |-> sweeping_q && count_q[SET_W])
    else $error("last sweep executed before every set was pushed");

endmodule
