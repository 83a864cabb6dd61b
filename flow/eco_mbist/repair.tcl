# ECO timing repair

source flow/eco_mbist/open.tcl
set before [snapshot]
adjust_routing_layers

# Route the changed nets, so that every net has metal to extract
route_changed

# Keep the released cells and the released nets the ECO leaves alone as they are
# Repair then sizes and buffers only the new cells and the nets they touch.
set kept_nets 0
foreach net [$block getNets] {
    if {![$net isSpecial] && [dict exists $released_nets [$net getName]] && [pin_key $net] eq [lindex [dict get $released_nets [$net getName]] 0]} {
        $net setDoNotTouch 1
        incr kept_nets
    }
}
set kept_cells 0
foreach inst [$block getInsts] {
    if {[is_released $inst]} {
        $inst setDoNotTouch 1
        incr kept_cells
    }
}
puts "kept $kept_cells released cells and $kept_nets released nets from repair"

# Lock the released cells for the whole repair
# Repair moves cells for shorter wires, and the released ones must stay.
lock_released

# Find the misses on extracted wires, in functional mode and for hold in shift mode
# Each corner gets its own scaled capacitance, as the sign-off timing
# applies it, because nominal wires hid setup misses on long new paths.
# Memory pins whose Liberty limit no wire can meet are left to the
# constraints and not counted here.
proc use_mode {sdc} {
    read_sdc $sdc
    set_propagated_clock [all_clocks]
}
proc misses {} {
    extract_corners [file rootname $::env(STAGE_OUTPUT)]
    set setup [worst_slack -max]
    set hold [worst_slack -min]
    set limits 0
    foreach kind {-max_slew -max_capacitance -max_fanout} {
        with_output_to_variable text { report_check_types $kind -violators }
        foreach line [split $text \n] {
            if {[string match *VIOLATED* $line] && ![regexp {u_\w+\.u_mem/} $line]} {
                incr limits
            }
        }
    }
    use_mode $::env(SDC_SHIFT)
    set shift_hold [worst_slack -min]
    use_mode $::env(SDC_FUNC)
    puts [format "worst setup slack %.3f, worst hold slack %.3f, shift hold slack %.3f, %d slew, load or fanout misses" \
        $setup $hold $shift_hold $limits]
    list $setup $hold $shift_hold $limits
}
set round 0
lassign [misses] setup hold shift_hold limits

# Repair the misses in place and route the touched nets again
# Setup and hold are repaired to the margins of the released repair, at
# both corners at once. Each round reroutes what it touched, and rounds
# stop once one leaves nothing to repair or gains nothing.
set setup_margin $::env(SETUP_MARGIN)
set hold_margin $::env(HOLD_MARGIN)
while {($setup < $setup_margin || $hold < $hold_margin || $shift_hold < $hold_margin || $limits > 0) && $round < $::env(ECO_ROUNDS)} {
    incr round
    puts "ECO round $round"
    global_route -start_incremental
    if {$limits > 0} {
        repair_design
    }
    if {$setup < $setup_margin} {
        repair_timing -setup -setup_margin $setup_margin
    }
    if {$hold < $hold_margin} {
        repair_timing -hold -hold_margin $hold_margin
    }
    if {$shift_hold < $hold_margin} {
        use_mode $::env(SDC_SHIFT)
        repair_timing -hold -hold_margin $hold_margin
        use_mode $::env(SDC_FUNC)
    }
    detailed_placement
    check_placement -verbose
    global_route -end_incremental
    detailed_route -verbose 1
    puts "router violations: [detailed_route_num_drvs]"
    record_routed [changed_nets]
    lassign [misses] new_setup new_hold new_shift_hold new_limits
    if {$new_setup <= $setup && $new_hold <= $hold && $new_shift_hold <= $shift_hold && $new_limits >= $limits} {
        puts "ECO round $round gained nothing"
        set round $::env(ECO_ROUNDS)
    }
    lassign [list $new_setup $new_hold $new_shift_hold $new_limits] setup hold shift_hold limits
}
if {$round == 0} {
    puts "no repair needed"
}

# Release the cells and nets again
unlock_released
foreach net [$block getNets] {
    $net setDoNotTouch 0
}
foreach inst [$block getInsts] {
    $inst setDoNotTouch 0
}

# Report the extracted timing at both corners in both modes
foreach corner {slow fast} {
    puts [format "%s corner: worst setup slack %.3f, worst hold slack %.3f" $corner \
        [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}
use_mode $::env(SDC_SHIFT)
foreach corner {slow fast} {
    puts [format "%s corner, shift mode: worst setup slack %.3f, worst hold slack %.3f" $corner \
        [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}
use_mode $::env(SDC_FUNC)
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end

stage_summary $before
write_db $::env(STAGE_OUTPUT)
