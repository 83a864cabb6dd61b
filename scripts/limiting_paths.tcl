# Limiting paths and clock trees

proc fail_run {message} {
    puts "PATHS FAIL cannot run: $message"
    exit 2
}

set_thread_count 4

# Read the kit at one corner and the final layout
foreach name {TECH_LEF SC_LEF MACRO_LEFS RC_FILE RCX_RULES PATHS_DB PATHS_SDC PATHS_MODE PATHS_CORNER PATHS_LIB_FILES PATHS_DIR} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail_run "$name is not set"
    }
}
set mode $::env(PATHS_MODE)
set corner $::env(PATHS_CORNER)
array set spread {slow 1.12 fast 0.88}
if {$mode ni {func shift} || ![info exists spread($corner)]} {
    fail_run "mode $mode or corner $corner unknown"
}
foreach file [list $::env(PATHS_DB) $::env(PATHS_SDC) $::env(RCX_RULES)] {
    if {![file exists $file]} {
        fail_run "no file $file"
    }
}
foreach lef [list $::env(TECH_LEF) $::env(SC_LEF) {*}$::env(MACRO_LEFS)] {
    read_lef $lef
}
foreach lib $::env(PATHS_LIB_FILES) {
    read_liberty $lib
}
read_db $::env(PATHS_DB)
set block [ord::get_db_block]
if {$block eq "NULL"} {
    fail_run "no block in $::env(PATHS_DB)"
}
set session "${mode}_$corner"
set out_dir $::env(PATHS_DIR)/$session
file mkdir $out_dir
puts "reading $::env(PATHS_DB) in mode $mode at the $corner corner"

# Constrain against the built tree
set ::clock_tree_built 1
read_sdc $::env(PATHS_SDC)
set_propagated_clock [all_clocks]
source $::env(RC_FILE)

# Extract the routed wires and scale them to the corner
# The kit's rules are nominal. Every capacitance takes the corner's spread
# through the unit line, as the hand-off views do.
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(PATHS_DIR)/$session.spef
write_spef $spef.nominal
set nominal [open $spef.nominal]
set scaled [open $spef w]
set unit_found 0
while {[gets $nominal line] >= 0} {
    if {!$unit_found && [regexp {^\*C_UNIT\s+1\s+PF} $line]} {
        set line "*C_UNIT $spread($corner) PF"
        set unit_found 1
    }
    puts $scaled $line
}
close $nominal
close $scaled
file delete $spef.nominal
if {!$unit_found} {
    fail_run "no capacitance unit line in the extracted parasitics"
}
read_spef $spef
puts "parasitics extracted, capacitance scaled by $spread($corner)"

# Check that every driver with a load has its parasitics
# Unconnected memory outputs and unloaded tree leaves have no wire at all.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set unannotated 0
foreach line [split $annotation \n] {
    if {[regexp {^\s*Found [0-9]+ (partially )?unannotated drivers\.$} $line] || [string trim $line] eq "" ||
        [regexp {^\[INFO } $line]} {
        continue
    }
    set pin [get_pins -quiet [string trim $line]]
    if {![llength $pin]} {
        set pin [get_ports -quiet [string trim $line]]
    }
    if {![llength $pin]} {
        fail_run "cannot read the annotation report line '$line'"
    }
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction==input"]]} {
        puts "unannotated driver with loads: $line"
        incr unannotated
    }
}
if {$unannotated} {
    fail_run "$unannotated loaded drivers have no parasitics"
}
report_worst_slack -max
report_worst_slack -min

