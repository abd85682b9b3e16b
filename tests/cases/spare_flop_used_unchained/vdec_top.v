module vdec_top (core_clk,
    fabric_clk,
    scan_en,
    status_in,
    irq,
    scan_in,
    scan_out);
 input core_clk;
 input fabric_clk;
 input scan_en;
 input status_in;
 output irq;
 input [18:16] scan_in;
 output [18:16] scan_out;

 wire status_seen;
 wire spare_0_tie_low_out;
 wire spare_0_tie_high_out;

 SDFHx1_ASAP7_75t_R \u_parser.beat_valid$_DFF_P_  (.CLK(core_clk),
    .QN(scan_out[16]),
    .D(status_in),
    .SE(scan_en),
    .SI(scan_in[16]));
 SDFHx1_ASAP7_75t_R \u_output_merger.dec_valid$_DFF_P_  (.CLK(core_clk),
    .QN(scan_out[17]),
    .D(status_in),
    .SE(scan_en),
    .SI(scan_in[17]));
 SDFHx1_ASAP7_75t_R \u_register_block.irq_status[8]$_DFFE_PP_  (.CLK(fabric_clk),
    .QN(scan_out[18]),
    .D(status_in),
    .SE(scan_en),
    .SI(scan_in[18]));
 SDFHx1_ASAP7_75t_L spare_0_flop (.CLK(fabric_clk),
    .QN(status_seen),
    .D(status_in),
    .SE(spare_0_tie_low_out),
    .SI(spare_0_tie_low_out));
 INVx1_ASAP7_75t_L spare_0_inverter1 (.A(status_seen),
    .Y(irq));
 TIELOx1_ASAP7_75t_L spare_0_tie_low (.L(spare_0_tie_low_out));
 TIEHIx1_ASAP7_75t_L spare_0_tie_high (.H(spare_0_tie_high_out));
endmodule
