// Phase unwrap accumulator of one arm.
module lin_unwrap #(
  parameter bit SHORT = 1'b0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        in_valid,
  input  logic        in_first,
  input  logic [15:0] phase,
  input  logic        faded_in,

  output logic        u_valid,
  output logic        u_first,
  output logic [31:0] u,
  output logic        faded
);

  logic [15:0] last_phase;   // q
  logic [15:0] measured;
  logic [15:0] step;
  logic [15:0] next_phase;

  assign measured = phase - last_phase;

  logic stage_clk;

  lin_clock_gate u_gate (
    .clk     (clk),
    .en      (in_valid),
    .test_en (scan_en),
    .gclk    (stage_clk)
  );

  // REPEAT RULE

  // A faded short-arm sample repeats the last step and moves q along with
  // it, so the next good sample is differenced against the extrapolation.
  if (SHORT) begin : g_repeat
    logic [15:0] last_step;   // e

    assign step = faded_in ? last_step : measured;
    assign next_phase = faded_in ? last_phase + last_step : phase;

    always_ff @(posedge stage_clk or negedge rst_n) begin
      if (!rst_n) begin
        last_step <= '0;
      end else if (in_first) begin
        last_step <= '0;
      end else begin
        last_step <= step;
      end
    end
  end else begin : g_plain
    assign step = measured;
    assign next_phase = phase;
  end

  // ACCUMULATOR

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      u_valid <= 1'b0;
    end else begin
      u_valid <= in_valid;
    end
  end

  always_ff @(posedge stage_clk or negedge rst_n) begin
    if (!rst_n) begin
      u_first <= 1'b0;
      faded <= 1'b0;
      u <= '0;
      last_phase <= '0;
    end else begin
      u_first <= in_first;
      faded <= faded_in;
      if (in_first) begin
        u <= '0;
        last_phase <= phase;
      end else begin
        u <= u + {{16{step[15]}}, step};
        last_phase <= next_phase;
      end
    end
  end

endmodule
