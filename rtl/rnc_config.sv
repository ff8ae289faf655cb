// ============================================================================
// rnc_config.sv : configuration registers and invalidate sequence
// ============================================================================

module rnc_config
  import rnc_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 link_reset_n,

  // register write from the fill assembler
  input  logic                 cfg_write,
  input  logic [3:0]           cfg_register,
  input  logic [15:0]          cfg_data,

  // activity
  input  logic                 top_idle,
  input  logic [NUM_BANKS-1:0] bank_idle,
  input  logic [NUM_BANKS-1:0] bank_sweeping,

  // registers and controls
  output logic [CHIP_W-1:0]    chip_id,
  output logic [EPOCH_W-1:0]   epoch,
  output logic                 ports_open,
  output logic                 cfg_invalidate,
  output logic                 cfg_resend,

  // acknowledge flit
  output logic                 ack_valid,
  output logic [7:0]           ack_token,
  input  logic                 ack_taken
);

  typedef enum logic [1:0] {
    SWEEP = 2'd0,
    RUN   = 2'd1,
    DRAIN = 2'd2
  } state_t;

  // Bank status comes from bank registers and is registered again here, so
  // a sweep is trusted only after it has had time to show, and idle only
  // after it has held for several cycles in a row.
  localparam logic [3:0] SWEEP_SETTLE = 4'd8;
  localparam logic [3:0] IDLE_HOLD    = 4'd8;

  logic                write_chip;
  logic                write_invalidate;
  logic                source_change;
  logic [CHIP_W-1:0]   chip_id_q;
  logic [EPOCH_W-1:0]  epoch_q;
  logic                configured_q;
  logic [7:0]          token_q;
  logic                idle_q;
  logic                sweeping_q;
  state_t              state_q;
  state_t              state_next;
  logic [3:0]          wait_q;
  logic [3:0]          wait_next;
  logic                invalidate_next;
  logic                request_q;
  logic                ack_wanted_q;
  logic                ack_pending_q;
  logic                ports_open_q;
  logic                invalidate_q;
  logic                link_reset_seen_q;
  logic                resend_q;

  // --------------------------------------------------------------------------
  // Registers
  // --------------------------------------------------------------------------

  assign write_chip       = cfg_write & (cfg_register == REG_CHIP_ID);
  assign write_invalidate = cfg_write & (cfg_register == REG_INVALIDATE);
  assign source_change    = write_chip & ((cfg_data[CHIP_W +: EPOCH_W] != epoch_q) | (cfg_data[CHIP_W-1:0] != chip_id_q));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chip_id_q    <= '0;
      epoch_q      <= '0;
      configured_q <= 1'b0;
    end else if (write_chip) begin
      chip_id_q    <= cfg_data[CHIP_W-1:0];
      epoch_q      <= cfg_data[CHIP_W +: EPOCH_W];
      configured_q <= 1'b1;
    end
  end

  assign chip_id = chip_id_q;
  assign epoch   = epoch_q;

  // The acknowledge returns the token of the latest invalidate write, so
  // that the host can tell the acknowledge of a repeated invalidate from
  // that of a later one.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      token_q <= '0;
    end else if (write_invalidate) begin
      token_q <= cfg_data[15:8];
    end
  end

  assign ack_token = token_q;

  // --------------------------------------------------------------------------
  // Invalidate sequence
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    idle_q     <= top_idle & (bank_idle == '1);
    sweeping_q <= bank_sweeping != '0;
  end

  always_comb begin
    state_next      = state_q;
    wait_next       = wait_q;
    invalidate_next = 1'b0;
    if (state_q == SWEEP) begin
      if (wait_q != SWEEP_SETTLE) begin
        wait_next = wait_q + 4'd1;
      end else if (!sweeping_q) begin
        state_next = RUN;
      end
    end else if (state_q == RUN) begin
      if (request_q && !ack_pending_q) begin
        state_next = DRAIN;
        wait_next  = '0;
      end
    end else begin
      if (!idle_q) begin
        wait_next = '0;
      end else if (wait_q != IDLE_HOLD) begin
        wait_next = wait_q + 4'd1;
      end else begin
        state_next      = SWEEP;
        wait_next       = '0;
        invalidate_next = 1'b1;
      end
    end
  end

  // A core reset starts in SWEEP, so the ports stay closed until every bank
  // has swept its tags after the reset. A register-1 write that waits keeps
  // them closed, also in the cycle in which a sweep ends.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q      <= SWEEP;
      wait_q       <= '0;
      invalidate_q <= 1'b0;
      ports_open_q <= 1'b0;
    end else begin
      state_q      <= state_next;
      wait_q       <= wait_next;
      invalidate_q <= invalidate_next;
      ports_open_q <= (state_next == RUN) & (configured_q | write_chip) & ~request_q & ~write_invalidate;
    end
  end

  // Writes of register 1 during an invalidate are kept and start one more.
  // A link reset cancels the acknowledge of an invalidate in progress,
  // because the host repeats the invalidate after it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_q     <= 1'b0;
      ack_wanted_q  <= 1'b0;
      ack_pending_q <= 1'b0;
    end else begin
      if (write_invalidate) begin
        request_q <= 1'b1;
      end else if (state_q == RUN && state_next == DRAIN) begin
        request_q <= 1'b0;
      end

      if (state_q == RUN && state_next == DRAIN) begin
        ack_wanted_q <= 1'b1;
      end else if (state_q == SWEEP && state_next == RUN) begin
        ack_wanted_q <= 1'b0;
      end

      if (state_q == SWEEP && state_next == RUN) begin
        ack_pending_q <= ack_wanted_q;
      end else if (ack_taken) begin
        ack_pending_q <= 1'b0;
      end

      if (!link_reset_n) begin
        ack_wanted_q  <= 1'b0;
        ack_pending_q <= 1'b0;
      end
    end
  end

  assign ports_open     = ports_open_q;
  assign cfg_invalidate = invalidate_q;
  assign ack_valid      = ack_pending_q;

  // --------------------------------------------------------------------------
  // Resend after a link reset or a new chip ID or epoch
  // --------------------------------------------------------------------------

  // A register-0 write can arrive while misses are outstanding, for example
  // one that a core reset left at the router. Their fills would carry the old
  // epoch or go to the old chip ID, so every waiting entry sends its request
  // again under the new values.

  always_ff @(posedge clk) begin
    link_reset_seen_q <= link_reset_n;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      resend_q <= 1'b0;
    end else begin
      resend_q <= (link_reset_n & ~link_reset_seen_q) | source_change;
    end
  end

  assign cfg_resend = resend_q;

  // checks
  a_invalidate_when_idle : assert property (@(posedge clk) disable iff (!rst_n)
    invalidate_q |-> !ports_open_q);

endmodule
