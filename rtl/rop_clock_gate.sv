module rop_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic reset,
  input  logic scan_en,
  output logic gated_clk
);

  // open while the domain is in reset, so that synchronous resets reach the gated flops
  ICGx1_ASAP7_75t_L u_icg (
    .CLK(clk),
    .ENA(enable | reset),
    .SE(scan_en),
    .GCLK(gated_clk)
  );

endmodule
