# Second ECO routing

source flow/eco_mbist2/open.tcl
set before [snapshot]
adjust_routing_layers
set report_base [file rootname $::env(STAGE_OUTPUT)]

# Route the nets whose pins changed or moved
route_changed

# Repair antennas with diodes where the router left any
# The diodes change their nets' pins, so those nets are routed again.
set antenna_nets [check_antennas]
puts "antenna violations after routing: $antenna_nets"
if {$antenna_nets} {
    repair_antennas sg13g2_antennanp -ratio_margin $::env(ANTENNA_MARGIN)
    lock_released
    detailed_placement
    unlock_released
    check_placement -verbose
    route_changed
    set antenna_nets [check_antennas -report_file $report_base.antenna.rpt]
    puts "antenna violations after repair: $antenna_nets"
}

# Check the wiring
set violations [detailed_route_num_drvs]
puts "router violations: $violations"
check_placement -verbose

# Report the extracted timing and the clock insertion at both corners
extract_corners $report_base
foreach corner {slow fast} {
    puts [format "%s corner: worst setup slack %.3f, worst hold slack %.3f" $corner \
        [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}
read_sdc $::env(SDC_SHIFT)
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
    puts [format "%s corner, shift mode: worst setup slack %.3f, worst hold slack %.3f" $corner \
        [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
report_insertion
report_check_types -max_slew -max_capacitance -max_fanout -violators

stage_summary $before
write_db $::env(STAGE_OUTPUT)
if {$violations || $antenna_nets} {
    error "$violations router violations and $antenna_nets antenna violations left"
}
