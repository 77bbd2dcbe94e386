module vru_gate_check (
  input  logic clk,
  input  logic access,
  input  logic gated_clk,
  input  logic test_enable
);

`ifndef SYNTHESIS
  // The port clock must rise at an edge of clk exactly when the port is accessed there. Each gated edge flips a
  // bit, which is compared at the falling edge of clk. An unknown access or test enable is not checked.
  logic accessed;
  logic flip;
  logic flip_seen;

  initial begin
    flip = 1'b0;
    flip_seen = 1'b0;
  end

  always @(posedge clk) begin
    accessed <= access;
  end

  always @(posedge gated_clk) begin
    flip <= !flip;
  end

  always @(negedge clk) begin
    if (test_enable === 1'b0 && accessed === 1'b1 && flip === flip_seen) begin
      $fatal(1, "%m: access with its clock gate closed");
    end
    if (test_enable === 1'b0 && accessed === 1'b0 && flip !== flip_seen) begin
      $fatal(1, "%m: clock gate open with no access");
    end
    flip_seen <= flip;
  end
`endif

endmodule
