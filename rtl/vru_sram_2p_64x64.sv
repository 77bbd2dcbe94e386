module vru_sram_2p_64x64 (
  input  logic        clk,
  input  logic        test_enable,
  input  logic        wr_en,
  input  logic [5:0]  wr_addr,
  input  logic [63:0] wr_data,
  input  logic        rd_en,
  input  logic [5:0]  rd_addr,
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

  fakeregfile_64x64 u_macro (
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

`ifndef SYNTHESIS
  // gate checks
  // A port clock must rise at an edge of clk exactly when its enable is high there. Each gated edge flips a bit,
  // which is compared at the falling edge of clk. An unknown enable or test enable is not checked.
  logic read_access;
  logic write_access;
  logic read_flip;
  logic write_flip;
  logic read_flip_seen;
  logic write_flip_seen;

  initial begin
    read_flip = 1'b0;
    write_flip = 1'b0;
    read_flip_seen = 1'b0;
    write_flip_seen = 1'b0;
  end

  always @(posedge clk) begin
    read_access <= rd_en;
    write_access <= wr_en;
  end

  always @(posedge read_clk) begin
    read_flip <= !read_flip;
  end

  always @(posedge write_clk) begin
    write_flip <= !write_flip;
  end

  always @(negedge clk) begin
    if (test_enable === 1'b0 && read_access === 1'b1 && read_flip === read_flip_seen) begin
      $fatal(1, "%m: read with its clock gate closed");
    end
    if (test_enable === 1'b0 && read_access === 1'b0 && read_flip !== read_flip_seen) begin
      $fatal(1, "%m: read clock gate open with no read");
    end
    if (test_enable === 1'b0 && write_access === 1'b1 && write_flip === write_flip_seen) begin
      $fatal(1, "%m: write with its clock gate closed");
    end
    if (test_enable === 1'b0 && write_access === 1'b0 && write_flip !== write_flip_seen) begin
      $fatal(1, "%m: write clock gate open with no write");
    end
    read_flip_seen <= read_flip;
    write_flip_seen <= write_flip;
  end
`endif

endmodule
