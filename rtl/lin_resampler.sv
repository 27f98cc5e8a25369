// Resampler: frame control, prefetch, walk, interpolation and output FIFO.
module lin_resampler #(
  parameter int TAPS = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic [31:0] cfg_grid_offset,
  input  logic [31:0] cfg_grid_step,
  input  logic [10:0] cfg_out_len,

  input  logic        frame_start_req,
  output logic        frame_start_ack,
  output logic        frame_release,

  output logic        rd_en,
  output logic [8:0]  rd_addr,
  input  logic [31:0] rd_phase_even,
  input  logic [31:0] rd_phase_odd,
  input  logic [31:0] rd_meas_even,
  input  logic [31:0] rd_meas_odd,

  output logic        fft_valid,
  output logic        fft_last,
  output logic [31:0] fft_data,
  input  logic        fft_ready,

  output logic        ev_grid_range
);

  // FRAME CONTROL

  // The handshake, the busy flag and the release stay on the free clock, so
  // a walk stalled behind its clock gate still takes a start and releases once.
  logic busy;
  logic start;
  logic emit_last;

  assign start = frame_start_req & ~busy;
  assign frame_start_ack = start;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      frame_release <= 1'b0;
    end else begin
      frame_release <= emit_last;
      if (start) begin
        busy <= 1'b1;
      end else if (emit_last) begin
        busy <= 1'b0;
      end
    end
  end

  // FRAME CONFIGURATION

  logic        frame_clk;
  logic [31:0] frame_step;
  logic [9:0]  frame_last;
  logic [9:0]  last_index;

  // Output L - 1, with OUT_LEN 0 taken as 1 and above 1,024 as 1,024.
  always_comb begin
    if (cfg_out_len[10]) begin
      last_index = 10'd1023;
    end else if (cfg_out_len[9:0] == 10'd0) begin
      last_index = 10'd0;
    end else begin
      last_index = cfg_out_len[9:0] - 10'd1;
    end
  end

  lin_clock_gate u_frame_gate (
    .clk     (clk),
    .en      (start),
    .test_en (scan_en),
    .gclk    (frame_clk)
  );

  always_ff @(posedge frame_clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_step <= '0;
      frame_last <= '0;
    end else begin
      frame_step <= cfg_grid_step;
      frame_last <= last_index;
    end
  end

  // PREFETCH

  logic        pair_valid;
  logic        pair_last;
  logic [31:0] pair_phase_even;
  logic [31:0] pair_phase_odd;
  logic [23:0] pair_meas_even;
  logic [23:0] pair_meas_odd;
  logic        pair_pop;

  lin_prefetch u_prefetch (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .start          (start),
    .run            (busy),
    .rd_en          (rd_en),
    .rd_addr        (rd_addr),
    .rd_phase_even  (rd_phase_even),
    .rd_phase_odd   (rd_phase_odd),
    .rd_meas_even   (rd_meas_even),
    .rd_meas_odd    (rd_meas_odd),
    .out_valid      (pair_valid),
    .out_last       (pair_last),
    .out_phase_even (pair_phase_even),
    .out_phase_odd  (pair_phase_odd),
    .out_meas_even  (pair_meas_even),
    .out_meas_odd   (pair_meas_odd),
    .out_pop        (pair_pop)
  );

  // WALK

  logic               port_pop;
  logic               e_valid;
  logic               e_last;
  logic [31:0]        e_target;
  logic [31:0]        e_p0;
  logic [31:0]        e_p1;
  logic [TAPS*24-1:0] e_taps;
  logic               e_clamp;

  assign port_pop = fft_valid & fft_ready;

  // The walk loads GRID_OFFSET into its target at the start edge.
  lin_walk #(
    .TAPS (TAPS)
  ) u_walk (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .start         (start),
    .run           (busy),
    .grid_offset   (cfg_grid_offset),
    .grid_step     (frame_step),
    .last_index    (frame_last),
    .in_valid      (pair_valid),
    .in_last       (pair_last),
    .in_phase_even (pair_phase_even),
    .in_phase_odd  (pair_phase_odd),
    .in_meas_even  (pair_meas_even),
    .in_meas_odd   (pair_meas_odd),
    .in_pop        (pair_pop),
    .out_pop       (port_pop),
    .emit_last     (emit_last),
    .e_valid       (e_valid),
    .e_last        (e_last),
    .e_target      (e_target),
    .e_p0          (e_p0),
    .e_p1          (e_p1),
    .e_taps        (e_taps),
    .e_clamp       (e_clamp)
  );

  // INTERPOLATION

  logic               f_valid;
  logic               f_last;
  logic [15:0]        f_mu;
  logic [TAPS*24-1:0] f_taps;
  logic               f_range;

  lin_frac #(
    .TAPS (TAPS)
  ) u_frac (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .e_valid  (e_valid),
    .e_last   (e_last),
    .e_target (e_target),
    .e_p0     (e_p0),
    .e_p1     (e_p1),
    .e_taps   (e_taps),
    .e_clamp  (e_clamp),
    .f_valid  (f_valid),
    .f_last   (f_last),
    .f_mu     (f_mu),
    .f_taps   (f_taps),
    .f_range  (f_range)
  );

  logic               l_valid;
  logic               l_last;
  logic [TAPS*24-1:0] l_weights;
  logic [TAPS*24-1:0] l_taps;
  logic               l_range;

  lin_lagrange #(
    .TAPS (TAPS)
  ) u_lagrange (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .f_valid   (f_valid),
    .f_last    (f_last),
    .f_mu      (f_mu),
    .f_taps    (f_taps),
    .f_range   (f_range),
    .l_valid   (l_valid),
    .l_last    (l_last),
    .l_weights (l_weights),
    .l_taps    (l_taps),
    .l_range   (l_range)
  );

  logic        o_valid;
  logic        o_last;
  logic [31:0] o_data;
  logic        o_range;

  lin_interp #(
    .TAPS (TAPS)
  ) u_interp (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .l_valid   (l_valid),
    .l_last    (l_last),
    .l_weights (l_weights),
    .l_taps    (l_taps),
    .l_range   (l_range),
    .o_valid   (o_valid),
    .o_last    (o_last),
    .o_data    (o_data),
    .o_range   (o_range)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ev_grid_range <= 1'b0;
    end else begin
      ev_grid_range <= o_valid & o_range;
    end
  end

  // OUTPUT FIFO

  lin_out_fifo u_out_fifo (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (o_valid),
    .in_last   (o_last),
    .in_data   (o_data),
    .fft_valid (fft_valid),
    .fft_last  (fft_last),
    .fft_data  (fft_data),
    .fft_ready (fft_ready)
  );

endmodule
