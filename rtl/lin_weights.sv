// Normalized inverse-variance weights of the short and medium arms.
module lin_weights (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic        in_first,
  input  logic [13:0] mag_s,
  input  logic [13:0] mag_m,
  input  logic [13:0] mag_l,
  input  logic        fade_s,  // one cycle after the magnitudes
  input  logic        fade_m,
  input  logic        fade_l,
  input  logic [23:0] sw_r_ms,
  input  logic [23:0] sw_r_lm,
  output logic        out_valid,
  output logic        out_first,
  output logic        out_bad,
  output logic [16:0] w_s,
  output logic [16:0] w_m,
  output logic        ev_fade_s,
  output logic        ev_fade_m,
  output logic        ev_fade_l,
  output logic        ev_start_fade
);

  localparam int STAGES = 8;
  localparam int SUM_W = 45;
  localparam logic [19:0] RATIO_MAX = 20'hF_FFFF;

  // Reciprocal seeds at the middle of each interval, round(2^23 / (128 + j + 0.5)) = round(2^24 / (257 + 2j)).
  function automatic logic [128*16-1:0] seed_table();
    logic [128*16-1:0] table_bits;
    int divisor;
    for (int j = 0; j < 128; j++) begin
      divisor = 257 + 2 * j;
      table_bits[j*16 +: 16] = 16'(((1 << 25) + divisor) / (2 * divisor));
    end
    return table_bits;
  endfunction

  localparam logic [128*16-1:0] SEED = seed_table();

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

  // SWEEP RATIO PRODUCT
  // Recomputed every cycle from the snapshot, which is stable long before the first sample of its sweep
  // arrives, so that sample can use it directly. The clipped ratios and the product take a register
  // each, two cycles of the ten between the snapshot (E1) and W1 (E11).
  logic [19:0] ms_clipped;
  logic [19:0] lm_clipped;
  logic [19:0] ms_clipped_q;
  logic [19:0] lm_clipped_q;
  logic [23:0] ab_product;
  logic [23:0] ab_snapshot;

  assign ms_clipped = (sw_r_ms > 24'(RATIO_MAX)) ? RATIO_MAX : sw_r_ms[19:0];
  assign lm_clipped = (sw_r_lm > 24'(RATIO_MAX)) ? RATIO_MAX : sw_r_lm[19:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ms_clipped_q <= '0;
      lm_clipped_q <= '0;
    end else begin
      ms_clipped_q <= ms_clipped;
      lm_clipped_q <= lm_clipped;
    end
  end

  lin_mul_trunc #(
    .A_W  (20),
    .B_W  (20),
    .K    (16),
    .OUT_W(24)
  ) u_mul_ab (
    .a     (ms_clipped_q),
    .b     (lm_clipped_q),
    .p     (ab_product),
    .p_wide()
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ab_snapshot <= '0;
    end else begin
      ab_snapshot <= ab_product;
    end
  end

  // W1 DELAY FACTORS
  logic [19:0] ratio_ms;
  logic [23:0] ratio_ab;
  logic [19:0] ms_used;
  logic [23:0] ab_used;
  logic [21:0] e_m_product;
  logic [25:0] e_l_product;
  logic [13:0] mag_s_1;
  logic [21:0] e_m_1;
  logic [25:0] e_l_1;

  assign ms_used = in_first ? ms_clipped_q : ratio_ms;
  assign ab_used = in_first ? ab_snapshot : ratio_ab;

  lin_mul_trunc #(
    .A_W  (14),
    .B_W  (20),
    .K    (12),
    .OUT_W(22)
  ) u_mul_e_m (
    .a     (mag_m),
    .b     (ms_used),
    .p     (e_m_product),
    .p_wide()
  );

  lin_mul_trunc #(
    .A_W  (14),
    .B_W  (24),
    .K    (12),
    .OUT_W(26)
  ) u_mul_e_l (
    .a     (mag_l),
    .b     (ab_used),
    .p     (e_l_product),
    .p_wide()
  );

  always_ff @(posedge stage_clk[1] or negedge rst_n) begin
    if (!rst_n) begin
      ratio_ms <= '0;
      ratio_ab <= '0;
      mag_s_1 <= '0;
      e_m_1 <= '0;
      e_l_1 <= '0;
    end else begin
      if (in_first) begin
        ratio_ms <= ms_clipped_q;
        ratio_ab <= ab_snapshot;
      end
      mag_s_1 <= mag_s;
      e_m_1 <= e_m_product;
      e_l_1 <= e_l_product;
    end
  end

  // W2 SQUARES
  logic [27:0] v_s_square;
  logic [35:0] v_m_square;
  logic [43:0] v_l_square;
  logic [27:0] v_s_2;
  logic [35:0] v_m_2;
  logic [43:0] v_l_2;
  logic        bad_2;

  assign v_s_square = 28'(mag_s_1) * 28'(mag_s_1);

  lin_mul_trunc #(
    .A_W  (22),
    .B_W  (22),
    .K    (8),
    .OUT_W(36)
  ) u_mul_v_m (
    .a     (e_m_1),
    .b     (e_m_1),
    .p     (v_m_square),
    .p_wide()
  );

  lin_mul_trunc #(
    .A_W  (26),
    .B_W  (26),
    .K    (8),
    .OUT_W(44)
  ) u_mul_v_l (
    .a     (e_l_1),
    .b     (e_l_1),
    .p     (v_l_square),
    .p_wide()
  );

  always_ff @(posedge stage_clk[2] or negedge rst_n) begin
    if (!rst_n) begin
      v_s_2 <= '0;
      v_m_2 <= '0;
      v_l_2 <= '0;
      bad_2 <= 1'b0;
    end else begin
      v_s_2 <= fade_s ? '0 : v_s_square;
      v_m_2 <= fade_m ? '0 : v_m_square;
      v_l_2 <= fade_l ? '0 : v_l_square;
      bad_2 <= first[1] && (fade_s || fade_m || fade_l);
    end
  end

  // FADE EVENTS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ev_fade_s <= 1'b0;
      ev_fade_m <= 1'b0;
      ev_fade_l <= 1'b0;
      ev_start_fade <= 1'b0;
    end else begin
      ev_fade_s <= valid[1] && !first[1] && fade_s;
      ev_fade_m <= valid[1] && !first[1] && fade_m;
      ev_fade_l <= valid[1] && !first[1] && fade_l;
      ev_start_fade <= valid[1] && first[1] && (fade_s || fade_m || fade_l);
    end
  end

  // W3 SUM
  logic [SUM_W-1:0] sum_3;
  logic [27:0]      v_s_3;
  logic [35:0]      v_m_3;
  logic             bad_3;

  always_ff @(posedge stage_clk[3] or negedge rst_n) begin
    if (!rst_n) begin
      sum_3 <= '0;
      v_s_3 <= '0;
      v_m_3 <= '0;
      bad_3 <= 1'b0;
    end else begin
      sum_3 <= SUM_W'(v_s_2) + SUM_W'(v_m_2) + SUM_W'(v_l_2);
      v_s_3 <= v_s_2;
      v_m_3 <= v_m_2;
      bad_3 <= bad_2;
    end
  end

  // W4 NORMALIZE
  // Shifting in steps of 32, 16, 8, 4, 2 and 1 counts the leading zeros and normalizes in one pass. Both
  // parts are at most the sum, so they take the same shifts without overflow. A zero sum ends at zero
  // whatever the shift.
  logic [SUM_W-1:0] sum_step  [7];
  logic [SUM_W-1:0] part_s_step [7];
  logic [SUM_W-1:0] part_m_step [7];

  assign sum_step[0] = sum_3;
  assign part_s_step[0] = SUM_W'(v_s_3);
  assign part_m_step[0] = SUM_W'(v_m_3);

  for (genvar step = 0; step < 6; step++) begin : g_normalize
    localparam int SHIFT = 32 >> step;
    logic empty;
    assign empty = (sum_step[step][SUM_W-1 -: SHIFT] == '0);
    assign sum_step[step+1] = empty ? sum_step[step] << SHIFT : sum_step[step];
    assign part_s_step[step+1] = empty ? part_s_step[step] << SHIFT : part_s_step[step];
    assign part_m_step[step+1] = empty ? part_m_step[step] << SHIFT : part_m_step[step];
  end

  logic [15:0] x_4;
  logic [15:0] y0_4;
  logic [17:0] n_s_4;
  logic [17:0] n_m_4;
  logic        bad_4;

  always_ff @(posedge stage_clk[4] or negedge rst_n) begin
    if (!rst_n) begin
      x_4 <= '0;
      y0_4 <= '0;
      n_s_4 <= '0;
      n_m_4 <= '0;
      bad_4 <= 1'b0;
    end else begin
      x_4 <= sum_step[6][SUM_W-1 -: 16];
      y0_4 <= SEED[sum_step[6][SUM_W-2 -: 7]*16 +: 16];
      n_s_4 <= part_s_step[6][SUM_W-1 -: 18];
      n_m_4 <= part_m_step[6][SUM_W-1 -: 18];
      bad_4 <= bad_3;
    end
  end

  // W5 SEED PRODUCT
  // The seed is looked up at the end of W4, where the shifter leaves time, because the table in front of
  // the product would not fit in one cycle.
  logic [17:0] t0_product;
  logic [15:0] y0_5;
  logic [17:0] t0_5;
  logic [17:0] n_s_5;
  logic [17:0] n_m_5;
  logic        bad_5;

  lin_mul_trunc #(
    .A_W  (16),
    .B_W  (16),
    .K    (14),
    .OUT_W(18)
  ) u_mul_t0 (
    .a     (x_4),
    .b     (y0_4),
    .p     (t0_product),
    .p_wide()
  );

  always_ff @(posedge stage_clk[5] or negedge rst_n) begin
    if (!rst_n) begin
      y0_5 <= '0;
      t0_5 <= '0;
      n_s_5 <= '0;
      n_m_5 <= '0;
      bad_5 <= 1'b0;
    end else begin
      y0_5 <= y0_4;
      t0_5 <= t0_product;
      n_s_5 <= n_s_4;
      n_m_5 <= n_m_4;
      bad_5 <= bad_4;
    end
  end

  // W6 NEWTON STEP
  logic [17:0] t1;
  logic [15:0] y1_product;
  logic [15:0] y1_6;
  logic [17:0] n_s_6;
  logic [17:0] n_m_6;
  logic        bad_6;

  assign t1 = 18'd0 - t0_5;

  lin_mul_trunc #(
    .A_W  (16),
    .B_W  (18),
    .K    (17),
    .OUT_W(16)
  ) u_mul_y1 (
    .a     (y0_5),
    .b     (t1),
    .p     (y1_product),
    .p_wide()
  );

  always_ff @(posedge stage_clk[6] or negedge rst_n) begin
    if (!rst_n) begin
      y1_6 <= '0;
      n_s_6 <= '0;
      n_m_6 <= '0;
      bad_6 <= 1'b0;
    end else begin
      y1_6 <= y1_product;
      n_s_6 <= n_s_5;
      n_m_6 <= n_m_5;
      bad_6 <= bad_5;
    end
  end

  // W7 WEIGHTS
  // A zero sum leaves both parts at zero, and the correction stays below one output unit, so both weights
  // are zero then with no extra logic.
  logic [16:0] w_s_product;
  logic [16:0] w_m_product;
  logic [16:0] w_s_7;
  logic [16:0] w_m_7;
  logic        bad_7;

  lin_mul_trunc #(
    .A_W  (18),
    .B_W  (16),
    .K    (17),
    .OUT_W(17)
  ) u_mul_w_s (
    .a     (n_s_6),
    .b     (y1_6),
    .p     (w_s_product),
    .p_wide()
  );

  lin_mul_trunc #(
    .A_W  (18),
    .B_W  (16),
    .K    (17),
    .OUT_W(17)
  ) u_mul_w_m (
    .a     (n_m_6),
    .b     (y1_6),
    .p     (w_m_product),
    .p_wide()
  );

  always_ff @(posedge stage_clk[7] or negedge rst_n) begin
    if (!rst_n) begin
      w_s_7 <= '0;
      w_m_7 <= '0;
      bad_7 <= 1'b0;
    end else begin
      w_s_7 <= w_s_product;
      w_m_7 <= w_m_product;
      bad_7 <= bad_6;
    end
  end

  // W8 OUTPUT REGISTER
  always_ff @(posedge stage_clk[8] or negedge rst_n) begin
    if (!rst_n) begin
      w_s <= '0;
      w_m <= '0;
      out_bad <= 1'b0;
    end else begin
      w_s <= w_s_7;
      w_m <= w_m_7;
      out_bad <= bad_7;
    end
  end

  assign out_valid = valid[STAGES];
  assign out_first = first[STAGES];

endmodule
