// Reads the read bank in pair order into a short FIFO for the walk.
module lin_prefetch (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        start,
  input  logic        run,

  output logic        rd_en,
  output logic [8:0]  rd_addr,
  input  logic [31:0] rd_phase_even,
  input  logic [31:0] rd_phase_odd,
  input  logic [31:0] rd_meas_even,
  input  logic [31:0] rd_meas_odd,

  output logic        out_valid,
  output logic        out_last,
  output logic [31:0] out_phase_even,
  output logic [31:0] out_phase_odd,
  output logic [23:0] out_meas_even,
  output logic [23:0] out_meas_odd,
  input  logic        out_pop
);

  // Three entries cover the read latency: a pair read at edge t reaches the
  // walk at edge t + 3, straight from the read register while the FIFO is empty.
  localparam int DEPTH = 3;
  localparam int WIDTH = 113;

  logic [9:0] issued;       // pairs read this frame
  logic [1:0] committed;    // entries held or in flight
  logic       arrive1;
  logic       arrive2;
  logic       last1;
  logic       last2;
  logic       last0;
  logic [1:0] count;
  logic [1:0] wr_ptr;
  logic [1:0] rd_ptr;

  logic [WIDTH-1:0] entry [DEPTH];

  // READ ISSUE

  logic issue;

  assign issue = run & ~issued[9] & ((committed < 2'(DEPTH)) | out_pop);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_en <= 1'b0;
      rd_addr <= '0;
      issued <= '0;
      last0 <= 1'b0;
    end else if (start) begin
      rd_en <= 1'b1;
      rd_addr <= '0;
      issued <= 10'd1;
      last0 <= 1'b0;
    end else begin
      rd_en <= issue;
      last0 <= issue & (issued == 10'd511);
      if (issue) begin
        rd_addr <= issued[8:0];
        issued <= issued + 10'd1;
      end
    end
  end

  // READS IN FLIGHT

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      arrive1 <= 1'b0;
      arrive2 <= 1'b0;
      last1 <= 1'b0;
      last2 <= 1'b0;
    end else begin
      arrive1 <= rd_en & ~start;
      arrive2 <= arrive1 & ~start;
      last1 <= last0;
      last2 <= last1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      committed <= '0;
    end else if (start) begin
      committed <= 2'd1;
    end else if (issue && !out_pop) begin
      committed <= committed + 2'd1;
    end else if (!issue && out_pop) begin
      committed <= committed - 2'd1;
    end
  end

  // FIFO

  logic             empty;
  logic             write;
  logic             read;
  logic [WIDTH-1:0] arrival;

  assign empty = (count == 2'd0);
  assign read = out_pop & ~empty;
  assign write = arrive2 & ~start & ~(empty & out_pop);

  // Measurement words keep only the 12-bit I and Q.
  assign arrival = {last2, rd_phase_even, rd_phase_odd,
                    rd_meas_even[27:16], rd_meas_even[11:0],
                    rd_meas_odd[27:16], rd_meas_odd[11:0]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
      wr_ptr <= '0;
      rd_ptr <= '0;
    end else if (start) begin
      count <= '0;
      wr_ptr <= '0;
      rd_ptr <= '0;
    end else begin
      if (write && !read) begin
        count <= count + 2'd1;
      end else if (!write && read) begin
        count <= count - 2'd1;
      end
      if (write) begin
        wr_ptr <= (wr_ptr == 2'(DEPTH - 1)) ? 2'd0 : wr_ptr + 2'd1;
      end
      if (read) begin
        rd_ptr <= (rd_ptr == 2'(DEPTH - 1)) ? 2'd0 : rd_ptr + 2'd1;
      end
    end
  end

  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] stored;

    lin_clock_gate u_entry_gate (
      .clk     (clk),
      .en      (write & (wr_ptr == 2'(e))),
      .test_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        stored <= '0;
      end else begin
        stored <= arrival;
      end
    end

    assign entry[e] = stored;
  end

  // HEAD

  logic [WIDTH-1:0] head;

  assign head = empty ? arrival : entry[rd_ptr];
  assign out_valid = ~empty | arrive2;
  assign out_last = head[112];
  assign out_phase_even = head[111:80];
  assign out_phase_odd = head[79:48];
  assign out_meas_even = head[47:24];
  assign out_meas_odd = head[23:0];

endmodule
