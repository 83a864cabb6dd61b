# Scan stitch

source flow/open.tcl

# Find the clock port behind a register's clock pin
# Walk back through clock gates, buffers and inverters to the port.
proc clock_root {iterm} {
    for {set depth 0} {$depth < 32} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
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
            return ""
        }
        set inst [$driver getInst]
        set iterm [$inst findITerm CLK]
        if {$iterm eq "NULL"} {
            set iterm [$inst findITerm A]
        }
        if {$iterm eq "NULL"} {
            return ""
        }
    }
    return ""
}

proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Sort the scan flops by clock
set flops(clk_dsp) {}
set flops(clk_ring) {}
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] eq "NULL"} {
        continue
    }
    set root [clock_root [$inst findITerm CLK]]
    if {![info exists flops($root)]} {
        error "scan flop [$inst getName] is clocked from '$root', not from a known clock port"
    }
    lappend flops($root) $inst
}

# Keep each synchronizer's first stage right ahead of its second stage, so
# that the first stage feeds exactly one flop in shift mode too.
proc scan_units {insts} {
    set seconds {}
    foreach inst $insts {
        if {[string match $::env(SYNC_FIRST_STAGE) [$inst getName]]} {
            dict set seconds $inst [next_stage $inst]
        }
    }
    set units {}
    set taken [dict values $seconds]
    foreach inst $insts {
        if {[dict exists $seconds $inst]} {
            lappend units [list $inst [dict get $seconds $inst]]
        } elseif {$inst ni $taken} {
            lappend units [list $inst]
        }
    }
    return $units
}

# Find the flop that a first stage loads, through its reset gate if any
proc next_stage {first} {
    set nets [list [[$first findITerm Q] getNet]]
    for {set depth 0} {$depth < 4} {incr depth} {
        set further {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                if {$inst eq $first || [$iterm getIoType] ne "INPUT"} {
                    continue
                }
                if {[[$iterm getMTerm] getName] eq "D" && [$inst findITerm SCD] ne "NULL"} {
                    return $inst
                }
                foreach output [$inst getITerms] {
                    if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
                        lappend further [$output getNet]
                    }
                }
            }
        }
        set nets $further
    }
    error "synchronizer stage [$first getName] has no second stage"
}

# Cut the units into chains of equal length, in strips from west to east,
# and snake through each strip from south to north.
proc cut_chains {units count band} {
    set total 0
    set keyed {}
    foreach unit $units {
        incr total [llength $unit]
        lappend keyed [list {*}[center [lindex $unit 0]] $unit]
    }
    set keyed [lsort -integer -index 0 $keyed]
    set chains {}
    set chain {}
    set done 0
    foreach item $keyed {
        lappend chain $item
        incr done [llength [lindex $item 2]]
        if {$done >= $total * ([llength $chains] + 1) / double($count) && [llength $chains] < $count - 1} {
            lappend chains $chain
            set chain {}
        }
    }
    lappend chains $chain
    set ordered {}
    foreach chain $chains {
        set rows {}
        foreach item $chain {
            lassign $item x y unit
            set row [expr {$y / $band}]
            set key [expr {$row % 2 ? -$x : $x}]
            lappend rows [list $row $key $unit]
        }
        set flat {}
        foreach item [lsort -integer -index 0 [lsort -integer -index 1 $rows]] {
            lappend flat {*}[lindex $item 2]
        }
        lappend ordered $flat
    }
    return $ordered
}

# Give a pin's net, making one where the pin is open
proc pin_net {iterm name} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $iterm connect $net
    }
    return $net
}

# Wire one chain from its scan input port to its scan output port
proc stitch {chain index} {
    set block [ord::get_db_block]
    set input [$block findBTerm "scan_in\[$index\]"]
    set net [$input getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$index\]"]
        $input connect $net
    }
    foreach flop $chain {
        [$flop findITerm SCD] connect $net
        set net [pin_net [$flop findITerm Q] "[$flop getName]_scan_q"]
    }
    set output [$block findBTerm "scan_out\[$index\]"]
    $output disconnect
    $output connect $net
}

set band [expr {50 * $dbu}]
set dsp_chains [cut_chains [scan_units $flops(clk_dsp)] $::env(SCAN_CHAINS_DSP) $band]
set ring_chains [cut_chains [scan_units $flops(clk_ring)] $::env(SCAN_CHAINS_RING) $band]
set index 0
foreach chain [concat $dsp_chains $ring_chains] {
    stitch $chain $index
    puts "chain $index: [llength $chain] flops, [[lindex $chain 0] getName] to [[lindex $chain end] getName]"
    incr index
}

# Remove the tie cells and buffers that held the scan outputs low
set removed 0
set found 1
while {$found} {
    set found 0
    foreach inst [$block getInsts] {
        if {![string match sg13g2_tie* [[$inst getMaster] getName]] && ![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
            continue
        }
        set loads 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {[$iterm getIoType] eq "OUTPUT" && $net ne "NULL"} {
                incr loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
            }
        }
        if {$loads == 0} {
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {[$iterm getIoType] eq "OUTPUT" && $net ne "NULL"} {
                    odb::dbNet_destroy $net
                }
            }
            odb::dbInst_destroy $inst
            incr removed
            set found 1
        }
    }
}
puts "removed $removed tie cells and buffers left without loads"

# Build the scan enable tree
# Cluster the sinks by location into groups of at most the fanout limit, put
# a buffer at the middle of each group, and repeat on the buffers.
proc split_group {sinks limit} {
    if {[llength $sinks] <= $limit} {
        return [list $sinks]
    }
    set xs [lmap sink $sinks { lindex $sink 1 }]
    set ys [lmap sink $sinks { lindex $sink 2 }]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $sinks]
    set half [expr {[llength $sorted] / 2}]
    concat [split_group [lrange $sorted 0 $half-1] $limit] [split_group [lrange $sorted $half end] $limit]
}

set enable [$block findNet scan_en]
set buffer_master [$db findMaster $::env(SCAN_ENABLE_BUFFER)]
set sinks {}
foreach iterm [$enable getITerms] {
    lappend sinks [list $iterm {*}[center [$iterm getInst]]]
}
set level 0
while {[llength $sinks] > $::env(SCAN_ENABLE_FANOUT)} {
    set next {}
    set count 0
    foreach group [split_group $sinks $::env(SCAN_ENABLE_FANOUT)] {
        set name "scan_en_tree_${level}_$count"
        set buffer [odb::dbInst_create $block $buffer_master $name]
        set net [odb::dbNet_create $block "${name}_net"]
        [$buffer findITerm X] connect $net
        set x 0
        set y 0
        foreach sink $group {
            [lindex $sink 0] disconnect
            [lindex $sink 0] connect $net
            set x [expr {$x + [lindex $sink 1]}]
            set y [expr {$y + [lindex $sink 2]}]
        }
        set x [expr {$x / [llength $group]}]
        set y [expr {$y / [llength $group]}]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $enable
        lappend next [list [$buffer findITerm A] $x $y]
        incr count
    }
    puts "scan enable level $level: $count buffers"
    set sinks $next
    incr level
}
global_connect

write_db $::env(STAGE_OUTPUT)
write_def [file rootname $::env(STAGE_OUTPUT)].def
