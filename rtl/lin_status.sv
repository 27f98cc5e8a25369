// Sticky status bits, frame count and error counters in the core clock domain.
module lin_status (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        ev_fade_s,
  input  logic        ev_fade_m,
  input  logic        ev_fade_l,
  input  logic        ev_start_fade,
  input  logic        ev_short_sweep,
  input  logic        ev_extra_samples,
  input  logic        ev_overrun,
  input  logic        ev_axis_range,
  input  logic        ev_grid_range,
  input  logic        ev_frame_start,

  input  logic        clr_status_req,
  input  logic [8:0]  clr_status_bits,
  input  logic        clr_discards_req,
  input  logic        clr_faults_req,

  output logic [8:0]  status,
  output logic [31:0] frame_count,
  output logic [15:0] cnt_short_sweep,
  output logic [15:0] cnt_overrun,
  output logic [15:0] cnt_start_fade,
  output logic [15:0] cnt_extra
);

  // CLEAR EDGES

  // A request is high for one clk_axi cycle, which is two clk cycles, so
  // only its rising edge acts.
  logic clr_status_seen;
  logic clr_discards_seen;
  logic clr_faults_seen;
  logic clr_status;
  logic clr_discards;
  logic clr_faults;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clr_status_seen <= 1'b0;
      clr_discards_seen <= 1'b0;
      clr_faults_seen <= 1'b0;
    end else begin
      clr_status_seen <= clr_status_req;
      clr_discards_seen <= clr_discards_req;
      clr_faults_seen <= clr_faults_req;
    end
  end

  assign clr_status = clr_status_req & ~clr_status_seen;
  assign clr_discards = clr_discards_req & ~clr_discards_seen;
  assign clr_faults = clr_faults_req & ~clr_faults_seen;

  // STICKY BITS

  logic [8:0] events;
  logic [8:0] clear_mask;

  assign events = {
    ev_grid_range,
    ev_axis_range,
    ev_overrun,
    ev_extra_samples,
    ev_short_sweep,
    ev_start_fade,
    ev_fade_l,
    ev_fade_m,
    ev_fade_s
  };

  assign clear_mask = clr_status ? clr_status_bits : 9'd0;

  // A bit set by hardware in the cycle of its clear stays set.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status <= '0;
    end else begin
      status <= (status & ~clear_mask) | events;
    end
  end

  // FRAME COUNT

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_count <= '0;
    end else if (ev_frame_start) begin
      frame_count <= frame_count + 32'd1;
    end
  end

  // SATURATING COUNTERS

  // A clear in the cycle of an increment leaves the count at 1.
  logic [3:0]  count_step;
  logic [3:0]  count_clear;
  logic [15:0] count [4];

  assign count_step = {ev_extra_samples, ev_start_fade, ev_overrun, ev_short_sweep};
  assign count_clear = {clr_faults, clr_faults, clr_discards, clr_discards};

  for (genvar c = 0; c < 4; c++) begin : g_counter
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        count[c] <= '0;
      end else if (count_clear[c]) begin
        count[c] <= {15'd0, count_step[c]};
      end else if (count_step[c] && count[c] != 16'hFFFF) begin
        count[c] <= count[c] + 16'd1;
      end
    end
  end

  assign cnt_short_sweep = count[0];
  assign cnt_overrun = count[1];
  assign cnt_start_fade = count[2];
  assign cnt_extra = count[3];

endmodule
