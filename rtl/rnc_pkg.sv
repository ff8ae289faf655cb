// ============================================================================
// rnc_pkg.sv : shared sizes, flit fields and slot kinds
// ============================================================================

package rnc_pkg;

  // sizes
  localparam int NUM_PORTS   = 4;
  localparam int NUM_BANKS   = 8;
  localparam int PTR_W       = 36;
  localparam int WTAG_W      = 16;
  localparam int NODE_W      = 256;
  localparam int FLIT_W      = 64;
  localparam int SETS        = 64;
  localparam int SET_W       = 6;
  localparam int WAYS        = 4;
  localparam int CTAG_W      = 27;
  localparam int MT_ENTRIES  = 16;
  localparam int MT_W        = 4;
  localparam int GEN_W       = 3;
  localparam int EPOCH_W     = 4;
  localparam int CHIP_W      = 8;

  // flit types
  localparam logic [1:0] FLIT_RSVD    = 2'b00;
  localparam logic [1:0] FLIT_REQUEST = 2'b01;
  localparam logic [1:0] FLIT_FILL    = 2'b10;
  localparam logic [1:0] FLIT_CONFIG  = 2'b11;

  // flit fields
  localparam int F_TYPE_HI   = 63;
  localparam int F_TYPE_LO   = 62;
  localparam int F_SRC_HI    = 61;
  localparam int F_SRC_LO    = 54;
  localparam int F_EPOCH_HI  = 53;
  localparam int F_EPOCH_LO  = 50;
  localparam int F_BANK_HI   = 49;
  localparam int F_BANK_LO   = 47;
  localparam int F_INDEX_HI  = 46;
  localparam int F_INDEX_LO  = 43;
  localparam int F_GEN_HI    = 42;
  localparam int F_GEN_LO    = 40;
  localparam int F_PTR_HI    = 35;
  localparam int F_PTR_LO    = 0;
  localparam int F_REG_HI    = 61;
  localparam int F_REG_LO    = 58;
  localparam int F_DATA_HI   = 15;
  localparam int F_DATA_LO   = 0;

  // configuration registers
  localparam logic [3:0] REG_CHIP_ID    = 4'd0;
  localparam logic [3:0] REG_INVALIDATE = 4'd1;

  // own-slot kinds
  localparam logic [1:0] OWN_REPLAY = 2'd0;
  localparam logic [1:0] OWN_FILL   = 2'd1;
  localparam logic [1:0] OWN_SWEEP  = 2'd2;

  // bank hash
  function automatic logic [2:0] bank_of(input logic [PTR_W-1:0] ptr);
    return ptr[2:0] ^ ptr[11:9];
  endfunction

endpackage
