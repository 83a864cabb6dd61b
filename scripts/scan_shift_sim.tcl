# Scan chains of the layout

proc fail_run {message} {
    puts "SCAN FAIL cannot run: $message"
    exit 2
}

# Read the kit and the layout
foreach name {TECH_LEF SC_LEF MACRO_LEFS SLOW_LIB_FILES CHECK_INPUT CHAIN_FILE NETLIST_OUTPUT SCAN_CHAINS_DSP SCAN_CHAINS_RING} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail_run "$name is not set"
    }
}
set input $::env(CHECK_INPUT)
if {![file exists $input]} {
    fail_run "no layout $input"
}
foreach lef [list $::env(TECH_LEF) $::env(SC_LEF) {*}$::env(MACRO_LEFS)] {
    read_lef $lef
}
foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty $lib
}
read_db $input
set block [ord::get_db_block]
puts "reading $input"

# Classify the masters that a chain may pass through
array set inverting {}
foreach master_name [lsort -unique [lmap inst [$block getInsts] {[$inst getMaster] getName}]] {
    set cell [lindex [get_lib_cells -quiet */$master_name] 0]
    if {$cell eq ""} {
        continue
    }
    if {[get_property $cell is_buffer]} {
        set inverting($master_name) 0
    } elseif {[get_property $cell is_inverter]} {
        set inverting($master_name) 1
    }
}

# Find what a net feeds on the chain
# Follow buffers and inverters. Give back the next scan flop, or the scan
# output port, with the number of inversions on the way.
proc next_on_chain {net port} {
    global inverting
    set queue [list [list $net 0]]
    set seen {}
    set found {}
    while {[llength $queue]} {
        set queue [lassign $queue item]
        lassign $item net inversions
        if {$net in $seen} {
            continue
        }
        lappend seen $net
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] eq $port} {
                lappend found [list PORT $inversions]
            }
        }
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} {
                continue
            }
            set inst [$iterm getInst]
            set master_name [[$inst getMaster] getName]
            if {[[$iterm getMTerm] getName] eq "SCD"} {
                lappend found [list $inst $inversions]
            } elseif {[info exists inverting($master_name)]} {
                foreach output [$inst getITerms] {
                    if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
                        lappend queue [list [$output getNet] [expr {$inversions + $inverting($master_name)}]]
                    }
                }
            }
        }
    }
    return $found
}

# Find the clock port behind a clock pin
# Walk back through the clock tree and the clock gates.
proc clock_port {iterm} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return "open"
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate getIoType] eq "OUTPUT"} {
                set driver $candidate
            }
        }
        if {$driver eq ""} {
            return "undriven"
        }
        set inst [$driver getInst]
        set iterm [$inst findITerm CLK]
        if {$iterm eq "NULL"} {
            set iterm [$inst findITerm A]
        }
        if {$iterm eq "NULL"} {
            return "[[$inst getMaster] getName]"
        }
    }
    return "too deep"
}

# Trace every chain from its scan input to its scan output
set chain_count [expr {$::env(SCAN_CHAINS_DSP) + $::env(SCAN_CHAINS_RING)}]
set scan_flops 0
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] ne "NULL"} {
        incr scan_flops
    }
}
set words {}
set problems {}
set chained 0
for {set index 0} {$index < $chain_count} {incr index} {
    set expected_clock [expr {$index < $::env(SCAN_CHAINS_DSP) ? "clk_dsp" : "clk_ring"}]
    set input_port [$block findBTerm "scan_in\[$index\]"]
    set output_name "scan_out\[$index\]"
    if {$input_port eq "NULL" || [$block findBTerm $output_name] eq "NULL" || [$input_port getNet] eq "NULL"} {
        lappend problems "chain $index: no connected scan_in\[$index\] or no $output_name"
        lappend words 00000000
        continue
    }
    set net [$input_port getNet]
    set length 0
    set inversions 0
    set clocks {}
    set complete 0
    while {$length <= $scan_flops} {
        set found [next_on_chain $net $output_name]
        if {[llength $found] != 1} {
            lappend problems "chain $index: [llength $found] scan loads after $length flops"
            break
        }
        lassign [lindex $found 0] step step_inversions
        incr inversions $step_inversions
        if {$step eq "PORT"} {
            set complete 1
            break
        }
        incr length
        dict set clocks [clock_port [$step findITerm CLK]] 1
        set net [[$step findITerm Q] getNet]
        if {$net eq "NULL"} {
            lappend problems "chain $index: [$step getName] has an open Q"
            break
        }
    }
    incr chained $length
    set clocks [dict keys $clocks]
    puts "chain $index: $length flops on [join $clocks {, }], [expr {$inversions % 2 ? "inverting" : "not inverting"}]"
    if {!$complete} {
        lappend problems "chain $index does not reach $output_name"
    }
    if {$clocks ne [list $expected_clock]} {
        lappend problems "chain $index is clocked by [join $clocks {, }], not $expected_clock alone"
    }
    if {$inversions % 2} {
        lappend problems "chain $index inverts between its ports"
    }
    set ring_bit [expr {$expected_clock eq "clk_ring" ? 0x80000000 : 0}]
    lappend words [format %08x [expr {$ring_bit | $length}]]
}
if {$chained != $scan_flops} {
    lappend problems "$chained of $scan_flops scan flops on a chain"
}

# Compare with the lengths that the stitch stage logged, where its log is given
if {[info exists ::env(STITCH_LOG)] && $::env(STITCH_LOG) ne ""} {
    if {![file exists $::env(STITCH_LOG)]} {
        lappend problems "no stitch log $::env(STITCH_LOG)"
    } else {
        set logged 0
        set log [open $::env(STITCH_LOG)]
        while {[gets $log line] >= 0} {
            if {[regexp {^chain ([0-9]+): ([0-9]+) flops} $line -> index length]} {
                incr logged
                set traced -1
                if {[lindex $words $index] ne ""} {
                    scan [lindex $words $index] %x traced
                    set traced [expr {$traced & 0xffffff}]
                }
                if {$traced != $length} {
                    lappend problems "chain $index: stitch logged $length flops, the layout has $traced"
                }
            }
        }
        close $log
        if {$logged != $chain_count} {
            lappend problems "stitch log lists $logged chains, $chain_count wanted"
        }
        puts "compared with $logged chains of $::env(STITCH_LOG)"
    }
}

# Write the lengths for the testbench and the netlist to simulate
# Each word holds the length in bits 23:0 and bit 31 set for clk_ring.
set out [open $::env(CHAIN_FILE) w]
puts $out [join $words \n]
close $out
puts "wrote $::env(CHAIN_FILE)"
write_verilog $::env(NETLIST_OUTPUT)
puts "wrote $::env(NETLIST_OUTPUT)"

foreach problem $problems {
    puts "problem: $problem"
}
if {[llength $problems]} {
    puts "SCAN FAIL [llength $problems] problems in the layout's chains"
    exit 1
}
puts "chains traced: $chained scan flops on $chain_count chains"
