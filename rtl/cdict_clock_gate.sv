// Clock gate on the kit's integrated cell
module cdict_clock_gate (
  input  logic clk_i,
  input  logic enable_i,
  input  logic test_enable_i,
  output logic clk_o
);

  ICGx1_ASAP7_75t_L u_cell (
    .GCLK (clk_o),
    .ENA  (enable_i),
    .SE   (test_enable_i),
    .CLK  (clk_i)
  );

endmodule
