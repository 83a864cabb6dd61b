# Timing repair of the derivative

# Read the kit at both corners
define_corners slow fast
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}
foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
    read_liberty -corner fast $lib
}
read_db $::env(STAGE_INPUT)

# Constrain against the built tree
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
source $::env(RC_FILE)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_thread_count 8
estimate_parasitics -placement

puts "before repair"
report_worst_slack -max
report_worst_slack -min
report_tns

# Buffer the ports
# Every port that switches gets a buffer of its own, so that the block's
# timing views and the neighbour's load do not depend on the logic inside.
buffer_ports -inputs -outputs
detailed_placement

# Give each scan hop that misses hold a branch of its own
# A scan input that shares its net with functional loads would get its hold
# delay on that shared net, where every functional path through the net pays
# for it. A delay cell ahead of the scan input alone takes the hop off the
# shared net first and covers its hold, so that no later hold repair groups
# the hop with a functional load. Hops short of the margin in either mode,
# at either corner, are split.
set hold_margin $::env(HOLD_MARGIN)
set split_pins {}
set scan_inputs 0
foreach sdc [list $::env(SDC_SHIFT) $::env(SDC_FUNC)] {
    read_sdc $sdc
    set_propagated_clock [all_clocks]
    set scan_inputs 0
    foreach pin [get_pins -quiet */SCD] {
        incr scan_inputs
        if {[get_property $pin slack_min] >= $hold_margin} {
            continue
        }
        set net [get_nets -quiet -of_objects $pin]
        if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction==input"]] > 1} {
            lappend split_pins [get_full_name $pin]
        }
    }
}
if {$scan_inputs == 0} {
    error "no scan input found"
}
set split_pins [lsort -unique $split_pins]
puts "scan hops: $scan_inputs scan inputs, [llength $split_pins] short of hold on a net shared with other loads"
set count 0
foreach pin $split_pins {
    insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins [get_pins $pin] -buffer_name scan_hop$count -net_name scan_hop_net$count
    incr count
}

# Repair slew and load, then setup, then hold
# Hold repair aims 0.1 ns past zero, which the memories' hold checks needed
# to stay met once the wires are extracted.
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)

# Repair hold on the scan paths
# The shift constraints replace the functional ones line for line, so
# reading them on top times shift mode alone. The next stage reads the
# functional constraints afresh.
read_sdc $::env(SDC_SHIFT)
set_propagated_clock [all_clocks]
puts "shift mode before hold repair"
report_worst_slack -min
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
report_worst_slack -min

# Take scan inputs off the functional hold cells
# A hold cell put in for a data input can also feed a scan input further
# down its net. Such a scan input is moved onto the net ahead of the whole
# chain of hold cells, so that the chain serves the data inputs alone, and
# gets a delay cell of its own where it then misses hold in either mode.
proc hold_chain_start {inst} {
    set net [[$inst findITerm A] getNet]
    while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || $driver eq ""} {
            return $net
        }
        set cell [$driver getInst]
        if {![string match hold* [$cell getName]]} {
            return $net
        }
        set net [[$cell findITerm A] getNet]
    }
}
set block [ord::get_db_block]
set moved_pins {}
foreach inst [$block getInsts] {
    if {![string match hold* [$inst getName]]} {
        continue
    }
    set out_net [[$inst findITerm X] getNet]
    set scan_loads {}
    set data_loads 0
    foreach iterm [$out_net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        if {[[$iterm getMTerm] getName] eq "SCD"} {
            lappend scan_loads $iterm
        } else {
            incr data_loads
        }
    }
    if {$scan_loads eq {} || $data_loads == 0} {
        continue
    }
    set start_net [hold_chain_start $inst]
    foreach iterm $scan_loads {
        $iterm disconnect
        $iterm connect $start_net
        lappend moved_pins "[[$iterm getInst] getName]/SCD"
    }
}
puts "scan inputs moved off functional hold cells: [llength $moved_pins]"
estimate_parasitics -placement
set short_pins {}
foreach sdc [list $::env(SDC_SHIFT) $::env(SDC_FUNC)] {
    read_sdc $sdc
    set_propagated_clock [all_clocks]
    foreach name $moved_pins {
        if {[get_property [get_pins $name] slack_min] < $hold_margin} {
            lappend short_pins $name
        }
    }
}
set short_pins [lsort -unique $short_pins]
puts "moved scan inputs short of hold: [llength $short_pins]"
foreach name $short_pins {
    insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins [get_pins $name] -buffer_name scan_hop$count -net_name scan_hop_net$count
    incr count
}

# Legalize
detailed_placement
check_placement -verbose

# Report functional timing at both corners
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
puts "after repair"
foreach corner {slow fast} {
    puts [format "%s corner: worst setup slack %.3f, worst hold slack %.3f" $corner \
        [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end -corner fast

write_db $::env(STAGE_OUTPUT)
