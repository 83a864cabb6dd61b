# Pipeline stage balance report

proc fail_run {message} {
    puts "STAGES FAIL cannot run: $message"
    exit 2
}

# Read the kit and the design
foreach name {TECH_LEF SC_LEF MACRO_LEFS SLOW_LIB_FILES CHECK_INPUT CHECK_SDC CHECK_REPORT CHECK_TARGET CHECK_COMMIT STAGE_SPREAD PIPELINES} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail_run "$name is not set"
    }
}
set input $::env(CHECK_INPUT)
if {![file exists $input]} {
    fail_run "no design $input"
}
if {![regexp {^[0-9a-f]{7,40}(-dirty)?$} $::env(CHECK_COMMIT)]} {
    fail_run "no commit of the layout, got '$::env(CHECK_COMMIT)'"
}
foreach lef [list $::env(TECH_LEF) $::env(SC_LEF) {*}$::env(MACRO_LEFS)] {
    read_lef $lef
}
foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty $lib
}
if {[string match *.odb $input]} {
    read_db $input
} else {
    read_verilog $input
    link_design $::env(CHECK_TOP)
}
read_sdc $::env(CHECK_SDC)
set_thread_count 4
puts "reading $input"

# Take extracted parasitics when given, else estimate them from placement
# Extracted parasitics come with a built clock tree, so the clocks are
# propagated then and ideal before.
set spef ""
if {[info exists ::env(CHECK_SPEF)]} {
    set spef $::env(CHECK_SPEF)
}
if {$spef ne ""} {
    if {![file exists $spef]} {
        fail_run "no parasitics $spef"
    }
    read_spef $spef
    set_propagated_clock [all_clocks]
    set parasitics "extracted ($spef), propagated clocks"
} elseif {[string match *.odb $input]} {
    source $::env(RC_FILE)
    estimate_parasitics -placement
    set parasitics "estimated from placement, ideal clocks"
} else {
    set parasitics "none (netlist only), ideal clocks"
}
puts "parasitics: $parasitics"

# Find the worst data-path delay into a set of pins
# The timer's path listing gives the clock arrival at the launching pin (a
# register's or a memory port's clock pin) and the data arrival at D. The
# worst path of each endpoint is taken, and its slack is kept beside its
# delay. Times in the listing are in seconds.
proc worst_delay {from to} {
    if {![llength $from] || ![llength $to]} {
        return {}
    }
    sta::redirect_string_begin
    report_checks -path_delay max -from $from -to $to -group_path_count 1000000 -endpoint_path_count 1 -format json
    set text [sta::redirect_string_end]
    set worst {}
    foreach check [lrange [split [string map [list {"type": "check"} \x01] $text] \x01] 1 end] {
        set launch [string first {"source_clock_path"} $check]
        set data [string first {"source_path"} $check]
        set capture [string first {"target_clock_path"} $check]
        if {$capture < 0} {
            set capture [string length $check]
        }
        set clock_arrivals [regexp -all -inline {"arrival": ([-+0-9.e]+)} [string range $check $launch $data]]
        set data_arrivals [regexp -all -inline {"arrival": ([-+0-9.e]+)} [string range $check $data $capture]]
        if {$launch < 0 || $data < 0 || ![llength $clock_arrivals] || ![llength $data_arrivals] ||
            ![regexp {"startpoint": "([^"]+)"} $check -> start] || ![regexp {"endpoint": "([^"]+)"} $check -> end] ||
            ![regexp {"slack": ([-+0-9.e]+)} $check -> slack]} {
            fail_run "cannot read a path of the timer's listing: [string range $check 0 200]"
        }
        set delay [expr {1e9 * ([lindex $data_arrivals end] - [lindex $clock_arrivals end])}]
        if {![llength $worst] || $delay > [lindex $worst 0]} {
            set worst [list $delay $start $end [expr {1e9 * $slack}]]
        }
    }
    return $worst
}

proc data_pins {cells} {
    get_pins -quiet -of_objects $cells -filter "direction==input && name==D"
}

# Find the registers and memories
set registers [get_cells -quiet -filter "is_sequential==true && is_clock_gate==false && is_memory==false && is_macro==false" *]
set memories [get_cells -quiet -filter "is_memory==true || is_macro==true" *]
set starts [concat $registers $memories]
if {![llength $registers]} {
    fail_run "no register found"
}
puts "[llength $registers] registers, [llength $memories] memories"

# Find the cancel path's input and output registers from the ports
set output_registers [get_fanin -to [get_ports -quiet {out_i[*] out_q[*] out_valid}] -startpoints_only -only_cells]
set input_registers [get_fanout -from [get_ports -quiet {rx_i[*] rx_q[*] rx_valid}] -endpoints_only -only_cells]
set output_registers [lmap cell $output_registers {get_full_name $cell}]
set input_registers [lmap cell $input_registers {get_full_name $cell}]

# Registers that launch into the output registers belong to the cancel path,
# which is a pipeline of its own: the queue head launches the replica there
set output_pins [get_pins -quiet -of_objects [get_cells $output_registers] -filter "direction==input && name==D"]
set cancel_sources [get_fanin -to $output_pins -startpoints_only -only_cells]
set cancel_sources [lsort -unique [lmap cell $cancel_sources {get_full_name $cell}]]
puts "cancel path: [llength $input_registers] input and [llength $output_registers] output registers"