# Find the registers, memories, clock gates and port groups
set memories [get_cells -quiet -filter "is_memory==true || is_macro==true" *]
set gates [get_cells -quiet -filter "is_clock_gate==true" *]
set clock_pins [all_registers -edge_triggered -clock_pins]
set clock_pin_names [dict create]
foreach pin $clock_pins {
    dict set clock_pin_names [get_full_name $pin] 1
}
set memory_inputs {}
foreach pin [get_pins -quiet -of_objects $memories -filter "direction==input"] {
    if {![dict exists $clock_pin_names [get_full_name $pin]]} {
        lappend memory_inputs $pin
    }
}
set registers [dict create]
set data_pins [dict create]
foreach clock {clk_dsp clk_ring} {
    set cells [get_cells -quiet -filter "is_memory==false && is_macro==false" [all_registers -clock $clock -edge_triggered]]
    dict set registers $clock $cells
    set pins {}
    foreach pin [get_pins -quiet -of_objects $cells -filter "direction==input"] {
        set name [get_property $pin lib_pin_name]
        if {$name in {D SCD SCE}} {
            lappend pins $pin
        } elseif {$name ni {CLK RESET_B}} {
            fail_run "register pin [get_full_name $pin] is neither data, clock nor reset"
        }
    }
    dict set data_pins $clock $pins
    puts "$clock: [llength $cells] registers, [llength $pins] data pins"
}
set gate_enables [get_pins -quiet -of_objects $gates -filter "lib_pin_name==GATE"]
puts "[llength $memories] memories with [llength $memory_inputs] inputs, [llength $gates] clock gates"
set ports [dict create \
    rx [get_ports -quiet {rx_i[*] rx_q[*] rx_valid}] \
    tx [get_ports -quiet {tx_i[*] tx_q[*] tx_valid}] \
    out [get_ports -quiet {out_i[*] out_q[*] out_valid}] \
    ring_in [get_ports -quiet {ring_in[*] ring_in_frame}] \
    ring_out [get_ports -quiet {ring_out[*] ring_out_frame}] \
    scan_in [get_ports -quiet {scan_in[*] scan_en}] \
    scan_out [get_ports -quiet {scan_out[*]}] \
    reset [get_ports -quiet {rst_dsp_n rst_ring_n}]]

# List the groups: name, objects, report_checks options and the reason
# where the constraints leave a check out
set groups {}
proc add_group {name title objects options {no_hold ""}} {
    lappend ::groups [list $name $title $objects $options $no_hold]
}
set all_objects [list [all_clocks]]
set dsp_registers [dict get $registers clk_dsp]
set ring_registers [dict get $registers clk_ring]
add_group design "whole design" $all_objects {}
if {$mode eq "func"} {
    add_group dsp_registers "clk_dsp register to register" [list $dsp_registers [dict get $data_pins clk_dsp]] \
        [list -from $dsp_registers -to [dict get $data_pins clk_dsp]]
    add_group memory_read "memory read" [list $memories $dsp_registers] \
        [list -from $memories -to [concat [dict get $data_pins clk_dsp] [dict get $data_pins clk_ring]]]
    add_group memory_write "memory write" [list $dsp_registers $memory_inputs] \
        [list -from [concat $dsp_registers $ring_registers] -to $memory_inputs]
    add_group gate_enables "clock gate enables" [list $gate_enables] [list -to $gate_enables]
    add_group rx "rx inputs" [list [dict get $ports rx]] [list -from [dict get $ports rx]]
    add_group tx "tx inputs" [list [dict get $ports tx]] [list -from [dict get $ports tx]]
    add_group out "out outputs" [list [dict get $ports out]] [list -to [dict get $ports out]]
    add_group ring_in "ring inputs" [list [dict get $ports ring_in]] [list -from [dict get $ports ring_in]]
    add_group ring_out "ring outputs" [list [dict get $ports ring_out]] [list -to [dict get $ports ring_out]]
}
add_group scan_in "scan inputs" [list [dict get $ports scan_in]] [list -from [dict get $ports scan_in]]
add_group scan_out "scan outputs" [list [dict get $ports scan_out]] [list -to [dict get $ports scan_out]]
if {$mode eq "func"} {
    add_group ring_registers "clk_ring register to register" [list $ring_registers [dict get $data_pins clk_ring]] \
        [list -from $ring_registers -to [dict get $data_pins clk_ring]]
    add_group ring_to_dsp "crossing clk_ring to clk_dsp" [list [get_clocks -quiet clk_ring] [get_clocks -quiet clk_dsp]] \
        [list -from [get_clocks clk_ring] -to [get_clocks clk_dsp]] "set_false_path -hold between the clocks"
    add_group dsp_to_ring "crossing clk_dsp to clk_ring" [list [get_clocks -quiet clk_dsp] [get_clocks -quiet clk_ring]] \
        [list -from [get_clocks clk_dsp] -to [get_clocks clk_ring]] "set_false_path -hold between the clocks"
    add_group reset "reset inputs" [list [dict get $ports reset]] [list -from [dict get $ports reset]] \
        "set_false_path -hold from the resets"
}

