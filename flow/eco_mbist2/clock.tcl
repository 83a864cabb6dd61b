# Second ECO clock connection

source flow/eco_mbist2/open.tcl
set before [snapshot]
set report_base [file rootname $::env(STAGE_OUTPUT)]
read_reference

proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}
proc is_clock_buffer {inst} {
    set name [[$inst getMaster] getName]
    expr {[string match sg13g2_buf_* $name] || [string match sg13g2_inv_* $name]}
}
proc is_gate {inst} {
    expr {[$inst findITerm GCLK] ne "NULL"}
}
proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}
proc plain_name {inst} {
    string map {\\ ""} [$inst getName]
}
proc sinks {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "INPUT"} {
            lappend pins $iterm
        }
    }
    return $pins
}
proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# Walk the free-running clk_dsp tree from its port through buffers
# Each net gets its level, the port's net being level 0. Clock gates end
# the walk.
proc walk_tree {} {
    set root [[ord::get_db_block] findNet clk_dsp]
    set levels [dict create $root 0]
    set pending [list $root]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        foreach iterm [sinks $net] {
            set inst [$iterm getInst]
            if {![is_clock_buffer $inst]} {
                continue
            }
            set child [[$inst getFirstOutput] getNet]
            if {$child ne "NULL" && ![dict exists $levels $child]} {
                dict set levels $child [expr {[dict get $levels $net] + 1}]
                lappend pending $child
            }
        }
    }
    return $levels
}

# Remove the clock buffers that the moved registers left without loads
# These are leaves and taps of release 1.1. A tap goes once its last leaf
# has gone. A buffer that drove nothing in release 1.1 already is left as
# it was.
set removed_buffers {}
proc empty_before {net} {
    set name [$net getName]
    expr {[dict exists $::released_nets $name] && [llength [lindex [dict get $::released_nets $name] 0]] < 2}
}
proc remove_empty_buffers {group} {
    set count 0
    while 1 {
        set empty {}
        dict for {net level} [walk_tree] {
            set driver [$net getFirstOutput]
            if {$level > 0 && ![llength [sinks $net]] && ![llength [$net getBTerms]] && $driver ne "NULL" && ![empty_before $net]} {
                lappend empty [$driver getInst]
            }
        }
        if {![llength $empty]} {
            return $count
        }
        foreach inst $empty {
            set net [[$inst getFirstOutput] getNet]
            lappend ::removed_buffers [list [$inst getName] [[$inst getMaster] getName] $group]
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $net
            incr count
        }
    }
}
remove_empty_buffers clock_engine
set removed_names [lmap record $removed_buffers {lindex $record 0}]
set leaf_count [llength [lsearch -all -glob $removed_names clk_dsp_eco_leaf_*]]
set tap_count [llength [lsearch -all -glob $removed_names clk_dsp_eco_tap_*]]
puts "removed [llength $removed_buffers] clock buffers left without loads: $leaf_count leaves and $tap_count taps of release 1.1, [expr {[llength $removed_buffers] - $leaf_count - $tap_count}] others"

# Find the tree levels of the released clock gates
set tree [walk_tree]
set gate_levels [dict create]
foreach inst [$block getInsts] {
    if {[is_gate $inst] && [is_released $inst]} {
        set net [[$inst findITerm CLK] getNet]
        if {[dict exists $tree $net]} {
            dict incr gate_levels [dict get $tree $net]
        }
    }
}
puts "released clock gates by the level of their clock net: [lsort -integer -stride 2 $gate_levels]"

# Take the nets of those levels with room as the new gates' feeds
# A feed must also reach the arrival range of the released gates' clock
# pins, so that a new gate sees what a released one sees. A net takes at
# most eight loads, the library's fanout limit. The memory taps are no
# place for new loads.
estimate_parasitics -placement
set gate_arrivals {}
foreach inst [$block getInsts] {
    if {[is_gate $inst] && [is_released $inst]} {
        lappend gate_arrivals [insertion "[$inst getName]/CLK" slow]
    }
}
set earliest [tcl::mathfunc::min {*}$gate_arrivals]
set latest [tcl::mathfunc::max {*}$gate_arrivals]
set feeds {}
dict for {net level} $tree {
    if {![dict exists $gate_levels $level] || [string match clk_macro_* [$net getName]] || [llength [sinks $net]] >= 8} {
        continue
    }
    set driver [$net getFirstOutput]
    set arrival [insertion "[[$driver getInst] getName]/[[$driver getMTerm] getName]" slow]
    if {$arrival >= $earliest && $arrival <= $latest} {
        lappend feeds $net
    }
}
puts [format "%d nets of those levels with room for a gate and an arrival of %.3f to %.3f ns at the slow corner, as the released gates' clock pins" \
    [llength $feeds] $earliest $latest]

