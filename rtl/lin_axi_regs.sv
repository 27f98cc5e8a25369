// AXI4-Lite register slave holding the configuration and reading the core status.
module lin_axi_regs (
  input  logic        clk_axi,
  input  logic        axi_rst_n,
  input  logic        axi_sync_rst_n,
  input  logic        scan_en,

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

  output logic        cfg_enable,
  output logic [23:0] cfg_r_ms,
  output logic [23:0] cfg_r_lm,
  output logic [13:0] cfg_mag_min,
  output logic [31:0] cfg_grid_offset,
  output logic [31:0] cfg_grid_step,
  output logic [10:0] cfg_out_len,

  input  logic [8:0]  status,
  input  logic [31:0] frame_count,
  input  logic [15:0] cnt_short_sweep,
  input  logic [15:0] cnt_overrun,
  input  logic [15:0] cnt_start_fade,
  input  logic [15:0] cnt_extra,

  output logic        clr_status_req,
  output logic [8:0]  clr_status_bits,
  output logic        clr_discards_req,
  output logic        clr_faults_req
);

  localparam logic [31:0] ID_VALUE = 32'h4C49_4E01;

  localparam logic [5:0] ADDR_ID          = 6'h00;
  localparam logic [5:0] ADDR_CTRL        = 6'h01;
  localparam logic [5:0] ADDR_R_MS        = 6'h02;
  localparam logic [5:0] ADDR_R_LM        = 6'h03;
  localparam logic [5:0] ADDR_MAG_MIN     = 6'h04;
  localparam logic [5:0] ADDR_GRID_OFFSET = 6'h05;
  localparam logic [5:0] ADDR_GRID_STEP   = 6'h06;
  localparam logic [5:0] ADDR_OUT_LEN     = 6'h07;
  localparam logic [5:0] ADDR_STATUS      = 6'h08;
  localparam logic [5:0] ADDR_IRQ_MASK    = 6'h09;
  localparam logic [5:0] ADDR_FRAME_COUNT = 6'h0A;
  localparam logic [5:0] ADDR_DISCARDS    = 6'h0B;
  localparam logic [5:0] ADDR_FAULTS      = 6'h0C;

  // Byte-enable merge of a write into a register value.
  function automatic logic [31:0] merge(input logic [31:0] old_value, input logic [31:0] data, input logic [3:0] strobe);
    logic [31:0] mask;
    mask = {{8{strobe[3]}}, {8{strobe[2]}}, {8{strobe[1]}}, {8{strobe[0]}}};
    return (old_value & ~mask) | (data & mask);
  endfunction

  // WRITE CHANNELS

  // axi_rst_n clears the response and read registers and drops the readys
  // the moment the pin falls, as AXI asks. Everything on the write path
  // takes axi_sync_rst_n instead, which asserts at a clk_axi edge, so a
  // reset between edges never reaches a register's D, enable or gate.
  logic        aw_held;
  logic [5:0]  aw_addr_held;
  logic        w_held;
  logic [31:0] w_data_held;
  logic [3:0]  w_strb_held;
  logic        b_pending;      // s_axi_bvalid on the write path's reset
  logic        aw_ready;
  logic        w_ready;
  logic        aw_fire;
  logic        w_fire;
  logic        do_write;
  logic [5:0]  write_addr;
  logic [31:0] write_data;
  logic [3:0]  write_strb;

  assign aw_ready = axi_sync_rst_n & ~aw_held & ~b_pending;
  assign w_ready = axi_sync_rst_n & ~w_held & ~b_pending;
  assign s_axi_awready = axi_rst_n & aw_ready;
  assign s_axi_wready = axi_rst_n & w_ready;

  assign aw_fire = s_axi_awvalid & aw_ready;
  assign w_fire = s_axi_wvalid & w_ready;
  assign do_write = (aw_held | aw_fire) & (w_held | w_fire);

  assign write_addr = aw_held ? aw_addr_held : s_axi_awaddr[7:2];
  assign write_data = w_held ? w_data_held : s_axi_wdata;
  assign write_strb = w_held ? w_strb_held : s_axi_wstrb;

  always_ff @(posedge clk_axi) begin
    if (!axi_sync_rst_n) begin
      aw_held <= 1'b0;
      aw_addr_held <= '0;
      w_held <= 1'b0;
      w_data_held <= '0;
      w_strb_held <= '0;
      b_pending <= 1'b0;
    end else begin
      if (do_write) begin
        aw_held <= 1'b0;
        w_held <= 1'b0;
      end else begin
        if (aw_fire) begin
          aw_held <= 1'b1;
          aw_addr_held <= s_axi_awaddr[7:2];
        end
        if (w_fire) begin
          w_held <= 1'b1;
          w_data_held <= s_axi_wdata;
          w_strb_held <= s_axi_wstrb;
        end
      end
      if (do_write) begin
        b_pending <= 1'b1;
      end else if (s_axi_bready) begin
        b_pending <= 1'b0;
      end
    end
  end

  // WRITE RESPONSE

  // DECERR for an address with no register, OKAY otherwise
  always_ff @(posedge clk_axi or negedge axi_rst_n) begin
    if (!axi_rst_n) begin
      s_axi_bvalid <= 1'b0;
      s_axi_bresp <= 2'b00;
    end else if (do_write) begin
      s_axi_bvalid <= 1'b1;
      s_axi_bresp <= {2{write_addr > ADDR_FAULTS}};
    end else if (s_axi_bready) begin
      s_axi_bvalid <= 1'b0;
    end
  end

  // CONFIGURATION REGISTERS

  // Synchronous reset only, so every path from these registers into the
  // core is timed. The gate opens for the reset as well as for a write.
  logic        config_clk;
  logic [8:0]  irq_mask;
  logic [31:0] ctrl_next;
  logic [31:0] r_ms_next;
  logic [31:0] r_lm_next;
  logic [31:0] mag_min_next;
  logic [31:0] grid_offset_next;
  logic [31:0] grid_step_next;
  logic [31:0] out_len_next;
  logic [31:0] irq_mask_next;

  lin_clock_gate u_config_gate (
    .clk     (clk_axi),
    .en      (do_write | ~axi_sync_rst_n),
    .test_en (scan_en),
    .gclk    (config_clk)
  );

  assign ctrl_next = merge({31'd0, cfg_enable}, write_data, write_strb);
  assign r_ms_next = merge({8'd0, cfg_r_ms}, write_data, write_strb);
  assign r_lm_next = merge({8'd0, cfg_r_lm}, write_data, write_strb);
  assign mag_min_next = merge({18'd0, cfg_mag_min}, write_data, write_strb);
  assign grid_offset_next = merge(cfg_grid_offset, write_data, write_strb);
  assign grid_step_next = merge(cfg_grid_step, write_data, write_strb);
  assign out_len_next = merge({21'd0, cfg_out_len}, write_data, write_strb);
  assign irq_mask_next = merge({23'd0, irq_mask}, write_data, write_strb);

  always_ff @(posedge config_clk) begin
    if (!axi_sync_rst_n) begin
      cfg_enable <= 1'b0;
      cfg_r_ms <= 24'h04_0000;
      cfg_r_lm <= 24'h04_0000;
      cfg_mag_min <= 14'h0040;
      cfg_grid_offset <= 32'h0000_0000;
      cfg_grid_step <= 32'h0001_0000;
      cfg_out_len <= 11'h400;
      irq_mask <= '0;
    end else if (do_write) begin
      if (write_addr == ADDR_CTRL) begin
        cfg_enable <= ctrl_next[0];
      end
      if (write_addr == ADDR_R_MS) begin
        cfg_r_ms <= r_ms_next[23:0];
      end
      if (write_addr == ADDR_R_LM) begin
        cfg_r_lm <= r_lm_next[23:0];
      end
      if (write_addr == ADDR_MAG_MIN) begin
        cfg_mag_min <= mag_min_next[13:0];
      end
      if (write_addr == ADDR_GRID_OFFSET) begin
        cfg_grid_offset <= grid_offset_next;
      end
      if (write_addr == ADDR_GRID_STEP) begin
        cfg_grid_step <= grid_step_next;
      end
      if (write_addr == ADDR_OUT_LEN) begin
        cfg_out_len <= out_len_next[10:0];
      end
      if (write_addr == ADDR_IRQ_MASK) begin
        irq_mask <= irq_mask_next[8:0];
      end
    end
  end

  // CLEAR REQUESTS

  // Each request is high for exactly one clk_axi cycle, because a write
  // response must be taken before the next write can start.
  always_ff @(posedge clk_axi) begin
    if (!axi_sync_rst_n) begin
      clr_status_req <= 1'b0;
      clr_status_bits <= '0;
      clr_discards_req <= 1'b0;
      clr_faults_req <= 1'b0;
    end else begin
      clr_status_req <= do_write & (write_addr == ADDR_STATUS);
      clr_status_bits <= write_data[8:0] & {write_strb[1], {8{write_strb[0]}}};
      clr_discards_req <= do_write & (write_addr == ADDR_DISCARDS);
      clr_faults_req <= do_write & (write_addr == ADDR_FAULTS);
    end
  end

  // READ CHANNEL

  logic [31:0] read_value;

  assign s_axi_arready = axi_rst_n & ~s_axi_rvalid;

  always_comb begin
    case (s_axi_araddr[7:2])
      ADDR_ID:          read_value = ID_VALUE;
      ADDR_CTRL:        read_value = {31'd0, cfg_enable};
      ADDR_R_MS:        read_value = {8'd0, cfg_r_ms};
      ADDR_R_LM:        read_value = {8'd0, cfg_r_lm};
      ADDR_MAG_MIN:     read_value = {18'd0, cfg_mag_min};
      ADDR_GRID_OFFSET: read_value = cfg_grid_offset;
      ADDR_GRID_STEP:   read_value = cfg_grid_step;
      ADDR_OUT_LEN:     read_value = {21'd0, cfg_out_len};
      ADDR_STATUS:      read_value = {23'd0, status};
      ADDR_IRQ_MASK:    read_value = {23'd0, irq_mask};
      ADDR_FRAME_COUNT: read_value = frame_count;
      ADDR_DISCARDS:    read_value = {cnt_overrun, cnt_short_sweep};
      ADDR_FAULTS:      read_value = {cnt_extra, cnt_start_fade};
      default:          read_value = 32'd0;
    endcase
  end

  always_ff @(posedge clk_axi or negedge axi_rst_n) begin
    if (!axi_rst_n) begin
      s_axi_rvalid <= 1'b0;
      s_axi_rdata <= '0;
      s_axi_rresp <= 2'b00;
    end else if (s_axi_arvalid && s_axi_arready) begin
      s_axi_rvalid <= 1'b1;
      s_axi_rdata <= read_value;
      s_axi_rresp <= {2{s_axi_araddr[7:2] > ADDR_FAULTS}};
    end else if (s_axi_rready) begin
      s_axi_rvalid <= 1'b0;
    end
  end

  // INTERRUPT

  always_ff @(posedge clk_axi) begin
    if (!axi_sync_rst_n) begin
      irq <= 1'b0;
    end else begin
      irq <= |(status & irq_mask);
    end
  end

endmodule
