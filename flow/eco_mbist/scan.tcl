# ECO scan stitch

source flow/eco_mbist/open.tcl
set before [snapshot]

proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}
proc is_repeater {inst} {
    set name [[$inst getMaster] getName]
    expr {[string match sg13g2_buf_* $name] || [string match sg13g2_inv_* $name] || [string match sg13g2_dlygate* $name]}
}
proc pin_net {iterm name} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $iterm connect $net
    }
    return $net
}

# Find the next element of a chain from a net
# Follow buffers, inverters and delay cells to the next scan input or the
# scan output port. Give back the path of load pins from the net to it.
proc next_on_chain {net port} {
    set queue [list [list $net {}]]
    set found {}
    while {[llength $queue]} {
        set queue [lassign $queue item]
        lassign $item net path
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] eq $port} {
                lappend found [list PORT [concat $path [list $bterm]]]
            }
        }
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} {
                continue
            }
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SCD"} {
                lappend found [list $inst [concat $path [list $iterm]]]
            } elseif {[is_repeater $inst] && [[$inst getFirstOutput] getNet] ne "NULL"} {
                lappend queue [list [[$inst getFirstOutput] getNet] [concat $path [list $iterm]]]
            }
        }
    }
    if {[llength $found] != 1} {
        error "[llength $found] chain loads on net [$net getName]"
    }
    return [lindex $found 0]
}

# Trace a chain from its scan input port: each element with the path to the next
proc trace_chain {index} {
    set block [ord::get_db_block]
    set port "scan_out\[$index\]"
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    set steps {}
    set limit [llength [$block getInsts]]
    while {[llength $steps] <= $limit} {
        lassign [next_on_chain $net $port] next path
        lappend steps [list $net $path]
        if {$next eq "PORT"} {
            return $steps
        }
        set net [[$next findITerm Q] getNet]
    }
    error "chain $index does not reach $port"
}
proc chain_flops {steps} {
    set flops {}
    foreach step [lrange $steps 0 end-1] {
        lappend flops [[lindex $step 1 end] getInst]
    }
    return $flops
}

# Trace the released chains
set dsp_chains $::env(SCAN_CHAINS_DSP)
set chain_count [expr {$dsp_chains + $::env(SCAN_CHAINS_RING)}]
for {set index 0} {$index < $chain_count} {incr index} {
    set chain($index) [trace_chain $index]
    set length($index) [expr {[llength $chain($index)] - 1}]
}
puts "released chains: [join [lmap index [lsort -integer [array names length]] {set length($index)}] {, }] flops"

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
    if {[is_released $inst]} {
        error "released scan flop [$inst getName] is on no chain"
    }
    if {[string match $::env(SYNC_FIRST_STAGE) [$inst getName]]} {
        error "new flop [$inst getName] is a synchronizer stage, which the stitch does not place"
    }
    lappend new_flops $inst
}
puts "[llength $new_flops] new scan flops"

# Share out the new flops so that the clk_dsp chains differ by one flop at most
# The longest chains take the odd flops, and chain 7 stays as it is.
set total [llength $new_flops]
for {set index 0} {$index < $dsp_chains} {incr index} {
    incr total $length($index)
}
set base [expr {$total / $dsp_chains}]
set longer [expr {$total % $dsp_chains}]
set ranked [lsort -command {apply {{a b} {
    expr {$::length($a) != $::length($b) ? $::length($b) - $::length($a) : $a - $b}
}}} [lsort -integer [lrange [lsort -integer [array names length]] 0 $dsp_chains-1]]]
foreach index $ranked {
    set target($index) [expr {$base + ($longer > 0 ? 1 : 0)}]
    incr longer -1
    set need($index) [expr {$target($index) - $length($index)}]
    if {$need($index) < 0} {
        error "chain $index has $length($index) flops, more than the $target($index) of a balanced share"
    }
}

# Give each chain a slice of the new flops from west to east, as the chains lie
# Each chain runs the whole height of the core, so its slice is cut into a
# southern and a northern part, and each part goes in where it lies.
set sorted [lsort -command {apply {{a b} {
    set difference [expr {[lindex [center $a] 0] - [lindex [center $b] 0]}]
    expr {$difference != 0 ? $difference : [string compare [$a getName] [$b getName]]}
}}} $new_flops]
set core [$block getCoreArea]
set middle_y [expr {([$core yMin] + [$core yMax]) / 2}]
set start 0
for {set index 0} {$index < $dsp_chains} {incr index} {
    set slice [lrange $sorted $start [expr {$start + $need($index) - 1}]]
    incr start $need($index)
    set parts($index) {}
    foreach half {south north} {
        set part {}
        foreach flop $slice {
            if {([lindex [center $flop] 1] < $middle_y) == ($half eq "south")} {
                lappend part $flop
            }
        }
        if {[llength $part]} {
            lappend parts($index) $part
        }
    }
}

# Splice each part into its chain after the released flop nearest to it
# Take the part in nearest-neighbour order from that flop. The path to the
# next element moves behind the part from the first pin that feeds only the
# chain, so that functional loads and shared buffers stay where they are.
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
        foreach flop [chain_flops $steps] {
            incr position
            set span [distance $middle [center $flop]]
            if {[is_released $flop] && ($best_distance eq "" || $span < $best_distance)} {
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
        set cut [expr {[llength $path] - 1}]
        while {$cut > 0} {
            set feeding [lindex $path [expr {$cut - 1}]]
            set output_net [[[$feeding getInst] getFirstOutput] getNet]
            if {[llength [$output_net getITerms]] - 1 + [llength [$output_net getBTerms]] != 1} {
                break
            }
            incr cut -1
        }
        set moved [lindex $path $cut]
        set source [expr {$cut == 0 ? $net : [[[[lindex $path [expr {$cut - 1}]] getInst] getFirstOutput] getNet]}]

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

# Trace every chain again and log it as the stitch does
for {set index 0} {$index < $chain_count} {incr index} {
    set flops [chain_flops [trace_chain $index]]
    puts "chain $index: [llength $flops] flops, [[lindex $flops 0] getName] to [[lindex $flops end] getName]"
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
        set name "scan_en_eco_$new_buffers"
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
