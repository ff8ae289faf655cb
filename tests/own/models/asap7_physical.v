// ============================================================================
// asap7_physical.v : empty models of the kit's physical-only cells
// ============================================================================

// The Liberty files hold no taps, fillers or decaps, so the generated models
// lack them. They have no signal pins.

// L flavour
module TAPCELL_ASAP7_75t_L;                 endmodule
module TAPCELL_WITH_FILLER_ASAP7_75t_L;     endmodule
module FILLER_ASAP7_75t_L;                  endmodule
module FILLERxp5_ASAP7_75t_L;               endmodule
module DECAPx1_ASAP7_75t_L;                 endmodule
module DECAPx2_ASAP7_75t_L;                 endmodule
module DECAPx2b_ASAP7_75t_L;                endmodule
module DECAPx4_ASAP7_75t_L;                 endmodule
module DECAPx6_ASAP7_75t_L;                 endmodule
module DECAPx10_ASAP7_75t_L;                endmodule

// SL flavour
module TAPCELL_ASAP7_75t_SL;                endmodule
module TAPCELL_WITH_FILLER_ASAP7_75t_SL;    endmodule
module FILLER_ASAP7_75t_SL;                 endmodule
module FILLERxp5_ASAP7_75t_SL;              endmodule
module DECAPx1_ASAP7_75t_SL;                endmodule
module DECAPx2_ASAP7_75t_SL;                endmodule
module DECAPx2b_ASAP7_75t_SL;               endmodule
module DECAPx4_ASAP7_75t_SL;                endmodule
module DECAPx6_ASAP7_75t_SL;                endmodule
module DECAPx10_ASAP7_75t_SL;               endmodule
