# ECO clock connection

source flow/eco_mbist/open.tcl
set before [snapshot]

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
proc loads {net} {
    expr {[llength [$net getITerms]] - 1}
}
proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}
proc mean {values} {
    expr {[tcl::mathfunc::double [::tcl::mathop::+ {*}$values]] / [llength $values]}
}

# Walk the ungated clk_dsp tree from its port through buffers
# Nets behind clock gates and the memory taps are left out: a new register
# may hang only on a free-running net of the register tree.
set root [$block findNet clk_dsp]
set tree [dict create $root 0]
set pending [list $root]
while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm getIoType] ne "INPUT" || ![is_released $inst] || ![is_clock_buffer $inst]} {
            continue
        }
        set child [[$inst getFirstOutput] getNet]
        if {$child ne "NULL" && ![string match clk_macro_* [$child getName]]} {
            dict set tree $child [expr {[dict get $tree $net] + 1}]
            lappend pending $child
        }
    }
}

# Sort the tree nets into leaves, which drive only registers and gates, and branches
set leaves [dict create]
set branches {}
set leaf_masters [dict create]
foreach net [dict keys $tree] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        continue
    }
    set buffers 0
    set sinks 0
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT" || ![is_released [$iterm getInst]]} {
            continue
        }
        if {[is_clock_buffer [$iterm getInst]]} {
            incr buffers
        } else {
            incr sinks
        }
    }
    if {$buffers} {
        lappend branches $net
    } elseif {$sinks} {
        dict set leaves $net [list [center [$driver getInst]] $sinks]
        dict incr leaf_masters [[[$driver getInst] getMaster] getName]
    }
}
set leaf_master [lindex [lsort -integer -decreasing -stride 2 -index 1 [dict get $leaf_masters]] 0]
puts "clk_dsp tree: [dict size $tree] nets, [dict size $leaves] leaves, mostly on $leaf_master"

# Join each memory's test clock pins to the net of its functional clock
set test_clock_pins 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach port {A B} {
        set functional [$inst findITerm ${port}_CLK]
        set test [$inst findITerm ${port}_BIST_CLK]
        if {$functional eq "NULL" || $test eq "NULL" || [$test getNet] eq [$functional getNet]} {
            continue
        }
        set old [$test getNet]
        $test disconnect
        if {$old ne "NULL" && [llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
            odb::dbNet_destroy $old
        }
        $test connect [$functional getNet]
        incr test_clock_pins
    }
}
puts "joined $test_clock_pins memory test clock pins to their functional clock nets"

# Find the clock pins of the new registers and clock gates on the clk_dsp tree
set sinks {}
foreach inst [$block getInsts] {
    if {[is_released $inst] || [[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm getIoType] eq "INPUT" && [[$iterm getMTerm] getSigType] eq "CLOCK" && $net ne "NULL" && [dict exists $tree $net]} {
            lappend sinks $iterm
        }
    }
}
set sinks [lsort -command {apply {{a b} {string compare [pin_name $a] [pin_name $b]}}} $sinks]
puts "[llength $sinks] new clock pins on the clk_dsp tree"

# Measure the released registers with the new pins off the tree
proc register_range {corner} {
    set values {}
    foreach cell [get_cells -filter "is_memory==false && is_macro==false" [all_registers -clock clk_dsp -edge_triggered]] {
        if {[dict exists $::released [string map {[ \\[ ] \\]} [get_full_name $cell]]]} {
            lappend values [insertion [get_full_name $cell]/CLK $corner]
        }
    }
    list [tcl::mathfunc::min {*}$values] [mean $values] [tcl::mathfunc::max {*}$values]
}
foreach iterm $sinks {
    $iterm disconnect
}
estimate_parasitics -placement
set baseline [dict create]
foreach cell [get_cells -filter "is_memory==false && is_macro==false" [all_registers -clock clk_dsp -edge_triggered]] {
    set pin [string map {[ \\[ ] \\]} [get_full_name $cell]]/CLK
    foreach corner {slow fast} {
        dict set baseline $pin $corner [insertion $pin $corner]
    }
}
foreach corner {slow fast} {
    set estimated($corner) [register_range $corner]
    puts [format "%s corner: released registers' insertion %.3f to %.3f ns, mean %.3f, on placement estimates" $corner \
        [lindex $estimated($corner) 0] [lindex $estimated($corner) 2] [lindex $estimated($corner) 1]]
}

