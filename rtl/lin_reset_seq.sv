// Core reset sequencer that stops the AXI clock before the core enters reset.
module lin_reset_seq (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic div_run,
  output logic core_rst_n
);

  // REQUEST SYNCHRONIZER

  logic request_n;

  lin_reset_sync #(
    .ASYNC_ASSERT (1'b0)
  ) u_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (1'b0),
    .rst_sync_n (request_n)
  );

  // DIVIDER ENABLE

  assign div_run = request_n;

  // CORE RESET

  // Two stages behind the divider enable, so the last clk_axi pulse ends
  // before the core reset asserts, and the divider restarts a cycle before
  // the core leaves reset.
  logic [1:0] delay;

  always_ff @(posedge clk) begin
    delay <= {delay[0], request_n};
  end

  assign core_rst_n = test_mode ? rst_n : delay[1];

endmodule
