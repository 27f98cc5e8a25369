// Delay line that keeps the measurement sample beside its phase word.
module lin_meas_delay (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        in_valid,
  input  logic        in_first,
  input  logic        in_last,
  input  logic [9:0]  in_index,
  input  logic [11:0] in_i,
  input  logic [11:0] in_q,

  output logic        out_valid,
  output logic        out_first,
  output logic        out_last,
  output logic [9:0]  out_index,
  output logic [31:0] out_word
);

  localparam int DEPTH = 20;   // E1 to E21
  localparam int WIDTH = 36;

  logic             valid_chain [DEPTH+1];
  logic [WIDTH-1:0] data_chain [DEPTH+1];

  assign valid_chain[0] = in_valid;
  assign data_chain[0] = {in_first, in_last, in_index, in_i, in_q};

  // DELAY STAGES

  for (genvar s = 1; s <= DEPTH; s++) begin : g_stage
    logic             stage_clk;
    logic             valid_q;
    logic [WIDTH-1:0] data_q;

    lin_clock_gate u_gate (
      .clk     (clk),
      .en      (valid_chain[s-1]),
      .test_en (scan_en),
      .gclk    (stage_clk)
    );

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        valid_q <= 1'b0;
      end else begin
        valid_q <= valid_chain[s-1];
      end
    end

    always_ff @(posedge stage_clk or negedge rst_n) begin
      if (!rst_n) begin
        data_q <= '0;
      end else begin
        data_q <= data_chain[s-1];
      end
    end

    assign valid_chain[s] = valid_q;
    assign data_chain[s] = data_q;
  end

  // OUTPUT WORD

  logic [11:0] out_i;
  logic [11:0] out_q;

  assign out_valid = valid_chain[DEPTH];
  assign {out_first, out_last, out_index, out_i, out_q} = data_chain[DEPTH];
  assign out_word = {{4{out_i[11]}}, out_i, {4{out_q[11]}}, out_q};

endmodule
