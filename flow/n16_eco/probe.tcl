# Trial routing of the ECO's nets

source flow/n16_eco/open.tcl
set report_base [file rootname $::env(STAGE_OUTPUT)]
set eco_nets [read_eco_nets [file rootname $::env(STAGE_INPUT)].eco_nets]
puts "[llength $eco_nets] nets to route"

# Read each net's wires from a DEF, by net name
proc net_wires {file} {
    set wires [dict create]
    set input [open $file]
    set in_nets 0
    set net ""
    while {[gets $input line] >= 0} {
        if {[string match "NETS *" $line]} {
            set in_nets 1
        } elseif {[string match "END NETS*" $line]} {
            break
        } elseif {$in_nets} {
            if {[regexp {^    - (\S+) } $line -> name]} {
                set net $name
            }
            dict append wires $net $line
        }
    }
    close $input
    return $wires
}

proc destroy_wires {names} {
    foreach name $names {
        set wire [[$::block findNet $name] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
}

# Route the ECO's nets with the others held by dont_touch
# The router still moves a held wire that shuts a new pin in, and those
# nets join the list for the routing with every other wire fixed.
write_def $report_base.before.def
set before [net_wires $report_base.before.def]
file delete $report_base.before.def
set_global_routing_layer_adjustment Metal1 $::env(ROUTE_ADJUST_METAL1)
set_global_routing_layer_adjustment Metal2 $::env(ROUTE_ADJUST_METAL2)
set_global_routing_layer_adjustment Metal3 $::env(ROUTE_ADJUST_METAL3)
set_global_routing_layer_adjustment Metal4-Metal5 $::env(ROUTE_ADJUST_UPPER)
global_route -start_incremental
destroy_wires $eco_nets
global_route -end_incremental
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getName] ni $eco_nets} {
        $net setDoNotTouch 1
    }
}
detailed_route -verbose 1
foreach net [$block getNets] {
    $net setDoNotTouch 0
}
puts "trial route: router violations [detailed_route_num_drvs]"

# Add the nets that the router moved to the list
write_def $report_base.trial.def
set after [net_wires $report_base.trial.def]
file delete $report_base.trial.def
set moved {}
dict for {name text} $after {
    if {$name ni $eco_nets && (![dict exists $before $name] || [dict get $before $name] ne $text)} {
        lappend moved $name
    }
}
# A clock net joins the list too. Its new route moves the arrivals of its
# registers, which the ECO's arrival checks bound against the level before.
foreach name $moved {
    set net [$block findNet $name]
    puts "moved by the trial route: $name ([$net getSigType], [llength [$net getITerms]] pins)"
}
if {[llength $moved] > $::env(ECO_MOVED_LIMIT)} {
    error "the trial route moved [llength $moved] nets, over $::env(ECO_MOVED_LIMIT)"
}
set eco_nets [lsort [concat $eco_nets $moved]]

# Write the layout with the listed nets unrouted and every other wire fixed
destroy_wires $eco_nets
write_def $report_base.unrouted.def
mark_wires $report_base.unrouted.def $report_base.held.def $eco_nets ROUTED FIXED
file delete $report_base.unrouted.def
set handle [open $report_base.eco_nets w]
foreach name $eco_nets {
    puts $handle [list $name [llength [[$block findNet $name] getITerms]]]
}
close $handle
puts "[llength $eco_nets] nets to route, [llength $moved] of them moved by the trial route"
write_db $::env(STAGE_OUTPUT)
