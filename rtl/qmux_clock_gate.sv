// Clock gate wrapper

module qmux_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic reset,
  input  logic test_enable,
  output logic gated_clk
);

  logic cell_enable;

  // Open the gate during reset so that the flops behind it see their reset.
  assign cell_enable = enable | reset;

  ICGx1_ASAP7_75t_L gate (
    .GCLK(gated_clk),
    .ENA(cell_enable),
    .SE(test_enable),
    .CLK(clk)
  );

endmodule
