module vru_revision #(
  parameter logic [7:0] REVISION = 8'h02
) (
  output logic [7:0] revision
);

  // Each bit has a high and a low tie cell and reads one of them, so a metal change can set any revision.
  for (genvar i = 0; i < 8; i++) begin : gen_bit
    logic high;
    logic low;

    TIEHIx1_ASAP7_75t_R u_tie_hi (
      .H (high)
    );

    TIELOx1_ASAP7_75t_R u_tie_lo (
      .L (low)
    );

    if (REVISION[i]) begin : gen_high
      assign revision[i] = high;
    end
    else begin : gen_low
      assign revision[i] = low;
    end
  end

endmodule
