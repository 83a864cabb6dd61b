# Second ECO clock trim on routed wires

source flow/eco_mbist2/open.tcl
set before [snapshot]
adjust_routing_layers
set report_base [file rootname $::env(STAGE_OUTPUT)]
read_reference

proc sinks {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "INPUT"} {
            lappend pins $iterm
        }
    }
    return $pins
}
proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}
proc plain_name {pin} {
    string map {\\ ""} [lindex [split $pin /] 0]
}
proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# Register clock pins below a net, through buffers
proc registers_below {net} {
    set pins {}
    set pending [list $net]
    while {[llength $pending]} {
        set pending [lassign $pending current]
        foreach iterm [sinks $current] {
            set inst [$iterm getInst]
            if {[[$inst getMaster] isSequential]} {
                lappend pins [pin_name $iterm]
            } elseif {[$inst getFirstOutput] ne "NULL" && [[$inst getFirstOutput] getNet] ne "NULL"} {
                lappend pending [[$inst getFirstOutput] getNet]
            }
        }
    }
    return $pins
}

# Read the routed arrival
extract_corners $report_base
puts "clock as routed:"
clock_report extracted

# Release 1.1's register range on extracted wires, less a guard band
# The guard keeps room for the change of wire that the reroute of a
# resized buffer's nets brings.
set guard 0.003
foreach corner {slow fast} column {0 1} {
    set values [lmap record [dict values $reference] {lindex $record $column}]
    set released_range($corner) [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

# Score a set of registers: their worst excess over the guarded range, then
# the worse corner's miss of a target mean
proc score {pins targets} {
    set excess 0.0
    set misses {}
    foreach corner {slow fast} target $targets {
        lassign $::released_range($corner) least most
        set values [lmap pin $pins {insertion $pin $corner}]
        foreach value $values {
            set excess [expr {max($excess, $value - ($most - $::guard), ($least + $::guard) - $value)}]
        }
        lappend misses [expr {abs([mean $values] - $target)}]
    }
    list $excess [tcl::mathfunc::max {*}$misses]
}
proc better {a b} {
    expr {[lindex $a 0] < [lindex $b 0] - 0.0005 || ([lindex $a 0] <= [lindex $b 0] + 0.0005 && [lindex $a 1] < [lindex $b 1])}
}

# Release 1.1's mean arrival of registers on extracted wires
proc targets {pins} {
    lmap column {0 1} {
        set values {}
        foreach pin $pins {
            if {[dict exists $::reference [plain_name $pin]]} {
                lappend values [lindex [dict get $::reference [plain_name $pin]] $column]
            }
        }
        mean $values
    }
}

# Try sizes on buffers and keep the best
# The extracted wires stay on the nets while the masters change, so each
# size is timed on routed parasitics.
set resized [dict create]
proc try_sizes {buffers masters pins targets} {
    global db resized
    set original [lmap buffer $buffers {[$buffer getMaster] getName}]
    set best [list $original [score $pins $targets]]
    foreach master $masters {
        foreach buffer $buffers {
            $buffer swapMaster [$db findMaster $master]
        }
        set result [score $pins $targets]
        if {[better $result [lindex $best 1]]} {
            set best [list [lrepeat [llength $buffers] $master] $result]
        }
    }
    foreach buffer $buffers master [lindex $best 0] {
        $buffer swapMaster [$db findMaster $master]
    }
    foreach buffer $buffers old $original {
        if {[[$buffer getMaster] getName] ne $old} {
            dict set resized [$buffer getName] 1
        }
    }
    lindex $best 1
}

# Find the gates' trees and the port registers' new leaves
set gates {}
set ports {}
foreach inst [$block getInsts] {
    if {[$inst findITerm GCLK] ne "NULL" && ![is_released $inst]} {
        lappend gates $inst
    } elseif {[string match clk_dsp_eco2_port_* [$inst getName]]} {
        lappend ports $inst
    }
}
set branch_masters {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set leaf_masters {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}

# Size the trees and the port leaves again on routed wires
# A gate's branch buffers and leaves first take one size a level, then each
# buffer its own, so that every gated register lies in release 1.1's range
# and their mean nearest release 1.1's. A port leaf takes the size that
# brings its registers nearest their own arrival in release 1.1.
proc trim {} {
    global gates ports branch_masters leaf_masters reference
    foreach gate [lsort $gates] {
        set branches [lmap iterm [sinks [[$gate findITerm GCLK] getNet]] {$iterm getInst}]
        set leaves {}
        foreach branch $branches {
            foreach iterm [sinks [[$branch getFirstOutput] getNet]] {
                lappend leaves [$iterm getInst]
            }
        }
        set pins [registers_below [[$gate findITerm GCLK] getNet]]
        set goal [targets $pins]
        foreach level [list $branches $leaves] masters [list $branch_masters $leaf_masters] {
            set result [try_sizes $level $masters $pins $goal]
        }
        for {set pass 0} {$pass < 2} {incr pass} {
            foreach buffer [concat $branches $leaves] masters [concat [lrepeat [llength $branches] $branch_masters] [lrepeat [llength $leaves] $leaf_masters]] {
                set own [registers_below [[$buffer getFirstOutput] getNet]]
                try_sizes [list $buffer] $masters $own $goal
            }
        }
        lassign [score $pins $goal] excess miss
        puts [format "%s: %d registers, worst excess over release 1.1's range %.1f ps, mean %.1f ps from release 1.1's" \
            [$gate getName] [llength $pins] [expr {1000 * $excess}] [expr {1000 * $miss}]]
    }
    foreach port [lsort $ports] {
        set pins [registers_below [[$port getFirstOutput] getNet]]
        set best {}
        set original [[$port getMaster] getName]
        foreach master {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8} {
            $port swapMaster [[ord::get_db] findMaster $master]
            set worst 0.0
            foreach pin $pins {
                set record [dict get $reference [plain_name $pin]]
                foreach corner {slow fast} column {0 1} {
                    set worst [expr {max($worst, abs([insertion $pin $corner] - [lindex $record $column]))}]
                }
            }
            if {![llength $best] || $worst < [lindex $best 0]} {
                set best [list $worst $master]
            }
        }
        $port swapMaster [[ord::get_db] findMaster [lindex $best 1]]
        if {[lindex $best 1] ne $original} {
            dict set ::resized [$port getName] 1
        }
    }
}

# Give the resized buffers new wires
# A new master has pins of its own shape, so the nets of a resized buffer
# lose the record of their routed pins and go to the router.
proc reroute {} {
    global block resized
    dict for {name flag} $resized {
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
    puts "[dict size $resized] clock buffers resized"
    set resized [dict create]
    lock_released
    detailed_placement
    unlock_released
    check_placement -verbose
    route_changed
}

# Trim in two rounds, each on newly extracted wires
for {set round 1} {$round <= 2} {incr round} {
    puts "trim round $round"
    trim
    reroute
    extract_corners $report_base
    clock_report extracted
}

# Repair hold where the trimmed clock cut into it, as the repair stage does
# Released cells and nets, and the clock buffers, are held.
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
        if {[is_released $inst] || [[$inst getMaster] getName] in {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} && [string match *clk* [$inst getName]]} {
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

# Memory outputs over their capacitance limit on extracted wires
proc memory_outputs_over {file} {
    report_check_types -max_capacitance -violators > $file
    set iterms {}
    set input [open $file]
    while {[gets $input line] >= 0} {
        if {[regexp {^(\S+)/(\S+)\s.*\(VIOLATED\)} $line -> inst_name pin_name]} {
            set inst [[ord::get_db_block] findInst $inst_name]
            if {$inst ne "NULL" && [[$inst getMaster] isBlock]} {
                lappend iterms [$inst findITerm $pin_name]
            }
        }
    }
    close $input
    return $iterms
}

# Buffer each memory output that the new wires take over its limit
# Coupling from the ECO's new nets can take a memory output past the
# macro's 64 fF after routing. A buffer beside the pin then drives the
# output's loads, and the read path keeps well over a nanosecond of slack.
# The reroute moves its neighbours' coupling too, so up to three rounds run.
for {set round 1} {$round <= 3} {incr round} {
    extract_corners $report_base
    set over [memory_outputs_over $report_base.capacitance.rpt]
    if {![llength $over]} {
        break
    }
    foreach iterm $over {
        set net [$iterm getNet]
        set name "[[$iterm getInst] getName]_[regsub -all {[][]} [[$iterm getMTerm] getName] _]cap_buffer"
        set loads [lmap load [$net getITerms] {expr {$load eq $iterm ? [continue] : $load}}]
        set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_2] $name]
        set output [odb::dbNet_create $block "${name}_net"]
        foreach load $loads {
            $load disconnect
            $load connect $output
        }
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $output
        set box [$iterm getBBox]
        set master [$buffer getMaster]
        $buffer setLocation [expr {([$box xMin] + [$box xMax] - [$master getWidth]) / 2}] [expr {([$box yMin] + [$box yMax] - [$master getHeight]) / 2}]
        $buffer setPlacementStatus PLACED
        puts "round $round, $name: buffers [[$iterm getInst] getName]/[[$iterm getMTerm] getName] to [llength $loads] loads"
    }
    lock_released
    detailed_placement
    unlock_released
    check_placement -verbose
    route_changed
}
if {[llength $over]} {
    error "[llength $over] memory outputs still over their capacitance limit after three rounds"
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

# Report the extracted timing and clock at both corners in both modes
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
puts "clock after the trim:"
clock_report extracted
report_check_types -max_slew -max_capacitance -max_fanout -violators

stage_summary $before
write_db $::env(STAGE_OUTPUT)
if {$violations || $antenna_nets} {
    error "$violations router violations and $antenna_nets antenna violations left"
}
