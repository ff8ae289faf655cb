// ============================================================================
// cut.sv : free units and tag model of the bank sweep proof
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

// The tag wrapper keeps the contents of one set, which the proof chooses
// freely and holds, and returns free data for every other set. Its clock
// enable, where the bank has one, gates every access as the macro's clock
// gate does.
module rnc_sram_tag (
  input  logic        clk,
  input  logic        clock_enable = 1'b1,
  input  logic        scan_en      = 1'b0,
  input  logic        enable,
  input  logic        write,
  input  logic [5:0]  addr,
  input  logic [27:0] wdata,
  output logic [27:0] rdata
);

  logic [5:0]  tracked;
  logic [27:0] other;
  logic [27:0] content_q;
  logic [27:0] read_q;

  free_set u_set (
    .value (tracked)
  );

  free_word u_other (
    .value (other)
  );

  always_ff @(posedge clk) begin
    if (clock_enable && enable) begin
      if (write) begin
        if (addr == tracked) content_q <= wdata;
      end else begin
        read_q <= (addr == tracked) ? content_q : other;
      end
    end
  end

  assign rdata = read_q;

endmodule

(* blackbox *)
module rnc_sram_data (
  input  logic        clk,
  input  logic        clock_enable,
  input  logic        scan_en,
  input  logic        enable,
  input  logic        write,
  input  logic [6:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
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
