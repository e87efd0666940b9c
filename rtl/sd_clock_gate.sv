// Clock gate over the library's integrated clock gating cell, LVT like the clock tree
module sd_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_mode,
  output logic gclk
);

  ICGx1_ASAP7_75t_L u_cell (
    .CLK(clk),
    .ENA(enable),
    .SE(test_mode),
    .GCLK(gclk)
  );

endmodule