# Find the new clock gates
set gates {}
foreach inst [$block getInsts] {
    if {[is_gate $inst] && ![is_released $inst]} {
        lappend gates $inst
    }
}
set gates [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $gates]
puts "[llength $gates] new clock gates"

# Hang the other new clock pins on the nearest leaf with room
# A leaf is a net of the tree that drives registers alone. It must lie
# within 60 um of the pin.
set loose {}
set leaves [dict create]
dict for {net level} $tree {
    set only_registers 1
    foreach iterm [sinks $net] {
        set inst [$iterm getInst]
        if {![[$inst getMaster] isSequential] || [is_gate $inst] || [[$inst getMaster] isBlock]} {
            set only_registers 0
        }
        if {![is_released $inst] && ![is_gate $inst] && ![[$inst getMaster] isBlock] && [[$iterm getMTerm] getSigType] eq "CLOCK"} {
            lappend loose $iterm
        }
    }
    if {$only_registers && [llength [sinks $net]] && [$net getFirstOutput] ne "NULL"} {
        dict set leaves $net [center [[$net getFirstOutput] getInst]]
    }
}
set reach [expr {60 * $dbu}]
foreach iterm $loose {
    set where [center [$iterm getInst]]
    set best ""
    set best_distance $reach
    dict for {net place} $leaves {
        if {[llength [sinks $net]] < 8 && [distance $where $place] <= $best_distance} {
            set best $net
            set best_distance [distance $where $place]
        }
    }
    if {$best eq ""} {
        error "no leaf with room within 60 um for the new clock pin [pin_name $iterm]"
    }
    $iterm disconnect
    $iterm connect $best
    puts [format "new clock pin %s on %s, %.1f um away" [pin_name $iterm] [$best getName] [expr {$best_distance / double($dbu)}]]
}

