// Constant-correction truncated multiplier, faithfully rounded at column K.
module lin_mul_trunc #(
  parameter int A_W = 16,
  parameter int B_W = 16,
  parameter int K = 16,
  parameter int G = 4,
  parameter int OUT_W = 16,
  parameter bit A_SIGNED = 1'b0,
  parameter bit B_SIGNED = 1'b0
) (
  input  logic [A_W-1:0]     a,
  input  logic [B_W-1:0]     b,
  output logic [OUT_W-1:0]   p,
  output logic [A_W+B_W-K:0] p_wide  // two's complement in every mode
);

  localparam int SUM_W = A_W + B_W + 1;
  localparam int LOW = K - G;  // lowest generated column

  // CORRECTION CONSTANT
  // The dropped columns are bounded by D, rounded up to a multiple of 2^LOW. The constant term of the
  // offset form for two signed operands is folded in here as well.
  function automatic logic [SUM_W-1:0] correction();
    logic [SUM_W-1:0] bound;
    logic [SUM_W-1:0] one;
    logic [SUM_W-1:0] value;
    int first;
    int last;
    int count;
    one = 1;
    bound = '0;
    for (int column = 0; column < LOW; column++) begin
      first = (column - B_W + 1 > 0) ? column - B_W + 1 : 0;
      last = (column < A_W - 1) ? column : A_W - 1;
      count = (last >= first) ? last - first + 1 : 0;
      bound = bound + (SUM_W'(count) << column);
    end
    value = '0;
    if (LOW > 0) begin
      value = ((bound + (one << LOW) - one) >> LOW) << LOW;
    end
    if (A_SIGNED && B_SIGNED) begin
      value = value + (one << (A_W + B_W - 2));
    end
    return value;
  endfunction

  function automatic logic [A_W-1:0] row_mask(int row);
    logic [A_W-1:0] mask;
    for (int i = 0; i < A_W; i++) begin
      mask[i] = (i + row >= LOW);
    end
    return mask;
  endfunction

  localparam logic [SUM_W-1:0] CORRECTION = correction();
  localparam logic [A_W-1:0] A_FLIP = {A_SIGNED, {(A_W-1){1'b0}}};
  localparam logic [B_W-1:0] B_FLIP = {B_SIGNED, {(B_W-1){1'b0}}};

  // OFFSET FORM
  logic [A_W-1:0] a_offset;
  logic [B_W-1:0] b_offset;

  assign a_offset = a ^ A_FLIP;
  assign b_offset = b ^ B_FLIP;

  // KEPT ROWS AND EXACT SIGN ROWS
  logic [SUM_W-1:0] sum;

  always_comb begin
    sum = CORRECTION;
    for (int row = 0; row < B_W; row++) begin
      sum = sum + ((SUM_W'(a_offset & row_mask(row)) << row) & {SUM_W{b_offset[row]}});
    end
    if (A_SIGNED) begin
      sum = sum - (SUM_W'(b_offset) << (A_W - 1));
    end
    if (B_SIGNED) begin
      sum = sum - (SUM_W'(a_offset) << (B_W - 1));
    end
  end

  // RESULT
  assign p_wide = sum[SUM_W-1:K];
  assign p = OUT_W'(signed'(p_wide));

endmodule
