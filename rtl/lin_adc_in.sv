// Input register and sweep sample counter of the write side.
module lin_adc_in (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        adc_valid,
  input  logic        adc_sweep_start,
  input  logic [11:0] adc_ref_s_i,
  input  logic [11:0] adc_ref_s_q,
  input  logic [11:0] adc_ref_m_i,
  input  logic [11:0] adc_ref_m_q,
  input  logic [11:0] adc_ref_l_i,
  input  logic [11:0] adc_ref_l_q,
  input  logic [11:0] adc_meas_i,
  input  logic [11:0] adc_meas_q,

  input  logic        cfg_enable,
  input  logic [23:0] cfg_r_ms,
  input  logic [23:0] cfg_r_lm,
  input  logic [13:0] cfg_mag_min,

  output logic        s_valid,
  output logic        s_first,
  output logic        s_last,
  output logic [9:0]  s_index,
  output logic [11:0] s_ref_s_i,
  output logic [11:0] s_ref_s_q,
  output logic [11:0] s_ref_m_i,
  output logic [11:0] s_ref_m_q,
  output logic [11:0] s_ref_l_i,
  output logic [11:0] s_ref_l_q,
  output logic [11:0] s_meas_i,
  output logic [11:0] s_meas_q,

  output logic [23:0] sw_r_ms,
  output logic [23:0] sw_r_lm,
  output logic [13:0] sw_mag_min,

  output logic        ev_short_sweep,
  output logic        ev_extra_samples
);

  // SAMPLE ACCEPT

  logic running;    // sweep open, sample 1,023 not yet taken
  logic complete;   // sample 1,023 taken, no extra sample seen yet
  logic start;
  logic take_start;
  logic take_next;
  logic at_end;

  assign start = adc_valid & adc_sweep_start;
  assign take_start = start & cfg_enable;
  assign take_next = adc_valid & ~adc_sweep_start & running;
  assign at_end = (s_index == 10'd1022);

  // SWEEP STATE

  // A start with ENABLE low still closes a running sweep, so later samples
  // are dropped until an accepted start.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      complete <= 1'b0;
    end else if (start) begin
      running <= cfg_enable;
      complete <= 1'b0;
    end else if (take_next && at_end) begin
      running <= 1'b0;
      complete <= 1'b1;
    end else if (adc_valid) begin
      complete <= 1'b0;
    end
  end

  // SAMPLE TAGS

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s_index <= '0;
    end else if (take_start) begin
      s_index <= '0;
    end else if (take_next) begin
      s_index <= s_index + 10'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s_valid <= 1'b0;
      s_first <= 1'b0;
      s_last <= 1'b0;
    end else begin
      s_valid <= take_start | take_next;
      s_first <= take_start;
      s_last <= take_next & at_end;
    end
  end

  // EVENTS

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ev_short_sweep <= 1'b0;
      ev_extra_samples <= 1'b0;
    end else begin
      ev_short_sweep <= start & running;
      ev_extra_samples <= adc_valid & ~adc_sweep_start & complete;
    end
  end

  // SAMPLE REGISTER

  logic sample_clk;

  lin_clock_gate u_sample_gate (
    .clk     (clk),
    .en      (adc_valid),
    .test_en (scan_en),
    .gclk    (sample_clk)
  );

  always_ff @(posedge sample_clk or negedge rst_n) begin
    if (!rst_n) begin
      s_ref_s_i <= '0;
      s_ref_s_q <= '0;
      s_ref_m_i <= '0;
      s_ref_m_q <= '0;
      s_ref_l_i <= '0;
      s_ref_l_q <= '0;
      s_meas_i <= '0;
      s_meas_q <= '0;
    end else begin
      s_ref_s_i <= adc_ref_s_i;
      s_ref_s_q <= adc_ref_s_q;
      s_ref_m_i <= adc_ref_m_i;
      s_ref_m_q <= adc_ref_m_q;
      s_ref_l_i <= adc_ref_l_i;
      s_ref_l_q <= adc_ref_l_q;
      s_meas_i <= adc_meas_i;
      s_meas_q <= adc_meas_q;
    end
  end

  // SWEEP CONFIGURATION SNAPSHOT

  logic sweep_clk;

  lin_clock_gate u_sweep_gate (
    .clk     (clk),
    .en      (take_start),
    .test_en (scan_en),
    .gclk    (sweep_clk)
  );

  always_ff @(posedge sweep_clk or negedge rst_n) begin
    if (!rst_n) begin
      sw_r_ms <= '0;
      sw_r_lm <= '0;
      sw_mag_min <= '0;
    end else begin
      sw_r_ms <= cfg_r_ms;
      sw_r_lm <= cfg_r_lm;
      sw_mag_min <= cfg_mag_min;
    end
  end

endmodule
