// Reset synchronizer: asynchronous assertion, release on the second edge
module crx_reset_sync (
  input  logic clk,
  input  logic arst_n,
  input  logic test_mode,
  output logic rst_n
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // The tester drives the pin directly in test mode. The pin's term is kept apart, so that synthesis cannot
  // add a consensus term that reaches rst_n while test_mode is low.
  (* keep *) logic test_release;

  assign test_release = test_mode & arst_n;
  assign rst_n = test_release | (~test_mode & stage2);

endmodule
