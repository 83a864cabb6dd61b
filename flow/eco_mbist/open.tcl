# ECO design loading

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
# The thread count comes from the command line, so that a stage repeats
# exactly at the count that make gives it.
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
source $::env(RC_FILE)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
puts "stage [file tail $::env(STAGE_OUTPUT)] from $::env(STAGE_INPUT) on [thread_count] threads"

# Read the released cells and nets
source flow/eco_mbist/keys.tcl
set released [dict create]
set released_nets [dict create]
set listing [open $::env(ECO_RELEASED)]
while {[gets $listing line] >= 0} {
    if {[lindex $line 0] eq "cell"} {
        dict set released [lindex $line 1] [lrange $line 2 end]
    } else {
        dict set released_nets [lindex $line 1] [lrange $line 2 end]
    }
}
close $listing

proc is_fill {master_name} {
    expr {[lsearch -exact $::env(FILL_CELLS) $master_name] >= 0}
}

# A cell is released while it keeps its name, master, place and orientation
proc is_released {inst} {
    set name [$inst getName]
    if {![dict exists $::released $name]} {
        return 0
    }
    lassign [dict get $::released $name] master x y orient
    lassign [$inst getOrigin] origin_x origin_y
    expr {$master eq [[$inst getMaster] getName] && $x == $origin_x && $y == $origin_y && $orient eq [$inst getOrient]}
}

# Lock the released cells around a legalization and restore their status after it
proc lock_released {} {
    set ::held_status [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[is_released $inst]} {
            dict set ::held_status $inst [$inst getPlacementStatus]
            $inst setPlacementStatus LOCKED
        }
    }
    puts "locked [dict size $::held_status] released cells"
}
proc unlock_released {} {
    dict for {inst status} $::held_status {
        $inst setPlacementStatus $status
    }
}

# Take a snapshot of cells and wires to compare the stage's result with
proc snapshot {} {
    set cells [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getOrigin] [$inst getOrient]]
    }
    set wires [dict create]
    foreach net [[ord::get_db_block] getNets] {
        dict set wires [$net getName] [wire_key $net]
    }
    list $cells $wires
}
# Find the nets whose pins changed or moved since their wires were made
# A net routed by the ECO keeps its pins as a property, the others are
# compared with the release. Nets with a single pin have nothing to route.
proc routed_key {net} {
    set property [odb::dbStringProperty_find $net eco_pins]
    if {$property ne "NULL"} {
        return [$property getValue]
    }
    if {[dict exists $::released_nets [$net getName]]} {
        return [lindex [dict get $::released_nets [$net getName]] 0]
    }
    return ""
}
proc changed_nets {} {
    set nets {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [$net getITermCount] + [$net getBTermCount] < 2} {
            continue
        }
        if {[pin_key $net] ne [routed_key $net]} {
            lappend nets $net
        }
    }
    return $nets
}
proc record_routed {nets} {
    foreach net $nets {
        set property [odb::dbStringProperty_find $net eco_pins]
        if {$property eq "NULL"} {
            odb::dbStringProperty_create $net eco_pins [pin_key $net]
        } else {
            $property setValue [pin_key $net]
        }
    }
}

