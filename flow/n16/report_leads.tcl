# Memory clock lead and its window

# Read the kit at one corner
# Each corner is read in a session of its own, so that no arrival mixes
# the two corners' delays.
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}
foreach lib $::env(LEAD_LIB_FILES) {
    read_liberty $lib
}
read_db $::env(STAGE_INPUT)
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
source $::env(RC_FILE)
set_thread_count 8

# Take the wires from the extracted view where there is one
if {$::env(LEAD_SPEF) ne ""} {
    read_spef $::env(LEAD_SPEF)
} else {
    estimate_parasitics -placement
}

proc rise_arrival {pin} {
    set pin [get_pins $pin]
    expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}
}

# Worst slack over a memory's pins of one direction, clocks and ties aside
proc worst_pin_slack {inst direction kind} {
    set worst 1e30
    foreach pin [get_pins -quiet [$inst getName]/* -filter "direction==$direction"] {
        if {[string match *CLK [get_full_name $pin]]} {
            continue
        }
        set slack [get_property $pin $kind]
        if {$slack ne "" && $slack < 1e29 && $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

# Report each memory
# Moving a memory clock later by some amount takes the same amount from the
# hold slack of its inputs and from the setup slack of its read paths, and
# gives it to the setup slack of its inputs and the hold slack of the read
# paths. The window of the lead follows from the four slacks.
set block [ord::get_db_block]
set mean [mean_clock_arrival clk_dsp]
puts [format "corner %s, register mean %.3f ns" $::env(LEAD_CORNER) $mean]
puts "memory                lead   in_hold in_setup read_setup read_hold  lead_min_hold lead_max_setup lead_min_read"
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set clock_pin [lindex [get_pins [$inst getName]/A_CLK] 0]
    set lead [expr {$mean - [rise_arrival $clock_pin]}]
    set in_hold [worst_pin_slack $inst input slack_min]
    set in_setup [worst_pin_slack $inst input slack_max]
    set read_setup [worst_pin_slack $inst output slack_max]
    set read_hold [worst_pin_slack $inst output slack_min]
    puts [format "%-20s %6.3f %8.3f %8.3f %10.3f %9.3f %14.3f %14.3f %13.3f" [$inst getName] $lead \
        $in_hold $in_setup $read_setup $read_hold \
        [expr {$lead - $in_hold}] [expr {$lead + $in_setup}] [expr {$lead - $read_setup}]]
}
