set "::so::activity(clk_dsp)" {2.66e+08 0.5}
set "::so::activity(u_front.a_reg.Q)" {1e+07 0.5}
foreach {objects setter} {} {}
