// Output FIFO in front of the range FFT port.
module lin_out_fifo (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        in_valid,
  input  logic        in_last,
  input  logic [31:0] in_data,

  output logic        fft_valid,
  output logic        fft_last,
  output logic [31:0] fft_data,
  input  logic        fft_ready
);

  // Depth 34: the port register and 33 entries behind it. The walk's credit
  // count keeps the words in flight within that depth, so there is no full flag.
  localparam int ENTRIES = 33;

  logic [5:0]  count;
  logic [5:0]  wr_ptr;
  logic [5:0]  rd_ptr;
  logic [32:0] entry [ENTRIES];

  // PORT REGISTER LOAD

  logic take;
  logic load;
  logic empty;
  logic from_entry;
  logic from_input;
  logic write;

  assign take = fft_valid & fft_ready;
  assign load = ~fft_valid | take;
  assign empty = (count == 6'd0);
  assign from_entry = load & ~empty;
  assign from_input = load & empty & in_valid;
  assign write = in_valid & ~from_input;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fft_valid <= 1'b0;
    end else if (load) begin
      fft_valid <= ~empty | in_valid;
    end
  end

  logic port_clk;

  lin_clock_gate u_port_gate (
    .clk     (clk),
    .en      (from_entry | from_input),
    .test_en (scan_en),
    .gclk    (port_clk)
  );

  always_ff @(posedge port_clk or negedge rst_n) begin
    if (!rst_n) begin
      fft_last <= 1'b0;
      fft_data <= '0;
    end else if (from_entry) begin
      fft_last <= entry[rd_ptr][32];
      fft_data <= entry[rd_ptr][31:0];
    end else begin
      fft_last <= in_last;
      fft_data <= in_data;
    end
  end

  // POINTERS

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
      wr_ptr <= '0;
      rd_ptr <= '0;
    end else begin
      if (write && !from_entry) begin
        count <= count + 6'd1;
      end else if (!write && from_entry) begin
        count <= count - 6'd1;
      end
      if (write) begin
        wr_ptr <= (wr_ptr == 6'(ENTRIES - 1)) ? 6'd0 : wr_ptr + 6'd1;
      end
      if (from_entry) begin
        rd_ptr <= (rd_ptr == 6'(ENTRIES - 1)) ? 6'd0 : rd_ptr + 6'd1;
      end
    end
  end

  // ENTRIES

  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic        entry_clk;
    logic [32:0] stored;

    lin_clock_gate u_entry_gate (
      .clk     (clk),
      .en      (write & (wr_ptr == 6'(e))),
      .test_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        stored <= '0;
      end else begin
        stored <= {in_last, in_data};
      end
    end

    assign entry[e] = stored;
  end

endmodule
