// Cycle resolution of the medium and long arms from the shorter arms.
module lin_resolve (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic        in_first,
  input  logic [31:0] u_s,
  input  logic [31:0] u_m,
  input  logic [31:0] u_l,
  input  logic        fade_m,
  input  logic [23:0] sw_r_ms,
  input  logic [23:0] sw_r_lm,
  output logic        out_valid,
  output logic        out_first,
  output logic [31:0] r_l,
  output logic [31:0] b_s,
  output logic [31:0] c_m,
  output logic        ev_axis_range
);

  localparam int STAGES = 7;
  localparam logic [31:0] HALF_TURN = 32'h0000_8000;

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

  // R1 SHORT ARM IN MEDIUM TURNS
  // The first sample of a sweep takes the snapshot directly and loads the copy that the rest of the sweep uses.
  logic [23:0] ratio_ms;
  logic [23:0] ms_used;
  logic [31:0] a_s_product;
  logic [40:0] a_s_wide;
  logic [31:0] a_s_1;
  logic [8:0]  a_s_high_1;
  logic [31:0] u_m_1;
  logic [31:0] u_l_1;
  logic        fade_m_1;

  assign ms_used = in_first ? sw_r_ms : ratio_ms;

  lin_mul_trunc #(
    .A_W     (32),
    .B_W     (24),
    .K       (16),
    .OUT_W   (32),
    .A_SIGNED(1'b1)
  ) u_mul_a_s (
    .a     (u_s),
    .b     (ms_used),
    .p     (a_s_product),
    .p_wide(a_s_wide)
  );

  always_ff @(posedge stage_clk[1] or negedge rst_n) begin
    if (!rst_n) begin
      ratio_ms <= '0;
      a_s_1 <= '0;
      a_s_high_1 <= '0;
      u_m_1 <= '0;
      u_l_1 <= '0;
      fade_m_1 <= 1'b0;
    end else begin
      if (in_first) begin
        ratio_ms <= sw_r_ms;
      end
      a_s_1 <= a_s_product;
      a_s_high_1 <= a_s_wide[40:32];
      u_m_1 <= u_m;
      u_l_1 <= u_l;
      fade_m_1 <= fade_m;
    end
  end

  // R2 MEDIUM CYCLE COUNT
  // The long ratio copy is loaded here, one stage ahead of its use, to keep a select out of the R3 products.
  // Only bits 31:16 of the rounded difference survive the 32-bit wrap, so the count is added as a 16-bit field.
  logic [31:0] medium_error;
  logic [23:0] ratio_lm;
  logic [31:0] r_m_2;
  logic [31:0] a_s_2;
  logic        a_s_range_2;
  logic [31:0] u_l_2;
  logic        fade_m_2;

  assign medium_error = a_s_1 - u_m_1 + HALF_TURN;

  always_ff @(posedge stage_clk[2] or negedge rst_n) begin
    if (!rst_n) begin
      ratio_lm <= '0;
      r_m_2 <= '0;
      a_s_2 <= '0;
      a_s_range_2 <= 1'b0;
      u_l_2 <= '0;
      fade_m_2 <= 1'b0;
    end else begin
      if (first[1]) begin
        ratio_lm <= sw_r_lm;
      end
      r_m_2 <= {u_m_1[31:16] + medium_error[31:16], u_m_1[15:0]};
      a_s_2 <= a_s_1;
      a_s_range_2 <= !((&{a_s_high_1, a_s_1[31:30]}) || !(|{a_s_high_1, a_s_1[31:30]}));
      u_l_2 <= u_l_1;
      fade_m_2 <= fade_m_1;
    end
  end

  // R3 SHORT AND MEDIUM ARMS IN LONG TURNS
  logic [31:0] b_s_product;
  logic [40:0] b_s_wide;
  logic [31:0] c_m_product;
  logic [31:0] b_s_3;
  logic [8:0]  b_s_high_3;
  logic [31:0] c_m_3;
  logic        a_s_range_3;
  logic [31:0] u_l_3;
  logic        fade_m_3;

  lin_mul_trunc #(
    .A_W     (32),
    .B_W     (24),
    .K       (16),
    .OUT_W   (32),
    .A_SIGNED(1'b1)
  ) u_mul_b_s (
    .a     (a_s_2),
    .b     (ratio_lm),
    .p     (b_s_product),
    .p_wide(b_s_wide)
  );

  lin_mul_trunc #(
    .A_W     (32),
    .B_W     (24),
    .K       (16),
    .OUT_W   (32),
    .A_SIGNED(1'b1)
  ) u_mul_c_m (
    .a     (r_m_2),
    .b     (ratio_lm),
    .p     (c_m_product),
    .p_wide()
  );

  always_ff @(posedge stage_clk[3] or negedge rst_n) begin
    if (!rst_n) begin
      b_s_3 <= '0;
      b_s_high_3 <= '0;
      c_m_3 <= '0;
      a_s_range_3 <= 1'b0;
      u_l_3 <= '0;
      fade_m_3 <= 1'b0;
    end else begin
      b_s_3 <= b_s_product;
      b_s_high_3 <= b_s_wide[40:32];
      c_m_3 <= c_m_product;
      a_s_range_3 <= a_s_range_2;
      u_l_3 <= u_l_2;
      fade_m_3 <= fade_m_2;
    end
  end

  // R4 LONG CYCLE COUNT
  // A faded medium sample must not place the long arm, so the short-arm estimate is used then.
  logic [31:0] long_estimate;
  logic [31:0] long_error;
  logic        b_s_range;
  logic [31:0] r_l_4;
  logic [31:0] b_s_4;
  logic [31:0] c_m_4;

  assign long_estimate = fade_m_3 ? b_s_3 : c_m_3;
  assign long_error = long_estimate - u_l_3 + HALF_TURN;
  assign b_s_range = !((&{b_s_high_3, b_s_3[31:30]}) || !(|{b_s_high_3, b_s_3[31:30]}));

  always_ff @(posedge stage_clk[4] or negedge rst_n) begin
    if (!rst_n) begin
      r_l_4 <= '0;
      b_s_4 <= '0;
      c_m_4 <= '0;
    end else begin
      r_l_4 <= {u_l_3[31:16] + long_error[31:16], u_l_3[15:0]};
      b_s_4 <= b_s_3;
      c_m_4 <= c_m_3;
    end
  end

  // AXIS RANGE EVENT
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ev_axis_range <= 1'b0;
    end else begin
      ev_axis_range <= valid[3] && (a_s_range_3 || b_s_range);
    end
  end

  // DELAY TO THE COMBINER
  logic [95:0] delay_5;
  logic [95:0] delay_6;
  logic [95:0] delay_7;

  always_ff @(posedge stage_clk[5] or negedge rst_n) begin
    if (!rst_n) begin
      delay_5 <= '0;
    end else begin
      delay_5 <= {r_l_4, b_s_4, c_m_4};
    end
  end

  always_ff @(posedge stage_clk[6] or negedge rst_n) begin
    if (!rst_n) begin
      delay_6 <= '0;
    end else begin
      delay_6 <= delay_5;
    end
  end

  always_ff @(posedge stage_clk[7] or negedge rst_n) begin
    if (!rst_n) begin
      delay_7 <= '0;
    end else begin
      delay_7 <= delay_6;
    end
  end

  // OUTPUTS
  assign out_valid = valid[STAGES];
  assign out_first = first[STAGES];
  assign r_l = delay_7[95:64];
  assign b_s = delay_7[63:32];
  assign c_m = delay_7[31:0];

endmodule
