// Two modules of the derivative's name
module im2c_n16 (clk_dsp, out_valid);
  input clk_dsp;
  output out_valid;
  sg13g2_tiehi tie (.L_HI(out_valid));
endmodule

module im2c_n16 (clk_dsp, out_valid);
  input clk_dsp;
  output out_valid;
  sg13g2_tielo tie (.L_LO(out_valid));
endmodule
