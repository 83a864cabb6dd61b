# Routing of the ECO's nets with every other wire fixed

set load_def [file rootname $::env(STAGE_INPUT)].held.def
source flow/n16_eco/open.tcl
set report_base [file rootname $::env(STAGE_OUTPUT)]
set eco_nets [read_eco_nets [file rootname $::env(STAGE_INPUT)].eco_nets]
puts "[llength $eco_nets] nets to route"

# Route the nets that have no wire
proc route_open {} {
    global_route
    detailed_route -verbose 1
    puts "router violations: [detailed_route_num_drvs]"
}

set_global_routing_layer_adjustment Metal1 $::env(ROUTE_ADJUST_METAL1)
set_global_routing_layer_adjustment Metal2 $::env(ROUTE_ADJUST_METAL2)
set_global_routing_layer_adjustment Metal3 $::env(ROUTE_ADJUST_METAL3)
set_global_routing_layer_adjustment Metal4-Metal5 $::env(ROUTE_ADJUST_UPPER)
route_open

# Mend hold on the new pins with a delay cell at the pin alone
# Hold on a scan input is mended at that scan input, so that no delay cell
# feeds both a scan input and a data input.
proc new_pins {} {
    set pins {}
    foreach name $::eco_nets {
        set net [$::block findNet $name]
        if {$net eq "NULL"} {
            continue
        }
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getName] in {D SCD} && [[[$iterm getInst] getMaster] isSequential]} {
                lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
            }
        }
    }
    return [lsort -unique $pins]
}
proc hold_misses {} {
    set misses {}
    foreach mode {func shift} sdc [list $::env(SDC_FUNC) $::env(SDC_SHIFT)] {
        read_sdc $sdc
        set_propagated_clock [all_clocks]
        foreach pin [new_pins] {
            set path [find_timing_paths -to [get_pins $pin] -path_delay min -group_path_count 1]
            if {[llength $path]} {
                set slack [get_property [lindex $path 0] slack]
                if {$slack < $::env(HOLD_MARGIN)} {
                    lappend misses [list $pin $slack $mode]
                }
            }
        }
    }
    read_sdc $::env(SDC_FUNC)
    set_propagated_clock [all_clocks]
    return $misses
}

set ::removed {}
set round 0
while 1 {
    extract_corners $report_base
    set misses [hold_misses]
    if {![llength $misses] || $round == 3} {
        break
    }
    incr round
    set changed {}
    foreach miss [lsort -unique -index 0 $misses] {
        lassign $miss pin slack mode
        set name [string map {/ _ . _ [ _ ] _ $ _} $pin]_hold
        set iterm [[$block findInst [lindex [split $pin /] 0]] findITerm [lindex [split $pin /] 1]]
        lappend changed [[$iterm getNet] getName]
        set cell [insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins [get_pins $pin] -buffer_name $name -net_name ${name}_net]
        if {[catch {get_full_name $cell} cell_name]} {
            set cell_name [$cell getName]
        }
        set inst [$block findInst $cell_name]
        place_in_fill $inst [[$iterm getInst] getLocation] "the hold cell at $pin"
        lappend changed [[$iterm getNet] getName]
        puts [format "round %d: hold at %s %.3f ns in %s mode, delay cell %s" $round $pin $slack $mode [$inst getName]]
    }
    foreach name $changed {
        if {$name ni $eco_nets} {
            lappend eco_nets $name
        }
        set wire [[$block findNet $name] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    global_connect
    route_open
}
foreach miss $misses {
    lassign $miss pin slack mode
    puts [format "hold left at %s %.3f ns in %s mode" $pin $slack $mode]
}

# Check antennas, wires and placement
set antenna_nets [check_antennas -report_file $report_base.antenna.rpt]
puts "antenna violations: $antenna_nets"
set violations [detailed_route_num_drvs]
puts "router violations: $violations"
check_placement -verbose

# Report timing and limits
report_modes
report_check_types -max_slew -max_capacitance -max_fanout -violators
foreach name [lsort $eco_nets] {
    if {[$block findNet $name] ne "NULL"} {
        puts "eco net $name"
    }
}

# Write the removed cells and the routed nets
set handle [open $report_base.removed_cells w]
foreach record $::removed {
    puts $handle [join $record "\t"]
}
close $handle
set handle [open $report_base.eco_nets w]
foreach name [lsort $eco_nets] {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
        puts $handle [list $name [llength [$net getITerms]]]
    }
}
close $handle

# Write the layout with the held wires ROUTED again
write_def $report_base.fixed.def
mark_wires $report_base.fixed.def $report_base.def $eco_nets FIXED ROUTED
file delete $report_base.fixed.def
write_db $::env(STAGE_OUTPUT)
if {$violations || $antenna_nets || [llength $misses]} {
    error "$violations router violations, $antenna_nets antenna violations and [llength $misses] hold misses left"
}
