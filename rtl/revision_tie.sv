// The revision, the low byte of ID, read from one tie cell per bit. Each bit
// is a kit tie cell of its own, kept through synthesis, and the layout puts a
// tie cell of the other value beside it, so that a metal-only change sets
// the revision by moving one connection per bit.
module revision_tie #(
  parameter logic [7:0] REVISION = 8'h03
) (
  output logic [7:0] revision
);

  for (genvar bit_index = 0; bit_index < 8; bit_index++) begin : g_bit
    if (REVISION[bit_index]) begin : g_high
      TIEHIx1_ASAP7_75t_R u_tie (.H(revision[bit_index]));
    end else begin : g_low
      TIELOx1_ASAP7_75t_R u_tie (.L(revision[bit_index]));
    end
  end

endmodule
