// Mapusa-LIN sweep linearizer top level.
module mapusa_lin #(
  parameter int TAPS = 2
) (
  input  logic        clk,
  input  logic        rst_n,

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

  output logic        fft_valid,
  output logic        fft_last,
  output logic [31:0] fft_data,
  input  logic        fft_ready,

  output logic        s_axi_aclk,
  input  logic        s_axi_aresetn,
  input  logic [7:0]  s_axi_awaddr,
  input  logic [2:0]  s_axi_awprot,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  input  logic [7:0]  s_axi_araddr,
  input  logic [2:0]  s_axi_arprot,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic        irq,

  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // CLOCKS AND RESETS

  logic div_run;
  logic core_rst_n;
  logic clk_axi;
  logic axi_rst_n;
  logic axi_sync_rst_n;

  lin_reset_seq u_reset_seq (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .div_run    (div_run),
    .core_rst_n (core_rst_n)
  );

  lin_clock_divider u_clock_divider (
    .clk       (clk),
    .run       (div_run),
    .test_mode (test_mode),
    .clk_axi   (clk_axi)
  );

  lin_reset_sync u_axi_reset_sync (
    .clk        (clk_axi),
    .rst_n      (s_axi_aresetn),
    .test_mode  (test_mode),
    .rst_sync_n (axi_rst_n)
  );

  // A copy that asserts at a clk_axi edge as well, for the registers that the
  // core or the write path reads. It follows axi_rst_n, so it releases two
  // edges after it, never before.
  lin_reset_sync #(
    .ASYNC_ASSERT (1'b0)
  ) u_axi_sync_reset_sync (
    .clk        (clk_axi),
    .rst_n      (axi_rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (axi_sync_rst_n)
  );

  assign s_axi_aclk = clk_axi;

  // Scan chains are stitched in the layout.
  assign scan_out = 8'd0;

  // REGISTERS

  logic        cfg_enable;
  logic [23:0] cfg_r_ms;
  logic [23:0] cfg_r_lm;
  logic [13:0] cfg_mag_min;
  logic [31:0] cfg_grid_offset;
  logic [31:0] cfg_grid_step;
  logic [10:0] cfg_out_len;
  logic [8:0]  status;
  logic [31:0] frame_count;
  logic [15:0] cnt_short_sweep;
  logic [15:0] cnt_overrun;
  logic [15:0] cnt_start_fade;
  logic [15:0] cnt_extra;
  logic        clr_status_req;
  logic [8:0]  clr_status_bits;
  logic        clr_discards_req;
  logic        clr_faults_req;

  lin_axi_regs u_axi_regs (
    .clk_axi          (clk_axi),
    .axi_rst_n        (axi_rst_n),
    .axi_sync_rst_n   (axi_sync_rst_n),
    .scan_en          (scan_en),
    .s_axi_awaddr     (s_axi_awaddr),
    .s_axi_awprot     (s_axi_awprot),
    .s_axi_awvalid    (s_axi_awvalid),
    .s_axi_awready    (s_axi_awready),
    .s_axi_wdata      (s_axi_wdata),
    .s_axi_wstrb      (s_axi_wstrb),
    .s_axi_wvalid     (s_axi_wvalid),
    .s_axi_wready     (s_axi_wready),
    .s_axi_bresp      (s_axi_bresp),
    .s_axi_bvalid     (s_axi_bvalid),
    .s_axi_bready     (s_axi_bready),
    .s_axi_araddr     (s_axi_araddr),
    .s_axi_arprot     (s_axi_arprot),
    .s_axi_arvalid    (s_axi_arvalid),
    .s_axi_arready    (s_axi_arready),
    .s_axi_rdata      (s_axi_rdata),
    .s_axi_rresp      (s_axi_rresp),
    .s_axi_rvalid     (s_axi_rvalid),
    .s_axi_rready     (s_axi_rready),
    .irq              (irq),
    .cfg_enable       (cfg_enable),
    .cfg_r_ms         (cfg_r_ms),
    .cfg_r_lm         (cfg_r_lm),
    .cfg_mag_min      (cfg_mag_min),
    .cfg_grid_offset  (cfg_grid_offset),
    .cfg_grid_step    (cfg_grid_step),
    .cfg_out_len      (cfg_out_len),
    .status           (status),
    .frame_count      (frame_count),
    .cnt_short_sweep  (cnt_short_sweep),
    .cnt_overrun      (cnt_overrun),
    .cnt_start_fade   (cnt_start_fade),
    .cnt_extra        (cnt_extra),
    .clr_status_req   (clr_status_req),
    .clr_status_bits  (clr_status_bits),
    .clr_discards_req (clr_discards_req),
    .clr_faults_req   (clr_faults_req)
  );

  // STATUS

  logic ev_fade_s;
  logic ev_fade_m;
  logic ev_fade_l;
  logic ev_start_fade;
  logic ev_short_sweep;
  logic ev_extra_samples;
  logic ev_overrun;
  logic ev_axis_range;
  logic ev_grid_range;
  logic ev_frame_start;

  lin_status u_status (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .ev_fade_s        (ev_fade_s),
    .ev_fade_m        (ev_fade_m),
    .ev_fade_l        (ev_fade_l),
    .ev_start_fade    (ev_start_fade),
    .ev_short_sweep   (ev_short_sweep),
    .ev_extra_samples (ev_extra_samples),
    .ev_overrun       (ev_overrun),
    .ev_axis_range    (ev_axis_range),
    .ev_grid_range    (ev_grid_range),
    .ev_frame_start   (ev_frame_start),
    .clr_status_req   (clr_status_req),
    .clr_status_bits  (clr_status_bits),
    .clr_discards_req (clr_discards_req),
    .clr_faults_req   (clr_faults_req),
    .status           (status),
    .frame_count      (frame_count),
    .cnt_short_sweep  (cnt_short_sweep),
    .cnt_overrun      (cnt_overrun),
    .cnt_start_fade   (cnt_start_fade),
    .cnt_extra        (cnt_extra)
  );

  // INPUT REGISTER (E1)

  logic        s_valid;
  logic        s_first;
  logic        s_last;
  logic [9:0]  s_index;
  logic [11:0] s_ref_s_i;
  logic [11:0] s_ref_s_q;
  logic [11:0] s_ref_m_i;
  logic [11:0] s_ref_m_q;
  logic [11:0] s_ref_l_i;
  logic [11:0] s_ref_l_q;
  logic [11:0] s_meas_i;
  logic [11:0] s_meas_q;
  logic [23:0] sw_r_ms;
  logic [23:0] sw_r_lm;
  logic [13:0] sw_mag_min;

  lin_adc_in u_adc_in (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .adc_valid        (adc_valid),
    .adc_sweep_start  (adc_sweep_start),
    .adc_ref_s_i      (adc_ref_s_i),
    .adc_ref_s_q      (adc_ref_s_q),
    .adc_ref_m_i      (adc_ref_m_i),
    .adc_ref_m_q      (adc_ref_m_q),
    .adc_ref_l_i      (adc_ref_l_i),
    .adc_ref_l_q      (adc_ref_l_q),
    .adc_meas_i       (adc_meas_i),
    .adc_meas_q       (adc_meas_q),
    .cfg_enable       (cfg_enable),
    .cfg_r_ms         (cfg_r_ms),
    .cfg_r_lm         (cfg_r_lm),
    .cfg_mag_min      (cfg_mag_min),
    .s_valid          (s_valid),
    .s_first          (s_first),
    .s_last           (s_last),
    .s_index          (s_index),
    .s_ref_s_i        (s_ref_s_i),
    .s_ref_s_q        (s_ref_s_q),
    .s_ref_m_i        (s_ref_m_i),
    .s_ref_m_q        (s_ref_m_q),
    .s_ref_l_i        (s_ref_l_i),
    .s_ref_l_q        (s_ref_l_q),
    .s_meas_i         (s_meas_i),
    .s_meas_q         (s_meas_q),
    .sw_r_ms          (sw_r_ms),
    .sw_r_lm          (sw_r_lm),
    .sw_mag_min       (sw_mag_min),
    .ev_short_sweep   (ev_short_sweep),
    .ev_extra_samples (ev_extra_samples)
  );

  // ARMS (E2 TO E11)

  logic        mag_valid;
  logic        mag_first;
  logic [13:0] mag_s;
  logic [13:0] mag_m;
  logic [13:0] mag_l;
  logic        u_valid;
  logic        u_first;
  logic [31:0] u_s;
  logic [31:0] u_m;
  logic [31:0] u_l;
  logic        fade_s;
  logic        fade_m;
  logic        fade_l;

  // The three arms run in step, so the short arm's tags stand for all three.
  lin_arm #(
    .SHORT (1'b1)
  ) u_arm_s (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .in_valid   (s_valid),
    .in_first   (s_first),
    .in_i       (s_ref_s_i),
    .in_q       (s_ref_s_q),
    .sw_mag_min (sw_mag_min),
    .mag_valid  (mag_valid),
    .mag_first  (mag_first),
    .mag        (mag_s),
    .u_valid    (u_valid),
    .u_first    (u_first),
    .u          (u_s),
    .faded      (fade_s)
  );

  lin_arm #(
    .SHORT (1'b0)
  ) u_arm_m (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .in_valid   (s_valid),
    .in_first   (s_first),
    .in_i       (s_ref_m_i),
    .in_q       (s_ref_m_q),
    .sw_mag_min (sw_mag_min),
    .mag_valid  (),
    .mag_first  (),
    .mag        (mag_m),
    .u_valid    (),
    .u_first    (),
    .u          (u_m),
    .faded      (fade_m)
  );

  lin_arm #(
    .SHORT (1'b0)
  ) u_arm_l (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .in_valid   (s_valid),
    .in_first   (s_first),
    .in_i       (s_ref_l_i),
    .in_q       (s_ref_l_q),
    .sw_mag_min (sw_mag_min),
    .mag_valid  (),
    .mag_first  (),
    .mag        (mag_l),
    .u_valid    (),
    .u_first    (),
    .u          (u_l),
    .faded      (fade_l)
  );

  // RESOLUTION AND WEIGHTS (E12 TO E18)

  logic        resolve_valid;
  logic        resolve_first;
  logic [31:0] r_l;
  logic [31:0] b_s;
  logic [31:0] c_m;

  lin_resolve u_resolve (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .in_valid      (u_valid),
    .in_first      (u_first),
    .u_s           (u_s),
    .u_m           (u_m),
    .u_l           (u_l),
    .fade_m        (fade_m),
    .sw_r_ms       (sw_r_ms),
    .sw_r_lm       (sw_r_lm),
    .out_valid     (resolve_valid),
    .out_first     (resolve_first),
    .r_l           (r_l),
    .b_s           (b_s),
    .c_m           (c_m),
    .ev_axis_range (ev_axis_range)
  );

  logic        weights_bad;
  logic [16:0] w_s;
  logic [16:0] w_m;

  lin_weights u_weights (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .in_valid      (mag_valid),
    .in_first      (mag_first),
    .mag_s         (mag_s),
    .mag_m         (mag_m),
    .mag_l         (mag_l),
    .fade_s        (fade_s),
    .fade_m        (fade_m),
    .fade_l        (fade_l),
    .sw_r_ms       (sw_r_ms),
    .sw_r_lm       (sw_r_lm),
    .out_valid     (),
    .out_first     (),
    .out_bad       (weights_bad),
    .w_s           (w_s),
    .w_m           (w_m),
    .ev_fade_s     (ev_fade_s),
    .ev_fade_m     (ev_fade_m),
    .ev_fade_l     (ev_fade_l),
    .ev_start_fade (ev_start_fade)
  );

  // COMBINER (E19 TO E21)

  logic        combine_bad;
  logic [31:0] phase_word;

  lin_combine u_combine (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .in_valid  (resolve_valid),
    .in_first  (resolve_first),
    .in_bad    (weights_bad),
    .r_l       (r_l),
    .b_s       (b_s),
    .c_m       (c_m),
    .w_s       (w_s),
    .w_m       (w_m),
    .out_valid (),
    .out_first (),
    .out_bad   (combine_bad),
    .phase     (phase_word)
  );

  // MEASUREMENT DELAY (E2 TO E21)

  logic        meas_valid;
  logic        meas_first;
  logic        meas_last;
  logic [9:0]  meas_index;
  logic [31:0] meas_word;

  lin_meas_delay u_meas_delay (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .in_valid  (s_valid),
    .in_first  (s_first),
    .in_last   (s_last),
    .in_index  (s_index),
    .in_i      (s_meas_i),
    .in_q      (s_meas_q),
    .out_valid (meas_valid),
    .out_first (meas_first),
    .out_last  (meas_last),
    .out_index (meas_index),
    .out_word  (meas_word)
  );

  // BUFFER (E22 AND E23)

  logic        frame_start_req;
  logic        frame_start_ack;
  logic        frame_release;
  logic        rd_en;
  logic [8:0]  rd_addr;
  logic [31:0] rd_phase_even;
  logic [31:0] rd_phase_odd;
  logic [31:0] rd_meas_even;
  logic [31:0] rd_meas_odd;

  lin_buffer u_buffer (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .wr_valid        (meas_valid),
    .wr_first        (meas_first),
    .wr_last         (meas_last),
    .wr_bad          (combine_bad),
    .wr_index        (meas_index),
    .wr_phase        (phase_word),
    .wr_meas         (meas_word),
    .frame_start_req (frame_start_req),
    .frame_start_ack (frame_start_ack),
    .frame_release   (frame_release),
    .rd_en           (rd_en),
    .rd_addr         (rd_addr),
    .rd_phase_even   (rd_phase_even),
    .rd_phase_odd    (rd_phase_odd),
    .rd_meas_even    (rd_meas_even),
    .rd_meas_odd     (rd_meas_odd),
    .ev_overrun      (ev_overrun),
    .ev_frame_start  (ev_frame_start)
  );

  // RESAMPLER

  logic stream_valid;

  lin_resampler #(
    .TAPS (TAPS)
  ) u_resampler (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .cfg_grid_offset (cfg_grid_offset),
    .cfg_grid_step   (cfg_grid_step),
    .cfg_out_len     (cfg_out_len),
    .frame_start_req (frame_start_req),
    .frame_start_ack (frame_start_ack),
    .frame_release   (frame_release),
    .rd_en           (rd_en),
    .rd_addr         (rd_addr),
    .rd_phase_even   (rd_phase_even),
    .rd_phase_odd    (rd_phase_odd),
    .rd_meas_even    (rd_meas_even),
    .rd_meas_odd     (rd_meas_odd),
    .fft_valid       (stream_valid),
    .fft_last        (fft_last),
    .fft_data        (fft_data),
    .fft_ready       (fft_ready),
    .ev_grid_range   (ev_grid_range)
  );

  // The synchronized reset request drops fft_valid two edges before the
  // core reset reaches the output FIFO.
  assign fft_valid = stream_valid & div_run;

endmodule
