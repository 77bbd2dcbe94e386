module vru_sram_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  // ICGx1 misses the macro clock pin's maximum transition at SS, and ICGx5 the 60 ps that the
  // constraints allow on a clock path; ICGx8DC drives the pin and its wire in about 42 ps
  ICGx8DC_ASAP7_75t_SL u_cell (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (test_enable),
    .GCLK (gated_clk)
  );

endmodule