# Cut pins into compact groups of at most eight
# The pins are halved along the longer side of their box, each half taking
# a share of whole groups, until a group holds eight at most.
proc cluster {pins size} {
    set count [expr {([llength $pins] + $size - 1) / $size}]
    if {$count <= 1} {
        return [list $pins]
    }
    set xs [lmap pin $pins { lindex [center [$pin getInst]] 0 }]
    set ys [lmap pin $pins { lindex [center [$pin getInst]] 1 }]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set sorted [lsort -command [list apply {{axis a b} {
        expr {[lindex [center [$a getInst]] $axis] - [lindex [center [$b getInst]] $axis]}
    }} $axis] $pins]
    set first [expr {round([llength $pins] * double($count / 2) / $count)}]
    concat [cluster [lrange $sorted 0 $first-1] $size] [cluster [lrange $sorted $first end] $size]
}
proc middle {pins} {
    set sum_x 0
    set sum_y 0
    foreach iterm $pins {
        lassign [center [$iterm getInst]] x y
        incr sum_x $x
        incr sum_y $y
    }
    list [expr {$sum_x / [llength $pins]}] [expr {$sum_y / [llength $pins]}]
}
proc place_at {inst place} {
    set master [$inst getMaster]
    $inst setLocation [expr {[lindex $place 0] - [$master getWidth] / 2}] [expr {[lindex $place 1] - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
}

# Put a new clock buffer at the middle of the pins it drives
proc add_buffer {name master pins} {
    global block db
    set buffer [odb::dbInst_create $block [$db findMaster $master] $name]
    set net [odb::dbNet_create $block "${name}_net"]
    $net setSigType CLOCK
    [$buffer getFirstOutput] connect $net
    foreach iterm $pins {
        $iterm disconnect
        $iterm connect $net
    }
    place_at $buffer [middle $pins]
    return $buffer
}

# Build each gate's tree: leaves of eight registers at most, and branch
# buffers of eight leaves at most between the gate and its leaves
# The gate's output is weak, so it drives only its branch buffers, which
# stand beside it. The branch buffers drive the wires out to the leaves.
set trees [dict create]
foreach gate $gates {
    set unit [lindex [split [$gate getName] .] 0]
    set gated [[$gate findITerm GCLK] getNet]
    $gated setSigType CLOCK
    set registers [lsort -command {apply {{a b} {string compare [pin_name $a] [pin_name $b]}}} [sinks $gated]]
    if {![llength $registers]} {
        error "new clock gate [$gate getName] clocks nothing"
    }
    set leaf_inputs {}
    set index 0
    foreach group [cluster $registers 8] {
        set leaf [add_buffer "${unit}.clk_gated_leaf_$index" sg13g2_buf_4 $group]
        lappend leaf_inputs [$leaf findITerm A]
        incr index
    }
    set branches {}
    set index 0
    foreach group [cluster $leaf_inputs 8] {
        set branch [add_buffer "${unit}.clk_gated_branch_$index" sg13g2_buf_8 $group]
        [$branch findITerm A] connect $gated
        lappend branches $branch
        incr index
    }
    if {[llength $branches] > 8} {
        error "[$gate getName] needs [llength $branches] branch buffers, more than its fanout limit"
    }
    dict set trees $gate [list $registers [lmap pin $leaf_inputs {$pin getInst}] $branches]
    puts "[$gate getName]: [llength $registers] registers on [llength $leaf_inputs] leaves under [llength $branches] branch buffers"
}

# Arrival of pins at both corners on placement estimates
proc arrivals {pins} {
    lmap corner {slow fast} {
        mean [lmap pin $pins { insertion $pin $corner }]
    }
}

# Release 1.1's mean arrival of the same registers on placement estimates
proc target_mean {registers} {
    lmap column {2 3} {
        set values {}
        foreach iterm $registers {
            set name [plain_name [$iterm getInst]]
            if {[dict exists $::reference $name]} {
                lappend values [lindex [dict get $::reference $name] $column]
            }
        }
        mean $values
    }
}

# Registers below a net, through buffers and clock gates
proc registers_below {net} {
    set names {}
    set pending [list $net]
    while {[llength $pending]} {
        set pending [lassign $pending current]
        foreach iterm [sinks $current] {
            set inst [$iterm getInst]
            if {[[$inst getMaster] isBlock]} {
                continue
            }
            if {[[$inst getMaster] isSequential] && ![is_gate $inst]} {
                lappend names [pin_name $iterm]
            } elseif {[$inst getFirstOutput] ne "NULL" && [[$inst getFirstOutput] getNet] ne "NULL"} {
                lappend pending [[$inst getFirstOutput] getNet]
            }
        }
    }
    return $names
}
proc sample_arrival {pins} {
    set result [dict create]
    foreach pin $pins {
        dict set result $pin [list [insertion $pin slow] [insertion $pin fast]]
    }
    return $result
}
proc worst_gain {baseline} {
    set worst 0.0
    set worst_port 0.0
    dict for {pin values} $baseline {
        set name [string map {\\ ""} [lindex [split $pin /] 0]]
        set port [expr {[dict exists $::reference $name] && [lindex [dict get $::reference $name] 4]}]
        foreach corner {slow fast} value $values {
            set move [expr {abs([insertion $pin $corner] - $value)}]
            set worst [expr {max($worst, $move)}]
            if {$port} {
                set worst_port [expr {max($worst_port, $move)}]
            }
        }
    }
    list $worst $worst_port
}

# Size one gate's branch buffers and leaves
# Sizes apply to a whole level of one gate. The pair kept is the one whose
# worse corner lies nearest the registers' release 1.1 arrival.
proc size_tree {gate} {
    global db trees
    lassign [dict get $trees $gate] registers leaf_buffers branches
    set pins [lmap iterm $registers {pin_name $iterm}]
    lassign [target_mean $registers] target_slow target_fast
    set best {}
    foreach branch_master {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} {
        foreach leaf_master {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8} {
            foreach branch $branches {
                $branch swapMaster [$db findMaster $branch_master]
            }
            foreach leaf $leaf_buffers {
                $leaf swapMaster [$db findMaster $leaf_master]
            }
            lassign [arrivals $pins] mean_slow mean_fast
            set score [expr {max(abs($mean_slow - $target_slow), abs($mean_fast - $target_fast))}]
            if {![llength $best] || $score < [lindex $best 0]} {
                set best [list $score $branch_master $leaf_master $mean_slow $mean_fast]
            }
        }
    }
    lassign $best score branch_master leaf_master
    foreach branch $branches {
        $branch swapMaster [$db findMaster $branch_master]
    }
    foreach leaf $leaf_buffers {
        $leaf swapMaster [$db findMaster $leaf_master]
    }
    return [concat $best [list $target_slow $target_fast]]
}

# Size each branch buffer and leaf of a gate on its own
# Far branches and leaves need stronger buffers than near ones, so each
# takes the size that brings the registers below it nearest the gate's
# target at both corners, branches first, in two passes.
proc balance_tree {gate} {
    global db trees
    lassign [dict get $trees $gate] registers leaf_buffers branches
    lassign [target_mean $registers] target_slow target_fast
    for {set pass 0} {$pass < 2} {incr pass} {
        foreach buffer [concat $branches $leaf_buffers] {
            set pins [lmap iterm [registers_below [[$buffer getFirstOutput] getNet]] {set iterm}]
            set masters [expr {[lsearch -exact $branches $buffer] >= 0 ? {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} : {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}}]
            set best {}
            foreach master $masters {
                $buffer swapMaster [$db findMaster $master]
                lassign [arrivals $pins] mean_slow mean_fast
                set miss [expr {max(abs($mean_slow - $target_slow), abs($mean_fast - $target_fast))}]
                if {![llength $best] || $miss < [lindex $best 0]} {
                    set best [list $miss $master]
                }
            }
            $buffer swapMaster [$db findMaster [lindex $best 1]]
        }
    }
    set pins [lmap iterm $registers {pin_name $iterm}]
    set result {}
    foreach corner {slow fast} {
        set values [lmap pin $pins {insertion $pin $corner}]
        lappend result [mean $values] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]
    }
    return [concat $result [list $target_slow $target_fast]]
}

# Choose each gate's feed and place the gate
# The gate stands at the middle of its registers, so that its far and near
# leaves differ little. A feed is a net of the released gates' arrival
# range, or a new tap buffer beside the driver of a net one stage earlier,
# whose own net then lies in that range and carries the long wire instead
# of the released net. Of the six nets of each kind nearest the gate, the
# gate takes the one whose best sizes bring its registers nearest their
# arrival in release 1.1 at both corners.
# The new load moves the registers already below the feed. They may move by
# 15 ps at most, and a move of port registers among them counts against
# the feed like a miss of the gate's own registers.
set tap_sources {}
dict for {net level} $tree {
    if {[string match clk_macro_* [$net getName]] || [llength [sinks $net]] >= 8 || [$net getFirstOutput] eq "NULL"} {
        continue
    }
    set driver [$net getFirstOutput]
    set arrival [insertion "[[$driver getInst] getName]/[[$driver getMTerm] getName]" slow]
    if {$arrival < $latest - 0.1 && $arrival >= $earliest - 0.2} {
        lappend tap_sources $net
    }
}
puts "[llength $tap_sources] nets with room up to one stage ahead of that range for a tap"
proc nearest_nets {nets place count} {
    set ranked [lsort -integer -index 0 [lmap net $nets {
        list [distance $place [center [[$net getFirstOutput] getInst]]] $net
    }]]
    lrange $ranked 0 [expr {$count - 1}]
}
foreach gate $gates {
    [$gate findITerm CLK] disconnect
}
set taps [dict create]
foreach gate $gates {
    lassign [dict get $trees $gate] registers leaf_buffers branches
    set unit [lindex [split [$gate getName] .] 0]
    set tap [odb::dbInst_create $block [$db findMaster sg13g2_buf_16] "${unit}.clk_gated_feed"]
    set tap_net [odb::dbNet_create $block "${unit}.clk_gated_feed_net"]
    $tap_net setSigType CLOCK
    [$tap getFirstOutput] connect $tap_net
    set place [middle $registers]
    set candidates [concat [lmap item [nearest_nets $feeds $place 6] {concat $item direct}] \
        [lmap item [nearest_nets $tap_sources $place 6] {concat $item tap}]]
    set best {}
    foreach candidate $candidates {
        lassign $candidate span net kind
        [$gate findITerm CLK] disconnect
        [$tap findITerm A] disconnect
        estimate_parasitics -placement
        set baseline [sample_arrival [registers_below $net]]
        set driver_place [center [[$net getFirstOutput] getInst]]
        foreach inst [concat [list $gate] $branches] {
            place_at $inst $place
        }
        if {$kind eq "tap"} {
            place_at $tap $driver_place
            [$tap findITerm A] connect $net
            [$gate findITerm CLK] connect $tap_net
            set tap_masters {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
        } else {
            [$gate findITerm CLK] connect $net
            set tap_masters {""}
        }
        estimate_parasitics -placement
        foreach tap_master $tap_masters {
            if {$tap_master ne ""} {
                $tap swapMaster [$db findMaster $tap_master]
            }
            lassign [size_tree $gate] error branch_master leaf_master mean_slow mean_fast target_slow target_fast
            lassign [worst_gain $baseline] gain port_gain
            puts [format "  %s %s %s (level %d, %.0f um): %s%s and %s leaves give %.3f / %.3f ns against %.3f / %.3f, feed's registers move %.1f ps, its port registers %.1f ps" \
                [$gate getName] [expr {$kind eq "tap" ? "by a tap on" : "on"}] [$net getName] [dict get $tree $net] [expr {$span / double($dbu)}] \
                [expr {$tap_master eq "" ? "" : "$tap_master tap, "}] $branch_master $leaf_master $mean_slow $mean_fast $target_slow $target_fast \
                [expr {1000 * $gain}] [expr {1000 * $port_gain}]]
            set score [expr {max($error, $port_gain) + ($gain > 0.015 ? 1.0 : 0.0)}]
            if {![llength $best] || $score < [lindex $best 0]} {
                set best [list $score $net $span $place $kind $tap_master]
            }
        }
    }
    lassign $best score net span place kind tap_master
    [$gate findITerm CLK] disconnect
    [$tap findITerm A] disconnect
    foreach inst [concat [list $gate] $branches] {
        place_at $inst $place
    }
    if {$kind eq "tap"} {
        $tap swapMaster [$db findMaster $tap_master]
        place_at $tap [center [[$net getFirstOutput] getInst]]
        [$tap findITerm A] connect $net
        [$gate findITerm CLK] connect $tap_net
        dict set taps $gate $tap
    } else {
        [$gate findITerm CLK] connect $net
        odb::dbInst_destroy $tap
        odb::dbNet_destroy $tap_net
    }
    foreach list_name {feeds tap_sources} {
        set $list_name [lsearch -all -inline -not -exact [set $list_name] $net]
        if {[llength [sinks $net]] < 8} {
            lappend $list_name $net
        }
    }
    dict lappend trees $gate $net
    puts [format "%s fed %s %s (level %d), driver %s %.0f um from the gate" [$gate getName] \
        [expr {$kind eq "tap" ? "by a new tap from" : "from"}] [$net getName] \
        [dict get $tree $net] [[[$net getFirstOutput] getInst] getName] [expr {$span / double($dbu)}]]
}

# Legalize the gates and the new buffers, and size the trees again
lock_released
detailed_placement
unlock_released
check_placement -verbose
estimate_parasitics -placement
foreach gate $gates {
    size_tree $gate
    lassign [balance_tree $gate] mean_slow least_slow most_slow mean_fast least_fast most_fast target_slow target_fast
    set masters [dict create]
    foreach buffer [concat [lindex [dict get $trees $gate] 2] [lindex [dict get $trees $gate] 1]] {
        dict incr masters [[$buffer getMaster] getName]
    }
    puts [format "%s: mean arrival %.3f / %.3f ns (%.3f to %.3f, %.3f to %.3f) against %.3f / %.3f in release 1.1, buffers %s" \
        [$gate getName] $mean_slow $mean_fast $least_slow $most_slow $least_fast $most_fast $target_slow $target_fast $masters]
}

# Restore the port registers' arrival
# The moved registers leave released leaves and branches with less load,
# so the registers still below them arrive earlier. A port register's
# arrival enters the port arcs of the timing views, so port registers that
# moved by more than 5 ps go onto a new leaf, sized to bring them back to
# their arrival in release 1.1. The new leaf hangs below the old leaf, or
# beside it on its parent where that has room, or it takes over every
# register of the old leaf on the parent, whichever comes nearest. A leaf
# left without loads goes.
proc port_shift {pin name} {
    set record [dict get $::reference $name]
    expr {max(abs([insertion $pin slow] - [lindex $record 2]), abs([insertion $pin fast] - [lindex $record 3]))}
}
proc group_shift {pins} {
    set worst 0.0
    foreach pin $pins {
        set worst [expr {max($worst, [port_shift $pin [string map {\\ ""} [lindex [split $pin /] 0]]])}]
    }
    return $worst
}
proc move_pins {pins net} {
    foreach iterm $pins {
        $iterm disconnect
        $iterm connect $net
    }
}
set gated [gated_registers]
set moved_ports [dict create]
foreach inst [$block getInsts] {
    set name [plain_name $inst]
    if {![dict exists $reference $name] || ![lindex [dict get $reference $name] 4] || [dict exists $gated $name]} {
        continue
    }
    set iterm [$inst findITerm CLK]
    if {[port_shift [pin_name $iterm] $name] > 0.005} {
        dict lappend moved_ports [$iterm getNet] $iterm
    }
}
set restored 0
set restore_index 0
dict for {leaf pins} $moved_ports {
    set driver [[$leaf getFirstOutput] getInst]
    set parent [[$driver findITerm A] getNet]
    set names [lmap iterm $pins {pin_name $iterm}]
    set before_shift [group_shift $names]
    set everything [sinks $leaf]
    set options [list [list "below" $leaf $pins] [list "in place of" $parent $everything]]
    if {[llength [sinks $parent]] < 8 && [llength $everything] > [llength $pins]} {
        lappend options [list "beside" $parent $pins]
    }
    set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_2] "clk_dsp_eco2_port_$restore_index"]
    set net [odb::dbNet_create $block "clk_dsp_eco2_port_${restore_index}_net"]
    $net setSigType CLOCK
    [$buffer getFirstOutput] connect $net
    place_at $buffer [middle $pins]
    set best [list $before_shift]
    foreach option $options {
        lassign $option how feed moved
        move_pins $moved $net
        [$buffer findITerm A] connect $feed
        estimate_parasitics -placement
        foreach master {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8} {
            $buffer swapMaster [$db findMaster $master]
            set shift [group_shift $names]
            if {$shift < [lindex $best 0]} {
                set best [list $shift $master $option]
            }
        }
        [$buffer findITerm A] disconnect
        move_pins $moved $leaf
    }
    if {[llength $best] > 1} {
        lassign $best shift master option
        lassign $option how feed moved
        $buffer swapMaster [$db findMaster $master]
        move_pins $moved $net
        [$buffer findITerm A] connect $feed
        place_at $buffer [middle $moved]
        incr restore_index
        incr restored [llength $pins]
        puts [format "port registers %s and %d more onto %s (%s) %s %s: within %.1f ps of release 1.1, %.1f ps before" \
            [lindex $names 0] [expr {[llength $names] - 1}] [$buffer getName] $master $how [$leaf getName] \
            [expr {1000 * $shift}] [expr {1000 * $before_shift}]]
    } else {
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $net
        puts [format "port registers on %s stay, %.1f ps from release 1.1" [$leaf getName] [expr {1000 * $before_shift}]]
    }
}
estimate_parasitics -placement
set emptied [remove_empty_buffers clock_port]
puts "$restored port registers on $restore_index new leaves, $emptied released leaves left without loads removed"

# List the removed clock buffers, which the frozen table excepts
set handle [open $report_base.removed_cells w]
foreach record $removed_buffers {
    puts $handle [join $record]
}
close $handle

# Legalize the new buffers
lock_released
detailed_placement
unlock_released
check_placement -verbose

# Report the clock against release 1.1 on the same estimates
estimate_parasitics -placement
clock_report estimated
report_clock_latency -corner slow
report_clock_latency -corner fast

stage_summary $before
write_db $::env(STAGE_OUTPUT)
