# ECO design loading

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
if {[info exists ::load_def]} {
    read_def $::load_def
} else {
    read_db $::env(STAGE_INPUT)
}

# Constrain against the built tree
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
source $::env(RC_FILE)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
puts "stage [file tail $::env(STAGE_OUTPUT)] from $::env(STAGE_INPUT) on [thread_count] threads"

proc microns {value} {
    format %.2f [expr {$value / double($::dbu)}]
}

proc place_text {inst} {
    lassign [$inst getOrigin] x y
    return "([microns $x] [microns $y])"
}

proc is_fill {master_name} {
    expr {[lsearch -exact $::env(FILL_CELLS) $master_name] >= 0}
}

# Collect the rows' runs of filler cells
proc fill_runs {} {
    set rows [dict create]
    foreach inst [$::block getInsts] {
        if {[is_fill [[$inst getMaster] getName]]} {
            set box [$inst getBBox]
            dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
        }
    }
    set runs {}
    dict for {y cells} $rows {
        set cells [lsort -integer -index 0 $cells]
        set run {}
        foreach cell $cells {
            lassign $cell x0 x1 inst
            if {[llength $run] && [lindex $run 1] == $x0} {
                lset run 1 $x1
                lset run 3 [concat [lindex $run 3] [list $inst]]
            } else {
                if {[llength $run]} {
                    lappend runs [list $y {*}$run]
                }
                set run [list $x0 $x1 {} [list $inst]]
            }
        }
        lappend runs [list $y {*}$run]
    }
    return $runs
}

# Place a new cell in the free run of fillers nearest to a point
# The fillers under it are removed and listed; the finish fills the rest.
proc place_in_fill {inst point reason} {
    set master [$inst getMaster]
    set width [$master getWidth]
    set site_width [[[lindex [$::block getRows] 0] getSite] getWidth]
    lassign $point target_x target_y
    set best {}
    foreach run [fill_runs] {
        lassign $run y x0 x1 unused cells
        if {$x1 - $x0 < $width} {
            continue
        }
        set x [expr {min(max($target_x - $width / 2, $x0), $x1 - $width)}]
        set x [expr {$x0 + int(($x - $x0) / $site_width) * $site_width}]
        set cost [expr {abs($x + $width / 2 - $target_x) + abs($y - $target_y)}]
        if {![llength $best] || $cost < [lindex $best 0]} {
            set best [list $cost $x $y $cells]
        }
    }
    if {![llength $best]} {
        error "no run of fillers for [$inst getName]"
    }
    lassign $best cost x y cells
    foreach row [$::block getRows] {
        if {[[$row getBBox] yMin] == $y} {
            set orient [$row getOrient]
        }
    }
    foreach cell $cells {
        set box [$cell getBBox]
        if {[$box xMax] > $x && [$box xMin] < $x + $width} {
            lappend ::removed [list [$cell getName] [[$cell getMaster] getName] "filler under $reason"]
            odb::dbInst_destroy $cell
        }
    }
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    puts "placed [$inst getName] ([[$inst getMaster] getName]) at [place_text $inst] $orient, [microns $cost] um from its aim"
}

# Read the list of nets that the ECO may route
proc read_eco_nets {file} {
    set names {}
    set handle [open $file]
    while {[gets $handle line] >= 0} {
        if {$line ne "" && ![string match "#*" $line]} {
            lappend names [lindex $line 0]
        }
    }
    close $handle
    return $names
}

# Write a DEF with the wires of every net outside a list marked FIXED, or back
# The router keeps FIXED wires where they are, and read back as ROUTED they
# equal the start's.
proc mark_wires {source target names from to} {
    set listed [dict create]
    foreach name $names {
        dict set listed $name 1
    }
    set input [open $source]
    set output [open $target w]
    set in_nets 0
    set net ""
    set marked 0
    while {[gets $input line] >= 0} {
        if {[string match "NETS *" $line]} {
            set in_nets 1
        } elseif {[string match "END NETS*" $line]} {
            set in_nets 0
        } elseif {$in_nets} {
            if {[regexp {^    - (\S+) } $line -> name]} {
                set net $name
            }
            if {[string first "+ $from " $line] >= 0 && ![dict exists $listed $net]} {
                set line [string map [list "+ $from " "+ $to "] $line]
                incr marked
            }
        }
        puts $output $line
    }
    close $input
    close $output
    puts "marked the wires of $marked nets $to in $target"
    return $marked
}

# Extract the wires at both corners
# The kit's rules are nominal, so each corner scales every capacitance by
# the spread that the views and the path report apply.
proc extract_corners {base} {
    array set spread {slow 1.12 fast 0.88}
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $base.nominal.spef
    foreach corner {slow fast} {
        set nominal [open $base.nominal.spef]
        set scaled [open $base.$corner.spef w]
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
        if {!$unit_found} {
            error "no capacitance unit line in the extracted parasitics"
        }
        read_spef -corner $corner $base.$corner.spef
    }
    file delete $base.nominal.spef
}

# Report the worst slacks of both modes at both corners
proc report_modes {} {
    foreach mode {func shift} sdc [list $::env(SDC_FUNC) $::env(SDC_SHIFT)] {
        read_sdc $sdc
        set_propagated_clock [all_clocks]
        foreach corner {slow fast} {
            puts [format "%s mode, %s corner: worst setup slack %.3f, worst hold slack %.3f" $mode $corner \
                [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
        }
    }
    read_sdc $::env(SDC_FUNC)
    set_propagated_clock [all_clocks]
}