# Keep each new register inside the released range
proc in_range {pin} {
    foreach corner {slow fast} {
        lassign $::estimated($corner) least middle most
        set value [insertion $pin $corner]
        if {$value < $least || $value > $most} {
            return 0
        }
    }
    return 1
}

# Find the released registers' clock pins below a tree net, through clock gates
proc downstream {net} {
    if {[dict exists $::below $net]} {
        return [dict get $::below $net]
    }
    set pins {}
    set pending [list $net]
    while {[llength $pending]} {
        set pending [lassign $pending current]
        foreach iterm [$current getITerms] {
            set inst [$iterm getInst]
            if {[$iterm getIoType] ne "INPUT" || ![is_released $inst] || [[$inst getMaster] isBlock]} {
                continue
            }
            set output [$inst getFirstOutput]
            if {$output eq "NULL" || ([[$inst getMaster] isSequential] && [$inst findITerm GCLK] eq "NULL")} {
                lappend pins [pin_name $iterm]
            } elseif {[$output getNet] ne "NULL"} {
                lappend pending [$output getNet]
            }
        }
    }
    dict set ::below $net $pins
    return $pins
}
set below [dict create]

# Check that the released registers below a net keep their insertion
# Estimates read the load of a new wire low, so a released register may
# gain at most 5 ps, unless it stays 30 ps inside the released range.
proc keeps_range {net} {
    foreach pin [downstream $net] {
        if {![dict exists $::baseline $pin]} {
            continue
        }
        foreach corner {slow fast} {
            set value [insertion $pin $corner]
            if {$value > [dict get $::baseline $pin $corner] + 0.005 && $value > [lindex $::estimated($corner) 2] - 0.03} {
                return 0
            }
        }
    }
    return 1
}

# Keep new loads off the subtrees of the latest released registers
# A net may take a new load only where every released register below it
# arrives 20 ps or more ahead of the released latest, at both corners.
proc headroom {net} {
    if {[dict exists $::room_below $net]} {
        return [dict get $::room_below $net]
    }
    set room 1.0
    foreach pin [downstream $net] {
        if {[dict exists $::baseline $pin]} {
            foreach corner {slow fast} {
                set room [expr {min($room, [lindex $::estimated($corner) 2] - [dict get $::baseline $pin $corner])}]
            }
        }
    }
    dict set ::room_below $net $room
    return $room
}
set room_below [dict create]
set least_room 0.02

# Hang each pin on the nearest leaf with room
# A leaf takes at most eight sinks, the library's fanout limit, and reaches
# as far as the tree builder's clusters.
set reach [expr {60 * $dbu}]
set joined [dict create]
set unplaced {}
foreach iterm $sinks {
    set where [center [$iterm getInst]]
    set best ""
    set best_distance $reach
    dict for {net record} $leaves {
        lassign $record place count
        if {$count < 8 && [distance $where $place] <= $best_distance && [headroom $net] >= $least_room} {
            set best $net
            set best_distance [distance $where $place]
        }
    }
    if {$best eq ""} {
        lappend unplaced $iterm
        continue
    }
    $iterm connect $best
    dict set leaves $best [lreplace [dict get $leaves $best] 1 1 [expr {[lindex [dict get $leaves $best] 1] + 1}]]
    dict set joined $iterm $best
}

