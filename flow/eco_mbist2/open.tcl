# Second ECO design loading

# Load as the first ECO does, against release 1.1's cells and nets
source flow/eco_mbist/open.tcl

# Registers of clk_dsp, memories aside, by their full names
proc dsp_registers {} {
    lmap cell [get_cells -filter "is_memory==false && is_macro==false" [all_registers -clock clk_dsp -edge_triggered]] {
        get_full_name $cell
    }
}

# Registers with a data path from or to a port of their clock, the ends of
# the clk_dsp scan chains among them
# Their clock arrival enters the port arcs of the timing views. Clock,
# reset and scan enable ports are left out. The walk goes through
# combinational cells and stops at registers and memories.
proc port_registers {} {
    set block [ord::get_db_block]
    set names [dict create]
    set seen [dict create]
    set pending {}
    foreach bterm [$block getBTerms] {
        if {[regexp {^(clk_|rst_|scan_en$|ring_|scan_(in|out)\[7\])} [$bterm getName]] || [$bterm getNet] eq "NULL"} {
            continue
        }
        lappend pending [list [$bterm getNet] [expr {[$bterm getIoType] eq "INPUT"}]]
    }
    while {[llength $pending]} {
        set pending [lassign $pending item]
        lassign $item net forward
        if {[dict exists $seen "$net $forward"]} {
            continue
        }
        dict set seen "$net $forward" 1
        foreach iterm [$net getITerms] {
            if {($forward && [$iterm getIoType] ne "INPUT") || (!$forward && [$iterm getIoType] ne "OUTPUT")} {
                continue
            }
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master isBlock]} {
                continue
            }
            if {[$master isSequential]} {
                dict set names [string map {\\ ""} [$inst getName]] 1
                continue
            }
            foreach other [$inst getITerms] {
                set direction [$other getIoType]
                if {[$other getNet] ne "NULL" && [[$other getMTerm] getSigType] ni {POWER GROUND}
                    && (($forward && $direction eq "OUTPUT") || (!$forward && $direction eq "INPUT"))} {
                    lappend pending [list [$other getNet] $forward]
                }
            }
        }
    }
    return $names
}

# Read release 1.1's register clock arrivals
# A line holds a register, its arrival at the slow and the fast corner on
# extracted wires and on placement estimates, and 1 for a port register.
proc read_reference {} {
    set ::reference [dict create]
    set handle [open $::env(ECO_REFERENCE)]
    while {[gets $handle line] >= 0} {
        if {$line eq "" || [string match "#*" $line]} {
            continue
        }
        dict set ::reference [lindex $line 0] [lrange $line 1 end]
    }
    close $handle
    if {![dict size $::reference]} {
        error "no register in $::env(ECO_REFERENCE)"
    }
}

# Registers below the new clock gates
# A gate is new where release 1.1 has no cell of its name and place.
proc gated_registers {} {
    set names [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        set output [$inst findITerm GCLK]
        if {$output eq "NULL" || [is_released $inst] || [$output getNet] eq "NULL"} {
            continue
        }
        set pending [list [$output getNet]]
        while {[llength $pending]} {
            set pending [lassign $pending net]
            foreach iterm [$net getITerms] {
                if {[$iterm getIoType] ne "INPUT"} {
                    continue
                }
                set load [$iterm getInst]
                if {[[$load getMaster] isSequential]} {
                    dict set names [string map {\\ ""} [$load getName]] [$inst getName]
                } elseif {[$load getFirstOutput] ne "NULL" && [[$load getFirstOutput] getNet] ne "NULL"} {
                    lappend pending [[$load getFirstOutput] getNet]
                }
            }
        }
    }
    return $names
}

proc statistics {values} {
    list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] \
        [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Report the register clock arrival against release 1.1's on the same kind of wires
# The mean of every clk_dsp register must stay within 10 ps of release
# 1.1's, the registers below the new gates within release 1.1's range, and
# the port registers within 10 ps of their own arrival in release 1.1.
# Gives back the number of misses. Basis is extracted or estimated.
proc clock_report {basis} {
    if {![info exists ::reference]} {
        read_reference
    }
    set offset [expr {$basis eq "extracted" ? 0 : 2}]
    set gated [gated_registers]
    set misses 0
    foreach corner {slow fast} column [list $offset [expr {$offset + 1}]] {
        set values {}
        set gated_values {}
        set port_worst 0.0
        set port_name ""
        foreach name [dsp_registers] {
            set value [insertion [string map {[ \\[ ] \\]} $name]/CLK $corner]
            lappend values $value
            if {[dict exists $gated $name]} {
                lappend gated_values $value
            }
            if {[dict exists $::reference $name] && [lindex [dict get $::reference $name] 4]} {
                set shift [expr {$value - [lindex [dict get $::reference $name] $column]}]
                if {abs($shift) > abs($port_worst)} {
                    set port_worst $shift
                    set port_name $name
                }
            }
        }
        lassign [statistics $values] least most mean
        lassign [statistics [lmap record [dict values $::reference] {lindex $record $column}]] old_least old_most old_mean
        set shift [expr {1000 * ($mean - $old_mean)}]
        puts [format "%s corner: register arrival %.3f to %.3f ns, mean %.4f, release 1.1 %.3f to %.3f, mean %.4f (%+.1f ps), %s" \
            $corner $least $most $mean $old_least $old_most $old_mean $shift $basis]
        if {abs($shift) > 10.0} {
            puts "$corner corner: mean register arrival moved more than 10 ps"
            incr misses
        }
        if {[llength $gated_values]} {
            lassign [statistics $gated_values] gated_least gated_most gated_mean
            set outside 0
            foreach value $gated_values {
                if {$value < $old_least - 0.0005 || $value > $old_most + 0.0005} {
                    incr outside
                }
            }
            puts [format "%s corner: %d gated registers %.3f to %.3f ns, mean %.4f, %d outside release 1.1's range" \
                $corner [llength $gated_values] $gated_least $gated_most $gated_mean $outside]
            incr misses $outside
        }
        puts [format "%s corner: port registers within %.1f ps of release 1.1 (%s)" $corner [expr {1000 * abs($port_worst)}] $port_name]
        if {abs($port_worst) > 0.010} {
            incr misses
        }
    }
    puts "$misses clock arrival misses against release 1.1"
    return $misses
}

# Judge the routed stages against release 1.1 rather than release 1.0
proc report_insertion {} {
    clock_report extracted
}
