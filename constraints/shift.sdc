# Scan shift mode

# clk_dsp
create_clock -name clk_dsp -period 40.0 [get_ports clk_dsp]

# clk_ring
create_clock -name clk_ring -period 40.0 [get_ports clk_ring]

# Uncertainty and on-chip variation
set_clock_uncertainty -setup 0.22 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Scan shift is on, so every flop loads its scan input and every clock gate
# is open.
set_case_analysis 1 [get_ports scan_en]

# Port environment
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Budgets count from the mean clock arrival at the registers once the tree is built
source /opt/signoff/sdc.tcl
set dsp_reference [at_mean_arrival clk_dsp]
set ring_reference [at_mean_arrival clk_ring]

# Ports on clk_dsp, 40 % of the shift period
set dsp_inputs [get_ports {rx_i[*] rx_q[*] rx_valid tx_i[*] tx_q[*] tx_valid scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set dsp_outputs [get_ports {out_i[*] out_q[*] out_valid scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$dsp_reference -max 16.0 $dsp_inputs
set_input_delay {*}$dsp_reference -min 0.0 $dsp_inputs
set_output_delay {*}$dsp_reference -max 16.0 $dsp_outputs
set_output_delay {*}$dsp_reference -min 0.0 $dsp_outputs

# Ports on clk_ring, 40 % of the shift period
set ring_inputs [get_ports {ring_in[*] ring_in_frame scan_in[7]}]
set ring_outputs [get_ports {ring_out[*] ring_out_frame scan_out[7]}]
set_input_delay {*}$ring_reference -max 16.0 $ring_inputs
set_input_delay {*}$ring_reference -min 0.0 $ring_inputs
set_output_delay {*}$ring_reference -max 16.0 $ring_outputs
set_output_delay {*}$ring_reference -min 0.0 $ring_outputs

# Resets
# Both resets are asynchronous and enter their domain only through
# reset_sync. Bound the wire as in functional mode and drop the hold check,
# which has no meaning for a pin without a clock.
set reset_ports [get_ports {rst_dsp_n rst_ring_n}]
set_max_delay 7.5 -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports

# Ring handshake
# The two shift clocks stay asynchronous, as in functional mode, and no
# chain crosses between them. The handshake paths keep the functional bound
# and lose the hold check, which has no meaning between unrelated clocks.
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk_dsp]
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks clk_dsp] -to [get_clocks clk_ring]
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_dsp]
set_false_path -hold -from [get_clocks clk_dsp] -to [get_clocks clk_ring]
