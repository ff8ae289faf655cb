// ============================================================================
// rnc_tb_pkg.sv : testbench records, flags and home node contents
// ============================================================================

`timescale 1ns/1ps

package rnc_tb_pkg;

  // ==========================================================================
  // Case file records, same layout as model/rnc_cases.py
  // ==========================================================================

  typedef struct packed {
    logic [25:0]  spare;
    logic [15:0]  step;
    logic [1:0]   port;
    logic [7:0]   flags;
    logic [15:0]  gap;
    logic [7:0]   version;
    logic [15:0]  tag;
    logic [35:0]  ptr;
    logic [255:0] node;
  } request_t;

  typedef struct packed {
    logic [7:0]  case_id;
    logic [15:0] flags;
    logic [7:0]  chip_id;
    logic [7:0]  epoch;
    logic [7:0]  valid_pct;
    logic [31:0] ready_pct;
    logic [7:0]  stall_port;
    logic [15:0] stall_cycles;
    logic [15:0] delay_min;
    logic [15:0] delay_max;
    logic [7:0]  out_ready_pct;
    logic [7:0]  in_gap_pct;
    logic [7:0]  reset_kind;
    logic [7:0]  reset_trigger;
    logic [15:0] reset_param;
    logic [7:0]  reset_phase;
    logic [15:0] post_delay;
    logic [7:0]  post_chip;
    logic [7:0]  post_epoch;
    logic [7:0]  bogus;
    logic [7:0]  left_chip;
    logic [7:0]  left_epoch;
  } step_t;

  typedef struct packed {
    logic [15:0] step;
    logic [7:0]  flags;
    logic [3:0]  spare;
    logic [35:0] ptr;
  } flit_t;

  localparam int MAX_STEPS    = 256;
  localparam int MAX_REQUESTS = 16384;
  localparam int MAX_FLITS    = 16384;
  localparam int MAX_CASES    = 32;

  localparam logic [7:0]  END_STEP    = 8'hFF;
  localparam logic [15:0] END_REQUEST = 16'hFFFF;

  // request flags
  localparam int R_PROBE     = 0;
  localparam int R_BURST     = 1;
  localparam int R_LOAD      = 2;
  localparam int R_TRIGGER   = 3;
  localparam int R_GATE      = 4;
  localparam int R_AFTER_ACK = 5;

  // step flags
  localparam int S_CONFIG       = 0;
  localparam int S_INVALIDATE   = 1;
  localparam int S_HOLD         = 2;
  localparam int S_MUST         = 3;
  localparam int S_WINDOW       = 4;
  localparam int S_STALE        = 5;
  localparam int S_JUNK         = 6;
  localparam int S_INV_MID      = 7;
  localparam int S_NEED_IN_BP   = 8;
  localparam int S_INJECT_STALE = 9;
  localparam int S_REVERSE      = 10;
  localparam int S_ONE_ACK      = 11;
  localparam int S_ALL_IN       = 12;
  localparam int S_HOST_WAIT    = 13;
  localparam int S_ROUTER       = 14;
  localparam int S_HOLD_LATE    = 15;

  // resets and triggers
  localparam int RESET_CORE = 1;
  localparam int RESET_LINK = 2;

  localparam int AT_TIME          = 0;
  localparam int AT_FILL_FLIT     = 1;
  localparam int AT_CONFIG_FLIT   = 2;
  localparam int AFTER_HEADER     = 3;
  localparam int AFTER_MISS       = 4;
  localparam int BEFORE_LINK_EDGE = 5;
  localparam int AFTER_REQUEST    = 6;

  // bogus fills
  localparam int B_WRONG_EPOCH = 0;
  localparam int B_WRONG_GEN   = 1;
  localparam int B_WRONG_PTR   = 2;
  localparam int B_NOT_WAITING = 3;

  // expected flit flags
  localparam int F_MUST   = 0;
  localparam int F_REPEAT = 1;
  localparam int F_LATE   = 2;

  // inbound packet kinds, as reported to the reset triggers
  localparam int PACKET_FILL   = 1;
  localparam int PACKET_CONFIG = 2;
  localparam int PACKET_JUNK   = 3;

  // ==========================================================================
  // Flit fields
  // ==========================================================================

  localparam logic [1:0] TYPE_REQUEST = 2'b01;
  localparam logic [1:0] TYPE_FILL    = 2'b10;
  localparam logic [1:0] TYPE_CONFIG  = 2'b11;

  function automatic logic [2:0] bank_of(input logic [35:0] ptr);
    return ptr[2:0] ^ ptr[11:9];
  endfunction

  function automatic logic [63:0] fill_header(input logic [3:0] epoch, input logic [2:0] bank,
                                              input logic [3:0] index, input logic [2:0] gen,
                                              input logic [35:0] ptr, input logic [7:0] source,
                                              input logic [3:0] spare);
    return {TYPE_FILL, source, epoch, bank, index, gen, spare, ptr};
  endfunction

  function automatic logic [63:0] config_flit(input logic [3:0] register, input logic [15:0] data,
                                              input logic [41:0] spare);
    return {TYPE_CONFIG, register, spare, data};
  endfunction

  // ==========================================================================
  // Home node contents
  // ==========================================================================

  // Word k of a node is a splitmix64 of {ptr, version, 18'b0, k}. Pointers
  // with bit 27 set are poisoned: their words look like a chip ID write, a
  // fill header, an invalidate and a request flit, so a data flit taken for
  // a header changes a register or swallows a packet.
  function automatic logic [63:0] mix64(input logic [63:0] value);
    logic [63:0] z;
    z = value + 64'h9E3779B97F4A7C15;
    z = (z ^ (z >> 30)) * 64'hBF58476D1CE4E5B9;
    z = (z ^ (z >> 27)) * 64'h94D049BB133111EB;
    return z ^ (z >> 31);
  endfunction

  function automatic logic [63:0] node_word(input logic [35:0] ptr, input logic [7:0] version,
                                            input int k);
    logic [63:0] word;
    word = mix64({ptr, version, 18'b0, k[1:0]});
    if (ptr[27]) begin
      case (k)
        0:       word[63:58] = 6'b110000;
        1:       word[63:62] = 2'b10;
        2:       word[63:58] = 6'b110001;
        default: word[63:62] = 2'b01;
      endcase
    end
    return word;
  endfunction

  function automatic logic [255:0] node_of(input logic [35:0] ptr, input logic [7:0] version);
    logic [255:0] node;
    for (int k = 0; k < 4; k++)
      node[64*k +: 64] = node_word(ptr, version, k);
    return node;
  endfunction

  function automatic bit chance(input int percent);
    return $urandom_range(99) < percent;
  endfunction

endpackage
