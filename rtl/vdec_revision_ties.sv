module vdec_revision_ties #(
  parameter logic [7:0] VALUE = 8'h00
) (
  output logic [7:0] value
);

  // Each bit has a high and a low tie cell, and its wire goes to the one that
  // gives its value. A metal-only fix moves the wire to the other cell.
  for (genvar i = 0; i < 8; i++) begin : g_bit
    logic high;
    logic low;

    TIEHIx1_ASAP7_75t_L u_high (
      .H(high)
    );

    TIELOx1_ASAP7_75t_L u_low (
      .L(low)
    );

    assign value[i] = VALUE[i] ? high : low;
  end

endmodule
