// Two-flop reset synchronizer with a bypass for test mode.
module lin_reset_sync #(
  parameter bit ASYNC_ASSERT = 1'b1   // 0: assertion is synchronous as well
) (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_sync_n
);

  logic [1:0] stage;

  if (ASYNC_ASSERT) begin : g_async
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        stage <= 2'b00;
      end else begin
        stage <= {stage[0], 1'b1};
      end
    end
  end else begin : g_sync
    always_ff @(posedge clk) begin
      stage <= {stage[0], rst_n};
    end
  end

  // TEST BYPASS

  assign rst_sync_n = test_mode ? rst_n : stage[1];

endmodule