# Read one listing of the timer in full_clock_expanded format
# Every line must be understood. Each path gives its slack, the launch and
# capture clock latency, the cell, wire and outside parts of its delay and the
# cells on its data path. Times are in ns.
proc read_paths {text} {
    set number {(-?[0-9]+\.[0-9]+)}
    set paths {}
    set state outside
    foreach line [split $text \n] {
        if {[regexp {^\[INFO [A-Z]+-[0-9]+\]} $line] || [regexp {^\[WARNING STA-9771\]} $line]} {
            continue
        }
        if {$state eq "outside"} {
            if {[string trim $line] eq "" || $line eq "No paths found."} {
                continue
            }
            if {![regexp {^Startpoint: (\S+)(.*)$} $line -> start]} {
                return [list error "unparsed line '$line'"]
            }
            set path [dict create start $start end "" group "" type "" edge 0.0 launch 0.0 capture 0.0 capture_edge 0.0 \
                crpr 0.0 library 0.0 cells 0.0 wires 0.0 outside 0.0 outside_capture 0.0 depth {} buffers 0 slack "" arrival ""]
            set state header
            set previous ""
            set before_data 1
            continue
        }
        if {$state eq "header"} {
            if {[regexp {^Endpoint: (\S+)} $line -> end]} {
                dict set path end $end
            } elseif {[regexp {^Path Group: (.+)$} $line -> group]} {
                dict set path group $group
            } elseif {[regexp {^Path Type: (max|min)$} $line -> type]} {
                dict set path type $type
            } elseif {[regexp {^\s+\(.*\)$} $line] || [string trim $line] eq "" || [regexp {^-+$} $line] ||
                      [regexp {^\s*Delay\s+Time\s+Description$} $line]} {
            } elseif {[regexp "^\\s*$number\\s+$number\\s+(.*)$" $line]} {
                set state arrival
            } else {
                return [list error "unparsed line '$line'"]
            }
            if {$state eq "header"} {
                continue
            }
        }
        if {[string trim $line] eq "" || [regexp {^-+$} $line]} {
            continue
        }
        if {[regexp "^\\s*$number\\s+(data arrival time|data required time)$" $line -> time what]} {
            if {$state eq "arrival" && $what eq "data arrival time"} {
                dict set path arrival $time
                set state required
                set previous ""
            } elseif {$state eq "required" && $what eq "data required time"} {
                set state summary
            } elseif {$state ne "summary"} {
                return [list error "'$what' out of place"]
            }
            continue
        }
        if {[regexp "^\\s*$number\\s+slack \\((MET|VIOLATED)\\)$" $line -> slack]} {
            if {$state ne "summary"} {
                return [list error "slack out of place"]
            }
            dict set path slack $slack
            lappend paths $path
            set state outside
            continue
        }
        if {$state eq "summary" || ![regexp "^\\s*$number\\s+$number\\s+(.*)$" $line -> delay time what]} {
            return [list error "unparsed line '$line'"]
        }
        set start [dict get $path start]
        set end [dict get $path end]

        # Arrival: launch clock, then data
        if {$state eq "arrival"} {
            if {[regexp {^clock \S+ \((rise|fall) edge\)$} $what]} {
                dict set path edge $time
            } elseif {$what eq "clock source latency" || [regexp {^clock network delay \((ideal|propagated)\)$} $what]} {
                dict set path launch [expr {$time - [dict get $path edge]}]
            } elseif {[regexp {^([\^v] )?input external delay$} $what]} {
                dict set path outside $delay
                set before_data 0
            } elseif {[regexp {^[\^v] (\S+) \((\S+)\)$} $what -> pin cell]} {
                set instance [expr {$cell in {in out} ? "" : [string range $pin 0 [expr {[string last / $pin] - 1}]]}]
                if {$before_data && $instance ne $start} {
                    dict set path launch [expr {$time - [dict get $path edge]}]
                } elseif {$before_data} {
                    dict set path launch [expr {$time - [dict get $path edge]}]
                    set before_data 0
                    set previous $instance
                } elseif {$instance eq ""} {
                    if {$cell eq "in"} {
                        dict set path outside [expr {[dict get $path outside] + $delay}]
                    } else {
                        dict set path wires [expr {[dict get $path wires] + $delay}]
                    }
                    set previous ""
                } elseif {$instance eq $previous} {
                    dict set path cells [expr {[dict get $path cells] + $delay}]
                    if {$instance ne $start && $instance ne $end && $instance ni [dict get $path depth]} {
                        dict lappend path depth $instance
                        if {[regexp {^sg13g2_(buf|inv|dlygate)} $cell]} {
                            dict incr path buffers
                        }
                    }
                } else {
                    dict set path wires [expr {[dict get $path wires] + $delay}]
                    set previous $instance
                }
            } else {
                return [list error "unparsed line '$line'"]
            }
            continue
        }

        # Required: capture clock, exceptions and the library check
        if {[regexp {^clock \S+ \((rise|fall) edge\)$} $what]} {
            dict set path capture_edge $time
        } elseif {$what eq "clock source latency" || [regexp {^clock network delay \((ideal|propagated)\)$} $what]} {
            dict set path capture [expr {$time - [dict get $path capture_edge]}]
        } elseif {[regexp {^[\^v] (\S+) \((\S+)\)$} $what -> pin cell]} {
            dict set path capture [expr {$time - [dict get $path capture_edge]}]
        } elseif {$what eq "clock reconvergence pessimism"} {
            dict set path crpr $delay
        } elseif {[regexp {^([\^v] )?output external delay$} $what]} {
            dict set path outside_capture [expr {abs($delay)}]
        } elseif {[regexp {^library (setup|hold|recovery|removal) time$} $what]} {
            dict set path library [expr {abs($delay)}]
        } elseif {$what in {max_delay min_delay "clock uncertainty"}} {
        } else {
            return [list error "unparsed line '$line'"]
        }
    }
    if {$state ne "outside"} {
        return [list error "listing ends inside a path"]
    }

    # Check that the parts add up to the arrival
    foreach path $paths {
        set sum [expr {[dict get $path edge] + [dict get $path launch] + [dict get $path outside] +
            [dict get $path cells] + [dict get $path wires]}]
        if {abs($sum - [dict get $path arrival]) > 0.01} {
            return [list error [format "parts of the path to %s add up to %.3f ns, not its arrival of %.3f ns" \
                [dict get $path end] $sum [dict get $path arrival]]]
        }
    }
    return [list ok $paths]
}

