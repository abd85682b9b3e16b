module vdec_engine (core_clk,
    scan_en,
    scan_in,
    scan_out);
 input core_clk;
 input scan_en;
 input [3:0] scan_in;
 output [3:0] scan_out;

 wire spare_0_tie_low_out;

 SDFHx1_ASAP7_75t_R \u_trellis.g_cell[0].metric[0]$_DFF_P_  (.CLK(core_clk),
    .QN(scan_out[0]),
    .D(scan_in[3]),
    .SE(scan_en),
    .SI(scan_in[0]));
 SDFHx1_ASAP7_75t_R \u_trellis.g_cell[1].metric[0]$_DFF_P_  (.CLK(core_clk),
    .QN(scan_out[1]),
    .D(scan_in[3]),
    .SE(scan_en),
    .SI(scan_in[1]));
 SDFHx1_ASAP7_75t_R \u_traceback.state[0]$_DFF_P_  (.CLK(core_clk),
    .QN(scan_out[2]),
    .D(scan_in[3]),
    .SE(scan_en),
    .SI(scan_in[2]));
 SDFHx1_ASAP7_75t_R \u_traceback.state[1]$_DFF_P_  (.CLK(core_clk),
    .QN(scan_out[3]),
    .D(scan_in[0]),
    .SE(scan_en),
    .SI(scan_in[3]));
 SDFHx1_ASAP7_75t_L spare_0_flop (.CLK(spare_0_tie_low_out),
    .D(spare_0_tie_low_out),
    .SE(spare_0_tie_low_out),
    .SI(spare_0_tie_low_out));
 TIELOx1_ASAP7_75t_L spare_0_tie_low (.L(spare_0_tie_low_out));
endmodule
