module clock_gate (
  input  logic clock,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clock
);

  logic enable_latched;

  // transparent while the clock is low, so the enable is stable through the high phase
  always_latch
    if (!clock)
      enable_latched = enable | test_enable;

  assign gated_clock = clock & enable_latched;

endmodule