# Report the cells added, removed, resized and moved and the nets rerouted,
# against the stage input and against the release, with the worst slacks,
# and refuse a released cell that moved or changed its master
proc stage_summary {before} {
    lassign $before cells wires
    set block [ord::get_db_block]
    set count [dict create added 0 removed 0 resized 0 moved 0 rerouted 0 fill_removed 0 fill_added 0]
    set now [dict create]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set master [[$inst getMaster] getName]
        dict set now $name 1
        if {![dict exists $cells $name]} {
            dict incr count [expr {[is_fill $master] ? "fill_added" : "added"}]
            continue
        }
        lassign [dict get $cells $name] old_master x y orient
        if {$old_master ne $master} {
            dict incr count resized
        }
        lassign [$inst getOrigin] origin_x origin_y
        if {$x != $origin_x || $y != $origin_y || $orient ne [$inst getOrient]} {
            dict incr count moved
        }
    }
    dict for {name record} $cells {
        if {![dict exists $now $name]} {
            dict incr count [expr {[is_fill [lindex $record 0]] ? "fill_removed" : "removed"}]
        }
    }
    foreach net [$block getNets] {
        set name [$net getName]
        if {[wire_key $net] ne "" && (![dict exists $wires $name] || [dict get $wires $name] ne [wire_key $net])} {
            dict incr count rerouted
        }
    }
    puts [format "this stage: %d cells added, %d removed, %d resized, %d moved, %d nets rerouted, %d fill cells removed, %d added" \
        {*}[dict values $count]]

    # Against the release
    set release [dict create kept 0 moved 0 resized 0 removed 0 fill_removed 0 added 0]
    dict for {name record} $::released {
        lassign $record master x y orient
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            dict incr release [expr {[is_fill $master] ? "fill_removed" : "removed"}]
            continue
        }
        lassign [$inst getOrigin] origin_x origin_y
        if {$master ne [[$inst getMaster] getName]} {
            dict incr release resized
        } elseif {$x != $origin_x || $y != $origin_y || $orient ne [$inst getOrient]} {
            dict incr release moved
        } else {
            dict incr release kept
        }
    }
    foreach inst [$block getInsts] {
        if {![dict exists $::released [$inst getName]] && ![is_fill [[$inst getMaster] getName]]} {
            dict incr release added
        }
    }
    set rerouted 0
    foreach net [$block getNets] {
        if {[$net isSpecial] || [wire_key $net] eq ""} {
            continue
        }
        if {![dict exists $::released_nets [$net getName]] || [lindex [dict get $::released_nets [$net getName]] 1] ne [wire_key $net]} {
            incr rerouted
        }
    }
    dict set release rerouted $rerouted
    puts [format "against the release: %d cells kept, %d moved, %d resized, %d removed, %d fill cells removed, %d cells added, %d nets rerouted" \
        {*}[dict values $release]]
    foreach corner {slow fast} {
        puts [format "%s corner: worst setup slack %.3f, worst hold slack %.3f" $corner \
            [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
    }
    if {[dict get $release moved] || [dict get $release resized]} {
        error "released cells moved or resized"
    }
}

# Reserve room for the detailed router as the released global route did
proc adjust_routing_layers {} {
    set_global_routing_layer_adjustment Metal1 $::env(ROUTE_ADJUST_METAL1)
    set_global_routing_layer_adjustment Metal2 $::env(ROUTE_ADJUST_METAL2)
    set_global_routing_layer_adjustment Metal3 $::env(ROUTE_ADJUST_METAL3)
    set_global_routing_layer_adjustment Metal4-Metal5 $::env(ROUTE_ADJUST_UPPER)
}

# Route the changed nets again
# Their wires go inside an incremental session of the global router, which
# routes them anew, and the detailed router finishes them around the others.
proc route_changed {} {
    set nets [changed_nets]
    global_route -start_incremental
    foreach net $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    global_route -end_incremental
    detailed_route -verbose 1
    puts "routed [llength $nets] changed nets, router violations: [detailed_route_num_drvs]"
    record_routed $nets
    return [llength $nets]
}

# Extract the wires and give each corner its own capacitance
# The kit's rules are nominal, so each corner scales every capacitance by
# the spread that the release's views and path report apply.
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

# Report the clock insertion of the new registers and the range of the
# released ones at both corners, against the released range
# Insertion is the rise arrival at a clock pin, midway between early and
# late, as the release's clock tree report gives it. The released range is
# rounded to the picosecond, so a register within 1 ps of it counts as in.
proc insertion {pin corner} {
    with_output_to_variable text { report_arrival -scene $corner -digits 3 [get_pins $pin] }
    if {![regexp {\(clk_dsp \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "no rise arrival of clk_dsp at $pin"
    }
    expr {($early + $late) / 2}
}
proc report_insertion {} {
    source $::env(ECO_RELEASED_RANGE)
    set outside 0
    set registers [get_cells -filter "is_memory==false && is_macro==false" [all_registers -clock clk_dsp -edge_triggered]]
    foreach corner {slow fast} {
        lassign $released_range($corner) least most
        set new {}
        set kept {}
        foreach cell $registers {
            set name [get_full_name $cell]
            set value [insertion $name/CLK $corner]
            if {[dict exists $::released [string map {[ \\[ ] \\]} $name]]} {
                lappend kept $value
            } else {
                lappend new $value
            }
            if {$value < $least - 0.001 || $value > $most + 0.001} {
                puts [format "insertion %s %s/CLK %.3f ns outside %.3f to %.3f" $corner $name $value $least $most]
                incr outside
            }
        }
        foreach group {kept new} label {"released registers'" "new registers'"} {
            set values [set $group]
            if {[llength $values]} {
                puts [format "%s corner: %s insertion %.3f to %.3f ns, released range %.3f to %.3f" $corner $label \
                    [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $least $most]
            }
        }
    }
    puts "$outside insertions outside the released range"
    return $outside
}
