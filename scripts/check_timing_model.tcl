# Port timing of the routed block

proc fail_run {message} {
    puts "TIMING_MODEL FAIL cannot run: $message"
    exit 2
}

foreach name {TECH_LEF SC_LEF MACRO_LEFS RC_FILE CHECK_LIB_FILES CHECK_INPUT CHECK_SDC CHECK_SPEF CHECK_CORNER CHECK_FIGURES} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail_run "$name is not set"
    }
}
foreach file [list $::env(CHECK_INPUT) $::env(CHECK_SDC) $::env(CHECK_SPEF)] {
    if {![file exists $file]} {
        fail_run "no file $file"
    }
}

# Read the kit at one corner and the routed block
set_thread_count 4
foreach lef [list $::env(TECH_LEF) $::env(SC_LEF) {*}$::env(MACRO_LEFS)] {
    read_lef $lef
}
foreach lib $::env(CHECK_LIB_FILES) {
    read_liberty $lib
}
read_db $::env(CHECK_INPUT)

# Constrain the block as the views are written
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]
source $::env(RC_FILE)
read_spef $::env(CHECK_SPEF)
puts "timing the ports of $::env(CHECK_INPUT) at the $::env(CHECK_CORNER) corner"
puts "constraints $::env(CHECK_SDC), parasitics $::env(CHECK_SPEF)"

set figures [open $::env(CHECK_FIGURES) w]
# A mode other than the functional one prefixes the corner's name, so that
# its figures can't be compared with a functional view
set label $::env(CHECK_CORNER)
if {[info exists ::env(CHECK_MODE)] && $::env(CHECK_MODE) ne ""} {
    set label "$::env(CHECK_MODE)_$label"
}
puts $figures "corner $label"
set records 0
proc record {args} {
    puts $::figures [join $args " "]
    incr ::records
}

# List the signal ports
set block [ord::get_db_block]
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}
set inputs {}
set outputs {}
foreach port [get_ports *] {
    set name [get_full_name $port]
    set term [$block findBTerm $name]
    if {$term eq "NULL"} {
        fail_run "port $name has no terminal in the layout"
    }
    if {[$term getSigType] in {POWER GROUND}} {
        continue
    }
    set direction [get_property $port direction]
    if {$name in $clock_ports} {
        record port $name clock
    } elseif {$direction eq "input"} {
        record port $name input
        lappend inputs $port
    } elseif {$direction eq "output"} {
        record port $name output
        lappend outputs $port
    } else {
        fail_run "port $name has direction $direction"
    }
}
puts "[llength $inputs] inputs, [llength $outputs] outputs, clocks on [join $clock_ports {, }]"

# Record the transitions and loads that index the view's tables
foreach port [get_ports $clock_ports] {
    record slew [get_full_name $port] rise [get_property $port slew_max_rise]
    record slew [get_full_name $port] fall [get_property $port slew_max_fall]
}
foreach port $inputs {
    record slew [get_full_name $port] rise [get_property $port slew_max_rise]
    record slew [get_full_name $port] fall [get_property $port slew_max_fall]
}
foreach port $outputs {
    set load [expr {[sta::port_ext_pin_cap $port max] + [sta::port_ext_wire_cap $port max]}]
    record load [get_full_name $port] [format %.6f [sta::capacitance_sta_ui $load]]
}

# Find the setup and hold figures of every input
# Setup is the latest data delay from the port less the earliest capture
# clock arrival plus the setup time, the worst over every end the port
# reaches, and hold the reverse. Like the view, the figures keep the SDC's
# derates and leave out the clock uncertainty. The capture clock arrival is
# read from the clock path, which the reset ports' set_max_delay
# -ignore_clock_latency leaves in place, so they get their recovery figure
# against the clock, as in the view.
array set check_kind {setup setup recovery setup hold hold removal hold}
set ends_seen 0
foreach port $inputs {
    set name [get_full_name $port]
    foreach edge {rise fall} {
        foreach side {max min} {
            array unset worst
            foreach end [find_timing_paths -${edge}_from $port -path_delay $side -group_path_count 1000000 -endpoint_path_count 1] {
                incr ends_seen
                set role [$end check_role]
                set start [get_property [lindex [get_property $end points] 0] arrival]
                set data [expr {[sta::time_sta_ui [$end data_arrival_time]] - $start}]
                if {[$end is_output_delay]} {
                    set key "through $name [get_full_name [get_property $end endpoint]] $edge $side"
                    set value $data
                } elseif {[info exists check_kind($role)] && [$end target_clk] ne "NULL"} {
                    set latency [expr {[sta::time_sta_ui [$end target_clk_arrival]] - [sta::time_sta_ui [$end target_clk_time]]}]
                    set margin [sta::time_sta_ui [$end margin]]
                    if {$side eq "max"} {
                        set value [expr {$data - $latency + $margin}]
                    } else {
                        set value [expr {$latency - $data + $margin}]
                    }
                    set key "$check_kind($role) $name [get_name [$end target_clk]] $edge"
                } else {
                    set key "other $name $role [get_full_name [get_property $end endpoint]] $edge $side"
                    set value $data
                }
                if {![info exists worst($key)] || $value > $worst($key)} {
                    set worst($key) $value
                }
            }
            foreach key [lsort [array names worst]] {
                record {*}$key [format %.6f $worst($key)]
            }
        }
    }
}
puts "input figures from $ends_seen path ends"

# Time the delay arcs without derates
# The view's clock-to-output and clock tree delays carry no derate, since
# the timer that reads the view applies its own to them. Its checks keep the
# block's derates, which no timer applies to a check, so they are taken above.
foreach when {early late} {
    foreach kind {-cell_delay -net_delay -cell_check} {
        set_timing_derate -$when $kind 1.0
    }
}

# Find the clock-to-output delays of every output
foreach port $outputs {
    set name [get_full_name $port]
    foreach clock [all_clocks] {
        set rise_time [sta::time_sta_ui [lindex [$clock waveform] 0]]
        foreach edge {rise fall} {
            foreach side {max min} when {late early} {
                set ends [find_timing_paths -rise_from $clock -${edge}_to $port -path_delay $side]
                if {[llength $ends]} {
                    set arrival [sta::time_sta_ui [[lindex $ends 0] data_arrival_time]]
                    record $when $name [get_name $clock] $edge [format %.6f [expr {$arrival - $rise_time}]]
                }
            }
        }
    }
    foreach side {max min} {
        foreach end [find_timing_paths -fall_from [all_clocks] -to $port -path_delay $side] {
            record other $name falling_edge $side
        }
    }
}

# Find the insertion delay of each clock
# The latency report lists the earliest and latest arrival over the
# clock's sinks, for rising and falling clock edges.
foreach clock [all_clocks] {
    set clock_name [get_name $clock]
    with_output_to_variable text {report_clock_latency -clock $clock -digits 6}
    set edge ""
    set found 0
    foreach line [split $text "\n"] {
        if {[regexp {^(rise|fall) -> (rise|fall)$} $line -> from to]} {
            set edge [expr {$from eq $to ? $from : ""}]
        } elseif {$edge ne "" && [regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+latency$} $line -> early late]} {
            record insertion $clock_name min $edge $early
            record insertion $clock_name max $edge $late
            set edge ""
            incr found
        }
    }
    if {$found != 2} {
        fail_run "no rise and fall latency of $clock_name in the latency report:\n$text"
    }
    puts "$clock_name insertion rise and fall, earliest and latest sink, read"
}

puts $figures "records $records"
close $figures
puts "wrote $records figures to $::env(CHECK_FIGURES)"
