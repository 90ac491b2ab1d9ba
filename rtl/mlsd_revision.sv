// Metal revision bits, each from a tie cell with its opposite beside it.
module mlsd_revision #(
  parameter logic [3:0] VALUE = 4'd0
) (
  output logic [3:0] revision
);

  // A metal-only change flips a bit by moving its net from one tie cell's output to the other's,
  // so both cells of every pair are kept, the unused one with its output open.
  for (genvar b = 0; b < 4; b++) begin : g_bit
    logic high;
    logic low;

    (* keep *) TIEHIx1_ASAP7_75t_R u_high (
      .H(high)
    );
    (* keep *) TIELOx1_ASAP7_75t_R u_low (
      .L(low)
    );

    assign revision[b] = VALUE[b] ? high : low;
  end

endmodule
