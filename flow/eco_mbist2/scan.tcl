# Second ECO scan stitch

source flow/eco_mbist2/open.tcl
source flow/eco_mbist2/chains.tcl
set before [snapshot]
set gated [gated_registers]

proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}
proc pin_net {iterm name} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $iterm connect $net
    }
    return $net
}

# Trace the chains as release 1.1 left them, with the replaced registers joined across
set dsp_chains $::env(SCAN_CHAINS_DSP)
set chain_count [expr {$dsp_chains + $::env(SCAN_CHAINS_RING)}]
for {set index 0} {$index < $chain_count} {incr index} {
    set chain($index) [trace_chain $index]
    set length($index) [expr {[llength $chain($index)] - 1}]
}
puts "chains at the start: [join [lmap index [lsort -integer [array names length]] {set length($index)}] {, }] flops"
set ring_chain [lmap flop [chain_flops $chain($dsp_chains)] {$flop getName}]

# Take gated flops off the ends of the clk_dsp chains
# An engine flop at a chain end would time a scan port against the gated
# clock, so such a flop leaves the chain here and is spliced back inside it
# below with the new flops. The path to the next element moves to the
# flop's own scan input net.
set taken_off {}
for {set index 0} {$index < $dsp_chains} {incr index} {
    while 1 {
        set steps [trace_chain $index]
        set flops [chain_flops $steps]
        set position -1
        if {[is_gated [lindex $flops 0]]} {
            set position 0
        } elseif {[is_gated [lindex $flops end]]} {
            set position [expr {[llength $flops] - 1}]
        }
        if {$position < 0} {
            break
        }
        set flop [lindex $flops $position]
        lassign [lindex $steps [expr {$position + 1}]] net path
        lassign [chain_cut $net $path] moved source
        $moved disconnect
        $moved connect [[$flop findITerm SCD] getNet]
        [$flop findITerm SCD] disconnect
        lappend taken_off $flop
        puts "chain $index: gated flop [$flop getName] taken off the [expr {$position ? "end" : "start"}]"
    }
    set chain($index) [trace_chain $index]
    set length($index) [expr {[llength $chain($index)] - 1}]
}
puts "[llength $taken_off] gated flops taken off chain ends"

# Find the new scan flops, on clk_dsp and off every chain
set on_chain [dict create]
for {set index 0} {$index < $chain_count} {incr index} {
    foreach flop [chain_flops $chain($index)] {
        dict set on_chain $flop 1
    }
}
set new_flops {}
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] eq "NULL" || [dict exists $on_chain $inst]} {
        continue
    }
    if {[is_released $inst] && [lsearch -exact $taken_off $inst] < 0} {
        error "released scan flop [$inst getName] is on no chain"
    }
    if {[string match $::env(SYNC_FIRST_STAGE) [$inst getName]]} {
        error "new flop [$inst getName] is a synchronizer stage, which the stitch does not place"
    }
    lappend new_flops $inst
}
puts "[llength $new_flops] new scan flops"

