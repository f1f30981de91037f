// Clock gate wrapper around the kit's integrated clock gate cell.
module tmu_icg (
  input  logic clk,
  input  logic en,
  input  logic test_mode,
  output logic gclk
);

  ICGx1_ASAP7_75t_R u_cell (
    .GCLK (gclk),
    .ENA  (en),
    .SE   (test_mode),
    .CLK  (clk)
  );

endmodule
