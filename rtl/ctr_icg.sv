// Clock gate on the kit's ICG cell
module ctr_icg (
  input  logic clk,
  input  logic en,
  input  logic test_en,
  output logic gclk
);

  ICGx1_ASAP7_75t_R u_cell (
    .CLK(clk),
    .ENA(en),
    .SE(test_en),
    .GCLK(gclk)
  );

endmodule
