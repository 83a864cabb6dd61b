# Design loading

# Read the kit
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}
foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty $lib
}

# Read the design: the netlist at the floorplan, the last database after it
if {[string match *.odb $::env(STAGE_INPUT)]} {
    read_db $::env(STAGE_INPUT)
} else {
    read_verilog $::env(STAGE_INPUT)
    link_design $::env(DESIGN_TOP)
}

# Constrain and estimate wires
read_sdc $::env(SDC_FUNC)
source $::env(RC_FILE)
if {[string match *.odb $::env(STAGE_INPUT)]} {
    set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
}
set_thread_count 8
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
