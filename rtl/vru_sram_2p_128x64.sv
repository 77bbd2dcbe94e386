module vru_sram_2p_128x64 (
  input  logic        clk,
  input  logic        test_enable,
  input  logic        wr_en,
  input  logic [6:0]  wr_addr,
  input  logic [63:0] wr_data,
  input  logic        rd_en,
  input  logic [6:0]  rd_addr,
  output logic [63:0] rd_data
);

  logic read_clk;
  logic write_clk;

  // port clock gates
  vru_sram_gate u_read_gate (
    .clk         (clk),
    .enable      (rd_en),
    .test_enable (test_enable),
    .gated_clk   (read_clk)
  );

  vru_sram_gate u_write_gate (
    .clk         (clk),
    .enable      (wr_en),
    .test_enable (test_enable),
    .gated_clk   (write_clk)
  );

  fakeregfile_128x64 u_macro (
    .rclk      (read_clk),
    .wclk      (write_clk),
    .ren_in    (rd_en),
    .wen_in    (wr_en),
    .raddr_in  (rd_addr),
    .waddr_in  (wr_addr),
    .wdata_in  (wr_data),
    .wmask_in  ({64{1'b1}}),
    .rdata_out (rd_data)
  );

  // gate checks, for simulation
  vru_gate_check u_read_check (
    .clk         (clk),
    .access      (rd_en),
    .gated_clk   (read_clk),
    .test_enable (test_enable)
  );

  vru_gate_check u_write_check (
    .clk         (clk),
    .access      (wr_en),
    .gated_clk   (write_clk),
    .test_enable (test_enable)
  );

endmodule
