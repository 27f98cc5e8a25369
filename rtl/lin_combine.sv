// Weighted fusion of the three arms into the phase axis word.
module lin_combine (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic        in_first,
  input  logic        in_bad,
  input  logic [31:0] r_l,
  input  logic [31:0] b_s,
  input  logic [31:0] c_m,
  input  logic [16:0] w_s,
  input  logic [16:0] w_m,
  output logic        out_valid,
  output logic        out_first,
  output logic        out_bad,
  output logic [31:0] phase
);

  localparam int STAGES = 3;

  // VALID AND FIRST
  logic [STAGES:1] valid;
  logic [STAGES:1] first;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= '0;
      first <= '0;
    end else begin
      valid <= {valid[STAGES-1:1], in_valid};
      first <= {first[STAGES-1:1], in_first};
    end
  end

  // STAGE CLOCKS
  logic [STAGES:1] stage_clk;
  logic [STAGES:1] stage_en;

  assign stage_en = {valid[STAGES-1:1], in_valid};

  for (genvar stage = 1; stage <= STAGES; stage++) begin : g_gate
    lin_clock_gate u_gate (
      .clk    (clk),
      .en     (stage_en[stage]),
      .test_en(scan_en),
      .gclk   (stage_clk[stage])
    );
  end

  // C1 ARM DIFFERENCES
  logic [31:0] d_s_1;
  logic [31:0] d_m_1;
  logic [31:0] r_l_1;
  logic [16:0] w_s_1;
  logic [16:0] w_m_1;
  logic        bad_1;

  always_ff @(posedge stage_clk[1] or negedge rst_n) begin
    if (!rst_n) begin
      d_s_1 <= '0;
      d_m_1 <= '0;
      r_l_1 <= '0;
      w_s_1 <= '0;
      w_m_1 <= '0;
      bad_1 <= 1'b0;
    end else begin
      d_s_1 <= b_s - r_l;
      d_m_1 <= c_m - r_l;
      r_l_1 <= r_l;
      w_s_1 <= w_s;
      w_m_1 <= w_m;
      bad_1 <= in_bad;
    end
  end

  // C2 WEIGHTED DIFFERENCES
  logic [31:0] f_s_product;
  logic [31:0] f_m_product;
  logic [31:0] f_s_2;
  logic [31:0] f_m_2;
  logic [31:0] r_l_2;
  logic        bad_2;

  lin_mul_trunc #(
    .A_W     (32),
    .B_W     (17),
    .K       (16),
    .OUT_W   (32),
    .A_SIGNED(1'b1)
  ) u_mul_f_s (
    .a     (d_s_1),
    .b     (w_s_1),
    .p     (f_s_product),
    .p_wide()
  );

  lin_mul_trunc #(
    .A_W     (32),
    .B_W     (17),
    .K       (16),
    .OUT_W   (32),
    .A_SIGNED(1'b1)
  ) u_mul_f_m (
    .a     (d_m_1),
    .b     (w_m_1),
    .p     (f_m_product),
    .p_wide()
  );

  always_ff @(posedge stage_clk[2] or negedge rst_n) begin
    if (!rst_n) begin
      f_s_2 <= '0;
      f_m_2 <= '0;
      r_l_2 <= '0;
      bad_2 <= 1'b0;
    end else begin
      f_s_2 <= f_s_product;
      f_m_2 <= f_m_product;
      r_l_2 <= r_l_1;
      bad_2 <= bad_1;
    end
  end

  // C3 AXIS WORD
  always_ff @(posedge stage_clk[3] or negedge rst_n) begin
    if (!rst_n) begin
      phase <= '0;
      out_bad <= 1'b0;
    end else begin
      phase <= r_l_2 + f_s_2 + f_m_2;
      out_bad <= bad_2;
    end
  end

  assign out_valid = valid[STAGES];
  assign out_first = first[STAGES];

endmodule
