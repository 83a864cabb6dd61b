# Synthesis of the block

# Pin the thread count so that runs repeat exactly
set_thread_count 8

# Read the slow corner, cells first for the units
read_liberty -dont_use $::env(DONT_USE_CELLS) {*}$::env(SLOW_LIB_FILES)
read_lef -tech $::env(TECH_LEF)
read_lef $::env(SC_LEF) {*}$::env(MACRO_LEFS)

# Keep every register as written, so clones and the register check survive
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Read the design
read_rtl -top $::env(DESIGN_TOP) {*}$::env(RTL_FILES)

# Keep the clock gates, also the ones held open by reset or scan
set_dont_touch [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]

# Constrain for the functional mode
read_sdc -read_dir /opt/signoff $::env(SDC_FUNC)

# Build, keeping the inner stages for the equivalence check
set out $::env(SYNTH_DIR)
synthesize -stages $out/stages
report_results
report_results > $out/results.rpt
report_cell_usage -flat > $out/cells.rpt
report_design_area > $out/area.rpt
report_checks -path_count 20 > $out/paths.rpt
write_netlist $out/$::env(DESIGN_TOP).v
