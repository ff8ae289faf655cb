// ============================================================================
// cut.sv : units whose outputs the bank proof leaves free
// ============================================================================

(* blackbox *)
module fakeram7_64x28 (
  output logic [27:0] rd_out,
  input  logic [5:0]  addr_in,
  input  logic        we_in,
  input  logic [27:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);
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

(* blackbox *)
module rnc_bank_plru (
  input  logic       clk,
  input  logic       scan_en,
  input  logic [5:0] lookup_set,
  input  logic       touch,
  input  logic       clear,
  input  logic [5:0] update_set,
  input  logic [1:0] touch_way,
  input  logic [3:0] reserved,
  output logic [1:0] victim_way,
  output logic       victim_ok
);
endmodule
