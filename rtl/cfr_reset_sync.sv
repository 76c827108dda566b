// Reset synchronizer with asynchronous assertion and a test-mode bypass.
module cfr_reset_sync (
  input  logic clk,
  input  logic rst_async_n,
  input  logic test_mode,
  output logic rst_n
);

  logic first_stage;
  logic second_stage;

  always_ff @(posedge clk or negedge rst_async_n) begin
    if (!rst_async_n) begin
      first_stage  <= 1'b0;
      second_stage <= 1'b0;
    end else begin
      first_stage  <= 1'b1;
      second_stage <= first_stage;
    end
  end

  // TEST BYPASS
  // In test mode the pin drives the reset tree directly, so that the tester controls every
  // asynchronous reset and the synchronizer flops can sit on a scan chain.
  assign rst_n = test_mode ? rst_async_n : second_stage;

endmodule
