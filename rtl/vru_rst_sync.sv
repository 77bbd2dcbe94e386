module vru_rst_sync (
  input  logic clk,
  input  logic rst_n_raw,
  output logic rst_n
);

  logic stage1;
  logic stage2;

  // no asynchronous reset: the kit's scan flops have none, so assertion is synchronous too
  always_ff @(posedge clk) begin
    stage1 <= rst_n_raw;
    stage2 <= stage1;
  end

  assign rst_n = stage2;

endmodule