# Measure each group with the check of the corner
# Setup is judged at the slow corner and hold at the fast one. The whole
# design is measured both ways at both corners, to compare with the sign-off.
set primary [expr {$corner eq "slow" ? "setup" : "hold"}]
set rows {}
set problems {}
foreach group $groups {
    lassign $group name title objects options no_hold
    set empty [llength [lsearch -all -exact [lmap object_list $objects {llength $object_list}] 0]]
    if {$empty} {
        lappend problems "$title: no object found"
        lappend rows [list $title $primary "missing, no object found" {} {}]
        puts "missing: $title has no object in this design"
        continue
    }
    set checks [expr {$name eq "design" ? {setup hold} : [list $primary]}]
    foreach check $checks {
        set delay_type [expr {$check eq "setup" ? "max" : "min"}]
        sta::redirect_string_begin
        report_checks -path_delay $delay_type {*}$options -group_path_count 1 -endpoint_path_count 1 \
            -format full_clock_expanded -fields {input_pins} -digits 3
        set text [sta::redirect_string_end]
        set file [open $out_dir/${name}_$check.rpt w]
        puts $file "$title, $check, mode $mode, $corner corner\n"
        puts $file $text
        close $file
        lassign [read_paths $text] status found
        if {$status ne "ok"} {
            lappend problems "$title $check: $found"
            puts "unparsed: $title $check: $found"
            lappend rows [list $title $check "unparsed" {} {}]
            continue
        }
        if {![llength $found]} {
            if {$check eq "hold" && $no_hold ne ""} {
                lappend rows [list $title $check "no hold check ($no_hold)" {} {}]
                puts "$check $title: no path, as expected ($no_hold)"
            } else {
                lappend problems "$title $check: no path"
                lappend rows [list $title $check "no path" {} {}]
                puts "missing: $check $title has no path"
            }
            continue
        }
        set worst [lindex [lsort -real -index 0 [lmap path $found {list [dict get $path slack] $path}]] 0 1]

        # Split the delay into cells, wires, clock and outside
        # The clock part is what the launch and capture latencies take from
        # the slack, reconvergence credit included.
        set launch [dict get $worst launch]
        set capture [dict get $worst capture]
        set crpr [dict get $worst crpr]
        set clock_part [expr {$check eq "setup" ? $launch - $capture - $crpr : $capture + $crpr - $launch}]
        set parts [dict create cells [dict get $worst cells] wires [dict get $worst wires] clock $clock_part \
            outside [expr {[dict get $worst outside] + [dict get $worst outside_capture]}]]
        set largest [lindex [lsort -real -decreasing -stride 2 -index 1 $parts] 0]
        lappend rows [list $title $check ok $worst [list $parts $largest]]
        puts [format "%s %s: slack %.3f ns, depth %d, largest part %s, %s -> %s" $check $title [dict get $worst slack] \
            [llength [dict get $worst depth]] $largest [dict get $worst start] [dict get $worst end]]
    }
}

