// Single-port use of the sky130 1RW+1R 512 x 32 SRAM, with its read data registered.
module lin_sram_512x32 (
  input  logic        clk,
  input  logic        en,
  input  logic        we,
  input  logic [8:0]  addr,
  input  logic [31:0] din,
  output logic [31:0] dout
);

  logic [31:0] macro_dout;

  // MACRO

  // Port 0 only. The read port stays deselected.
  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
    .clk0   (clk),
    .csb0   (~en),
    .web0   (~we),
    .wmask0 (4'hF),
    .addr0  (addr),
    .din0   (din),
    .dout0  (macro_dout),
    .clk1   (clk),
    .csb1   (1'b1),
    .addr1  (9'd0),
    .dout1  ()
  );

  // READ REGISTER

  // The macro drives its read data after the falling edge, so the register
  // at the next rising edge gives the same two-edge latency as the IHP macro.
  always_ff @(posedge clk) begin
    dout <= macro_dout;
  end

endmodule
