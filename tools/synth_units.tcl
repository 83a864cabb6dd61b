# Cell count by unit

# The block's own synthesis with each unit kept as a module of its own, for
# counting alone: the netlist is not used by the layout. Kept borders stop
# some optimization across units, so the total is near, not equal to, the
# flat synthesis of tools/synth.tcl.
set_thread_count 8

read_liberty -dont_use $::env(DONT_USE_CELLS) {*}$::env(SLOW_LIB_FILES)
read_lef -tech $::env(TECH_LEF)
read_lef $::env(SC_LEF) {*}$::env(MACRO_LEFS)

set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Keep the units
set_keep_hierarchy {*}$::env(COUNT_UNITS)

read_rtl -top $::env(DESIGN_TOP) {*}$::env(RTL_FILES)
set_dont_touch [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]
read_sdc -read_dir /opt/signoff $::env(SDC_FUNC)

synthesize
report_cell_usage > $::env(COUNT_DIR)/cells_by_module.rpt
report_design_area > $::env(COUNT_DIR)/area.rpt