# Write the path table
set lines [list "Limiting paths of $::env(PATHS_DB), mode $mode, $corner corner" "" \
    "Parasitics: extracted from the routed layout with $::env(RCX_RULES), capacitance scaled by $spread($corner)." \
    "Constraints: $::env(PATHS_SDC), clocks propagated." \
    "Depth counts the cells on the data path between the start and end points. Clock is launch latency less capture" \
    "latency less reconvergence credit for setup, the reverse for hold. Outside is the port's external delay." \
    "Buffers counts the buffers, inverters and delay cells among them. Library is the endpoint's own setup or hold time." \
    "Full listings of each path are beside this table in $out_dir." ""]
lappend lines [format "%-30s %-5s %8s %5s %7s %6s %6s %6s %7s %7s  %-8s %s" group check "slack" depth buffers cells wires clock outside library \
    largest "startpoint -> endpoint"]
foreach row $rows {
    lassign $row title check status worst split
    if {$status ne "ok"} {
        lappend lines [format "%-30s %-5s %s" $title $check $status]
        continue
    }
    lassign $split parts largest
    lappend lines [format "%-30s %-5s %8.3f %5d %7d %6.3f %6.3f %6.3f %7.3f %7.3f  %-8s %s -> %s" $title $check \
        [dict get $worst slack] [llength [dict get $worst depth]] [dict get $worst buffers] [dict get $parts cells] \
        [dict get $parts wires] [dict get $parts clock] [dict get $parts outside] [dict get $worst library] $largest \
        [dict get $worst start] [dict get $worst end]]
}

