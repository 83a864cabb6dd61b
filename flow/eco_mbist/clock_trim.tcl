# ECO clock insertion trim

source flow/eco_mbist/open.tcl
set before [snapshot]
adjust_routing_layers
set report_base [file rootname $::env(STAGE_OUTPUT)]
source $::env(ECO_RELEASED_RANGE)

# Read the routed insertion
extract_corners $report_base
puts "insertion as routed:"
report_insertion

# Trace each register's clock path up to the port
# A register's path is the list of nets from its clock pin up, through
# buffers and clock gates, so the registers below any net are known.
set registers {}
foreach cell [get_cells -filter "is_memory==false && is_macro==false" [all_registers -clock clk_dsp -edge_triggered]] {
    lappend registers [get_full_name $cell]
}
proc trace_paths {} {
    set ::below [dict create]
    foreach name $::registers {
        set iterm [[$::block findInst $name] findITerm CLK]
        for {set depth 0} {$iterm ne "NULL" && $depth < 40} {incr depth} {
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                break
            }
            dict lappend ::below [$net getName] $name
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} {
                break
            }
            set iterm "NULL"
            foreach input [[$driver getInst] getITerms] {
                if {[$input getIoType] eq "INPUT" && [[$input getMTerm] getName] in {A CLK} && [$input getNet] ne "NULL"} {
                    set iterm $input
                }
            }
        }
    }
}
proc registers_below {net} {
    if {[dict exists $::below $net]} {
        return [dict get $::below $net]
    }
    return {}
}

# Score a set of registers against the released range less a guard band
# The guard keeps room for the change of wire that the reroute of a
# resized buffer's nets brings. The score is the worst excess, then the sum.
set guard 0.004
proc excess {names} {
    set worst 0.0
    set sum 0.0
    foreach name $names {
        foreach corner {slow fast} {
            lassign $::released_range($corner) least most
            set value [insertion $name/CLK $corner]
            set over [expr {max(0.0, $value - ($most - $::guard), ($least + $::guard) - $value)}]
            set worst [expr {max($worst, $over)}]
            set sum [expr {$sum + $over}]
        }
    }
    list $worst $sum
}
proc better {a b} {
    expr {[lindex $a 0] < [lindex $b 0] - 0.0005 || ([lindex $a 0] <= [lindex $b 0] + 0.0005 && [lindex $a 1] < [lindex $b 1] - 0.0005)}
}

# Try each buffer size on one of the ECO's own clock buffers
# The extracted wires stay on the nets while the master changes, so each
# size is timed on routed parasitics. The size kept is the one with the
# least excess over the registers below the given net.
set sizes {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set resized [dict create]
proc try_sizes {inst judged} {
    global db sizes resized
    set names [registers_below $judged]
    set original [[$inst getMaster] getName]
    set best [list $original [excess $names]]
    foreach size $sizes {
        if {$size eq $original} {
            continue
        }
        $inst swapMaster [$db findMaster $size]
        set score [excess $names]
        if {[better $score [lindex $best 1]]} {
            set best [list $size $score]
        }
    }
    $inst swapMaster [$db findMaster [lindex $best 0]]
    if {[lindex $best 0] ne $original} {
        dict set resized [$inst getName] [lindex $best 0]
    }
    lindex $best 1
}

# Size the taps and leaves whose registers or neighbours miss the range
# A tap is judged over every register below its parent branch, because
# its input loads the branch. A leaf is judged over the registers of its tap.
set taps {}
foreach inst [$block getInsts] {
    if {[string match clk_dsp_eco_tap_* [$inst getName]] && ![is_released $inst]} {
        lappend taps $inst
    }
}
proc size_taps {} {
    global taps resized
    for {set pass 1} {$pass <= 2} {incr pass} {
        foreach tap $taps {
            set parent [[$tap findITerm A] getNet]
            set tap_net [[$tap getFirstOutput] getNet]
            if {[lindex [excess [registers_below [$parent getName]]] 0] == 0.0} {
                continue
            }
            try_sizes $tap [$parent getName]
            foreach iterm [$tap_net getITerms] {
                set leaf [$iterm getInst]
                if {[$iterm getIoType] eq "INPUT" && [string match clk_dsp_eco_leaf_* [$leaf getName]] && ![is_released $leaf]} {
                    set leaf_net [[$leaf getFirstOutput] getNet]
                    if {[lindex [excess [registers_below [$leaf_net getName]]] 0] > 0.0} {
                        try_sizes $leaf [$tap_net getName]
                    }
                }
            }
            lassign [excess [registers_below [$parent getName]]] worst sum
            puts [format "pass %d: %s on %s, worst excess below %s %.3f ns" $pass [$tap getName] [[$tap getMaster] getName] \
                [$parent getName] $worst]
        }
    }
}
trace_paths
size_taps
puts "insertion with the new sizes on the routed wires:"
report_insertion

# Give the resized and moved buffers new wires
# A new master has pins of its own shape, so the nets of a resized buffer
# lose the record of their routed pins and go to the router with the nets
# that moved.
set all_resized [dict create]
proc reroute {} {
    global block resized all_resized
    dict for {name master} $resized {
        puts "resized $name to $master"
        dict set all_resized $name $master
        foreach iterm [[$block findInst $name] getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                set property [odb::dbStringProperty_find $net eco_pins]
                if {$property ne "NULL"} {
                    $property setValue ""
                }
            }
        }
    }
    set resized [dict create]
    lock_released
    detailed_placement
    unlock_released
    check_placement -verbose
    route_changed
}

