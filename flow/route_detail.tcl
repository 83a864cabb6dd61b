# Detailed routing

set ::clock_tree_built 1
source flow/open.tcl
set_propagated_clock [all_clocks]

# Route on the global guides
set report_base [file rootname $::env(STAGE_OUTPUT)]
detailed_route -output_drc $report_base.drc.rpt -verbose 1
puts "router violations: [detailed_route_num_drvs]"

# Check the wiring
check_antennas
check_placement -verbose

write_db $::env(STAGE_OUTPUT)
