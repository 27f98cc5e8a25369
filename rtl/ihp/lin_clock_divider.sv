// Divide-by-two clock for the AXI domain, made by gating every other clk pulse.
module lin_clock_divider (
  input  logic clk,
  input  logic run,
  input  logic test_mode,
  output logic clk_axi
);

  // ENABLE TOGGLE

  // The enable has no reset of its own. It is cleared by run, which the
  // reset sequencer drops before the core reset, so the last clk_axi pulse
  // is always a whole one.
  logic pass;

  always_ff @(posedge clk) begin
    pass <= run & ~pass;
  end

  // GATE

  sg13g2_slgcp_1 u_gate (
    .CLK  (clk),
    .GATE (pass),
    .SCE  (test_mode),
    .GCLK (clk_axi)
  );

endmodule
