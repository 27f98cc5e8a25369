// Interpolation fraction mu of a grid target between two phase samples.
module lin_frac #(
  parameter int TAPS = 4
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  input  logic                 e_valid,
  input  logic                 e_last,
  input  logic [31:0]          e_target,
  input  logic [31:0]          e_p0,
  input  logic [31:0]          e_p1,
  input  logic [TAPS*24-1:0]   e_taps,
  input  logic                 e_clamp,

  output logic                 f_valid,
  output logic                 f_last,
  output logic [15:0]          f_mu,
  output logic [TAPS*24-1:0]   f_taps,
  output logic                 f_range
);

  localparam int STAGES = 8;

  // Two restoring steps on a remainder below the divisor. The second step's
  // trial is formed for both outcomes of the first (4r - 3d and 4r - d), so
  // the cycle holds one carry chain. Returns both quotient bits above the new
  // remainder.
  function automatic logic [32:0] divide_pair(logic [30:0] remainder, logic [30:0] divisor);
    logic [33:0] first_trial;
    logic [33:0] high_trial;
    logic [33:0] low_trial;
    first_trial = {2'b00, remainder, 1'b0} - {3'b000, divisor};
    high_trial = {1'b0, remainder, 2'b00} - {2'b00, divisor, 1'b0} - {3'b000, divisor};
    low_trial = {1'b0, remainder, 2'b00} - {3'b000, divisor};
    if (!first_trial[33]) begin
      if (!high_trial[33]) begin
        return {2'b11, high_trial[30:0]};
      end
      return {2'b10, first_trial[29:0], 1'b0};
    end
    if (!low_trial[33]) begin
      return {2'b01, low_trial[30:0]};
    end
    return {2'b00, remainder[28:0], 2'b00};
  endfunction

  // STAGE CHAINS

  // Flag entry 0 holds the inputs.
  logic                valid_chain [STAGES+1];
  logic                last_chain [STAGES+1];
  logic                range_chain [STAGES+1];
  logic [30:0]         remainder_chain [1:STAGES-1];
  logic [30:0]         divisor_chain [1:STAGES-1];
  logic [15:0]         quotient_chain [1:STAGES-1];
  logic                zero_chain [1:STAGES-1];
  logic                full_chain [1:STAGES-1];
  logic [TAPS*24-1:0]  taps_chain [1:STAGES-1];

  // FLAGS

  for (genvar s = 1; s <= STAGES; s++) begin : g_flags
    logic valid_q;
    logic last_q;
    logic range_q;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        valid_q <= 1'b0;
        last_q <= 1'b0;
        range_q <= 1'b0;
      end else begin
        valid_q <= valid_chain[s-1];
        last_q <= valid_chain[s-1] & last_chain[s-1];
        range_q <= valid_chain[s-1] & range_chain[s-1];
      end
    end

    assign valid_chain[s] = valid_q;
    assign last_chain[s] = last_q;
    assign range_chain[s] = range_q;
  end

  // FIRST STAGE

  // The first two steps work on the inputs directly: 2 num - den,
  // 4 num - 3 den and 4 num - den are each one sum of the target and the two
  // samples. Taken modulo 2^32 they are exact whenever the division result
  // is used (0 <= num < den), because each then lies within (-2^31, 2^31).
  logic [31:0] numerator;
  logic [31:0] denominator;
  logic [31:0] excess;
  logic [31:0] first_trial;
  logic [31:0] high_trial;
  logic [31:0] low_trial;
  logic        zero;
  logic        full;
  logic [1:0]  first_quotient;
  logic [30:0] first_remainder;

  assign numerator = e_target - e_p0;
  assign denominator = e_p1 - e_p0;
  assign excess = e_target - e_p1;
  assign first_trial = {e_target[30:0], 1'b0} - e_p0 - e_p1;
  assign high_trial = {e_target[29:0], 2'b00} - e_p0 - {e_p1[30:0], 1'b0} - e_p1;
  assign low_trial = {e_target[29:0], 2'b00} - {e_p0[30:0], 1'b0} - e_p0 - e_p1;

  assign zero = numerator[31] | denominator[31] | (e_p1 == e_p0);
  assign full = !zero & !excess[31];

  always_comb begin
    if (!first_trial[31]) begin
      if (!high_trial[31]) begin
        first_quotient = 2'b11;
        first_remainder = high_trial[30:0];
      end else begin
        first_quotient = 2'b10;
        first_remainder = {first_trial[29:0], 1'b0};
      end
    end else if (!low_trial[31]) begin
      first_quotient = 2'b01;
      first_remainder = low_trial[30:0];
    end else begin
      first_quotient = 2'b00;
      first_remainder = {numerator[28:0], 2'b00};
    end
  end

  assign valid_chain[0] = e_valid;
  assign last_chain[0] = e_last;
  assign range_chain[0] = e_clamp | zero | full;

  logic first_clk;

  lin_clock_gate u_first_gate (
    .clk     (clk),
    .en      (e_valid),
    .test_en (scan_en),
    .gclk    (first_clk)
  );

  logic [30:0]        first_remainder_q;
  logic [30:0]        first_divisor_q;
  logic [1:0]         first_quotient_q;
  logic               first_zero_q;
  logic               first_full_q;
  logic [TAPS*24-1:0] first_taps_q;

  always_ff @(posedge first_clk or negedge rst_n) begin
    if (!rst_n) begin
      first_remainder_q <= '0;
      first_divisor_q <= '0;
      first_quotient_q <= '0;
      first_zero_q <= 1'b0;
      first_full_q <= 1'b0;
      first_taps_q <= '0;
    end else begin
      first_remainder_q <= first_remainder;
      first_divisor_q <= denominator[30:0];
      first_quotient_q <= first_quotient;
      first_zero_q <= zero;
      first_full_q <= full;
      first_taps_q <= e_taps;
    end
  end

  assign remainder_chain[1] = first_remainder_q;
  assign divisor_chain[1] = first_divisor_q;
  assign quotient_chain[1] = {14'h0000, first_quotient_q};
  assign zero_chain[1] = first_zero_q;
  assign full_chain[1] = first_full_q;
  assign taps_chain[1] = first_taps_q;

  // DIVISION STAGES

  for (genvar s = 2; s < STAGES; s++) begin : g_stage
    logic               stage_clk;
    logic [32:0]        step;
    logic [30:0]        remainder_q;
    logic [30:0]        divisor_q;
    logic [15:0]        quotient_q;
    logic               zero_q;
    logic               full_q;
    logic [TAPS*24-1:0] taps_q;

    assign step = divide_pair(remainder_chain[s-1], divisor_chain[s-1]);

    lin_clock_gate u_gate (
      .clk     (clk),
      .en      (valid_chain[s-1]),
      .test_en (scan_en),
      .gclk    (stage_clk)
    );

    always_ff @(posedge stage_clk or negedge rst_n) begin
      if (!rst_n) begin
        remainder_q <= '0;
        divisor_q <= '0;
        quotient_q <= '0;
        zero_q <= 1'b0;
        full_q <= 1'b0;
        taps_q <= '0;
      end else begin
        remainder_q <= step[30:0];
        divisor_q <= divisor_chain[s-1];
        quotient_q <= {quotient_chain[s-1][13:0], step[32:31]};
        zero_q <= zero_chain[s-1];
        full_q <= full_chain[s-1];
        taps_q <= taps_chain[s-1];
      end
    end

    assign remainder_chain[s] = remainder_q;
    assign divisor_chain[s] = divisor_q;
    assign quotient_chain[s] = quotient_q;
    assign zero_chain[s] = zero_q;
    assign full_chain[s] = full_q;
    assign taps_chain[s] = taps_q;
  end

  // LAST STAGE

  logic [32:0] last_step;
  logic [15:0] mu;

  assign last_step = divide_pair(remainder_chain[STAGES-1], divisor_chain[STAGES-1]);

  always_comb begin
    if (zero_chain[STAGES-1]) begin
      mu = 16'h0000;
    end else if (full_chain[STAGES-1]) begin
      mu = 16'hffff;
    end else begin
      mu = {quotient_chain[STAGES-1][13:0], last_step[32:31]};
    end
  end

  logic last_clk;

  lin_clock_gate u_last_gate (
    .clk     (clk),
    .en      (valid_chain[STAGES-1]),
    .test_en (scan_en),
    .gclk    (last_clk)
  );

  always_ff @(posedge last_clk or negedge rst_n) begin
    if (!rst_n) begin
      f_mu <= '0;
      f_taps <= '0;
    end else begin
      f_mu <= mu;
      f_taps <= taps_chain[STAGES-1];
    end
  end

  assign f_valid = valid_chain[STAGES];
  assign f_last = last_chain[STAGES];
  assign f_range = range_chain[STAGES];

endmodule
