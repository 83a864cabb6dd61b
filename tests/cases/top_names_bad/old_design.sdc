current_design im2c
create_clock -name clk_dsp -period 7.5180 [get_ports {clk_dsp}]