# Share out the new flops so that the clk_dsp chains differ by one flop at most
# Every chain ends with base or base + 1 flops. Which chains take the odd
# flops is free, so each new flop goes to the chain with room whose nearest
# released flop lies nearest, pairs going by distance, and a chain still
# short of base then takes the nearest flop of a chain above base. Chain 7
# stays as it is. The last flop of a chain does not count, because no flop
# may be spliced behind it.
set total [llength $new_flops]
for {set index 0} {$index < $dsp_chains} {incr index} {
    incr total $length($index)
}
set base [expr {$total / $dsp_chains}]
for {set index 0} {$index < $dsp_chains} {incr index} {
    if {$length($index) > $base + 1 || ($length($index) == $base + 1 && $total % $dsp_chains == 0)} {
        error "chain $index has $length($index) flops, more than a balanced share"
    }
    set share($index) $length($index)
    set parts($index) {}
}
set span [dict create]
set pairs {}
foreach flop $new_flops {
    set where [center $flop]
    for {set index 0} {$index < $dsp_chains} {incr index} {
        set nearest ""
        foreach other [lrange [chain_flops $chain($index)] 0 end-1] {
            if {[is_released $other]} {
                set distance_to [distance $where [center $other]]
                if {$nearest eq "" || $distance_to < $nearest} {
                    set nearest $distance_to
                }
            }
        }
        dict set span $flop $index $nearest
        lappend pairs [list $nearest $flop $index]
    }
}
set assigned [dict create]
foreach pair [lsort -integer -index 0 $pairs] {
    lassign $pair distance_to flop index
    if {![dict exists $assigned $flop] && $share($index) <= $base} {
        dict set assigned $flop $index
        incr share($index)
    }
}
for {set index 0} {$index < $dsp_chains} {incr index} {
    while {$share($index) < $base} {
        set best ""
        dict for {flop owner} $assigned {
            if {$share($owner) > $base && ($best eq "" || [dict get $span $flop $index] < [dict get $span $best $index])} {
                set best $flop
            }
        }
        if {$best eq ""} {
            error "chain $index stays short of $base flops"
        }
        incr share([dict get $assigned $best]) -1
        dict set assigned $best $index
        incr share($index)
    }
}
if {[dict size $assigned] != [llength $new_flops]} {
    error "[expr {[llength $new_flops] - [dict size $assigned]}] new flops found no chain with room"
}
dict for {flop index} $assigned {
    lappend parts($index) [list $flop]
}

# Splice each part into its chain after the released flop nearest to it
# Take the part in nearest-neighbour order from that flop. The path to the
# next element moves behind the part from the first pin that feeds only the
# chain, so that functional loads and shared buffers stay where they are.
# The chain's last flop is no place for a part, which would end the chain.
for {set index 0} {$index < $dsp_chains} {incr index} {
    foreach part $parts($index) {
        set steps [trace_chain $index]
        set sum_x 0
        set sum_y 0
        foreach flop $part {
            lassign [center $flop] x y
            incr sum_x $x
            incr sum_y $y
        }
        set middle [list [expr {$sum_x / [llength $part]}] [expr {$sum_y / [llength $part]}]]
        set best 0
        set best_distance ""
        set position 0
        set last [llength [chain_flops $steps]]
        foreach flop [chain_flops $steps] {
            incr position
            set span [distance $middle [center $flop]]
            if {[is_released $flop] && $position < $last && ($best_distance eq "" || $span < $best_distance)} {
                set best $position
                set best_distance $span
            }
        }
        set after [lindex [chain_flops $steps] $best-1]

        # Order the part
        set order {}
        set left $part
        set here [center $after]
        while {[llength $left]} {
            set nearest 0
            for {set i 1} {$i < [llength $left]} {incr i} {
                if {[distance $here [center [lindex $left $i]]] < [distance $here [center [lindex $left $nearest]]]} {
                    set nearest $i
                }
            }
            lappend order [lindex $left $nearest]
            set here [center [lindex $left $nearest]]
            set left [lreplace $left $nearest $nearest]
        }

        # Find the first pin of the path to the next element that feeds only the chain
        lassign [lindex $steps $best] net path
        lassign [chain_cut $net $path] moved source

        # Wire the part in
        set input $source
        foreach flop $order {
            [$flop findITerm SCD] connect $input
            set input [pin_net [$flop findITerm Q] "[$flop getName]_scan_q"]
        }
        $moved disconnect
        $moved connect $input
        puts [format "chain %d: %d new flops after %s (%.1f um from their middle), %s to %s" $index [llength $order] \
            [$after getName] [expr {$best_distance / double($dbu)}] [[lindex $order 0] getName] [[lindex $order end] getName]]
    }
}

# Check and log every chain
if {[check_chains $dsp_chains $ring_chain]} {
    error "the scan chains break the stitch rules"
}

