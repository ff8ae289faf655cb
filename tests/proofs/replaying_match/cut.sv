// ============================================================================
// cut.sv : free units and the followed tag set of the bank proof
// ============================================================================

(* blackbox *)
module free_word (
  output logic [27:0] value
);
endmodule

(* blackbox *)
module free_set (
  output logic [5:0] value
);
endmodule

// The tag macro keeps the contents of one set, which the proof chooses
// freely and holds, and returns free data for every other set. Since the
// set is any set, what is proved for it holds for all of them.
module fakeram7_64x28 (
  output logic [27:0] rd_out,
  input  logic [5:0]  addr_in,
  input  logic        we_in,
  input  logic [27:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [5:0]  tracked;
  logic [27:0] other;
  logic [27:0] content_q;

  free_set u_set (
    .value (tracked)
  );

  free_word u_other (
    .value (other)
  );

  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        if (addr_in == tracked) content_q <= wd_in;
      end else begin
        rd_out <= (addr_in == tracked) ? content_q : other;
      end
    end
  end

endmodule

(* blackbox *)
module fakeram7_128x64 (
  output logic [63:0] rd_out,
  input  logic [6:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);
endmodule

(* blackbox *)
module rnc_bank_pool #(
  parameter  int ENTRIES = 64,
  localparam int INDEX_W = $clog2(ENTRIES)
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  output logic               ready,
  output logic [INDEX_W-1:0] ready_index,
  input  logic               write,
  input  logic [15:0]        write_tag,
  input  logic [1:0]         write_port,
  input  logic               link,
  input  logic [INDEX_W-1:0] link_index,
  input  logic               release_valid,
  input  logic [INDEX_W-1:0] slot_index,
  output logic [15:0]        slot_tag,
  output logic [1:0]         slot_port,
  input  logic               cursor_valid,
  input  logic [INDEX_W-1:0] cursor_index,
  output logic [1:0]         cursor_port,
  output logic [INDEX_W-1:0] cursor_next
);
endmodule
