// ============================================================================
// clock.v : solver-step clock and one-step memories of the bank proof
// ============================================================================

// The core clock toggles at every step, so a step is half a cycle.
module clock_driver (
  output reg clk
);

  initial clk = 1'b0;

  always @($global_clock)
    clk <= !clk;

endmodule

// The value of the step before, one at the first step.
module past_step (
  input  wire now,
  output reg  previous
);

  initial previous = 1'b1;

  always @($global_clock)
    previous <= now;

endmodule

// The followed set of the step before.
module past_set (
  input  wire [5:0] now,
  output reg  [5:0] previous
);

  always @($global_clock)
    previous <= now;

endmodule