# Hang the taps that stay out of range on another branch
# A tap that misses the range at its best size moves to a free-running
# clk_dsp net with room, within 300 um, whose driver arrives earlier or
# later by what the tap's registers miss, at both corners. Its registers
# should then land 10 ps inside the range, and the net's own registers
# need 10 ps of room for the new load. The tap stands beside the new
# driver, at most 50 um farther from the tap's leaves than before, so
# that the tap's own wire keeps about its delay. A net takes one moved tap
# a round, because the timing of a second candidate would not yet see the
# first one's load.
proc arrival {pin corner} {
    with_output_to_variable text { report_arrival -scene $corner -digits 4 [get_pins $pin] }
    if {![regexp {\(clk_dsp \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "no rise arrival of clk_dsp at $pin"
    }
    expr {($early + $late) / 2}
}
proc spread {names corner} {
    set values [lmap name $names { insertion $name/CLK $corner }]
    list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]
}
set branch_reach [expr {300 * $dbu}]
set leaf_slack [expr {50 * $dbu}]
set branches {}
foreach net [$block getNets] {
    set driver [$net getFirstOutput]
    if {[string match clknet_*_clk_dsp [$net getName]] && $driver ne "NULL" && [dict exists $released [[$driver getInst] getName]]
        && [string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
        lappend branches $net
    }
}
proc move_taps {} {
    global taps block dbu released_range branches branch_reach leaf_slack
    set moved 0
    set taken {}
    foreach tap $taps {
        set names [registers_below [[[$tap getFirstOutput] getNet] getName]]
        if {![llength $names] || [lindex [excess $names] 0] == 0.0} {
            continue
        }
        set parent [[$tap findITerm A] getNet]
        set parent_pin "[[[$parent getFirstOutput] getInst] getName]/[[[$parent getFirstOutput] getMTerm] getName]"
        lassign [$tap getLocation] tap_x tap_y
        set leaves [lmap iterm [[[$tap getFirstOutput] getNet] getITerms] {
            if {[$iterm getIoType] ne "INPUT"} continue
            lrange [[$iterm getInst] getLocation] 0 1
        }]
        set leaf_x [expr {[tcl::mathop::+ {*}[lmap place $leaves { lindex $place 0 }]] / [llength $leaves]}]
        set leaf_y [expr {[tcl::mathop::+ {*}[lmap place $leaves { lindex $place 1 }]] / [llength $leaves]}]
        set tap_reach [expr {abs($tap_x - $leaf_x) + abs($tap_y - $leaf_y)}]
        set best ""
        foreach net $branches {
            if {$net eq $parent || $net in $taken || [llength [$net getITerms]] - 1 >= 8} {
                continue
            }
            set driver [[$net getFirstOutput] getInst]
            lassign [$driver getLocation] x y
            set span [expr {abs($x - $tap_x) + abs($y - $tap_y)}]
            if {$span > $branch_reach || abs($x - $leaf_x) + abs($y - $leaf_y) > $tap_reach + $leaf_slack} {
                continue
            }
            set fits 1
            foreach corner {slow fast} {
                lassign $released_range($corner) least most
                set shift [expr {[arrival "[$driver getName]/X" $corner] - [arrival $parent_pin $corner]}]
                lassign [spread $names $corner] low high
                if {$low + $shift < $least + 0.01 || $high + $shift > $most - 0.01} {
                    set fits 0
                }
                set own [registers_below [$net getName]]
                if {[llength $own] && [lindex [spread $own $corner] 1] > $most - 0.01} {
                    set fits 0
                }
            }
            if {$fits && ($best eq "" || $span < [lindex $best 1])} {
                set best [list $net $span]
            }
        }
        if {$best eq ""} {
            puts "no branch in reach brings the registers of [$tap getName] into range"
            continue
        }
        lassign $best net span
        puts [format "moving %s from %s to %s, %.1f um away" [$tap getName] [$parent getName] [$net getName] [expr {$span / double($dbu)}]]
        [$tap findITerm A] disconnect
        [$tap findITerm A] connect $net
        $tap setLocation {*}[lrange [[[$net getFirstOutput] getInst] getLocation] 0 1]
        lappend taken $net
        incr moved
    }
    return $moved
}

# Move and size in two rounds at most, each on newly extracted wires
reroute
extract_corners $report_base
set moved_taps 0
for {set round 1} {$round <= 2} {incr round} {
    set moved [move_taps]
    puts "round $round: $moved taps moved to another branch"
    if {!$moved} {
        break
    }
    incr moved_taps $moved
    reroute
    extract_corners $report_base
    puts "insertion after moving the taps:"
    report_insertion
    trace_paths
    size_taps
    reroute
    extract_corners $report_base
    trace_paths
}
puts "[dict size $all_resized] of the ECO's clock buffers resized, $moved_taps taps moved"

# Repair hold on the ECO's own paths where the new clock timing cut into it
# Moved taps shift the launch of their registers, so hold is repaired to
# the release's margin in both modes, with the released cells and nets
# held as the repair stage holds them.
extract_corners $report_base
set hold [worst_slack -min]
read_sdc $::env(SDC_SHIFT)
set_propagated_clock [all_clocks]
set shift_hold [worst_slack -min]
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
puts [format "worst hold slack %.3f, shift mode %.3f, before the hold repair" $hold $shift_hold]
if {$hold < $::env(HOLD_MARGIN) || $shift_hold < $::env(HOLD_MARGIN)} {
    foreach net [$block getNets] {
        if {![$net isSpecial] && [dict exists $released_nets [$net getName]] && [pin_key $net] eq [lindex [dict get $released_nets [$net getName]] 0]} {
            $net setDoNotTouch 1
        }
    }
    foreach inst [$block getInsts] {
        if {[is_released $inst] || [string match clk_dsp_eco_* [$inst getName]]} {
            $inst setDoNotTouch 1
        }
    }
    lock_released
    global_route -start_incremental
    repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
    read_sdc $::env(SDC_SHIFT)
    set_propagated_clock [all_clocks]
    repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
    read_sdc $::env(SDC_FUNC)
    set_propagated_clock [all_clocks]
    detailed_placement
    check_placement -verbose
    global_route -end_incremental
    detailed_route -verbose 1
    record_routed [changed_nets]
    unlock_released
    foreach net [$block getNets] {
        $net setDoNotTouch 0
    }
    foreach inst [$block getInsts] {
        $inst setDoNotTouch 0
    }
}

# Repair antennas as the routing stage does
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
set violations [detailed_route_num_drvs]
puts "router violations: $violations"

# Report the extracted timing and insertion at both corners in both modes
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
puts "insertion after the trim:"
report_insertion
report_check_types -max_slew -max_capacitance -max_fanout -violators

stage_summary $before
write_db $::env(STAGE_OUTPUT)
if {$violations || $antenna_nets} {
    error "$violations router violations and $antenna_nets antenna violations left"
}
