`timescale 1ns/1ps

module mapusa_lin_tb;

  // FIGURES STATED FOR THE RTL
  // Both can be overridden with +stall_cycles=N and +latency_cycles=N.
  localparam int STALL_CYCLES = 20;      // fft_ready stall that a frame tolerates at the largest GRID_OFFSET
  localparam int LATENCY_CYCLES = 0;     // last sample on the pins to first frame word; 0 measures only

  // SIZES
  localparam int STIM_MAX = 16384;
  localparam int EXPECT_MAX = 8192;
  localparam int CONFIG_MAX = 64;
  localparam int AXI_GUARD = 400;        // s_axi_aclk edges before a handshake counts as hung
  localparam int FAIL_LIMIT = 40;

  // REGISTER MAP
  localparam logic [7:0] A_ID = 8'h00;
  localparam logic [7:0] A_CTRL = 8'h04;
  localparam logic [7:0] A_R_MS = 8'h08;
  localparam logic [7:0] A_R_LM = 8'h0C;
  localparam logic [7:0] A_MAG_MIN = 8'h10;
  localparam logic [7:0] A_GRID_OFFSET = 8'h14;
  localparam logic [7:0] A_GRID_STEP = 8'h18;
  localparam logic [7:0] A_OUT_LEN = 8'h1C;
  localparam logic [7:0] A_STATUS = 8'h20;
  localparam logic [7:0] A_IRQ_MASK = 8'h24;
  localparam logic [7:0] A_FRAME_COUNT = 8'h28;
  localparam logic [7:0] A_DISCARDS = 8'h2C;
  localparam logic [7:0] A_FAULTS = 8'h30;

  localparam int B_FADE_S = 0;
  localparam int B_FADE_M = 1;
  localparam int B_FADE_L = 2;
  localparam int B_START_FADE = 3;
  localparam int B_SHORT_SWEEP = 4;
  localparam int B_EXTRA_SAMPLES = 5;
  localparam int B_OVERRUN = 6;
  localparam int B_AXIS_RANGE = 7;
  localparam int B_GRID_RANGE = 8;

  typedef logic [99:0] line_t;           // stim.hex line; [98] marks a sweep's last sample, [99] fires a marker event
  typedef logic [33:0] word_t;           // [33] data not checked, [32] fft_last, [31:0] fft_data

  // CLOCK AND WATCHDOG
  real period_ns = 8.695;
  logic clk = 1'b0;
  longint cycle = 0;
  longint cycle_limit = 30000;
  int fails = 0;
  string test_name = "workload";
  int unsigned seed = 1;
  int stall_cycles = STALL_CYCLES;
  int latency_cycles = LATENCY_CYCLES;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle >= cycle_limit) begin
      $display("BENCH FAIL watchdog: test %s still running at cycle %0d", test_name, cycle);
      $finish;
    end
  end

  function automatic void fail(input string message);
    fails = fails + 1;
    $display("BENCH FAIL %s: %s (cycle %0d)", test_name, message, cycle);
    if (fails >= FAIL_LIMIT) begin
      $display("BENCH FAIL %s: too many failures, stopping", test_name);
      $finish;
    end
  endfunction

  // Own generator, so that a run repeats whatever seeds the simulator itself.
  int unsigned rng_state = 32'h1234_5678;
  function automatic int unsigned rng();
    int unsigned x;
    x = rng_state;
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    rng_state = x;
    return x;
  endfunction

  function automatic int rng_range(input int low, input int high);
    return low + int'(rng() % (high - low + 1));
  endfunction

  // Bus values outside a handshake come from a second generator, so that they leave the stimulus alone.
  int unsigned junk_state = 32'h2545_F491;
  function automatic int unsigned junk();
    int unsigned x;
    x = junk_state;
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    junk_state = x;
    return x;
  endfunction

  // DUT
  logic rst_n = 1'b0;
  logic s_axi_aresetn = 1'b0;
  logic adc_valid = 1'b0;
  logic adc_sweep_start = 1'b0;
  logic [11:0] adc_ref_s_i = '0;
  logic [11:0] adc_ref_s_q = '0;
  logic [11:0] adc_ref_m_i = '0;
  logic [11:0] adc_ref_m_q = '0;
  logic [11:0] adc_ref_l_i = '0;
  logic [11:0] adc_ref_l_q = '0;
  logic [11:0] adc_meas_i = '0;
  logic [11:0] adc_meas_q = '0;
  logic fft_valid;
  logic fft_last;
  logic [31:0] fft_data;
  logic fft_ready = 1'b0;
  logic s_axi_aclk;
  logic [7:0] s_axi_awaddr = '0;
  logic [2:0] s_axi_awprot = '0;
  logic s_axi_awvalid = 1'b0;
  logic s_axi_awready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0] s_axi_wstrb = '0;
  logic s_axi_wvalid = 1'b0;
  logic s_axi_wready;
  logic [1:0] s_axi_bresp;
  logic s_axi_bvalid;
  logic s_axi_bready = 1'b0;
  logic [7:0] s_axi_araddr = '0;
  logic [2:0] s_axi_arprot = '0;
  logic s_axi_arvalid = 1'b0;
  logic s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic s_axi_rvalid;
  logic s_axi_rready = 1'b0;
  logic irq;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  mapusa_lin dut (
    .clk(clk),
    .rst_n(rst_n),
    .adc_valid(adc_valid),
    .adc_sweep_start(adc_sweep_start),
    .adc_ref_s_i(adc_ref_s_i),
    .adc_ref_s_q(adc_ref_s_q),
    .adc_ref_m_i(adc_ref_m_i),
    .adc_ref_m_q(adc_ref_m_q),
    .adc_ref_l_i(adc_ref_l_i),
    .adc_ref_l_q(adc_ref_l_q),
    .adc_meas_i(adc_meas_i),
    .adc_meas_q(adc_meas_q),
    .fft_valid(fft_valid),
    .fft_last(fft_last),
    .fft_data(fft_data),
    .fft_ready(fft_ready),
    .s_axi_aclk(s_axi_aclk),
    .s_axi_aresetn(s_axi_aresetn),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_awprot(s_axi_awprot),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_arprot(s_axi_arprot),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .irq(irq),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // RESET WATCH
  // Inputs change only at falling clk edges, so every DUT edge sees settled inputs.
  realtime rst_fall_time = 0.0;
  bit powered = 1'b0;                    // the first rst_n has acted

  int rst_edges = 0;                     // clk rising edges since rst_n fell
  int aresetn_edges = 0;                 // clk rising edges since s_axi_aresetn fell

  always @(negedge rst_n) rst_fall_time = $realtime;

  always @(posedge clk) begin
    rst_edges <= rst_n ? 0 : rst_edges + 1;
    aresetn_edges <= s_axi_aresetn ? 0 : aresetn_edges + 1;
  end

  function automatic bit core_held();
    return !rst_n && rst_edges >= 2;
  endfunction

  // S_AXI_ACLK WAVEFORM
  // The forwarded clock rises with clk, stays high for half a clk period and never comes closer
  // than two clk periods; after rst_n falls it stops before the core reset asserts.
  realtime clk_fall_time = 0.0;
  realtime aclk_rise_time = -1000.0;
  longint aclk_edges = 0;
  longint aclk_rises_in_reset = 0;

  always @(negedge clk) clk_fall_time = $realtime;

  always @(posedge s_axi_aclk) begin
    if (powered) begin
      if ($realtime - clk_fall_time < 0.5 * period_ns - 0.01 || $realtime - clk_fall_time > 0.5 * period_ns + 0.01)
        fail($sformatf("s_axi_aclk rose %0.3f ns after clk fell, not with a clk rising edge", $realtime - clk_fall_time));
      if ($realtime - aclk_rise_time < 2.0 * period_ns - 0.01)
        fail($sformatf("s_axi_aclk period %0.3f ns below two clk periods", $realtime - aclk_rise_time));
      if (!rst_n && $realtime - rst_fall_time > 3.0 * period_ns)
        fail("s_axi_aclk still running three clk cycles after rst_n fell");
    end
    if (!rst_n)
      aclk_rises_in_reset = aclk_rises_in_reset + 1;
    aclk_rise_time = $realtime;
    aclk_edges = aclk_edges + 1;
  end

  always @(negedge s_axi_aclk) begin
    if (powered) begin
      if ($realtime - aclk_rise_time < 0.5 * period_ns - 0.01 || $realtime - aclk_rise_time > 0.5 * period_ns + 0.01)
        fail($sformatf("s_axi_aclk high for %0.3f ns, not half a clk period", $realtime - aclk_rise_time));
    end
  end

  // ADC DRIVER
  line_t adc_queue[$];
  longint sweep_end_cycles[$];
  event marker_event;

  // Runs of tens of thousands of sweeps are made here one line at a time rather than queued.
  // Each repeats generated_sweep, then generated_gap idle cycles and generated_extras samples after sample 1,023.
  line_t generated_sweep[1024];
  int generated_left = 0;                // sweeps still to drive
  int generated_extras = 1;
  int generated_gap = 0;
  int generated_position = 0;

  function automatic line_t next_generated();
    line_t line;
    if (generated_position < 1024)
      line = generated_sweep[generated_position];
    else if (generated_position < 1024 + generated_gap)
      line = '0;
    else begin
      line = generated_sweep[generated_position % 1024];
      line[96] = 1'b0;
    end
    generated_position = generated_position + 1;
    if (generated_position == 1024 + generated_gap + generated_extras) begin
      generated_position = 0;
      generated_left = generated_left - 1;
    end
    return line;
  endfunction

  always @(negedge clk) begin
    line_t line;
    line = '0;
    if (adc_queue.size() != 0)
      line = adc_queue.pop_front();
    else if (generated_left != 0)
      line = next_generated();
    adc_valid = line[97];
    adc_sweep_start = line[96];
    adc_ref_s_i = line[95:84];
    adc_ref_s_q = line[83:72];
    adc_ref_m_i = line[71:60];
    adc_ref_m_q = line[59:48];
    adc_ref_l_i = line[47:36];
    adc_ref_l_q = line[35:24];
    adc_meas_i = line[23:12];
    adc_meas_q = line[11:0];
    if (line[98])
      sweep_end_cycles.push_back(cycle);
    if (line[99])
      ->marker_event;
  end

  task automatic wait_adc_idle();
    while (adc_queue.size() != 0 || generated_left != 0)
      @(negedge clk);
    @(negedge clk);
  endtask

  task automatic idle_cycles(input int n);
    repeat (n) @(negedge clk);
  endtask

  // FFT MONITOR
  // ready_mode 0: high; 1: random runs; 2: low from word stall_word of frame stall_frame for stall_length cycles.
  word_t expect_queue[$];
  int ready_mode = 0;
  int stall_frame = 0;
  int stall_length = 0;
  int stall_offsets[2] = '{4, 24};
  longint stall_start = -1;
  int ready_run = 0;
  bit ready_level = 1'b1;
  int ready_high_pct = 60;
  bit hold_pending = 1'b0;
  logic [32:0] hold_word = '0;
  int words_seen = 0;
  int frames_seen = 0;
  int frame_word = 0;
  longint frame_first_cycle = 0;
  longint frame_cycles_max = 0;
  longint frame_start_cycles[$];
  longint frame_end_cycles[$];
  bit frame_open = 1'b0;
  bit free_output = 1'b0;                // words are counted, not checked
  bit capture_output = 1'b0;             // words are kept in captured for a later comparison
  bit ready_low = 1'b0;                  // fft_ready low whatever ready_mode says
  word_t captured[$];
  int stall_word = 0;

  always @(negedge clk) begin
    bit ready;
    ready = 1'b1;
    case (ready_mode)
      1: begin
        if (ready_run == 0) begin
          ready_run = rng_range(1, (rng() % 4 == 0) ? 120 : 12);
          ready_level = int'(rng() % 100) < ready_high_pct;
        end
        ready_run = ready_run - 1;
        ready = ready_level;
      end
      2: begin
        if (stall_start < 0 && fft_valid && frames_seen == stall_frame && frame_word == stall_word && !core_held())
          stall_start = cycle;
        ready = !(stall_start >= 0 && cycle < stall_start + stall_length);
      end
      default: ready = 1'b1;
    endcase
    if (ready_low)
      ready = 1'b0;
    fft_ready = ready;

    if (core_held() && (powered || rst_edges >= 6) && fft_valid)
      fail("fft_valid high while rst_n holds the core in reset");

    if (hold_pending && rst_n && powered) begin
      if (!fft_valid)
        fail("fft_valid dropped before the word was taken");
      else if ({fft_last, fft_data} != hold_word)
        fail($sformatf("fft word changed while fft_ready was low: %h -> %h", hold_word, {fft_last, fft_data}));
    end
    hold_pending = 1'b0;

    if (powered && rst_n && fft_valid) begin
      if (!fft_ready) begin
        hold_pending = 1'b1;
        hold_word = {fft_last, fft_data};
      end else begin
        if (!frame_open) begin
          frame_open = 1'b1;
          frame_first_cycle = cycle;
          frame_start_cycles.push_back(cycle);
        end
        if (capture_output)
          captured.push_back({1'b0, fft_last, fft_data});
        else if (free_output)
          ;
        else if (expect_queue.size() == 0)
          fail($sformatf("unexpected fft word %h last %b (frame %0d word %0d)", fft_data, fft_last, frames_seen, frame_word));
        else begin
          word_t expected;
          expected = expect_queue.pop_front();
          if (fft_last != expected[32] || (!expected[33] && fft_data != expected[31:0]))
            fail($sformatf("frame %0d word %0d: expected %h last %b, seen %h last %b",
                           frames_seen, frame_word, expected[31:0], expected[32], fft_data, fft_last));
        end
        words_seen = words_seen + 1;
        frame_word = frame_word + 1;
        if (fft_last) begin
          if (cycle - frame_first_cycle + 1 > frame_cycles_max)
            frame_cycles_max = cycle - frame_first_cycle + 1;
          frame_end_cycles.push_back(cycle);
          frames_seen = frames_seen + 1;
          frame_word = 0;
          frame_open = 1'b0;
        end
      end
    end
  end

  // A core reset loses the frame in progress.
  task automatic drop_open_frame();
    while (expect_queue.size() != 0) begin
      word_t expected;
      expected = expect_queue.pop_front();
      if (expected[32])
        break;
    end
    frame_open = 1'b0;
    frame_word = 0;
  endtask

  task automatic wait_output(input int timeout);
    int waited;
    waited = 0;
    while (expect_queue.size() != 0 && waited < timeout) begin
      @(negedge clk);
      waited = waited + 1;
    end
    if (expect_queue.size() != 0)
      fail($sformatf("%0d expected fft words never came (frame %0d word %0d)", expect_queue.size(), frames_seen, frame_word));
    expect_queue.delete();
    idle_cycles(40);
  endtask

  // AXI IDLE DURING RESET
  always @(negedge clk) begin
    if (powered && !s_axi_aresetn && aresetn_edges >= 1) begin
      if (s_axi_awready || s_axi_wready || s_axi_arready || s_axi_bvalid || s_axi_rvalid)
        fail($sformatf("AXI output active while s_axi_aresetn is low (awready %b wready %b arready %b bvalid %b rvalid %b)",
                       s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid));
    end
  end

  // AXI MASTER
  // Inputs change at the falling edge of s_axi_aclk. Readies are read 1 ps later, after the inputs have settled,
  // and decide the handshake at the next rising edge. axi_abort ends every channel when s_axi_aresetn drops.
  bit axi_abort = 1'b0;
  longint aw_edge = 0;
  longint w_edge = 0;
  longint ar_edge = 0;
  longint b_edge = 0;
  longint r_edge = 0;

  // DECERR for an address with no register, OKAY otherwise
  logic [1:0] b_expect = 2'b00;
  logic [1:0] r_expect = 2'b00;

  function automatic logic [1:0] response_for(input logic [7:0] address);
    return (address[7:2] > 6'h0C) ? 2'b11 : 2'b00;
  endfunction

  task automatic axi_aw(input logic [7:0] address);
    bit ready;
    int guard;
    guard = 0;
    b_expect = response_for(address);
    s_axi_awaddr = address;
    s_axi_awprot = 3'(rng());
    s_axi_awvalid = 1'b1;
    forever begin
      #0.001;
      ready = s_axi_awready;
      @(negedge s_axi_aclk);
      if (axi_abort)
        break;
      if (ready) begin
        aw_edge = aclk_edges;
        break;
      end
      guard = guard + 1;
      if (guard > AXI_GUARD) begin
        fail($sformatf("awready never came for address %h", address));
        break;
      end
    end
    s_axi_awvalid = 1'b0;
    s_axi_awaddr = 8'(junk());
  endtask

  task automatic axi_w(input logic [31:0] data, input logic [3:0] strobe);
    bit ready;
    int guard;
    guard = 0;
    s_axi_wdata = data;
    s_axi_wstrb = strobe;
    s_axi_wvalid = 1'b1;
    forever begin
      #0.001;
      ready = s_axi_wready;
      @(negedge s_axi_aclk);
      if (axi_abort)
        break;
      if (ready) begin
        w_edge = aclk_edges;
        break;
      end
      guard = guard + 1;
      if (guard > AXI_GUARD) begin
        fail("wready never came");
        break;
      end
    end
    s_axi_wvalid = 1'b0;
    s_axi_wdata = junk();
    s_axi_wstrb = 4'(junk());
  endtask

  // B must be offered in the cycle after the later of the AW and W handshakes.
  task automatic axi_b(input int delay, input bit check_timing);
    bit valid;
    logic [1:0] response;
    int guard;
    int waited;
    guard = 0;
    waited = 0;
    s_axi_bready = (delay == 0);
    forever begin
      #0.001;
      valid = s_axi_bvalid;
      response = s_axi_bresp;
      if (check_timing && waited == 0 && !valid && !axi_abort)
        fail($sformatf("bvalid not high in the cycle after the write handshakes (aw edge %0d, w edge %0d)", aw_edge, w_edge));
      if (waited > 0 && !valid && !axi_abort)
        fail("bvalid dropped before bready");
      @(negedge s_axi_aclk);
      if (axi_abort)
        break;
      if (valid && s_axi_bready) begin
        b_edge = aclk_edges;
        if (response != b_expect)
          fail($sformatf("bresp %0d, expected %0d", response, b_expect));
        break;
      end
      if (valid)
        waited = waited + 1;
      if (waited >= delay)
        s_axi_bready = 1'b1;
      guard = guard + 1;
      if (guard > AXI_GUARD) begin
        fail("bvalid never came");
        break;
      end
    end
    s_axi_bready = 1'b0;
  endtask

  task automatic axi_ar(input logic [7:0] address);
    bit ready;
    int guard;
    guard = 0;
    r_expect = response_for(address);
    s_axi_araddr = address;
    s_axi_arprot = 3'(rng());
    s_axi_arvalid = 1'b1;
    forever begin
      #0.001;
      ready = s_axi_arready;
      @(negedge s_axi_aclk);
      if (axi_abort)
        break;
      if (ready) begin
        ar_edge = aclk_edges;
        break;
      end
      guard = guard + 1;
      if (guard > AXI_GUARD) begin
        fail($sformatf("arready never came for address %h", address));
        break;
      end
    end
    s_axi_arvalid = 1'b0;
    s_axi_araddr = 8'(junk());
  endtask

  task automatic axi_r(input int delay, output logic [31:0] data);
    bit valid;
    logic [1:0] response;
    logic [31:0] held;
    int guard;
    int waited;
    guard = 0;
    waited = 0;
    held = '0;
    data = '0;
    s_axi_rready = (delay == 0);
    forever begin
      #0.001;
      valid = s_axi_rvalid;
      response = s_axi_rresp;
      if (waited > 0 && !axi_abort) begin
        if (!valid)
          fail("rvalid dropped before rready");
        else if (s_axi_rdata != held)
          fail($sformatf("rdata changed while rready was low: %h -> %h", held, s_axi_rdata));
      end
      held = s_axi_rdata;
      @(negedge s_axi_aclk);
      if (axi_abort)
        break;
      if (valid && s_axi_rready) begin
        r_edge = aclk_edges;
        data = held;
        if (response != r_expect)
          fail($sformatf("rresp %0d, expected %0d", response, r_expect));
        break;
      end
      if (valid)
        waited = waited + 1;
      if (waited >= delay)
        s_axi_rready = 1'b1;
      guard = guard + 1;
      if (guard > AXI_GUARD) begin
        fail("rvalid never came");
        break;
      end
    end
    s_axi_rready = 1'b0;
  endtask

  task automatic axi_sync();
    @(negedge s_axi_aclk);
  endtask

  task automatic axi_write(input logic [7:0] address, input logic [31:0] data, input logic [3:0] strobe = 4'hF);
    axi_sync();
    fork
      axi_aw(address);
      axi_w(data, strobe);
    join
    axi_b(0, 1'b1);
  endtask

  task automatic axi_read(input logic [7:0] address, output logic [31:0] data);
    axi_sync();
    axi_ar(address);
    axi_r(0, data);
  endtask

  task automatic read_check(input logic [7:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    axi_read(address, data);
    if (data !== expected)
      fail($sformatf("%s: register %h reads %h, expected %h", what, address, data, expected));
  endtask

  // RESETS
  task automatic core_reset(input int length);
    @(negedge clk);
    rst_n = 1'b0;
    adc_queue.delete();
    generated_left = 0;
    generated_position = 0;
    repeat (length) @(negedge clk);
    rst_n = 1'b1;
    drop_open_frame();
    expect_queue.delete();
  endtask

  task automatic axi_reset(input int edges);
    longint start;
    @(negedge clk);
    axi_abort = 1'b1;
    s_axi_aresetn = 1'b0;
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_bready = 1'b0;
    s_axi_rready = 1'b0;
    start = aclk_edges;
    while (aclk_edges < start + edges)
      @(negedge clk);
    @(negedge clk);
    s_axi_aresetn = 1'b1;
    axi_abort = 1'b0;
  endtask

  // Both resets as at power-up: s_axi_aresetn stays low for 4 s_axi_aclk edges after rst_n is released.
  task automatic both_resets(input int length);
    longint start;
    @(negedge clk);
    axi_abort = 1'b1;
    rst_n = 1'b0;
    s_axi_aresetn = 1'b0;
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_bready = 1'b0;
    s_axi_rready = 1'b0;
    adc_queue.delete();
    repeat (length) @(negedge clk);
    rst_n = 1'b1;
    drop_open_frame();
    expect_queue.delete();
    start = aclk_edges;
    while (aclk_edges < start + 4)
      @(negedge clk);
    @(negedge clk);
    s_axi_aresetn = 1'b1;
    axi_abort = 1'b0;
  endtask

  task automatic power_up();
    rst_n = 1'b0;
    s_axi_aresetn = 1'b0;
    repeat (12) @(negedge clk);
    powered = 1'b1;
    rst_n = 1'b1;
    while (aclk_edges < 6)
      @(negedge clk);
    @(negedge clk);
    s_axi_aresetn = 1'b1;
    repeat (4) @(negedge clk);
  endtask

  // CASE FILES
  line_t stim_memory [0:STIM_MAX-1];
  logic [35:0] expect_memory [0:EXPECT_MAX-1];
  logic [39:0] config_memory [0:CONFIG_MAX-1];
  logic [31:0] meta_memory [0:7];

  line_t case_stim[$];
  word_t case_expect[$];
  logic [39:0] case_config[$];
  logic [31:0] case_meta[8];
  string case_name = "";

  function automatic bit file_exists(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0)
      return 1'b0;
    $fclose(handle);
    return 1'b1;
  endfunction

  task automatic load_case(input string name);
    string folder;
    folder = {"tests/cases/", name, "/"};
    case_stim.delete();
    case_expect.delete();
    case_config.delete();
    case_name = name;
    if (!file_exists({folder, "meta.hex"})) begin
      fail({"missing case ", folder});
      return;
    end
    for (int i = 0; i < 8; i++)
      meta_memory[i] = '0;
    $readmemh({folder, "meta.hex"}, meta_memory);
    for (int i = 0; i < 8; i++)
      case_meta[i] = meta_memory[i];
    if (case_meta[0] > STIM_MAX || case_meta[1] > EXPECT_MAX || case_meta[2] > CONFIG_MAX) begin
      fail($sformatf("case %s too large for the bench: %0d stim, %0d expect, %0d config lines",
                     name, case_meta[0], case_meta[1], case_meta[2]));
      return;
    end
    if (case_meta[0] > 0)
      $readmemh({folder, "stim.hex"}, stim_memory, 0, case_meta[0] - 1);
    if (case_meta[1] > 0)
      $readmemh({folder, "expect.hex"}, expect_memory, 0, case_meta[1] - 1);
    if (case_meta[2] > 0)
      $readmemh({folder, "config.hex"}, config_memory, 0, case_meta[2] - 1);
    for (int i = 0; i < case_meta[0]; i++)
      case_stim.push_back({2'b00, stim_memory[i][97:0]});
    for (int i = 0; i < case_meta[1]; i++)
      case_expect.push_back({1'b0, expect_memory[i][32:0]});
    for (int i = 0; i < case_meta[2]; i++)
      case_config.push_back(config_memory[i]);
    $display("case %s: %0d stim lines, %0d words, %0d frames, %0d config writes",
             name, case_meta[0], case_meta[1], case_meta[3], case_meta[2]);
  endtask

  task automatic program_case();
    foreach (case_config[i])
      axi_write(case_config[i][39:32], case_config[i][31:0]);
    idle_cycles(4);
  endtask

  function automatic logic [31:0] case_register(input logic [7:0] address, input logic [31:0] reset_value);
    logic [31:0] value;
    value = reset_value;
    foreach (case_config[i])
      if (case_config[i][39:34] == address[7:2])
        value = case_config[i][31:0];
    return value;
  endfunction

  // Sweeps of the loaded case: start line to 1,024th valid sample, the last one marked.
  int sweep_first[$];
  int sweep_last[$];
  int frame_first[$];

  task automatic split_case();
    int count;
    int start;
    sweep_first.delete();
    sweep_last.delete();
    frame_first.delete();
    count = -1;
    start = 0;
    foreach (case_stim[i]) begin
      if (case_stim[i][97] && case_stim[i][96]) begin
        count = 1;
        start = i;
      end else if (case_stim[i][97] && count >= 0) begin
        count = count + 1;
      end
      if (case_stim[i][97] && count == 1024) begin
        sweep_first.push_back(start);
        sweep_last.push_back(i);
        count = -1;
      end
    end
    frame_first.push_back(0);
    foreach (case_expect[i])
      if (case_expect[i][32] && i + 1 < case_expect.size())
        frame_first.push_back(i + 1);
  endtask

  task automatic push_sweep(input int k);
    for (int i = sweep_first[k]; i <= sweep_last[k]; i++) begin
      line_t line;
      line = case_stim[i];
      line[98] = (i == sweep_last[k]);
      adc_queue.push_back(line);
    end
  endtask

  task automatic push_frame(input int k);
    int i;
    i = frame_first[k];
    while (i < case_expect.size()) begin
      expect_queue.push_back(case_expect[i]);
      if (case_expect[i][32])
        break;
      i = i + 1;
    end
  endtask

  task automatic push_idle(input int n);
    repeat (n) adc_queue.push_back('0);
  endtask

  // BENCH-MADE SAMPLES
  // Each arm turns at its own rate; an amplitude of 0 gives a zero vector, so a faded sample.
  function automatic logic [11:0] to12(input real value);
    int rounded;
    rounded = int'(value);
    if (rounded > 2047)
      rounded = 2047;
    if (rounded < -2048)
      rounded = -2048;
    return 12'(rounded);
  endfunction

  function automatic line_t tone(input bit start, input int n, input int amp_s, input int amp_m, input int amp_l);
    line_t line;
    real turn_s;
    real turn_m;
    real turn_l;
    real two_pi;
    two_pi = 6.283185307179586;
    turn_s = 0.05 * n + 0.13;
    turn_m = 0.2 * n + 0.61;
    turn_l = 0.35 * n + 0.27;
    line = '0;
    line[97] = 1'b1;
    line[96] = start;
    line[95:84] = to12(amp_s * $cos(two_pi * turn_s));
    line[83:72] = to12(amp_s * $sin(two_pi * turn_s));
    line[71:60] = to12(amp_m * $cos(two_pi * turn_m));
    line[59:48] = to12(amp_m * $sin(two_pi * turn_m));
    line[47:36] = to12(amp_l * $cos(two_pi * turn_l));
    line[35:24] = to12(amp_l * $sin(two_pi * turn_l));
    line[23:12] = 12'(n * 7);
    line[11:0] = 12'(-n * 5);
    return line;
  endfunction

  function automatic line_t strong_sample(input bit start, input int n);
    return tone(start, n, 1500, 1500, 1500);
  endfunction

  task automatic push_partial_sweep(input int samples);
    for (int n = 0; n < samples; n++)
      adc_queue.push_back(strong_sample(n == 0, n));
  endtask

  // END-OF-CASE CHECKS
  task automatic check_counts(input logic [31:0] status, input logic [31:0] discards, input logic [31:0] faults,
                              input logic [31:0] frames, input string what);
    read_check(A_STATUS, status, {what, " STATUS"});
    read_check(A_DISCARDS, discards, {what, " DISCARDS"});
    read_check(A_FAULTS, faults, {what, " FAULTS"});
    read_check(A_FRAME_COUNT, frames, {what, " FRAME_COUNT"});
  endtask

  // Streams built from the sweeps of a case: no status bit beyond those of the whole case.
  task automatic check_clean(input logic [31:0] frames, input string what);
    logic [31:0] data;
    axi_read(A_STATUS, data);
    if ((data & ~case_meta[4]) != 0)
      fail($sformatf("%s: STATUS %h, the case itself sets only %h", what, data, case_meta[4]));
    read_check(A_DISCARDS, 0, {what, " DISCARDS"});
    read_check(A_FAULTS, 0, {what, " FAULTS"});
    read_check(A_FRAME_COUNT, frames, {what, " FRAME_COUNT"});
  endtask

  task automatic clear_all();
    axi_write(A_STATUS, 32'h0000_03FF);
    axi_write(A_DISCARDS, 32'h0);
    axi_write(A_FAULTS, 32'h0);
  endtask

  function automatic int complete_sweeps();
    return sweep_first.size();
  endfunction

  // Plays a loaded case from its stim.hex and checks every word and the final figures.
  task automatic run_case(input string name, input int mode, input int timeout);
    load_case(name);
    if (case_meta[0] == 0)
      return;
    split_case();
    program_case();
    frames_seen = 0;
    ready_mode = mode;
    foreach (case_expect[i])
      expect_queue.push_back(case_expect[i]);
    foreach (case_stim[i])
      adc_queue.push_back(case_stim[i]);
    wait_adc_idle();
    wait_output(timeout);
    ready_mode = 0;
    if (frames_seen != case_meta[3])
      fail($sformatf("case %s: %0d frames, expected %0d", name, frames_seen, case_meta[3]));
    check_counts(case_meta[4], case_meta[6], case_meta[7], case_meta[3], {"case ", name});
  endtask

  // TEST: WORKLOAD
  task automatic test_workload();
    run_case("workload", 0, 4000);
    $display("FIGURE frame_cycles %0d", frame_cycles_max);
    $display("FIGURE dropped_sweeps %0d", complete_sweeps() - frames_seen);
    if (frame_cycles_max != 1024)
      fail($sformatf("frame_cycles %0d, expected 1024", frame_cycles_max));
    if (complete_sweeps() != frames_seen)
      fail($sformatf("%0d sweeps gave %0d frames", complete_sweeps(), frames_seen));
  endtask

  // TEST: READY
  // Then fft_ready low across the end of frame A, so that A releases its bank and sweep B completes while the
  // resampler stands still. B gives its frame, or counts as an overrun if A still held the bank; C always follows.
  task automatic test_ready();
    ready_high_pct = rng_range(50, 85);
    $display("fft_ready high for about %0d%% of the runs", ready_high_pct);
    run_case("ready", 1, 12000);

    load_case("workload");
    split_case();
    foreach (stall_offsets[t]) begin
      int remaining;
      int gap;
      logic [31:0] data;
      word_t frame_words[3][$];
      int overruns;
      remaining = stall_offsets[t];
      core_reset(8);
      program_case();
      frames_seen = 0;
      stall_frame = 0;
      stall_word = 1024 - remaining;
      stall_length = 300;
      stall_start = -1;
      ready_mode = 2;
      captured.delete();
      capture_output = 1'b1;
      push_sweep(0);
      gap = 73 + 1024 - remaining + 250 - 1024;
      push_idle(gap);
      push_sweep(1);
      push_idle(400);
      push_sweep(2);
      wait_adc_idle();
      idle_cycles(1400);
      capture_output = 1'b0;
      ready_mode = 0;
      stall_word = 0;
      axi_read(A_DISCARDS, data);
      overruns = data[31:16];
      for (int k = 0; k < 3; k++) begin
        push_frame(k);
        frame_words[k] = expect_queue;
        expect_queue.delete();
      end
      $display("stall of 300 cycles from %0d words before the end of frame A: %0d words, %0d overruns",
               remaining, captured.size(), overruns);
      if (overruns > 1)
        fail($sformatf("%0d overruns with one stalled frame", overruns));
      else begin
        word_t wanted[$];
        wanted = frame_words[0];
        if (overruns == 0)
          wanted = {wanted, frame_words[1]};
        wanted = {wanted, frame_words[2]};
        if (captured.size() != wanted.size())
          fail($sformatf("frame start while stalled: %0d words, expected %0d", captured.size(), wanted.size()));
        else
          foreach (wanted[i])
            if (captured[i] != wanted[i]) begin
              fail($sformatf("frame start while stalled: word %0d is %h, expected %h", i, captured[i], wanted[i]));
              break;
            end
      end
    end
  endtask

  // TEST: LATENCY
  // One sweep of the lead_in case, whose GRID_OFFSET gives the largest lead-in, replayed after the retrace
  // with gaps inside, then a long silence: both frames must come out whole, and both at the same distance
  // from their last sample.
  task automatic test_latency();
    int gaps;
    longint latency[2];
    load_case("lead_in");
    split_case();
    if (complete_sweeps() == 0) begin
      fail("lead_in case has no complete sweep");
      return;
    end
    program_case();
    sweep_end_cycles.delete();
    frame_start_cycles.delete();
    push_sweep(0);
    push_idle(64);
    gaps = 0;
    for (int i = sweep_first[0]; i <= sweep_last[0]; i++) begin
      line_t line;
      line = case_stim[i];
      line[98] = (i == sweep_last[0]);
      adc_queue.push_back(line);
      if (i < sweep_last[0] && i > sweep_first[0] && rng() % 97 == 0) begin
        push_idle(rng_range(1, 5));
        gaps = gaps + 1;
      end
    end
    push_idle(1500);
    push_frame(0);
    push_frame(0);
    wait_adc_idle();
    wait_output(200);
    if (sweep_end_cycles.size() != 2 || frame_start_cycles.size() != 2) begin
      fail($sformatf("latency: %0d sweeps ended, %0d frames started", sweep_end_cycles.size(), frame_start_cycles.size()));
      return;
    end
    for (int k = 0; k < 2; k++)
      latency[k] = frame_start_cycles[k] - sweep_end_cycles[k];
    $display("latency %0d cycles after the retrace, %0d after a sweep with %0d gaps and a long pause", latency[0], latency[1], gaps);
    $display("FIGURE latency_cycles %0d", latency[0]);
    if (latency[0] != latency[1])
      fail("pins-to-frame latency differs between the two sweeps");
    if (latency_cycles != 0 && latency[0] != latency_cycles)
      fail($sformatf("latency %0d cycles, stated %0d", latency[0], latency_cycles));
    check_clean(2, "latency");
  endtask

  // TEST: ERRORS
  // Then the lead_in case, in which every frame has the largest lead-in, with one run of fft_ready low from
  // word STALL_WORD of frame 0: at the stated stall every sweep still gives its frame, and one cycle more
  // discards sweep 1 as an overrun.
  localparam int STALL_WORD = 600;

  task automatic test_errors();
    run_case("errors", 0, 4000);
    load_case("lead_in");
    split_case();
    for (int extra = 0; extra < 2; extra++) begin
      core_reset(8);
      program_case();
      frames_seen = 0;
      stall_frame = 0;
      stall_word = STALL_WORD;
      stall_length = stall_cycles + extra;
      stall_start = -1;
      ready_mode = 2;
      for (int k = 0; k < frame_first.size(); k++)
        if (!(extra == 1 && k == 1))
          push_frame(k);
      foreach (case_stim[i])
        adc_queue.push_back(case_stim[i]);
      wait_adc_idle();
      wait_output(4000);
      ready_mode = 0;
      stall_word = 0;
      $display("fft_ready stall of %0d cycles from word %0d of frame 0: %0d frames", stall_length, STALL_WORD,
               frames_seen);
      if (extra == 0)
        check_counts(case_meta[4], 0, 0, frame_first.size(), "tolerated stall");
      else
        check_counts(case_meta[4] | (32'h1 << B_OVERRUN), 32'h0001_0000, 0, frame_first.size() - 1, "stall one cycle too long");
    end

    // A faded sweep start in every cycle counts a START_FADE each and a SHORT_SWEEP from the second on.
    // 65,540 of them take both counters past 65,535, where they must stay.
    core_reset(8);
    program_case();
    for (int i = 0; i < 65540; i++)
      adc_queue.push_back(tone(1'b1, 0, 0, 1500, 1500));
    wait_adc_idle();
    idle_cycles(40);
    check_counts((1 << B_START_FADE) | (1 << B_SHORT_SWEEP), 32'h0000_FFFF, 32'h0000_FFFF, 0, "counters saturated");
    axi_write(A_DISCARDS, 32'h0);
    axi_write(A_FAULTS, 32'h0);
    check_counts((1 << B_START_FADE) | (1 << B_SHORT_SWEEP), 0, 0, 0, "saturated counters cleared");

    // one EXTRA_SAMPLES count per sweep, whatever the number of extra samples and the gap before them
    core_reset(8);
    start_generated();
    drive_generated(2, 1, 0);
    drive_generated(2, 4, 0);
    drive_generated(2, 2, 7);
    check_generated(6, 6, "six sweeps with extra samples");
    check_counts(1 << B_EXTRA_SAMPLES, 0, 32'h0006_0000, 6, "six sweeps with extra samples");
    capture_output = 1'b0;
  endtask

  // GENERATED SWEEPS
  // One strong sweep repeated, each giving a frame of one word at T_0 = P[0], so the frames must all match.
  task automatic start_generated();
    axi_write(A_CTRL, 32'h1);
    axi_write(A_R_MS, 32'h4_0000);
    axi_write(A_R_LM, 32'h4_0000);
    axi_write(A_MAG_MIN, 32'h40);
    axi_write(A_GRID_OFFSET, 32'h0);
    axi_write(A_GRID_STEP, 32'h1_0000);
    axi_write(A_OUT_LEN, 32'h1);
    axi_write(A_IRQ_MASK, 32'h0);
    axi_write(A_STATUS, 32'h3FF);
    axi_write(A_DISCARDS, 32'h0);
    axi_write(A_FAULTS, 32'h0);
    idle_cycles(4);
    foreach (generated_sweep[n])
      generated_sweep[n] = strong_sample(n == 0, n);
    frames_seen = 0;
    captured.delete();
    capture_output = 1'b1;
  endtask

  task automatic drive_generated(input int sweeps, input int extras, input int gap);
    generated_extras = extras;
    generated_gap = gap;
    generated_position = 0;
    generated_left = sweeps;
    wait_adc_idle();
    idle_cycles(60);
  endtask

  task automatic check_generated(input int sweeps, input int words, input string what);
    if (frames_seen != sweeps || captured.size() != words)
      fail($sformatf("%s: %0d frames and %0d words from %0d sweeps, expected %0d words", what, frames_seen,
                     captured.size(), sweeps, words));
    foreach (captured[i])
      if (captured[i] != captured[0] || !captured[i][32]) begin
        fail($sformatf("%s: frame %0d gave %h, frame 0 %h", what, i, captured[i], captured[0]));
        break;
      end
  endtask

  // TEST: EXTRA SATURATION
  // About 67 million cycles, so it runs from make extra-saturation and not in the sign-off list. Every count
  // needs a whole sweep and no register shortens one.
  task automatic test_extra_saturation();
    logic [31:0] status;
    start_generated();
    axi_write(A_IRQ_MASK, 32'(1 << B_EXTRA_SAMPLES));
    status = 32'(1 << B_EXTRA_SAMPLES);

    drive_generated(65534, 1, 0);
    check_counts(status, 0, 32'hFFFE_0000, 65534, "65,534 sweeps with an extra sample");
    drive_generated(1, 1, 0);
    check_counts(status, 0, 32'hFFFF_0000, 65535, "65,535 sweeps with an extra sample");
    drive_generated(5, 1, 0);
    check_counts(status, 0, 32'hFFFF_0000, 65540, "65,540 sweeps with an extra sample");
    check_generated(65540, 65540, "65,540 sweeps with an extra sample");
    $display("EXTRA_SAMPLES count checked at 65,534, 65,535 and 65,540 sweeps, cycle %0d", cycle);
    repeat (2) axi_sync();
    if (irq !== 1'b1)
      fail("irq low with EXTRA_SAMPLES set and masked in");

    // the clear leaves saturation and counting starts again from zero
    axi_write(A_FAULTS, 32'h0);
    read_check(A_FAULTS, 32'h0, "saturated EXTRA_SAMPLES count cleared");
    drive_generated(2, 3, 0);
    check_counts(status, 0, 32'h0002_0000, 65542, "two sweeps after the clear");
    capture_output = 1'b0;
    axi_write(A_STATUS, status);
    read_check(A_STATUS, 0, "W1C of EXTRA_SAMPLES");
    repeat (3) axi_sync();
    if (irq !== 1'b0)
      fail("irq high after EXTRA_SAMPLES was cleared");
  endtask

  // TEST: STALL SEARCH
  // Bisects the longest fft_ready stall from word STALL_WORD of frame 0 that discards no sweep of the lead_in
  // case.
  task automatic stall_trial(input int length, output int overruns);
    logic [31:0] data;
    core_reset(8);
    program_case();
    free_output = 1'b1;
    frames_seen = 0;
    stall_frame = 0;
    stall_word = STALL_WORD;
    stall_length = length;
    stall_start = -1;
    ready_mode = 2;
    foreach (case_stim[i])
      adc_queue.push_back(case_stim[i]);
    wait_adc_idle();
    idle_cycles(1200 + length);
    ready_mode = 0;
    stall_word = 0;
    free_output = 1'b0;
    axi_read(A_DISCARDS, data);
    overruns = data[31:16];
  endtask

  task automatic test_stall_search();
    int low;
    int high;
    int overruns;
    load_case("lead_in");
    split_case();
    low = 0;
    high = 1100;
    stall_trial(low, overruns);
    if (overruns != 0)
      fail("the lead_in case overruns without a stall");
    while (high - low > 1) begin
      int middle;
      middle = (low + high) / 2;
      stall_trial(middle, overruns);
      $display("stall %0d cycles: %0d overruns", middle, overruns);
      if (overruns == 0)
        low = middle;
      else
        high = middle;
    end
    $display("FIGURE stall_cycles %0d", low);
    if (low != stall_cycles)
      fail($sformatf("tolerated stall %0d cycles, stated %0d", low, stall_cycles));
  endtask

  // TEST: REGS
  task automatic test_regs();
    logic [7:0] rw_address[8];
    logic [31:0] rw_mask[8];
    logic [31:0] rw_reset[8];
    logic [31:0] data;
    logic [31:0] value;

    rw_address = '{A_CTRL, A_R_MS, A_R_LM, A_MAG_MIN, A_GRID_OFFSET, A_GRID_STEP, A_OUT_LEN, A_IRQ_MASK};
    rw_mask = '{32'h1, 32'hFF_FFFF, 32'hFF_FFFF, 32'h3FFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'h7FF, 32'h1FF};
    rw_reset = '{32'h0, 32'h4_0000, 32'h4_0000, 32'h40, 32'h0, 32'h1_0000, 32'h400, 32'h0};

    // reset values, address bits [1:0] ignored
    read_check(A_ID, 32'h4C49_4E01, "reset value");
    for (int i = 0; i < 8; i++)
      read_check(rw_address[i], rw_reset[i], "reset value");
    check_counts(0, 0, 0, 0, "reset value");
    read_check(8'h01, 32'h4C49_4E01, "address bits [1:0]");
    read_check(8'h0B, 32'h4_0000, "address bits [1:0]");
    if (irq !== 1'b0)
      fail("irq high after reset");

    // unmapped addresses
    for (int address = 8'h34; address <= 8'hFC; address += 4)
      read_check(8'(address), 32'h0, "unmapped read");

    // read-write fields, reserved bits
    for (int i = 0; i < 8; i++) begin
      axi_write(rw_address[i], 32'hFFFF_FFFF);
      read_check(rw_address[i], rw_mask[i], "all ones");
      axi_write(rw_address[i], 32'hA5A5_A5A5);
      read_check(rw_address[i], 32'hA5A5_A5A5 & rw_mask[i], "pattern A5");
      axi_write(rw_address[i], 32'h5A5A_5A5A);
      read_check(rw_address[i], 32'h5A5A_5A5A & rw_mask[i], "pattern 5A");
      axi_write(rw_address[i], 32'h0);
      read_check(rw_address[i], 32'h0, "zero");
    end

    // byte enables
    for (int i = 0; i < 8; i++) begin
      value = 0;
      for (int b = 0; b < 4; b++) begin
        axi_write(rw_address[i], 32'hFFFF_FFFF, 4'(1 << b));
        value = value | (32'hFF << (8 * b));
        read_check(rw_address[i], value & rw_mask[i], $sformatf("byte enable %0d set", b));
      end
      axi_write(rw_address[i], 32'h0, 4'h0);
      read_check(rw_address[i], rw_mask[i], "no byte enable");
      for (int b = 3; b >= 0; b--) begin
        axi_write(rw_address[i], 32'h0, 4'(1 << b));
        value = value & ~(32'hFF << (8 * b));
        read_check(rw_address[i], value & rw_mask[i], $sformatf("byte enable %0d clear", b));
      end
    end

    // read-only registers and unmapped writes change nothing
    for (int i = 0; i < 8; i++)
      axi_write(rw_address[i], (32'h1357_9BDF * (i + 1)) & rw_mask[i]);
    axi_write(A_ID, 32'h0);
    axi_write(A_FRAME_COUNT, 32'hFFFF_FFFF);
    for (int address = 8'h34; address <= 8'hFC; address += 4)
      axi_write(8'(address), 32'hFFFF_FFFF);
    read_check(A_ID, 32'h4C49_4E01, "ID after writes");
    read_check(A_FRAME_COUNT, 0, "FRAME_COUNT after write");
    read_check(A_STATUS, 0, "STATUS after unmapped writes");
    for (int i = 0; i < 8; i++)
      read_check(rw_address[i], (32'h1357_9BDF * (i + 1)) & rw_mask[i], "after read-only and unmapped writes");

    test_axi_order();
    test_status_events();
    test_same_cycle();
  endtask

  // Channel ordering and overlap.
  task automatic test_axi_order();
    logic [31:0] data;

    // W before AW, and AW before W: B in the cycle after the later handshake
    axi_write(A_GRID_OFFSET, 32'h1111_0000);
    axi_sync();
    fork
      axi_w(32'h2222_0000, 4'hF);
      begin
        repeat (3) axi_sync();
        axi_aw(A_GRID_OFFSET);
      end
    join
    axi_b(0, 1'b1);
    read_check(A_GRID_OFFSET, 32'h2222_0000, "W before AW");
    axi_sync();
    fork
      axi_aw(A_GRID_OFFSET);
      begin
        repeat (3) axi_sync();
        axi_w(32'h3333_0000, 4'hF);
      end
    join
    axi_b(0, 1'b1);
    read_check(A_GRID_OFFSET, 32'h3333_0000, "AW before W");

    // AW and AR in the same cycle, W already waiting: the read returns the value before the write
    axi_sync();
    fork
      axi_w(32'h4444_0000, 4'hF);
      begin
        repeat (2) axi_sync();
        fork
          axi_aw(A_GRID_OFFSET);
          axi_ar(A_GRID_OFFSET);
        join
      end
    join
    fork
      axi_b(0, 1'b0);
      axi_r(0, data);
    join
    if (aw_edge == ar_edge && data != 32'h3333_0000)
      fail($sformatf("read in the cycle of the AW handshake returned %h, expected the old value 33330000", data));
    if (aw_edge != ar_edge)
      $display("note: AW and AR were taken in different cycles (%0d, %0d)", aw_edge, ar_edge);
    read_check(A_GRID_OFFSET, 32'h4444_0000, "after AW and AR in one cycle");

    // AW, W and AR all in one cycle
    axi_sync();
    fork
      axi_aw(A_GRID_OFFSET);
      axi_w(32'h5555_0000, 4'hF);
      axi_ar(A_GRID_OFFSET);
    join
    fork
      axi_b(0, 1'b0);
      axi_r(0, data);
    join
    if (aw_edge == ar_edge && data != 32'h4444_0000)
      fail($sformatf("read with AW, W and AR in one cycle returned %h, expected the old value 44440000", data));
    read_check(A_GRID_OFFSET, 32'h5555_0000, "after AW, W and AR in one cycle");

    // reads and writes of different registers at once
    axi_sync();
    fork
      axi_aw(A_GRID_STEP);
      axi_w(32'h0001_8000, 4'hF);
      axi_ar(A_ID);
    join
    fork
      axi_b(0, 1'b0);
      axi_r(0, data);
    join
    if (data != 32'h4C49_4E01)
      fail($sformatf("ID read beside a write returned %h", data));
    read_check(A_GRID_STEP, 32'h0001_8000, "write beside a read");

    // a new address while B is pending: awready stays low until B is taken
    axi_sync();
    fork
      axi_aw(A_GRID_OFFSET);
      axi_w(32'h6666_0000, 4'hF);
    join
    fork
      axi_b(8, 1'b0);
      begin
        longint first_edge;
        first_edge = aclk_edges;
        axi_aw(A_GRID_STEP);
        if (aw_edge <= b_edge || b_edge < first_edge)
          fail($sformatf("second AW taken at edge %0d while B was pending until edge %0d", aw_edge, b_edge));
      end
      axi_w(32'h0002_0000, 4'hF);
    join
    axi_b(0, 1'b0);
    read_check(A_GRID_OFFSET, 32'h6666_0000, "first of two writes");
    read_check(A_GRID_STEP, 32'h0002_0000, "second of two writes");

    // a new address while R is pending: arready stays low until R is taken
    axi_sync();
    axi_ar(A_GRID_OFFSET);
    fork
      axi_r(8, data);
      begin
        longint first_edge;
        first_edge = aclk_edges;
        axi_ar(A_GRID_STEP);
        if (ar_edge <= r_edge || r_edge < first_edge)
          fail($sformatf("second AR taken at edge %0d while R was pending until edge %0d", ar_edge, r_edge));
      end
    join
    if (data != 32'h6666_0000)
      fail($sformatf("held read returned %h", data));
    axi_r(0, data);
    if (data != 32'h0002_0000)
      fail($sformatf("second read returned %h", data));

    // W before AW with byte enables, AW one or three cycles later: the strobes of the W handshake apply
    for (int trial = 0; trial < 16; trial++) begin
      logic [7:0] address;
      logic [3:0] strobe;
      logic [31:0] mask;
      logic [31:0] old_value;
      logic [31:0] value;
      address = trial[0] ? A_GRID_STEP : A_GRID_OFFSET;
      strobe = 4'(trial % 14 + 1);
      mask = {{8{strobe[3]}}, {8{strobe[2]}}, {8{strobe[1]}}, {8{strobe[0]}}};
      old_value = 32'h1357_9BDF * (trial + 3);
      value = 32'hA5C3_9E71 ^ (32'h0101_0101 * trial);
      axi_write(address, old_value);
      axi_sync();
      fork
        axi_w(value, strobe);
        begin
          repeat ((trial < 8) ? 1 : 3) axi_sync();
          axi_aw(address);
        end
      join
      axi_b(0, 1'b1);
      read_check(address, (old_value & ~mask) | (value & mask), $sformatf("W before AW with strobe %h", strobe));
    end
  endtask

  // Hardware events set STATUS bits and counters; W1C per bit, counter clears and irq.
  task automatic test_status_events();
    logic [31:0] data;
    logic [31:0] status;

    axi_write(A_R_MS, 32'h4_0000);
    axi_write(A_R_LM, 32'h4_0000);
    axi_write(A_MAG_MIN, 32'h40);
    axi_write(A_IRQ_MASK, 32'h0);
    axi_write(A_CTRL, 32'h1);
    idle_cycles(4);

    // ENABLE at 0 ignores sweep starts
    axi_write(A_CTRL, 32'h0);
    idle_cycles(4);
    push_partial_sweep(20);
    adc_queue.push_back(strong_sample(1'b1, 0));
    wait_adc_idle();
    idle_cycles(40);
    read_check(A_STATUS, 0, "sweep starts with ENABLE at 0");
    read_check(A_DISCARDS, 0, "sweep starts with ENABLE at 0");
    axi_write(A_CTRL, 32'h1);
    idle_cycles(4);

    // faded samples of each arm after sample 0, then a short sweep
    for (int n = 0; n < 40; n++)
      adc_queue.push_back(tone(n == 0, n, (n == 5) ? 0 : 1500, (n == 9) ? 0 : 1500, (n == 13) ? 0 : 1500));
    adc_queue.push_back(strong_sample(1'b1, 0));
    wait_adc_idle();
    idle_cycles(40);
    status = (1 << B_FADE_S) | (1 << B_FADE_M) | (1 << B_FADE_L) | (1 << B_SHORT_SWEEP);
    read_check(A_STATUS, status, "faded arms and a short sweep");
    read_check(A_DISCARDS, 32'h1, "one short sweep");
    read_check(A_FAULTS, 32'h0, "no faults yet");

    // irq follows STATUS and IRQ_MASK per bit
    for (int b = 0; b < 10; b++) begin
      axi_write(A_IRQ_MASK, 32'(1 << b));
      repeat (3) axi_sync();
      if (irq !== status[b])
        fail($sformatf("irq %b with IRQ_MASK bit %0d and STATUS %h", irq, b, status));
    end
    axi_write(A_IRQ_MASK, 32'h3FF);
    repeat (3) axi_sync();
    if (irq !== 1'b1)
      fail("irq low with every mask bit set");

    // W1C: zero data, no byte enable and a wrong byte change nothing; each bit clears alone
    axi_write(A_STATUS, 32'h0);
    axi_write(A_STATUS, 32'h3FF, 4'h0);
    axi_write(A_STATUS, 32'h3FF, 4'hE);
    axi_write(A_STATUS, 32'hFFFF_FC00);
    read_check(A_STATUS, status, "W1C without a one in an enabled byte");
    for (int b = 0; b < 9; b++) begin
      if (status[b]) begin
        axi_write(A_STATUS, 32'(1 << b));
        status[b] = 1'b0;
        read_check(A_STATUS, status, $sformatf("W1C of bit %0d", b));
      end
    end
    repeat (3) axi_sync();
    if (irq !== 1'b0)
      fail("irq high after STATUS was cleared");
    read_check(A_DISCARDS, 32'h1, "counter kept by W1C of STATUS");

    // a start-faded sweep completes, then extra samples: START_FADE, EXTRA_SAMPLES and their counters
    axi_write(A_IRQ_MASK, 32'(1 << B_START_FADE));
    adc_queue.push_back(tone(1'b1, 0, 0, 1500, 1500));
    for (int n = 1; n < 1024; n++)
      adc_queue.push_back(strong_sample(1'b0, n));
    for (int n = 0; n < 3; n++)
      adc_queue.push_back(strong_sample(1'b0, n));
    wait_adc_idle();
    idle_cycles(60);
    read_check(A_STATUS, (1 << B_START_FADE) | (1 << B_EXTRA_SAMPLES) | (1 << B_SHORT_SWEEP), "start fade and extra samples");
    read_check(A_FAULTS, 32'h0001_0001, "start fade and extra samples counted once");
    read_check(A_FRAME_COUNT, 0, "start-faded sweep gives no frame");
    repeat (2) axi_sync();
    if (irq !== 1'b1)
      fail("irq low with START_FADE masked in");
    axi_write(A_FAULTS, 32'h0, 4'h0);
    read_check(A_FAULTS, 32'h0, "FAULTS cleared by a write without byte enables");
    axi_write(A_DISCARDS, 32'hFFFF_FFFF);
    read_check(A_DISCARDS, 32'h0, "DISCARDS cleared by a write");
    axi_write(A_STATUS, 32'h3FF);
    axi_write(A_IRQ_MASK, 32'h0);

    // axis beyond the supported range
    axi_write(A_R_MS, 32'hFF_0000);
    axi_write(A_R_LM, 32'hFF_0000);
    idle_cycles(4);
    push_partial_sweep(30);
    adc_queue.push_back(strong_sample(1'b1, 0));
    wait_adc_idle();
    idle_cycles(40);
    read_check(A_STATUS, (1 << B_AXIS_RANGE) | (1 << B_SHORT_SWEEP), "axis beyond the range");
    axi_write(A_R_MS, 32'h4_0000);
    axi_write(A_R_LM, 32'h4_0000);
    clear_all();

    // short sweeps on both clk phases against s_axi_aclk, counted exactly
    for (int k = 0; k < 25; k++)
      push_partial_sweep(1 + k % 6);
    wait_adc_idle();
    idle_cycles(40);
    read_check(A_DISCARDS, 32'd24 + 32'd1, "short sweeps spaced 1 to 6 cycles");
  endtask

  // A clear and an event meet: the clear is swept across the event cycle by cycle.
  // Kinds 0 and 1 meet a short sweep with a W1C of SHORT_SWEEP and a DISCARDS clear, kinds 2 and 3 a faded sweep
  // start with a W1C of START_FADE and a FAULTS clear. A clear acts once, in one clk cycle, so for one event the
  // status bit and the counter must change outcome at the same offset.
  task automatic test_same_cycle();
    int outcome[4][$];
    int turn[4];
    logic [31:0] data;
    logic [7:0] clear_address[4];
    logic [31:0] clear_data[4];
    string clear_name[4];

    clear_address = '{A_STATUS, A_DISCARDS, A_STATUS, A_FAULTS};
    clear_data = '{32'(1 << B_SHORT_SWEEP), 32'h0, 32'(1 << B_START_FADE), 32'h0};
    clear_name = '{"W1C of SHORT_SWEEP", "DISCARDS clear", "W1C of START_FADE", "FAULTS clear"};
    clear_all();
    for (int offset = -6; offset <= 14; offset++) begin
      for (int kind = 0; kind < 4; kind++) begin
        line_t event_line;
        event_line = (kind < 2) ? strong_sample(1'b1, 0) : tone(1'b1, 0, 0, 1500, 1500);
        push_partial_sweep(3);
        adc_queue.push_back(event_line);
        wait_adc_idle();
        idle_cycles(40);
        if (clear_address[kind] == A_STATUS)
          axi_write(A_STATUS, 32'h3FF);
        // The event reaches the pins offset + 1 clk cycles after the clearing write starts.
        axi_sync();
        #0.001;
        push_idle(8 + offset);
        adc_queue.push_back(event_line);
        // START_FADE is found at the CORDIC output, about ten clk cycles after the pins.
        repeat ((kind < 2) ? 4 : 9) axi_sync();
        fork
          axi_aw(clear_address[kind]);
          axi_w(clear_data[kind], 4'hF);
        join
        axi_b(0, 1'b1);
        wait_adc_idle();
        idle_cycles(40);
        axi_read(clear_address[kind], data);
        case (kind)
          0: outcome[kind].push_back(data[B_SHORT_SWEEP]);
          2: outcome[kind].push_back(data[B_START_FADE]);
          default: begin
            if (data[31:16] != 0 || data[15:0] > 1)
              fail($sformatf("%s met one event at offset %0d: register %h reads %h", clear_name[kind], offset,
                             clear_address[kind], data));
            outcome[kind].push_back(data[15:0]);
            axi_write(clear_address[kind], 32'h0);
          end
        endcase
      end
    end
    for (int kind = 0; kind < 4; kind++) begin
      $display("%s against its event, by offset: %p", clear_name[kind], outcome[kind]);
      turn[kind] = -1;
      for (int i = 1; i < outcome[kind].size(); i++) begin
        if (outcome[kind][i] < outcome[kind][i - 1])
          fail($sformatf("%s: outcome not monotonic in the event time", clear_name[kind]));
        if (outcome[kind][i] > outcome[kind][i - 1] && turn[kind] < 0)
          turn[kind] = i;
      end
      if (outcome[kind][0] != 0 || outcome[kind][outcome[kind].size() - 1] != 1)
        fail($sformatf("%s: the sweep did not cover both orders of clear and event", clear_name[kind]));
    end
    if (turn[1] != turn[0])
      fail($sformatf("DISCARDS clear turns at offset %0d, the W1C of the same event at %0d", turn[1] - 6, turn[0] - 6));
    if (turn[3] != turn[2])
      fail($sformatf("FAULTS clear turns at offset %0d, the W1C of the same event at %0d", turn[3] - 6, turn[2] - 6));
  endtask

  // TEST: RESETS
  task automatic test_resets();
    int reset_offsets[4] = '{-24, -23, -3, -2};  // rst_n fall against the last sample on the pins, clk cycles
    logic [31:0] data;
    logic [31:0] status;
    logic [31:0] discards;
    logic [31:0] faults;
    logic [31:0] frames;
    longint restart;
    int outcome[$];

    load_case("workload");
    split_case();
    if (complete_sweeps() < 2) begin
      fail("workload case needs two sweeps");
      return;
    end
    program_case();

    // rst_n in mid-frame: words before it are exact, fft_valid drops, status clears, configuration stays
    push_sweep(0);
    push_idle(64);
    push_sweep(1);
    push_frame(0);
    push_frame(1);
    while (!(frames_seen == 1 && frame_word >= 300))
      @(negedge clk);
    aclk_rises_in_reset = 0;
    core_reset(8);
    if (aclk_rises_in_reset > 2)
      fail($sformatf("%0d s_axi_aclk pulses after rst_n fell", aclk_rises_in_reset));
    frames_seen = 0;
    check_counts(0, 0, 0, 0, "after rst_n");
    foreach (case_config[i])
      if (case_config[i][39:32] != A_STATUS && case_config[i][39:32] != A_DISCARDS && case_config[i][39:32] != A_FAULTS)
        read_check(case_config[i][39:32], case_register(case_config[i][39:32], 0), "configuration kept through rst_n");

    // rst_n while a word waits on fft_ready low: no word is offered from the reset until the next frame
    frames_seen = 0;
    push_sweep(0);
    push_frame(0);
    while (!(frame_word >= 100))
      @(negedge clk);
    ready_low = 1'b1;
    idle_cycles(40);
    if (!fft_valid)
      fail("no word offered while fft_ready was held low");
    core_reset(8);
    for (int i = 0; i < 60; i++) begin
      if (fft_valid)
        fail("fft_valid high after rst_n with no frame started");
      @(negedge clk);
    end
    ready_low = 1'b0;
    idle_cycles(20);
    frames_seen = 0;
    check_counts(0, 0, 0, 0, "after rst_n with a word waiting");

    // rst_n near the end of a sweep, while its last sample is in the input or the write register, with sweep
    // starts on the pins until rst_n rises: nothing is accepted, and no frame, word or status follows
    foreach (reset_offsets[trial]) begin
      int offset;
      offset = reset_offsets[trial];
      for (int i = sweep_first[0]; i <= sweep_last[0]; i++) begin
        line_t line;
        line = case_stim[i];
        line[99] = (i == sweep_last[0] + offset);
        adc_queue.push_back(line);
      end
      for (int i = 0; i < 40; i++)
        adc_queue.push_back(strong_sample(1'b1, 0));
      @(marker_event);
      rst_n = 1'b0;
      repeat (8) @(negedge clk);
      rst_n = 1'b1;
      adc_queue.delete();
      idle_cycles(150);
      check_counts(0, 0, 0, 0, $sformatf("rst_n %0d cycles from the last sample, sweep starts through it", offset));
    end

    // rst_n in every phase of an AXI write and read; the frozen transfer completes after the clock restarts
    axi_write(A_GRID_STEP, 32'h0001_0000);
    axi_sync();
    fork
      axi_aw(A_GRID_OFFSET);
      begin
        repeat (2) axi_sync();
        core_reset(8);
        axi_w(32'h0000_1234, 4'hF);
      end
    join
    axi_b(0, 1'b0);
    read_check(A_GRID_OFFSET, 32'h0000_1234, "rst_n between AW and W");
    axi_sync();
    fork
      axi_w(32'h0000_2345, 4'hF);
      begin
        repeat (2) axi_sync();
        core_reset(8);
        axi_aw(A_GRID_OFFSET);
      end
    join
    axi_b(0, 1'b0);
    read_check(A_GRID_OFFSET, 32'h0000_2345, "rst_n between W and AW");
    axi_sync();
    fork
      axi_aw(A_GRID_OFFSET);
      axi_w(32'h0000_3456, 4'hF);
    join
    fork
      axi_b(12, 1'b0);
      core_reset(8);
    join
    read_check(A_GRID_OFFSET, 32'h0000_3456, "rst_n with B pending");
    axi_sync();
    axi_ar(A_GRID_OFFSET);
    core_reset(8);
    axi_r(0, data);
    if (data != 32'h0000_3456)
      fail($sformatf("read frozen by rst_n after AR returned %h", data));
    axi_sync();
    axi_ar(A_GRID_OFFSET);
    fork
      axi_r(12, data);
      core_reset(8);
    join
    if (data != 32'h0000_3456)
      fail($sformatf("read frozen by rst_n with R pending returned %h", data));

    // rst_n of minimum length in each clk cycle of a write and of a read
    for (int offset = 0; offset < 12; offset++) begin
      logic [31:0] value;
      value = 32'h0010_0000 + offset;
      axi_sync();
      fork
        begin
          fork
            axi_aw(A_GRID_OFFSET);
            axi_w(value, 4'hF);
          join
          axi_b(1, 1'b0);
        end
        begin
          idle_cycles(offset);
          core_reset(8);
        end
      join
      axi_sync();
      fork
        begin
          axi_ar(A_GRID_OFFSET);
          axi_r(1, data);
        end
        begin
          idle_cycles(offset);
          core_reset(8);
        end
      join
      if (data != value)
        fail($sformatf("rst_n %0d cycles into a write and a read: read %h, expected %h", offset, data, value));
    end
    program_case();

    // a sweep starting as soon as the core leaves reset gives its frame
    core_reset(8);
    restart = aclk_edges;
    while (aclk_edges == restart)
      @(negedge clk);
    #0.001;
    frames_seen = 0;
    push_sweep(0);
    push_frame(0);
    axi_sync();
    read_check(A_ID, 32'h4C49_4E01, "read in the first s_axi_aclk cycle after rst_n");
    wait_adc_idle();
    wait_output(1500);
    check_clean(1, "sweep right after rst_n");

    // a sweep start in each cycle around the release of rst_n: ignored up to the edge at which s_axi_aclk
    // restarts, taken whole from the next one, which is the core's first out of reset, and no trace of an
    // ignored one
    for (int offset = 0; offset < 5; offset++) begin
      int accepted;
      string verdict;
      word_t wanted[$];
      longint aclk_start;
      longint release_cycle;
      longint aclk_edge;
      core_reset(8);
      aclk_start = aclk_edges;
      release_cycle = cycle;
      aclk_edge = -1;
      #0.001;
      push_idle(offset);
      push_sweep(0);
      frames_seen = 0;
      captured.delete();
      capture_output = 1'b1;
      while (aclk_edge < 0) begin
        @(negedge clk);
        if (aclk_edges != aclk_start)
          aclk_edge = cycle - release_cycle;
      end
      wait_adc_idle();
      idle_cycles(150);
      for (int i = 0; i < 1200 && captured.size() != 0 && frames_seen == 0; i++)
        @(negedge clk);
      idle_cycles(20);
      capture_output = 1'b0;
      push_frame(0);
      wanted = expect_queue;
      expect_queue.delete();
      accepted = (captured.size() != 0);
      if (accepted && captured != wanted)
        fail($sformatf("sweep start at clk edge %0d after rst_n rose: %0d words, not those of its frame", offset + 2,
                       captured.size()));
      outcome.push_back(accepted);
      verdict = accepted ? "taken" : "ignored";
      // Inputs change at falling edges, so the start meets rising edge offset + 2 after rst_n rose.
      $display("sweep start at clk edge %0d after rst_n rose, s_axi_aclk restarting at edge %0d: %s", offset + 2,
               aclk_edge, verdict);
      if (accepted != (offset + 2 > aclk_edge))
        fail($sformatf("sweep start at clk edge %0d after rst_n rose %s, s_axi_aclk restarting at edge %0d", offset + 2,
                       verdict, aclk_edge));
      check_clean(accepted, $sformatf("sweep start at clk edge %0d after rst_n rose", offset + 2));
    end
    if (outcome[0] != 0 || outcome[outcome.size() - 1] != 1)
      fail("the sweep starts around the release of rst_n did not cover both outcomes");

    // s_axi_aresetn in mid-frame: the frame completes, configuration returns to reset values, status stays
    clear_all();
    axi_read(A_FRAME_COUNT, frames);
    push_sweep(0);
    push_frame(0);
    while (!(frame_word >= 200))
      @(negedge clk);
    axi_reset(4);
    read_check(A_ID, 32'h4C49_4E01, "read in the first s_axi_aclk cycle after s_axi_aresetn");
    read_check(A_CTRL, 0, "CTRL after s_axi_aresetn");
    read_check(A_R_MS, 32'h4_0000, "R_MS after s_axi_aresetn");
    read_check(A_GRID_OFFSET, 0, "GRID_OFFSET after s_axi_aresetn");
    read_check(A_OUT_LEN, 32'h400, "OUT_LEN after s_axi_aresetn");
    read_check(A_IRQ_MASK, 0, "IRQ_MASK after s_axi_aresetn");
    wait_output(1500);
    check_clean(frames + 1, "after s_axi_aresetn in a frame");

    // with ENABLE back at 0 a sweep is ignored: no frame, no discard
    push_sweep(0);
    wait_adc_idle();
    idle_cycles(200);
    read_check(A_FRAME_COUNT, frames + 1, "sweep after s_axi_aresetn, ENABLE 0");
    read_check(A_DISCARDS, 0, "sweep after s_axi_aresetn, ENABLE 0");

    // s_axi_aresetn in mid-sweep: the sweep completes; its frame takes the reset grid (1,024 words, data unchecked)
    program_case();
    axi_write(A_STATUS, 32'h3FF);
    push_sweep(0);
    idle_cycles(500);
    axi_reset(4);
    for (int i = 0; i < 1024; i++)
      expect_queue.push_back({1'b1, i == 1023, 32'h0});
    wait_adc_idle();
    wait_output(1500);
    read_check(A_FRAME_COUNT, frames + 2, "sweep completed through s_axi_aresetn");

    // both resets in mid-traffic with the power-up order, then the first access and a clean sweep
    program_case();
    push_sweep(0);
    push_frame(0);
    idle_cycles(700);
    both_resets(8);
    check_counts(0, 0, 0, 0, "after both resets");
    read_check(A_CTRL, 0, "CTRL after both resets");
    program_case();
    frames_seen = 0;
    push_sweep(0);
    push_frame(0);
    wait_adc_idle();
    wait_output(1500);

  endtask

  // TEST: CROSSINGS
  // s_axi_aresetn around a sweep start: the write side latches all old or all reset configuration.
  // Old: ENABLE, ratios of 255 (axis out of range within a few samples) and MAG_MIN 1000 (sample 5 of the short
  // arm, magnitude about 330, fades). Reset: ENABLE at 0, so nothing. Anything else is a mix.
  task automatic test_crossings();
    int outcome[$];
    logic [31:0] data;

    for (int variant = 0; variant < 2; variant++) begin
      for (int offset = -5; offset <= 5; offset++) begin
        // no sweep may be running, whatever an ignored sweep start does to it
        core_reset(8);
        axi_write(A_CTRL, 32'h1);
        axi_write(A_R_MS, 32'hFF_0000);
        axi_write(A_R_LM, 32'hFF_0000);
        axi_write(A_MAG_MIN, 32'd1000);
        idle_cycles(4);
        axi_write(A_STATUS, 32'h3FF);
        for (int i = 0; i < 38; i++) begin
          line_t line;
          line = (i < 8) ? line_t'(0) : tone(i == 8, i - 8, (i == 13) ? 200 : 1500, 1500, 1500);
          line[99] = (i == 8 + offset);
          adc_queue.push_back(line);
        end
        fork
          begin
            @(marker_event);
            if (variant == 1)
              #(period_ns / 2.0 - 0.2);
            s_axi_aresetn = 1'b0;
            axi_abort = 1'b1;
            begin
              longint start;
              start = aclk_edges;
              while (aclk_edges < start + 4)
                @(negedge clk);
            end
            @(negedge clk);
            s_axi_aresetn = 1'b1;
            axi_abort = 1'b0;
          end
        join_none
        wait_adc_idle();
        idle_cycles(40);
        axi_read(A_STATUS, data);
        if ((data & 32'h81) == 32'h81)
          outcome.push_back(1);
        else if ((data & 32'h81) == 0)
          outcome.push_back(0);
        else begin
          outcome.push_back(2);
          fail($sformatf("s_axi_aresetn at offset %0d around a sweep start: STATUS %h, a mix of old and reset configuration", offset, data));
        end
      end
      $display("sweep start latched old (1) or reset (0) configuration, s_axi_aresetn %s, offsets -5..5: %p",
               variant ? "0.2 ns before the edge" : "at the falling edge", outcome);
      for (int i = 1; i < outcome.size(); i++)
        if (outcome[i] < outcome[i - 1] && outcome[i] != 2 && outcome[i - 1] != 2)
          fail("latched configuration not monotonic in the reset time");
      if (outcome[0] != 0 || outcome[outcome.size() - 1] != 1)
        fail("the reset sweep did not cover both outcomes");
      outcome.delete();
    end

    // minimum-length resets in each clk cycle of a status clear crossing into the core
    for (int offset = 0; offset < 10; offset++) begin
      for (int kind = 0; kind < 2; kind++) begin
        axi_write(A_CTRL, 32'h1);
        axi_write(A_R_MS, 32'h4_0000);
        axi_write(A_R_LM, 32'h4_0000);
        axi_write(A_MAG_MIN, 32'h40);
        push_partial_sweep(3);
        adc_queue.push_back(strong_sample(1'b1, 0));
        wait_adc_idle();
        idle_cycles(30);
        axi_sync();
        fork
          begin
            fork
              axi_aw(A_STATUS);
              axi_w(32'h3FF, 4'hF);
            join
            axi_b(0, 1'b0);
          end
          begin
            idle_cycles(offset);
            if (kind == 0)
              core_reset(8);
            else
              axi_reset(4);
          end
        join
        idle_cycles(10);
        axi_read(A_STATUS, data);
        if (kind == 0 && data != 0)
          fail($sformatf("STATUS %h after rst_n met a clear at offset %0d", data, offset));
        if (kind == 1 && data != 0 && data != 32'h10)
          fail($sformatf("STATUS %h after s_axi_aresetn met a clear at offset %0d", data, offset));
        axi_write(A_STATUS, 32'h3FF);
        read_check(A_STATUS, 0, "clear after a reset met a clear");
      end
    end
    // minimum-length resets from random start states, with reads running
    load_case("workload");
    split_case();
    for (int kind = 0; kind < 3; kind++) begin
      int delay;
      core_reset(8);
      program_case();
      delay = rng_range(10, 1300);
      push_sweep(0);
      push_frame(0);
      fork
        begin
          for (int i = 0; i < 60; i++) begin
            axi_read(8'(4 * rng_range(0, 12)), data);
            if (axi_abort)
              break;
          end
        end
        begin
          idle_cycles(delay);
          case (kind)
            0: core_reset(8);
            1: begin
              free_output = 1'b1;
              axi_reset(4);
            end
            default: both_resets(8);
          endcase
        end
      join
      $display("reset kind %0d after %0d cycles", kind, delay);
      if (kind == 1) begin
        // the core finishes with what it latched; its frame may take the reset grid
        wait_adc_idle();
        idle_cycles(1300);
        expect_queue.delete();
        free_output = 1'b0;
        read_check(A_CTRL, 0, "CTRL after s_axi_aresetn from a random state");
      end else begin
        check_counts(0, 0, 0, 0, "after a reset from a random state");
        read_check(A_CTRL, (kind == 0) ? 32'h1 : 32'h0, "CTRL after a reset from a random state");
      end
      core_reset(8);
      program_case();
      frames_seen = 0;
      push_sweep(1);
      push_frame(1);
      wait_adc_idle();
      wait_output(1500);
      check_clean(1, "clean sweep after a reset from a random state");
    end
  endtask

  // MAIN
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("stall_cycles=%d", stall_cycles));
    void'($value$plusargs("latency_cycles=%d", latency_cycles));
    rng_state = 32'h9E37_79B9 ^ (seed * 32'h0100_0193);
    if (rng_state == 0)
      rng_state = 1;
    case (test_name)
      "resets": cycle_limit = 40000;
      "crossings": cycle_limit = 30000;
      "stall_search": cycle_limit = 100000;
      "errors": cycle_limit = 100000;
      "extra_saturation": cycle_limit = 68000000;
      default: cycle_limit = 30000;
    endcase
    $display("test %s seed %0d clk %0.3f ns", test_name, seed, period_ns);
    power_up();
    case (test_name)
      "workload": test_workload();
      "ready": test_ready();
      "regs": test_regs();
      "fades": begin
        run_case("fades", 0, 4000);
        core_reset(8);
        run_case("thresholds", 0, 4000);
      end
      "phases", "range": run_case(test_name, 0, 4000);
      "edges": begin
        run_case("edges", 0, 4000);
        core_reset(8);
        run_case("edges_len1", 0, 4000);
      end
      "errors": test_errors();
      "resets": test_resets();
      "crossings": test_crossings();
      "latency": test_latency();
      "stall_search": test_stall_search();
      "extra_saturation": test_extra_saturation();
      default: fail({"unknown test ", test_name});
    endcase
    idle_cycles(10);
    if (expect_queue.size() != 0)
      fail($sformatf("%0d expected words left", expect_queue.size()));
    $display("FIGURE cycles %0d", cycle);
    if (fails == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %s: %0d failures", test_name, fails);
    $finish;
  end

endmodule
