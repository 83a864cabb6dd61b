# Placed timing at one corner and in one mode
# One corner is loaded per session, so no delay of another corner enters.
# Clocks are ideal, since the tree is not built at placement.

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}
foreach lib $::env(CORNER_LIB_FILES) {
    read_liberty $lib
}
read_db $::env(STAGE_INPUT)
read_sdc $::env(CORNER_SDC)
source $::env(RC_FILE)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_thread_count 8
estimate_parasitics -placement

# The timer's own figures are in seconds
set setup_wns [expr {1e9 * [sta::worst_slack_cmd max]}]
set hold_wns [expr {1e9 * [sta::worst_slack_cmd min]}]
set setup_tns [expr {1e9 * [sta::total_negative_slack_cmd max]}]
set hold_tns [expr {1e9 * [sta::total_negative_slack_cmd min]}]
puts [format "PLACED_CORNER %s %s setup_wns %.3f setup_tns %.3f hold_wns %.3f hold_tns %.3f" \
    $::env(CORNER_MODE) $::env(CORNER_NAME) $setup_wns $setup_tns $hold_wns $hold_tns]
report_checks -path_delay max -format end
report_checks -path_delay min -format end
