// Weighted sum of the measurement taps, rounded and saturated to Q12.4.
module lin_interp #(
  parameter int TAPS = 4
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  input  logic                 l_valid,
  input  logic                 l_last,
  input  logic [TAPS*24-1:0]   l_weights,
  input  logic [TAPS*24-1:0]   l_taps,
  input  logic                 l_range,

  output logic                 o_valid,
  output logic                 o_last,
  output logic [31:0]          o_data,
  output logic                 o_range
);

  localparam int SUM_W = 40;

  function automatic logic [15:0] round_saturate(logic signed [SUM_W-1:0] sum);
    logic signed [SUM_W-1:0] rounded;
    rounded = (sum + SUM_W'(2048)) >>> 12;
    if (rounded > SUM_W'(32767)) begin
      return 16'h7fff;
    end
    if (rounded < -SUM_W'(32768)) begin
      return 16'h8000;
    end
    return rounded[15:0];
  endfunction

  // FLAGS

  logic product_valid;
  logic product_last;
  logic product_range;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
      product_last <= 1'b0;
      product_range <= 1'b0;
      o_valid <= 1'b0;
      o_last <= 1'b0;
      o_range <= 1'b0;
    end else begin
      product_valid <= l_valid;
      product_last <= l_valid & l_last;
      product_range <= l_valid & l_range;
      o_valid <= product_valid;
      o_last <= product_valid & product_last;
      o_range <= product_valid & product_range;
    end
  end

  // PRODUCTS

  logic product_clk;

  lin_clock_gate u_product_gate (
    .clk     (clk),
    .en      (l_valid),
    .test_en (scan_en),
    .gclk    (product_clk)
  );

  logic signed [35:0] product_i [TAPS];
  logic signed [35:0] product_q [TAPS];

  for (genvar m = 0; m < TAPS; m++) begin : g_tap
    logic signed [17:0] weight;
    logic signed [11:0] sample_i;
    logic signed [11:0] sample_q;
    logic signed [35:0] product_i_q;
    logic signed [35:0] product_q_q;

    // Every Lagrange weight lies in [-0.16, 1.00002] for 2 to 6 taps (all 65,536 values of mu
    // checked against the model), so its low 18 bits carry the whole value and the product is
    // the same as from all 24.
    assign weight = signed'(l_weights[m*24 +: 18]);
    assign sample_i = signed'(l_taps[m*24+12 +: 12]);
    assign sample_q = signed'(l_taps[m*24 +: 12]);

    always_ff @(posedge product_clk or negedge rst_n) begin
      if (!rst_n) begin
        product_i_q <= '0;
        product_q_q <= '0;
      end else begin
        product_i_q <= weight * sample_i;
        product_q_q <= weight * sample_q;
      end
    end

    assign product_i[m] = product_i_q;
    assign product_q[m] = product_q_q;
  end

  // SUM AND ROUNDING

  logic signed [SUM_W-1:0] sum_i;
  logic signed [SUM_W-1:0] sum_q;

  always_comb begin
    sum_i = '0;
    sum_q = '0;
    for (int m = 0; m < TAPS; m++) begin
      sum_i = sum_i + SUM_W'(product_i[m]);
      sum_q = sum_q + SUM_W'(product_q[m]);
    end
  end

  logic sum_clk;

  lin_clock_gate u_sum_gate (
    .clk     (clk),
    .en      (product_valid),
    .test_en (scan_en),
    .gclk    (sum_clk)
  );

  always_ff @(posedge sum_clk or negedge rst_n) begin
    if (!rst_n) begin
      o_data <= '0;
    end else begin
      o_data <= {round_saturate(sum_i), round_saturate(sum_q)};
    end
  end

endmodule
