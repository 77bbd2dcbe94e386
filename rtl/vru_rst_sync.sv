module vru_rst_sync (
  input  logic clk,
  input  logic rst_n_raw,
  output logic rst_n
);

  logic stage1;
  logic stage2;

  // plain flops, because no scan flop of the kit has an asynchronous reset
  always_ff @(posedge clk) begin
    stage1 <= rst_n_raw;
    stage2 <= stage1;
  end

  assign rst_n = stage2;

endmodule
