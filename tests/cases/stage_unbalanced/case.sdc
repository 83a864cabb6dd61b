# Unbalanced pipeline case

create_clock -name clk_dsp -period 7.518 [get_ports clk_dsp]
set_input_delay 0 -clock clk_dsp [get_ports {d rst_n}]
set_output_delay 0 -clock clk_dsp [get_ports q]
