// One interferometer arm: CORDIC, fade compare and unwrap.
module lin_arm #(
  parameter bit SHORT = 1'b0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        in_valid,
  input  logic        in_first,
  input  logic [11:0] in_i,
  input  logic [11:0] in_q,
  input  logic [13:0] sw_mag_min,

  output logic        mag_valid,
  output logic        mag_first,
  output logic [13:0] mag,

  output logic        u_valid,
  output logic        u_first,
  output logic [31:0] u,
  output logic        faded
);

  logic [15:0] phase;

  lin_cordic u_cordic (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (in_valid),
    .in_first  (in_first),
    .in_i      (in_i),
    .in_q      (in_q),
    .out_valid (mag_valid),
    .out_first (mag_first),
    .phase     (phase),
    .mag       (mag)
  );

  // FADE COMPARE

  // Sample 0 compares against the snapshot itself; the copy taken with it
  // keeps the threshold if a short sweep reloads the snapshot meanwhile.
  logic [13:0] mag_min;
  logic [13:0] threshold;
  logic        fade;
  logic        min_clk;

  lin_clock_gate u_min_gate (
    .clk     (clk),
    .en      (mag_valid & mag_first),
    .test_en (scan_en),
    .gclk    (min_clk)
  );

  always_ff @(posedge min_clk or negedge rst_n) begin
    if (!rst_n) begin
      mag_min <= '0;
    end else begin
      mag_min <= sw_mag_min;
    end
  end

  assign threshold = mag_first ? sw_mag_min : mag_min;
  assign fade = mag < threshold;

  // UNWRAP

  lin_unwrap #(
    .SHORT (SHORT)
  ) u_unwrap (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .in_valid (mag_valid),
    .in_first (mag_first),
    .phase    (phase),
    .faded_in (fade),
    .u_valid  (u_valid),
    .u_first  (u_first),
    .u        (u),
    .faded    (faded)
  );

endmodule
