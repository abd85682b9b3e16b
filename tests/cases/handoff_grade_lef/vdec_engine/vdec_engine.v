module vdec_engine (core_clk);
  input core_clk;
endmodule
