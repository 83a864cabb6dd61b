current_design im2c_n16
create_clock -name clk_dsp -period 7.5180 [get_ports {clk_dsp}]