# Measure each pipeline, rank by rank
set spread_limit $::env(STAGE_SPREAD)
set lines [list "Parasitics: $parasitics." \
    "A stage's figure is the worst data-path delay into its rank, from the launching clock pin to the capturing D pin." \
    "Slack is that path's setup slack. Below is the stage's distance from its pipeline's slowest stage." \
    "A stage fails when it is more than $spread_limit ns faster than its pipeline's slowest stage." ""]
lappend lines [format "%-12s %-22s %9s %9s %9s  %-6s %s" pipeline rank "delay ns" "slack ns" "below ns" result "worst path"]
set misses {}
set measured 0
set unmeasured {}
foreach {label pattern} $::env(PIPELINES) {
    set stages {}

    # Find the pipeline's instance from its stage registers
    set prefixes {}
    foreach cell $registers {
        set name [get_full_name $cell]
        if {[string match "${pattern}.stage*_*" $name] && [regexp {^(.*)\.stage[0-9]+_} $name -> prefix]} {
            dict set prefixes $prefix 1
        }
    }
    if {$label eq "cancel"} {
        set stage [worst_delay [get_cells $cancel_sources] [data_pins [get_cells $output_registers]]]
        if {[llength $stage]} {
            lappend stages [list "input to output" {*}$stage]
        } else {
            lappend unmeasured "cancel: no path from the input to the output registers"
        }
    } elseif {[dict size $prefixes] != 1} {
        lappend unmeasured "$label: [dict size $prefixes] instances match $pattern ([dict keys $prefixes])"
        continue
    } else {
        set prefix [lindex [dict keys $prefixes] 0]
        puts "pipeline $label is $prefix"

        # Sort the stage registers into ranks
        set ranks [dict create]
        foreach cell [get_cells -quiet -filter "is_sequential==true" "${prefix}.stage*_*"] {
            set name [get_full_name $cell]
            if {$name in $output_registers || $name in $cancel_sources || ![regexp "^[string map {. \\.} $prefix]\\.stage(\[0-9\]+)_" $name -> rank]} {
                continue
            }
            dict lappend ranks $rank $cell
        }
        foreach rank [lsort -integer [dict keys $ranks]] {
            set stage [worst_delay $starts [data_pins [dict get $ranks $rank]]]
            if {[llength $stage]} {
                lappend stages [list "stage$rank" {*}$stage]
            } else {
                lappend unmeasured "$label stage$rank: no register-to-register path into [llength [dict get $ranks $rank]] registers"
            }
        }

        # Add the memory read rank, paths from a memory into the pipeline
        set pipeline_registers [get_cells -quiet -filter "is_sequential==true && is_clock_gate==false" "${prefix}.*"]
        foreach memory $memories {
            set stage [worst_delay $memory [data_pins $pipeline_registers]]
            if {[llength $stage]} {
                lappend stages [list "read [get_full_name $memory]" {*}$stage]
            }
        }
    }
    if {![llength $stages]} {
        lappend unmeasured "$label: no stage measured"
        continue
    }

    # Compare every stage with the slowest
    set slowest [tcl::mathfunc::max {*}[lmap stage $stages {lindex $stage 1}]]
    foreach stage $stages {
        lassign $stage rank delay start end slack
        set below [expr {$slowest - $delay}]
        set result [expr {$below > $spread_limit ? "FAIL" : "ok"}]
        if {$result eq "FAIL"} {
            lappend misses [format "%s %s %.2f ns, %.2f ns below %.2f ns" $label $rank $delay $below $slowest]
        }
        incr measured
        lappend lines [format "%-12s %-22s %9.3f %9.3f %9.3f  %-6s %s -> %s" $label $rank $delay $slack $below $result $start $end]
        puts [format "  %-12s %-26s %7.3f ns  %s" $label $rank $delay $result]
    }
}
if {[llength $unmeasured]} {
    lappend lines "" "Not measured:"
    foreach item $unmeasured {
        lappend lines "  $item"
        puts "not measured: $item"
    }
}

# Judge
# A pipeline that was not found fails, and so does any stage without a path.
set figure "$measured stages, [llength $misses] more than $spread_limit ns below their pipeline's slowest, [llength $unmeasured] not measured"
set failed [expr {[llength $misses] || [llength $unmeasured] || !$measured}]
set verdict [expr {$failed ? "STAGES FAIL $figure" : "STAGES PASS $figure"}]

# Write the report
set header [list "# Pipeline stage report" \
    "# Generated by make $::env(CHECK_TARGET) (scripts/stage_report.tcl), do not edit" \
    "# Database: $input" \
    "# Layout commit: $::env(CHECK_COMMIT)" "" $verdict ""]
set out [open $::env(CHECK_REPORT) w]
puts $out [join [concat $header $lines] \n]
close $out
puts "wrote $::env(CHECK_REPORT)"

foreach miss $misses {
    puts "miss: $miss"
}
puts $verdict
if {$failed} {
    exit 1
}
