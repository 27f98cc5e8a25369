// Two-bank sweep buffer with the swap rule and the frame start handshake.
module lin_buffer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        wr_valid,
  input  logic        wr_first,
  input  logic        wr_last,
  input  logic        wr_bad,
  input  logic [9:0]  wr_index,
  input  logic [31:0] wr_phase,
  input  logic [31:0] wr_meas,

  output logic        frame_start_req,
  input  logic        frame_start_ack,
  input  logic        frame_release,

  input  logic        rd_en,
  input  logic [8:0]  rd_addr,
  output logic [31:0] rd_phase_even,
  output logic [31:0] rd_phase_odd,
  output logic [31:0] rd_meas_even,
  output logic [31:0] rd_meas_odd,

  output logic        ev_overrun,
  output logic        ev_frame_start
);

  // WRITE REGISTER (E22)

  logic        write_clk;
  logic        write_valid;
  logic        write_last;
  logic [9:0]  write_index;
  logic [31:0] write_phase;
  logic [31:0] write_meas;

  lin_clock_gate u_write_gate (
    .clk     (clk),
    .en      (wr_valid),
    .test_en (scan_en),
    .gclk    (write_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= wr_valid;
    end
  end

  always_ff @(posedge write_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_last <= 1'b0;
      write_index <= '0;
      write_phase <= '0;
      write_meas <= '0;
    end else begin
      write_last <= wr_last;
      write_index <= wr_index;
      write_phase <= wr_phase;
      write_meas <= wr_meas;
    end
  end

  // Sample 0 tells whether the sweep started faded.
  logic sweep_bad;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_bad <= 1'b0;
    end else if (wr_valid && wr_first) begin
      sweep_bad <= wr_bad;
    end
  end

  // SWAP

  logic write_bank;   // bank that the write side fills
  logic released;     // the read bank is free for the next sweep
  logic complete;
  logic free_now;
  logic swap;
  logic overrun;

  // A release in the cycle of the completion counts.
  assign complete = write_valid & write_last;
  assign free_now = released | frame_release;
  assign swap = complete & ~sweep_bad & free_now;
  assign overrun = complete & ~sweep_bad & ~free_now;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_bank <= 1'b0;
      released <= 1'b1;
    end else begin
      if (swap) begin
        write_bank <= ~write_bank;
      end
      released <= free_now & ~swap;
    end
  end

  // FRAME START HANDSHAKE

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_start_req <= 1'b0;
    end else if (swap) begin
      frame_start_req <= 1'b1;
    end else if (frame_start_ack) begin
      frame_start_req <= 1'b0;
    end
  end

  // EVENTS

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ev_overrun <= 1'b0;
      ev_frame_start <= 1'b0;
    end else begin
      ev_overrun <= overrun;
      ev_frame_start <= frame_start_req & frame_start_ack;
    end
  end

  // BANK PORTS

  // Each macro belongs to the write side or to the resampler, never to both.
  // The read data select needs no delay, because a swap only follows a
  // release, after which the resampler uses no read data of its frame.
  logic        read_bank;
  logic [31:0] bank_phase_even [2];
  logic [31:0] bank_phase_odd [2];
  logic [31:0] bank_meas_even [2];
  logic [31:0] bank_meas_odd [2];

  assign read_bank = ~write_bank;

  logic       bank_even_en [2];
  logic       bank_odd_en [2];
  logic       bank_we [2];
  logic [8:0] bank_addr [2];

  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic owner_write;

    assign owner_write = (write_bank == b);
    assign bank_even_en[b] = owner_write ? (write_valid & ~write_index[0]) : rd_en;
    assign bank_odd_en[b] = owner_write ? (write_valid & write_index[0]) : rd_en;
    assign bank_we[b] = owner_write;
    assign bank_addr[b] = owner_write ? write_index[9:1] : rd_addr;
  end

  // MACROS

  lin_sram_512x32 u_bank0_phase_even (
    .clk  (clk),
    .en   (bank_even_en[0]),
    .we   (bank_we[0]),
    .addr (bank_addr[0]),
    .din  (write_phase),
    .dout (bank_phase_even[0])
  );

  lin_sram_512x32 u_bank0_phase_odd (
    .clk  (clk),
    .en   (bank_odd_en[0]),
    .we   (bank_we[0]),
    .addr (bank_addr[0]),
    .din  (write_phase),
    .dout (bank_phase_odd[0])
  );

  lin_sram_512x32 u_bank0_meas_even (
    .clk  (clk),
    .en   (bank_even_en[0]),
    .we   (bank_we[0]),
    .addr (bank_addr[0]),
    .din  (write_meas),
    .dout (bank_meas_even[0])
  );

  lin_sram_512x32 u_bank0_meas_odd (
    .clk  (clk),
    .en   (bank_odd_en[0]),
    .we   (bank_we[0]),
    .addr (bank_addr[0]),
    .din  (write_meas),
    .dout (bank_meas_odd[0])
  );

  lin_sram_512x32 u_bank1_phase_even (
    .clk  (clk),
    .en   (bank_even_en[1]),
    .we   (bank_we[1]),
    .addr (bank_addr[1]),
    .din  (write_phase),
    .dout (bank_phase_even[1])
  );

  lin_sram_512x32 u_bank1_phase_odd (
    .clk  (clk),
    .en   (bank_odd_en[1]),
    .we   (bank_we[1]),
    .addr (bank_addr[1]),
    .din  (write_phase),
    .dout (bank_phase_odd[1])
  );

  lin_sram_512x32 u_bank1_meas_even (
    .clk  (clk),
    .en   (bank_even_en[1]),
    .we   (bank_we[1]),
    .addr (bank_addr[1]),
    .din  (write_meas),
    .dout (bank_meas_even[1])
  );

  lin_sram_512x32 u_bank1_meas_odd (
    .clk  (clk),
    .en   (bank_odd_en[1]),
    .we   (bank_we[1]),
    .addr (bank_addr[1]),
    .din  (write_meas),
    .dout (bank_meas_odd[1])
  );

  // READ DATA

  assign rd_phase_even = bank_phase_even[read_bank];
  assign rd_phase_odd = bank_phase_odd[read_bank];
  assign rd_meas_even = bank_meas_even[read_bank];
  assign rd_meas_odd = bank_meas_odd[read_bank];

endmodule
