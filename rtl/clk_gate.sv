module clk_gate (
  input  logic clk,
  input  logic rst,
  input  logic enable,
  input  logic scan_en,
  output logic gated_clk
);

  // open during reset so that the gated registers see their synchronous reset
  ICGx1_ASAP7_75t_R u_icg (
    .CLK  (clk),
    .ENA  (enable | rst),
    .SE   (scan_en),
    .GCLK (gated_clk)
  );

endmodule
