module ICGx1_ASAP7_75t_R (
  input  wire CLK,
  input  wire ENA,
  input  wire SE,
  output wire GCLK
);

  reg enable_latch;

  always @(CLK or ENA or SE) begin
    if (!CLK) begin
      enable_latch <= ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latch;

endmodule

module ICGx2_ASAP7_75t_R (
  input  wire CLK,
  input  wire ENA,
  input  wire SE,
  output wire GCLK
);

  ICGx1_ASAP7_75t_R u_gate (
    .CLK  (CLK),
    .ENA  (ENA),
    .SE   (SE),
    .GCLK (GCLK)
  );

endmodule

module ICGx8DC_ASAP7_75t_SL (
  input  wire CLK,
  input  wire ENA,
  input  wire SE,
  output wire GCLK
);

  ICGx1_ASAP7_75t_R u_gate (
    .CLK  (CLK),
    .ENA  (ENA),
    .SE   (SE),
    .GCLK (GCLK)
  );

endmodule

module AO22x2_ASAP7_75t_R (
  input  wire A1,
  input  wire A2,
  input  wire B1,
  input  wire B2,
  output wire Y
);

  assign Y = (A1 & A2) | (B1 & B2);

endmodule

module ICGx1_ASAP7_75t_SL (
  input  wire CLK,
  input  wire ENA,
  input  wire SE,
  output wire GCLK
);

  ICGx1_ASAP7_75t_R u_gate (
    .CLK  (CLK),
    .ENA  (ENA),
    .SE   (SE),
    .GCLK (GCLK)
  );

endmodule

module DFFHQNx1_ASAP7_75t_R (
  input  wire CLK,
  input  wire D,
  output reg  QN
);

  always @(posedge CLK) begin
    QN <= ~D;
  end

endmodule

module DFFHQNx1_ASAP7_75t_SL (
  input  wire CLK,
  input  wire D,
  output wire QN
);

  DFFHQNx1_ASAP7_75t_R u_flop (
    .CLK (CLK),
    .D   (D),
    .QN  (QN)
  );

endmodule

module TIELOx1_ASAP7_75t_R (
  output wire L
);

  assign L = 1'b0;

endmodule

module TIEHIx1_ASAP7_75t_R (
  output wire H
);

  assign H = 1'b1;

endmodule

module NAND2x1_ASAP7_75t_R (
  input  wire A,
  input  wire B,
  output wire Y
);

  assign Y = ~(A & B);

endmodule

module NOR2x1_ASAP7_75t_R (
  input  wire A,
  input  wire B,
  output wire Y
);

  assign Y = ~(A | B);

endmodule

module AND2x2_ASAP7_75t_R (
  input  wire A,
  input  wire B,
  output wire Y
);

  assign Y = A & B;

endmodule

module OR2x2_ASAP7_75t_R (
  input  wire A,
  input  wire B,
  output wire Y
);

  assign Y = A | B;

endmodule

module AOI21x1_ASAP7_75t_R (
  input  wire A1,
  input  wire A2,
  input  wire B,
  output wire Y
);

  assign Y = ~((A1 & A2) | B);

endmodule

module OAI21x1_ASAP7_75t_R (
  input  wire A1,
  input  wire A2,
  input  wire B,
  output wire Y
);

  assign Y = ~((A1 | A2) & B);

endmodule

module XOR2x2_ASAP7_75t_R (
  input  wire A,
  input  wire B,
  output wire Y
);

  assign Y = A ^ B;

endmodule

module INVx1_ASAP7_75t_R (
  input  wire A,
  output wire Y
);

  assign Y = ~A;

endmodule

module INVx2_ASAP7_75t_R (
  input  wire A,
  output wire Y
);

  assign Y = ~A;

endmodule

module BUFx2_ASAP7_75t_R (
  input  wire A,
  output wire Y
);

  assign Y = A;

endmodule

module BUFx4_ASAP7_75t_R (
  input  wire A,
  output wire Y
);

  assign Y = A;

endmodule

module TIELOx1_ASAP7_75t_SL (
  output wire L
);

  TIELOx1_ASAP7_75t_R u_cell (
    .L (L)
  );

endmodule

module TIEHIx1_ASAP7_75t_SL (
  output wire H
);

  TIEHIx1_ASAP7_75t_R u_cell (
    .H (H)
  );

endmodule

module NAND2x1_ASAP7_75t_SL (
  input  wire A,
  input  wire B,
  output wire Y
);

  NAND2x1_ASAP7_75t_R u_cell (
    .A (A),
    .B (B),
    .Y (Y)
  );

endmodule

module NOR2x1_ASAP7_75t_SL (
  input  wire A,
  input  wire B,
  output wire Y
);

  NOR2x1_ASAP7_75t_R u_cell (
    .A (A),
    .B (B),
    .Y (Y)
  );

endmodule

module AND2x2_ASAP7_75t_SL (
  input  wire A,
  input  wire B,
  output wire Y
);

  AND2x2_ASAP7_75t_R u_cell (
    .A (A),
    .B (B),
    .Y (Y)
  );

endmodule

module OR2x2_ASAP7_75t_SL (
  input  wire A,
  input  wire B,
  output wire Y
);

  OR2x2_ASAP7_75t_R u_cell (
    .A (A),
    .B (B),
    .Y (Y)
  );

endmodule

module AOI21x1_ASAP7_75t_SL (
  input  wire A1,
  input  wire A2,
  input  wire B,
  output wire Y
);

  AOI21x1_ASAP7_75t_R u_cell (
    .A1 (A1),
    .A2 (A2),
    .B  (B),
    .Y  (Y)
  );

endmodule

module OAI21x1_ASAP7_75t_SL (
  input  wire A1,
  input  wire A2,
  input  wire B,
  output wire Y
);

  OAI21x1_ASAP7_75t_R u_cell (
    .A1 (A1),
    .A2 (A2),
    .B  (B),
    .Y  (Y)
  );

endmodule

module XOR2x2_ASAP7_75t_SL (
  input  wire A,
  input  wire B,
  output wire Y
);

  XOR2x2_ASAP7_75t_R u_cell (
    .A (A),
    .B (B),
    .Y (Y)
  );

endmodule

module INVx1_ASAP7_75t_SL (
  input  wire A,
  output wire Y
);

  INVx1_ASAP7_75t_R u_cell (
    .A (A),
    .Y (Y)
  );

endmodule

module INVx2_ASAP7_75t_SL (
  input  wire A,
  output wire Y
);

  INVx2_ASAP7_75t_R u_cell (
    .A (A),
    .Y (Y)
  );

endmodule

module BUFx2_ASAP7_75t_SL (
  input  wire A,
  output wire Y
);

  BUFx2_ASAP7_75t_R u_cell (
    .A (A),
    .Y (Y)
  );

endmodule

module BUFx4_ASAP7_75t_SL (
  input  wire A,
  output wire Y
);

  BUFx4_ASAP7_75t_R u_cell (
    .A (A),
    .Y (Y)
  );

endmodule