# Hang the new scan enable loads on the scan enable tree
# Walk the tree from the port through buffers and inverters, keeping the
# polarity, and join each new load to the nearest true net with room. Loads
# that find none within reach share new tree buffers, eight at most each.
set enable [$block findNet scan_en]
set tree [dict create $enable 0]
set pending [list $enable]
while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[$iterm getIoType] ne "INPUT" || ![is_released $inst]} {
            continue
        }
        if {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
            set child [[$inst getFirstOutput] getNet]
            if {$child ne "NULL"} {
                dict set tree $child [expr {([dict get $tree $net] + [string match sg13g2_inv_* $master]) % 2}]
                lappend pending $child
            }
        }
    }
}
set new_loads {}
dict for {net inverted} $tree {
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "INPUT" && ![is_released [$iterm getInst]]} {
            if {$inverted} {
                error "new load [[$iterm getInst] getName] hangs on an inverted scan enable net"
            }
            lappend new_loads $iterm
        }
    }
}
set new_loads [lsort -command {apply {{a b} {
    string compare "[[$a getInst] getName]/[[$a getMTerm] getName]" "[[$b getInst] getName]/[[$b getMTerm] getName]"
}}} $new_loads]
foreach iterm $new_loads {
    $iterm disconnect
}
proc enable_loads {net} {
    expr {[llength [$net getITerms]] - ([$net getFirstOutput] ne "NULL" ? 1 : 0)}
}
set fanout $::env(SCAN_ENABLE_FANOUT)
set reach [expr {100 * $dbu}]
set left {}
foreach iterm $new_loads {
    set where [center [$iterm getInst]]
    set best ""
    set best_distance $reach
    dict for {net inverted} $tree {
        set driver [$net getFirstOutput]
        if {$inverted || $driver eq "NULL" || [enable_loads $net] >= $fanout} {
            continue
        }
        set span [distance $where [center [$driver getInst]]]
        if {$span <= $best_distance} {
            set best $net
            set best_distance $span
        }
    }
    if {$best eq ""} {
        lappend left $iterm
    } else {
        $iterm connect $best
    }
}
proc split_group {sinks limit} {
    if {[llength $sinks] <= $limit} {
        return [list $sinks]
    }
    set xs [lmap sink $sinks { lindex [center [$sink getInst]] 0 }]
    set ys [lmap sink $sinks { lindex [center [$sink getInst]] 1 }]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set sorted [lsort -command [list apply {{axis a b} {
        expr {[lindex [center [$a getInst]] $axis] - [lindex [center [$b getInst]] $axis]}
    }} $axis] $sinks]
    set half [expr {[llength $sorted] / 2}]
    concat [split_group [lrange $sorted 0 $half-1] $limit] [split_group [lrange $sorted $half end] $limit]
}
set buffer_master [$db findMaster $::env(SCAN_ENABLE_BUFFER)]
set new_buffers 0
if {[llength $left]} {
    foreach group [split_group $left $fanout] {
        set sum_x 0
        set sum_y 0
        foreach iterm $group {
            lassign [center [$iterm getInst]] x y
            incr sum_x $x
            incr sum_y $y
        }
        set place [list [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]]
        set best ""
        dict for {net inverted} $tree {
            set driver [$net getFirstOutput]
            if {$inverted || $driver eq "NULL" || [enable_loads $net] >= $fanout} {
                continue
            }
            set span [distance $place [center [$driver getInst]]]
            if {$best eq "" || $span < $best_distance} {
                set best $net
                set best_distance $span
            }
        }
        if {$best eq ""} {
            error "no scan enable net has room for a new buffer"
        }
        set name "scan_en_eco2_$new_buffers"
        set buffer [odb::dbInst_create $block $buffer_master $name]
        set net [odb::dbNet_create $block "${name}_net"]
        [$buffer getFirstOutput] connect $net
        foreach iterm $group {
            $iterm connect $net
        }
        [$buffer findITerm A] connect $best
        $buffer setLocation {*}$place
        $buffer setPlacementStatus PLACED
        dict set tree $net 0
        incr new_buffers
    }
}
puts "[llength $new_loads] new scan enable loads: [expr {[llength $new_loads] - [llength $left]}] on released tree nets, [llength $left] on $new_buffers new buffers"

# Check the fanout of the scan enable tree
set widest 0
dict for {net inverted} $tree {
    set widest [expr {max($widest, [enable_loads $net])}]
}
puts "scan enable tree: at most $widest loads a net"
if {$widest > $fanout} {
    error "a scan enable net drives $widest loads, over $fanout"
}

# Legalize the new buffers
lock_released
detailed_placement
unlock_released
check_placement -verbose
global_connect

estimate_parasitics -placement
stage_summary $before
write_db $::env(STAGE_OUTPUT)