# Give the other pins new leaves under new taps
# Group the pins by place, eight at most and as far apart as a leaf reaches,
# and put a leaf buffer of the released leaves' master at the middle of each
# group. A wire from a released branch out to the leaves would slow every
# register below that branch, so the leaves hang on a tap buffer of the
# branches' master beside the branch's driver, eight leaves at most within
# 800 um of each other. A tap and a leaf take about 0.4 ns, so of the nearest
# branches with room that arrive 0.3 to 0.6 ns ahead of the released mean,
# and then of those nearest that lead, the tap takes the first that brings
# its registers near the mean at the slow corner and keeps them and the
# released registers below the branch in range, else the closest to the mean
# among those that keep the range.
proc split_group {pins limit span} {
    set xs [lmap pin $pins { lindex [center [$pin getInst]] 0 }]
    set ys [lmap pin $pins { lindex [center [$pin getInst]] 1 }]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $pins] == 1 || ([llength $pins] <= $limit && $width + $height <= $span)} {
        return [list $pins]
    }
    set axis [expr {$width >= $height ? 0 : 1}]
    set sorted [lsort -command [list apply {{axis a b} {
        expr {[lindex [center [$a getInst]] $axis] - [lindex [center [$b getInst]] $axis]}
    }} $axis] $pins]
    set half [expr {[llength $sorted] / 2}]
    concat [split_group [lrange $sorted 0 $half-1] $limit $span] [split_group [lrange $sorted $half end] $limit $span]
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
set branch_masters [dict create]
foreach net $branches {
    dict incr branch_masters [[[[$net getFirstOutput] getInst] getMaster] getName]
}
set tap_master [lindex [lsort -integer -decreasing -stride 2 -index 1 [dict get $branch_masters]] 0]
set target [lindex $estimated(slow) 1]
set branch_arrival [dict create]
foreach net $branches {
    set driver [$net getFirstOutput]
    with_output_to_variable text { report_arrival -scene slow -digits 3 [get_pins [pin_name $driver]] }
    if {![regexp {\(clk_dsp \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "no rise arrival of clk_dsp at [pin_name $driver]"
    }
    dict set branch_arrival $net [expr {($early + $late) / 2}]
}
set new_leaves 0
set new_taps 0
set below_leaf [dict create]
proc build_leaf {group} {
    global block db leaf_master new_leaves below_leaf
    set name "clk_dsp_eco_leaf_$new_leaves"
    incr new_leaves
    set buffer [odb::dbInst_create $block [$db findMaster $leaf_master] $name]
    set leaf [odb::dbNet_create $block "${name}_net"]
    $leaf setSigType CLOCK
    [$buffer getFirstOutput] connect $leaf
    foreach iterm $group {
        $iterm connect $leaf
    }
    $buffer setLocation {*}[middle $group]
    $buffer setPlacementStatus PLACED
    dict set below_leaf [$buffer findITerm A] $group
    return [$buffer findITerm A]
}
proc build_tap {inputs} {
    global block db dbu branches tap_master target new_taps below_leaf
    set pins [concat {*}[lmap input $inputs { dict get $below_leaf $input }]]
    set place [middle $inputs]
    set candidates {}
    set others {}
    foreach net $branches {
        if {[loads $net] >= 8} {
            continue
        }
        set arrival [dict get $::branch_arrival $net]
        set span [distance $place [center [[$net getFirstOutput] getInst]]]
        if {$arrival >= $target - 0.6 && $arrival <= $target - 0.3 && [headroom $net] >= $::least_room} {
            lappend candidates [list $span $net]
        } else {
            lappend others [list [expr {abs($arrival - $target + 0.4)}] $net]
        }
    }
    set candidates [lrange [concat [lsort -integer -index 0 $candidates] [lsort -real -index 0 $others]] 0 11]
    if {![llength $candidates]} {
        error "no branch of the clk_dsp tree has room for a new tap"
    }
    set name "clk_dsp_eco_tap_$new_taps"
    incr new_taps
    set buffer [odb::dbInst_create $block [$db findMaster $tap_master] $name]
    set tap [odb::dbNet_create $block "${name}_net"]
    $tap setSigType CLOCK
    [$buffer getFirstOutput] connect $tap
    foreach input $inputs {
        $input connect $tap
    }
    $buffer setPlacementStatus PLACED
    set best {}
    foreach candidate $candidates {
        lassign $candidate span net
        $buffer setLocation {*}[lrange [[[$net getFirstOutput] getInst] getLocation] 0 1]
        [$buffer findITerm A] disconnect
        [$buffer findITerm A] connect $net
        estimate_parasitics -placement
        set reached [mean [lmap iterm $pins { insertion [pin_name $iterm] slow }]]
        set kept 1
        foreach iterm $pins {
            if {![in_range [pin_name $iterm]]} {
                set kept 0
                break
            }
        }
        if {$kept && abs($reached - $target) <= 0.03} {
            set kept [keeps_range $net]
        }
        if {![llength $best] || $kept > [lindex $best 3] ||
            ($kept == [lindex $best 3] && abs($reached - $target) < abs([lindex $best 0] - $target))} {
            set best [list $reached $net $span $kept]
        }
        if {$kept && abs($reached - $target) <= 0.03} {
            break
        }
    }
    lassign $best reached net span kept
    $buffer setLocation {*}[lrange [[[$net getFirstOutput] getInst] getLocation] 0 1]
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $net
    puts [format "new tap %s for %d leaves and %d pins, beside the driver of %s %.1f um away, mean insertion %.3f ns at the slow corner%s" \
        $name [llength $inputs] [llength $pins] [$net getName] [expr {$span / double($dbu)}] $reached \
        [expr {$kept ? "" : ", outside the released range"}]]
}

# Take back joined pins that miss the range or push their leaf's released
# registers out of it, and give them new leaves, three rounds at most
# New taps load the branches and can move released leaves' pins.
for {set pass 0} {$pass < 3} {incr pass} {
    estimate_parasitics -placement
    dict for {iterm net} $joined {
        if {![in_range [pin_name $iterm]] || ![keeps_range $net]} {
            $iterm disconnect
            lappend unplaced $iterm
            dict set leaves $net [lreplace [dict get $leaves $net] 1 1 [expr {[lindex [dict get $leaves $net] 1] - 1}]]
            dict unset joined $iterm
        }
    }
    if {![llength $unplaced]} {
        break
    }
    set inputs {}
    foreach group [split_group [lsort -command {apply {{a b} {string compare [pin_name $a] [pin_name $b]}}} $unplaced] 8 $reach] {
        lappend inputs [build_leaf $group]
    }
    foreach group [split_group $inputs 8 [expr {800 * $dbu}]] {
        build_tap $group
    }
    set unplaced {}
}
foreach iterm $unplaced {
    error "clock pin [pin_name $iterm] is left without a leaf"
}
puts "joined [dict size $joined] clock pins to released leaves, $new_leaves new leaf buffers under $new_taps new taps"

# Legalize the new buffers
lock_released
detailed_placement
unlock_released
check_placement -verbose

# Report each new register's clock insertion at both corners
# The released range was measured on extracted wires, so on estimates each
# register is held to the released registers' range on the same estimates.
estimate_parasitics -placement
source $::env(ECO_RELEASED_RANGE)
set outside 0
foreach corner {slow fast} {
    set values {}
    lassign $estimated($corner) least middle most
    foreach iterm $sinks {
        if {[[[$iterm getInst] getMaster] isSequential]} {
            set value [insertion [pin_name $iterm] $corner]
            lappend values $value
            if {$value < $least || $value > $most} {
                puts [format "insertion %s %s %.3f ns outside %.3f to %.3f" $corner [pin_name $iterm] $value $least $most]
                incr outside
            }
        }
    }
    if {[llength $values]} {
        puts [format "%s corner: new registers' insertion %.3f to %.3f ns, released %.3f to %.3f ns on the same estimates (%.3f to %.3f extracted)" \
            $corner [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $least $most {*}$released_range($corner)]
    }
}
puts "$outside insertions outside the released range"
foreach corner {slow fast} {
    lassign [register_range $corner] least middle most
    puts [format "%s corner: released registers' insertion now %.3f to %.3f ns, mean %.3f, on placement estimates" $corner \
        $least $most $middle]
}
report_clock_latency -corner slow
report_clock_latency -corner fast

stage_summary $before
write_db $::env(STAGE_OUTPUT)
