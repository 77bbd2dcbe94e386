module vru_icg (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  // ICGx1 takes about 14 ps of rise per fF at SS, so a subtree's root buffer a few um away puts its
  // output near the 60 ps that the constraints allow on a clock path; ICGx2 has the same clock pin
  ICGx2_ASAP7_75t_R u_cell (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (test_enable),
    .GCLK (gated_clk)
  );

endmodule
