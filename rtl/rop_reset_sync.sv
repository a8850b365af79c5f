module rop_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic reset
);

  logic stage1_n;
  logic stage2_n;

  // no scan flop has an asynchronous clear, so the pin is sampled like any other input
  always_ff @(posedge clk) begin
    stage1_n <= rst_n;
    stage2_n <= stage1_n;
  end

  // test mode takes the reset straight from the pin
  assign reset = test_mode ? !rst_n : !stage2_n;

endmodule
