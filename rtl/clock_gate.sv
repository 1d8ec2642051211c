// Clock gate wrapper

module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic reset,
  input  logic scan_en,
  output logic gated_clk
);

  // Open the gate during reset so that gated registers take their reset value
  ICGx1_ASAP7_75t_R u_icg (
    .CLK(clk),
    .ENA(enable | reset),
    .SE(scan_en),
    .GCLK(gated_clk)
  );

endmodule
