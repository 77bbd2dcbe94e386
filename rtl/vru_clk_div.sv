module vru_clk_div (
  input  logic clk_core,
  input  logic rst_n,
  input  logic scan_mode,
  output logic clk_cfg,
  output logic phase,
  output logic restart
);

  logic reset_held;
  logic divider;
  logic scan_mode_n;
  logic [2:0] restart_count;

  // the divider leaves reset one cycle after the phase register, so phase is exact from the first edge
  always_ff @(posedge clk_core) begin
    reset_held <= !rst_n;
  end

  always_ff @(posedge clk_core) begin
    if (reset_held) begin
      divider <= 1'b0;
    end
    else begin
      divider <= !divider;
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      phase <= 1'b0;
    end
    else begin
      phase <= reset_held || divider;
    end
  end

  // clk_cfg stops while the divider is held, so its own reset synchronizers need a few edges after restart
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      restart_count <= '0;
      restart <= 1'b1;
    end
    else begin
      if (restart_count != 3'd7) begin
        restart_count <= restart_count + 3'd1;
      end
      restart <= restart_count != 3'd7;
    end
  end

  // clock mux
  assign scan_mode_n = !scan_mode;

  AO22x2_ASAP7_75t_R u_clk_mux (
    .A1 (clk_core),
    .A2 (scan_mode),
    .B1 (divider),
    .B2 (scan_mode_n),
    .Y  (clk_cfg)
  );

endmodule