# Measure the clock trees in functional mode
# Arrivals are taken midway between early and late, as the budgets count
# them. Sinks are the registers' clock pins, and memories are listed apart.
if {$mode eq "func"} {
    proc rise_arrival {pin} {
        expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}
    }

    # Walk each tree from its port through buffers, inverters and clock gates
    # Any other cell on a clock net stops the script, because its sinks
    # could not be told apart.
    set gated_sinks [dict create]
    set tree_counts [dict create]
    set sink_levels [dict create]
    set memory_names [lmap memory $memories {get_full_name $memory}]
    foreach clock {clk_dsp clk_ring} {
        set pending [list [list [$block findNet $clock] 0 0]]
        set tree_cells 0
        set tree_buffers 0
        set tree_gates 0
        set bist_clock_pins 0
        set diode_pins 0
        while {[llength $pending]} {
            lassign [lindex $pending 0] net gated level
            set pending [lrange $pending 1 end]
            foreach iterm [$net getITerms] {
                if {[$iterm getIoType] ne "INPUT"} {
                    continue
                }
                set inst [$iterm getInst]
                set inst_name [string map {\\ {}} [$inst getName]]
                set master [[$inst getMaster] getName]
                if {![info exists kind($master)]} {
                    set lib_cell [lindex [get_lib_cells -quiet */$master] 0]
                    set kind($master) other
                    if {$lib_cell eq ""} {
                    } elseif {[get_property $lib_cell is_clock_gate]} {
                        set kind($master) gate
                    } elseif {[get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter]} {
                        set kind($master) buffer
                    }
                }
                if {$kind($master) eq "gate"} {
                    if {[[$iterm getMTerm] getName] ne "CLK"} {
                        fail_run "clock net [$net getName] reaches [$inst getName] at [[$iterm getMTerm] getName]"
                    }
                    set child [[$inst findITerm GCLK] getNet]
                    if {$child ne "NULL"} {
                        lappend pending [list $child 1 [expr {$level + 1}]]
                    }
                    incr tree_cells
                    incr tree_gates
                } elseif {$kind($master) eq "buffer"} {
                    foreach output [$inst getITerms] {
                        if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
                            lappend pending [list [$output getNet] $gated [expr {$level + 1}]]
                        }
                    }
                    incr tree_cells
                    incr tree_buffers
                } elseif {[dict exists $clock_pin_names $inst_name/[[$iterm getMTerm] getName]]} {
                    dict set gated_sinks $inst_name/[[$iterm getMTerm] getName] $gated
                    dict set sink_levels $inst_name/[[$iterm getMTerm] getName] $level
                } elseif {$inst_name in $memory_names && [string match *_BIST_CLK [[$iterm getMTerm] getName]]} {
                    # The memory test clock pins share their memory's clock net
                    incr bist_clock_pins
                } elseif {![llength [lmap mterm [[$inst getMaster] getMTerms] {expr {[$mterm getIoType] eq "OUTPUT" ? $mterm : [continue]}}]]} {
                    # Antenna diodes that the router's repair put on a
                    # clock net drive nothing and are no sinks
                    incr diode_pins
                } else {
                    fail_run "clock net [$net getName] reaches [$inst getName]/[[$iterm getMTerm] getName] ($master)"
                }
            }
        }
        puts "$clock tree: $tree_cells buffers, inverters and clock gates ($tree_buffers buffers and inverters, $tree_gates gates), $bist_clock_pins memory test clock pins, $diode_pins antenna diodes"
        dict set tree_counts $clock [list $tree_buffers $tree_gates]
    }

    set tree_lines [list "Clock trees of $::env(PATHS_DB) at the $corner corner, mode func, extracted parasitics" "" \
        "Insertion delay is the clock arrival at the register clock pins from the clock port, midway between early and late." \
        "Spread is the most less the least. Path skew is the timer's worst skew between a launch and a capture pin" \
        "on a timed path (report_clock_skew), clock uncertainty left out. Lead is the register mean less the arrival." \
        "Buffers counts the tree's buffers and inverters, gates its clock gates. Levels counts the cells from the" \
        "clock port to a register, fewest and most." ""]
    lappend tree_lines [format "%-9s %-6s %6s %6s %6s %9s %9s %9s %9s %11s %10s %8s %6s %7s" clock corner sinks gated "share" \
        "least ns" "mean ns" "most ns" "spread ns" "setup skew" "hold skew" buffers gates levels]

    # Read the timer's path skew of each clock
    set skew [dict create]
    foreach check {setup hold} {
        sta::redirect_string_begin
        report_clock_skew -$check -digits 3
        set text [sta::redirect_string_end]
        set clock ""
        set total ""
        foreach line [split $text \n] {
            if {[string trim $line] eq "" || [regexp {^-+$} $line] || [regexp {^\[INFO } $line]} {
                continue
            } elseif {[regexp {^Clock (\S+)$} $line -> clock]} {
                set total 0.0
            } elseif {$clock ne "" && [regexp {^\s*(-?[0-9.]+) (source latency|target latency) \S+ [\^v]$} $line -> value]} {
                set total [expr {$total + $value}]
            } elseif {$clock ne "" && [regexp {^\s*(-?[0-9.]+) CRPR$} $line -> value]} {
                set total [expr {$total + $value}]
            } elseif {$clock ne "" && [regexp {^\s*(-?[0-9.]+) clock uncertainty$} $line]} {
            } elseif {$clock ne "" && [regexp "^\\s*(-?\[0-9.\]+) $check skew$" $line]} {
                dict set skew $clock $check $total
            } else {
                fail_run "cannot read the clock skew line '$line'"
            }
        }
    }

    set register_mean [dict create]
    foreach clock {clk_dsp clk_ring} {
        set arrivals {}
        set levels {}
        set gated 0
        foreach cell [dict get $registers $clock] {
            set pin [get_pins -of_objects $cell -filter "lib_pin_name==CLK"]
            lappend arrivals [rise_arrival $pin]
            if {![dict exists $gated_sinks [get_full_name $pin]]} {
                fail_run "register [get_full_name $cell] is not reached through the $clock tree"
            }
            incr gated [dict get $gated_sinks [get_full_name $pin]]
            lappend levels [dict get $sink_levels [get_full_name $pin]]
        }
        if {![llength $arrivals]} {
            fail_run "no register on $clock"
        }
        foreach check {setup hold} {
            if {![dict exists $skew $clock $check]} {
                fail_run "no $check skew reported for $clock"
            }
        }
        set least [tcl::mathfunc::min {*}$arrivals]
        set most [tcl::mathfunc::max {*}$arrivals]
        set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
        dict set register_mean $clock $mean
        lassign [dict get $tree_counts $clock] tree_buffers tree_gates
        set level_range "[tcl::mathfunc::min {*}$levels]-[tcl::mathfunc::max {*}$levels]"
        lappend tree_lines [format "%-9s %-6s %6d %6d %5.1f%% %9.3f %9.3f %9.3f %9.3f %11.3f %10.3f %8d %6d %7s" $clock $corner \
            [llength $arrivals] $gated [expr {100.0 * $gated / [llength $arrivals]}] $least $mean $most \
            [expr {$most - $least}] [dict get $skew $clock setup] [dict get $skew $clock hold] $tree_buffers $tree_gates $level_range]
        puts [format "clock %s: %d register sinks, %d behind a clock gate, insertion %.3f to %.3f ns, spread %.3f ns, %d buffers, %d gates, levels %s" \
            $clock [llength $arrivals] $gated $least $most [expr {$most - $least}] $tree_buffers $tree_gates $level_range]
    }

    # Compare each memory's clock with the register mean
    lappend tree_lines "" [format "%-24s %-6s %10s %8s" "memory clock pin" corner "arrival ns" "lead ns"]
    set dsp_mean [dict get $register_mean clk_dsp]
    foreach pin $clock_pins {
        if {[lindex [get_cells -of_objects $pin] 0] ni $memories} {
            continue
        }
        set arrival [rise_arrival $pin]
        lappend tree_lines [format "%-24s %-6s %10.3f %8.3f" [get_full_name $pin] $corner $arrival [expr {$dsp_mean - $arrival}]]
        puts [format "memory clock %s: %.3f ns, %.3f ns ahead of the register mean" [get_full_name $pin] $arrival \
            [expr {$dsp_mean - $arrival}]]
    }
    set file [open $::env(PATHS_DIR)/clock_trees_$corner.txt w]
    puts $file [join $tree_lines \n]
    close $file
    lappend lines "" {*}$tree_lines
    puts "wrote $::env(PATHS_DIR)/clock_trees_$corner.txt"
}

set file [open $::env(PATHS_DIR)/$session.rpt w]
puts $file [join $lines \n]
close $file
puts "wrote $::env(PATHS_DIR)/$session.rpt"

# Judge the report, not the timing
# A group without its objects, an expected path that is not there or a
# listing line that was not understood fails. Slack itself is the sign-off's.
set measured [llength [lsearch -all -index 2 $rows ok]]
if {[llength $problems]} {
    foreach problem $problems {
        puts "problem: $problem"
    }
    puts "PATHS FAIL $session: [llength $problems] problems, $measured of [llength $rows] rows measured"
    exit 1
}
puts "PATHS DONE $session: $measured of [llength $rows] rows measured, every group reported"
