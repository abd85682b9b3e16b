module vdec_top (fabric_clk,
    scan_en,
    status_in,
    irq,
    scan_in);
 input fabric_clk;
 input scan_en;
 input status_in;
 output irq;
 input scan_in;

 wire status_last;
 wire status_seen;
 wire spare_0_tie_low_out;
 wire spare_0_tie_high_out;
 wire spare_1_tie_low_out;
 wire spare_1_tie_high_out;

 SDFHx1_ASAP7_75t_R \u_register_block.core_active_last$_DFF_P_  (.CLK(fabric_clk),
    .QN(status_last),
    .D(status_in),
    .SE(scan_en),
    .SI(scan_in));
 SDFHx1_ASAP7_75t_L spare_0_flop (.CLK(spare_0_tie_low_out),
    .QN(status_seen),
    .D(status_last),
    .SE(scan_en),
    .SI(status_last));
 NAND2x1_ASAP7_75t_L spare_0_nand (.A(status_seen),
    .B(status_last),
    .Y(irq));
 TIELOx1_ASAP7_75t_L spare_0_tie_low (.L(spare_0_tie_low_out));
 TIEHIx1_ASAP7_75t_L spare_0_tie_high (.H(spare_0_tie_high_out));
 SDFHx1_ASAP7_75t_L spare_1_flop (.CLK(spare_1_tie_low_out),
    .D(spare_1_tie_low_out),
    .SE(spare_1_tie_low_out),
    .SI(spare_1_tie_low_out));
 NAND2x1_ASAP7_75t_L spare_1_nand (.A(spare_1_tie_low_out),
    .B(spare_1_tie_low_out));
 TIELOx1_ASAP7_75t_L spare_1_tie_low (.L(spare_1_tie_low_out));
 TIEHIx1_ASAP7_75t_L spare_1_tie_high (.H(spare_1_tie_high_out));
endmodule
