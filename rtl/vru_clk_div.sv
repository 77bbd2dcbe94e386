module vru_clk_div (
  input  logic clk_core,
  input  logic rst_n,
  input  logic scan_mode,
  output logic clk_cfg,
  output logic phase,
  output logic port_phase,
  output logic restart,
  output logic cfg_hold
);

  localparam int STOP_DELAY = 6;

  logic [STOP_DELAY-1:0] reset_line;
  logic stop;
  logic reset_held;
  logic divider;
  logic scan_mode_n;
  logic [2:0] restart_count;

  // The divider runs on for STOP_DELAY cycles into a reset, so the clk_cfg registers see their own reset before
  // clk_cfg stops. Release is not delayed.
  always_ff @(posedge clk_core) begin
    reset_line <= {reset_line[STOP_DELAY-2:0], !rst_n};
  end

  assign stop = !rst_n && &reset_line;

  // the divider leaves reset one cycle after the phase register, so phase is exact from the first edge
  always_ff @(posedge clk_core) begin
    reset_held <= stop;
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
    if (stop) begin
      phase <= 1'b0;
    end
    else begin
      phase <= reset_held || divider;
    end
  end

  // the port copy is low from the start of a reset, so it is known early in a power-up
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      port_phase <= 1'b0;
    end
    else begin
      port_phase <= reset_held || divider;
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

  // The clk_cfg reset synchronizers sample this hold, so it changes only on clk_core edges between clk_cfg edges.
  always_ff @(posedge clk_core) begin
    if (!phase) begin
      cfg_hold <= restart;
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
