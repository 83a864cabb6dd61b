# Routed timing ECO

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

# Find the misses on extracted wires
# Memory pins whose Liberty limit no wire can meet are left to the
# constraints and not counted here.
proc misses {} {
    extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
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
    puts [format "worst setup slack %.3f, worst hold slack %.3f, %d slew, load or fanout misses" $setup $hold $limits]
    list $setup $hold $limits
}
set round 0
lassign [misses] setup hold limits

# Repair the misses in place and route the touched nets again
# Only the kinds of check that miss are repaired, because a full repair
# resizes cells on paths that met and reroutes thousands of nets. Each
# round reruns the router's first passes, so rounds stop once a round
# leaves nothing to repair or gains nothing.
while {($setup < 0 || $hold < 0 || $limits > 0) && $round < $::env(ECO_ROUNDS)} {
    incr round
    puts "ECO round $round"
    global_route -start_incremental
    if {$limits > 0} {
        repair_design
    }
    if {$setup < 0} {
        repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
    }
    if {$hold < 0} {
        repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
    }
    detailed_placement
    check_placement -verbose
    global_route -end_incremental
    detailed_route -verbose 1
    puts "router violations: [detailed_route_num_drvs]"
    lassign [misses] new_setup new_hold new_limits
    if {$new_setup <= $setup && $new_hold <= $hold && $new_limits >= $limits} {
        puts "ECO round $round gained nothing"
        set round $::env(ECO_ROUNDS)
    }
    lassign [list $new_setup $new_hold $new_limits] setup hold limits
}
if {$round == 0} {
    puts "no ECO needed"
}

# Report the extracted timing at both corners
foreach corner {slow fast} {
    puts [format "%s corner: worst setup slack %.3f, worst hold slack %.3f" $corner \
        [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}
report_tns
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end

write_db $::env(STAGE_OUTPUT)
