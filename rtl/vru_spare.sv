module vru_spare #(
  parameter bit SLVT = 1'b0
) (
  input logic clk
);

  logic low;
  logic high;
  logic gated_clk;

  // Inputs are tied low and outputs left open until a metal change uses a cell. The clock gate is always
  // enabled, so that the clock tree balances the flops behind it like any other sink.
  if (SLVT) begin : gen_cells
    TIELOx1_ASAP7_75t_SL u_tie_lo (
      .L (low)
    );

    TIEHIx1_ASAP7_75t_SL u_tie_hi (
      .H (high)
    );

    NAND2x1_ASAP7_75t_SL u_nand (
      .A (low),
      .B (low),
      .Y ()
    );

    NOR2x1_ASAP7_75t_SL u_nor (
      .A (low),
      .B (low),
      .Y ()
    );

    AND2x2_ASAP7_75t_SL u_and (
      .A (low),
      .B (low),
      .Y ()
    );

    OR2x2_ASAP7_75t_SL u_or (
      .A (low),
      .B (low),
      .Y ()
    );

    AOI21x1_ASAP7_75t_SL u_aoi (
      .A1 (low),
      .A2 (low),
      .B  (low),
      .Y  ()
    );

    OAI21x1_ASAP7_75t_SL u_oai (
      .A1 (low),
      .A2 (low),
      .B  (low),
      .Y  ()
    );

    XOR2x2_ASAP7_75t_SL u_xor (
      .A (low),
      .B (low),
      .Y ()
    );

    INVx1_ASAP7_75t_SL u_inv0 (
      .A (low),
      .Y ()
    );

    INVx2_ASAP7_75t_SL u_inv1 (
      .A (low),
      .Y ()
    );

    BUFx2_ASAP7_75t_SL u_buf0 (
      .A (low),
      .Y ()
    );

    BUFx4_ASAP7_75t_SL u_buf1 (
      .A (low),
      .Y ()
    );

    ICGx1_ASAP7_75t_SL u_icg (
      .CLK  (clk),
      .ENA  (high),
      .SE   (low),
      .GCLK (gated_clk)
    );

    DFFHQNx1_ASAP7_75t_SL u_flop0 (
      .CLK (gated_clk),
      .D   (low),
      .QN  ()
    );

    DFFHQNx1_ASAP7_75t_SL u_flop1 (
      .CLK (gated_clk),
      .D   (low),
      .QN  ()
    );
  end
  else begin : gen_cells
    TIELOx1_ASAP7_75t_R u_tie_lo (
      .L (low)
    );

    TIEHIx1_ASAP7_75t_R u_tie_hi (
      .H (high)
    );

    NAND2x1_ASAP7_75t_R u_nand (
      .A (low),
      .B (low),
      .Y ()
    );

    NOR2x1_ASAP7_75t_R u_nor (
      .A (low),
      .B (low),
      .Y ()
    );

    AND2x2_ASAP7_75t_R u_and (
      .A (low),
      .B (low),
      .Y ()
    );

    OR2x2_ASAP7_75t_R u_or (
      .A (low),
      .B (low),
      .Y ()
    );

    AOI21x1_ASAP7_75t_R u_aoi (
      .A1 (low),
      .A2 (low),
      .B  (low),
      .Y  ()
    );

    OAI21x1_ASAP7_75t_R u_oai (
      .A1 (low),
      .A2 (low),
      .B  (low),
      .Y  ()
    );

    XOR2x2_ASAP7_75t_R u_xor (
      .A (low),
      .B (low),
      .Y ()
    );

    INVx1_ASAP7_75t_R u_inv0 (
      .A (low),
      .Y ()
    );

    INVx2_ASAP7_75t_R u_inv1 (
      .A (low),
      .Y ()
    );

    BUFx2_ASAP7_75t_R u_buf0 (
      .A (low),
      .Y ()
    );

    BUFx4_ASAP7_75t_R u_buf1 (
      .A (low),
      .Y ()
    );

    ICGx1_ASAP7_75t_R u_icg (
      .CLK  (clk),
      .ENA  (high),
      .SE   (low),
      .GCLK (gated_clk)
    );

    DFFHQNx1_ASAP7_75t_R u_flop0 (
      .CLK (gated_clk),
      .D   (low),
      .QN  ()
    );

    DFFHQNx1_ASAP7_75t_R u_flop1 (
      .CLK (gated_clk),
      .D   (low),
      .QN  ()
    );
  end

endmodule
