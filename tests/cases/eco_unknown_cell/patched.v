module im2c(clk_dsp, rst_dsp_n, a, b, y);
  input clk_dsp;
  input rst_dsp_n;
  input a;
  input b;
  output y;
  wire _01_;
  wire _02_;
  sg13g2_tiehi _00_ (
    .L_HI(_02_)
  );
  sg13g2_mystery_1 _03_ (
    .A(a),
    .B(b),
    .Y(_01_)
  );
  sg13g2_dfrbpq_1 \u_unit.state$_DFF_P_  (
    .CLK(clk_dsp),
    .D(_01_),
    .Q(y),
    .RESET_B(_02_)
  );
endmodule
