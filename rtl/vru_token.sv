module vru_token
  import vru_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic [3:0] tok_ret_count,
  input  logic [3:0] drop_tok_count,
  output logic       accept_enable,
  output logic [2:0] tok_count
);

  // drain wait after reset
  logic [6:0] drain_count;
  logic       advertise;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_count <= '0;
      advertise <= 1'b0;
      accept_enable <= 1'b0;
    end
    else begin
      advertise <= 1'b0;
      if (!accept_enable) begin
        drain_count <= drain_count + 7'd1;
        if (drain_count == 7'(DRAIN_CYCLES - 1)) begin
          advertise <= 1'b1;
          accept_enable <= 1'b1;
        end
      end
    end
  end

  // returns of this cycle
  logic [4:0] returned;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      returned <= '0;
    end
    else begin
      returned <= {1'b0, tok_ret_count} + {1'b0, drop_tok_count};
    end
  end

  // owed tokens leave at up to 7 per cycle
  logic [9:0] owed;
  logic [9:0] owed_total;
  logic       owed_many;

  assign owed_total = owed + {5'd0, returned} + (advertise ? 10'(TOKENS) : 10'd0);
  assign owed_many = owed_total > 10'd7;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      owed <= '0;
      tok_count <= '0;
    end
    else begin
      owed <= owed_many ? owed_total - 10'd7 : 10'd0;
      tok_count <= owed_many ? 3'd7 : owed_total[2:0];
    end
  end

endmodule
