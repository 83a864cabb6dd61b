# Clock tree of level im2c_n16_lp

source flow/open.tcl

# Build at four threads, so that a trial of this stage on another placement
# gives the tree that the flow builds
set_thread_count 4

# Build both trees
# Leaves take up to eight sinks, the library's fanout limit, gathered over a
# wider span than release 2.0's 60 um so that they fill up. The builder's own
# options come with the tool settings. They bound the skew, and they let the
# leaves aim at a slower slew, so that fewer and smaller buffers drive them.
clock_tree_synthesis -sink_clustering_size 8 -sink_clustering_max_diameter $::env(CTS_LEAF_DIAMETER) \
    -root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
    {*}$::env(LP_CTS_TOOL_OPTIONS)
set_propagated_clock [all_clocks]

# Estimate the wires as the extraction will read them
# The tool settings' forecast follows routing far more closely than the
# plain estimate, which reads the tree's arrivals 130 to 250 ps late at this
# stage, by an amount that changes with the tree's make.
eval $::env(CTS_FORECAST_COMMANDS)
estimate_parasitics -placement

# Time the fast corner beside the slow one
# Gated branches are balanced at both corners, and the root delay must give
# release 2.0's mean register arrival after routing at both, so arrivals are
# read per corner from here on.
set slow_libraries [lmap library [get_libs *] {get_name $library}]
foreach lib $::env(FAST_LIB_FILES) {
    read_liberty $lib
}
set fast_libraries [lmap library [get_libs *] {expr {[get_name $library] in $slow_libraries ? [continue] : [get_name $library]}}]
define_scene slow -liberty $slow_libraries
define_scene fast -liberty $fast_libraries
set ::clock_tree_built 1
estimate_parasitics -placement

# Rising clock arrival at a pin in one corner, midway between early and late
proc rise_arrival {pin {corner slow}} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 6 [get_pins $pin]]
    if {![regexp {\(\S+ \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
        error "no rising clock arrival at [get_full_name [get_pins $pin]] in the $corner corner"
    }
    expr {($early + $late) / 2}
}

proc reconnect {iterm net} {
    $iterm disconnect
    $iterm connect $net
}

proc output_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} {
            return $iterm
        }
    }
    return NULL
}

proc cell_kind {master_name} {
    if {![info exists ::cell_kinds($master_name)]} {
        set lib_cell [lindex [get_lib_cells -quiet */$master_name] 0]
        set ::cell_kinds($master_name) sink
        if {$lib_cell eq ""} {
        } elseif {[get_property $lib_cell is_clock_gate]} {
            set ::cell_kinds($master_name) gate
        } elseif {[get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter]} {
            set ::cell_kinds($master_name) buffer
        }
    }
    return $::cell_kinds($master_name)
}

# Map every clock tree from its port
# Each tree net gets its domain, the clock gate that it lies behind or "-"
# for the free-running part, and each register clock pin the domain of its
# net. A gate's branch is the registers whose domain it is.
proc map_trees {} {
    set ::net_domain [dict create]
    set ::net_clock [dict create]
    set ::sink_domain [dict create]
    set ::gate_clock [dict create]
    set ::domain_nets [dict create]
    foreach clock [lmap clock [all_clocks] {get_name $clock}] {
        set port_net [$::block findNet $clock]
        if {$port_net eq "NULL"} {
            continue
        }
        set pending [list [list $port_net -]]
        while {[llength $pending]} {
            lassign [lindex $pending 0] net domain
            set pending [lrange $pending 1 end]
            dict set ::net_domain $net $domain
            dict set ::net_clock $net $clock
            dict lappend ::domain_nets $domain $net
            foreach iterm [$net getITerms] {
                if {[$iterm getIoType] ne "INPUT"} {
                    continue
                }
                set inst [$iterm getInst]
                set kind [cell_kind [[$inst getMaster] getName]]
                set output [output_iterm $inst]
                if {$kind eq "gate"} {
                    dict set ::gate_clock $inst $clock
                    if {$output ne "NULL" && [$output getNet] ne "NULL"} {
                        lappend pending [list [$output getNet] $inst]
                    }
                } elseif {$kind eq "buffer"} {
                    if {$output ne "NULL" && [$output getNet] ne "NULL"} {
                        lappend pending [list [$output getNet] $domain]
                    }
                } else {
                    dict set ::sink_domain [string map {\\ {}} [$inst getName]]/[[$iterm getMTerm] getName] $domain
                }
            }
        }
    }
}

# Lag of every gated branch at both corners
# The lag is the mean arrival of the branch's registers less that of the
# free-running registers of the same clock, both taken as the mean register
# arrival takes them. Returns {gate {clock registers slow fast}}.
proc branch_lags {} {
    estimate_parasitics -placement
    map_trees
    set ::branch_pins [dict create]
    set lags [dict create]
    foreach clock [lsort -unique [dict values $::gate_clock]] {
        set sums [dict create]
        set counts [dict create]
        dict for {corner pins} [::clock_arrival::sinks $clock] {
            dict for {pin time} $pins {
                set name [get_full_name $pin]
                if {![dict exists $::sink_domain $name]} {
                    error "register clock pin $name is not reached through the $clock tree"
                }
                set domain [dict get $::sink_domain $name]
                if {$corner eq "slow" && $domain ne "-"} {
                    dict lappend ::branch_pins $domain $name
                }
                dict incr counts $corner,$domain
                dict set sums $corner,$domain [expr {[dict exists $sums $corner,$domain] ? [dict get $sums $corner,$domain] + $time : $time}]
            }
        }
        foreach corner {slow fast} {
            if {![dict exists $counts $corner,-]} {
                error "$clock has clock gates but no free-running register at the $corner corner"
            }
            dict set ::free_mean $clock $corner [expr {[dict get $sums $corner,-] / [dict get $counts $corner,-]}]
        }
        dict for {gate gate_clock} $::gate_clock {
            if {$gate_clock ne $clock} {
                continue
            }
            if {![dict exists $counts slow,$gate]} {
                dict set lags $gate [list $clock 0 "" ""]
                continue
            }
            set lag {}
            foreach corner {slow fast} {
                lappend lag [expr {[dict get $sums $corner,$gate] / [dict get $counts $corner,$gate] -
                    [dict get $sums $corner,-] / [dict get $counts $corner,-]}]
            }
            dict set lags $gate [list $clock [dict get $counts slow,$gate] {*}$lag]
        }
    }
    return $lags
}

# Lag of one branch against the free-running means of the last full measure
proc branch_lag {gate} {
    estimate_parasitics -placement
    set clock [dict get $::gate_clock $gate]
    set pins [dict get $::branch_pins $gate]
    lmap corner {slow fast} {
        set sum 0.0
        foreach pin $pins {
            set sum [expr {$sum + [rise_arrival $pin $corner]}]
        }
        expr {$sum / [llength $pins] - [dict get $::free_mean $clock $corner]}
    }
}

# Buffers that a cell's output drives
proc driven_buffers {cells} {
    set found {}
    foreach cell $cells {
        set output [output_iterm $cell]
        if {$output eq "NULL" || [$output getNet] eq "NULL"} {
            continue
        }
        foreach iterm [[$output getNet] getITerms] {
            set inst [$iterm getInst]
            if {[$iterm getIoType] eq "INPUT" && [cell_kind [[$inst getMaster] getName]] eq "buffer"} {
                lappend found $inst
            }
        }
    }
    return $found
}

proc resize_levels {levels sizes} {
    foreach cells $levels size $sizes {
        foreach cell $cells {
            set master_name [expr {$size eq "-" ? [dict get $::branch_sizes $cell] : $size}]
            $cell swapMaster [$::db findMaster $master_name]
        }
    }
}

# Balance each gated branch by its measured lag
# The buffers in the first three levels below each gate are sized, a size
# per level, to the mix that brings the branch's mean arrival closest to the
# free-running mean at both corners. A smaller first level loads the gate
# less and a larger one drives the branch harder, so either way can win, and
# every mix is built and measured. Sizes below a gate move no other
# register. A branch that is still late is clocked from one buffer further
# up and sized again. The gate's own library delay plays no part, because
# the builder already balanced most of it.
# Clocking late gates from trunk nets up to 200 um away, with delay cells to
# trim them, was tried first. The gates' wires loaded the trunks and made
# every register of the clock later, and the smallest delay cell (124 ps at
# the slow corner) is far coarser than the bound.
set branch_aim $::env(CTS_BRANCH_AIM)
set branch_level_sizes {- sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set branch_depth 3
set fanout_limit 8
set branch_notes [dict create]
set resized_cells {}

# Levels of buffers below a gate, and their present sizes
proc branch_levels {gate} {
    set levels {}
    set cells [list $gate]
    for {set depth 1} {$depth <= $::branch_depth} {incr depth} {
        set cells [driven_buffers $cells]
        if {![llength $cells]} {
            break
        }
        lappend levels $cells
    }
    set ::branch_sizes [dict create]
    foreach cell [concat {*}$levels] {
        dict set ::branch_sizes $cell [[$cell getMaster] getName]
    }
    return $levels
}

# Build and measure every mix of level sizes, and keep the best
# Returns {error sizes slow fast}, the present sizes first.
proc size_branch {gate levels slow_lag fast_lag} {
    set mixes [list {}]
    foreach cells $levels {
        set mixes [concat {*}[lmap mix $mixes {lmap size $::branch_level_sizes {concat $mix [list $size]}}]]
    }
    set best [list [expr {max(abs($slow_lag), abs($fast_lag))}] [lrepeat [llength $levels] -] $slow_lag $fast_lag]
    foreach sizes $mixes {
        if {[lsort -unique $sizes] eq "-"} {
            continue
        }
        resize_levels $levels $sizes
        lassign [branch_lag $gate] slow fast
        set error [expr {max(abs($slow), abs($fast))}]
        if {$error < [lindex $best 0] - 0.0005} {
            set best [list $error $sizes $slow $fast]
        }
    }
    resize_levels $levels [lindex $best 1]
    return $best
}

# Net one buffer further up the tree than a gate's own, if it may take one
# more load. Returns the net and its driving buffer, or nothing.
proc upper_net {gate} {
    set net [[$gate findITerm CLK] getNet]
    set driver [lindex [lmap iterm [$net getITerms] {expr {[$iterm getIoType] eq "OUTPUT" ? [$iterm getInst] : [continue]}}] 0]
    if {$driver eq "" || [cell_kind [[$driver getMaster] getName]] ne "buffer" || [$driver isDoNotTouch]} {
        return {}
    }
    set upper [[$driver findITerm A] getNet]
    if {$upper eq "NULL" || [llength [$upper getBTerms]] ||
        [llength [lmap iterm [$upper getITerms] {expr {[$iterm getIoType] eq "INPUT" ? $iterm : [continue]}}]] >= $::fanout_limit ||
        ![drives_leaves $upper]} {
        return {}
    }
    return [list $upper $net]
}

# Whether every buffer on a net drives no further buffer
# A gate may only move onto a net just above the leaves. Its wire and pin on
# a trunk higher up load every register below that trunk, free-running ones
# included, which the root fit has then to make up.
proc drives_leaves {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT" || [cell_kind [[[$iterm getInst] getMaster] getName]] ne "buffer"} {
            continue
        }
        if {[llength [driven_buffers [list [$iterm getInst]]]]} {
            return 0
        }
    }
    return 1
}

proc balance_branches {lags pass {move_gates 1}} {
    foreach name {branch_aim branch_notes resized_cells} {
        upvar #0 $name $name
    }
    dict for {gate lag} $lags {
        lassign $lag clock registers slow_lag fast_lag
        if {!$registers || (abs($slow_lag) <= $branch_aim && abs($fast_lag) <= $branch_aim)} {
            continue
        }
        set levels [branch_levels $gate]
        set own_sizes [lmap cells $levels {join [lsort -unique [lmap cell $cells {dict get $::branch_sizes $cell}]] /}]
        if {![llength $levels]} {
            dict set branch_notes $gate "the gate drives no buffer that could be sized"
            continue
        }
        lassign [size_branch $gate $levels $slow_lag $fast_lag] error sizes slow fast
        set source ""

        # Clock a branch that sizing leaves late from one buffer further up
        # The gate's own net is driven by a buffer near the gate, so the
        # wire to that buffer's input is short and loads the upper net
        # little. The branch is then sized again, now to add delay.
        if {$move_gates && $error > $branch_aim && $slow > 0 && [llength [set upper [upper_net $gate]]]} {
            lassign $upper upper_net own_net
            set kept_sizes $sizes
            resize_levels $levels [lrepeat [llength $levels] -]
            reconnect [$gate findITerm CLK] $upper_net
            lassign [branch_lag $gate] moved_slow moved_fast
            set moved [size_branch $gate $levels $moved_slow $moved_fast]
            if {[lindex $moved 0] < $error} {
                lassign $moved error sizes slow fast
                set source " from [$upper_net getName]"
            } else {
                resize_levels $levels [lrepeat [llength $levels] -]
                reconnect [$gate findITerm CLK] $own_net
                resize_levels $levels $kept_sizes
                branch_lag $gate
            }
        }
        foreach cells $levels size $sizes {
            if {$size ne "-"} {
                lappend resized_cells {*}$cells
            }
        }
        dict set branch_notes $gate [format "the closest mix of sizes in the first %d levels below the gate left it %.1f ps off%s" \
            [llength $levels] [expr {1000 * $error}] [expr {$source eq "" ? ", and no buffer further up could take it" : $source}]]
        puts [format "branch %s, %s: %+.1f/%+.1f ps, clocked%s, level sizes {%s} of {%s}, %+.1f/%+.1f ps" \
            [string map {\\ {}} [$gate getName]] $pass [expr {1000 * $slow_lag}] [expr {1000 * $fast_lag}] \
            [expr {$source eq "" ? " as built" : $source}] [join $sizes] [join $own_sizes] [expr {1000 * $slow}] [expr {1000 * $fast}]]
    }
}

set lags_built [branch_lags]
puts [format "%d clock gates on the trees" [dict size $lags_built]]
balance_branches $lags_built "as built"

# Collect the clk_dsp tree nets and the arrival at their drivers
set port_net [$block findNet clk_dsp]
set tree_nets [dict create $port_net 0.0]
set pending [list $port_net]
while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm getIoType] ne "INPUT" || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
            continue
        }
        set child [[$inst findITerm X] getNet]
        if {$child ne "NULL"} {
            dict set tree_nets $child [rise_arrival [$inst getName]/X]
            lappend pending $child
        }
    }
}

# Tap each memory ahead of the register leaves
# Each memory's clock pins get a buffer of their own, fed from the tree net
# that gives the lead. The read path of about 5.3 ns gains the lead, and the
# memory inputs have several nanoseconds of setup to spare.
set lead $::env(MACRO_CLOCK_LEAD)
set trim_tolerance 0.03
set trim_cells {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1 sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}

# Lead of a memory clock pin over the register mean at the slow corner
# The mean is measured again for every candidate, because the tap's feed
# loads its tree net and so moves the registers below it a little.
proc memory_lead {inst iterm} {
    estimate_parasitics -placement
    expr {[mean_clock_arrival clk_dsp slow] - [rise_arrival [$inst getName]/[[$iterm getMTerm] getName]]}
}

proc driver_location {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} {
            return [lrange [$iterm getAvgXY] 1 2]
        }
    }
}

set tap_master [$db findMaster sg13g2_buf_8]
set feed_master [$db findMaster sg13g2_buf_16]
set halo [expr {round($::env(MACRO_HALO) * $dbu)}]
set reach [expr {round($::env(MACRO_TAP_REACH) * $dbu)}]
set taps {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set pins {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [dict exists $tree_nets $net] && [[$iterm getMTerm] getSigType] eq "CLOCK"} {
            lappend pins $iterm
        }
    }
    if {![llength $pins]} {
        continue
    }

    # Place the tap beyond the halo, on the side of the pins
    set box [$inst getBBox]
    lassign [[lindex $pins 0] getAvgXY] found pin_x pin_y
    set center_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set tap_y [expr {$pin_y > $center_y ? [$box yMax] + $halo + 2 * $dbu : [$box yMin] - $halo - 8 * $dbu}]
    set memory_name [string map {. _} [$inst getName]]
    set tap_name "clk_macro_tap_$memory_name"
    set tap [odb::dbInst_create $block $tap_master $tap_name]
    $tap setLocation $pin_x $tap_y
    $tap setPlacementStatus PLACED
    set tap_net [odb::dbNet_create $block "clk_macro_$memory_name"]
    $tap_net setSigType CLOCK
    [$tap findITerm X] connect $tap_net
    foreach iterm $pins {
        reconnect $iterm $tap_net
    }

    # Feed the tap from a buffer by the tapped net's driver
    # The long wire to the memory then hangs on the tap's own branch. On the
    # tree net it would load a trunk and move every register below it, by
    # about 90 ps at the slow corner with release 2.0's taps.
    set feed_name "clk_macro_feed_$memory_name"
    set feed [odb::dbInst_create $block $feed_master $feed_name]
    $feed setPlacementStatus PLACED
    set feed_net [odb::dbNet_create $block "clk_macro_${memory_name}_feed"]
    $feed_net setSigType CLOCK
    [$feed findITerm X] connect $feed_net
    [$tap findITerm A] connect $feed_net

    # Rank the tree nets by arrival, those within reach of the tap first
    set near {}
    set far {}
    dict for {net arrival} $tree_nets {
        if {[llength [$net getITerms]] >= 8 || [llength [$net getBTerms]]} {
            continue
        }
        lassign [driver_location $net] driver_x driver_y
        if {abs($driver_x - $pin_x) + abs($driver_y - $tap_y) <= $reach} {
            lappend near [list $arrival $net]
        } else {
            lappend far [list $arrival $net]
        }
    }
    puts [format "memory %s: %d tree nets within reach, clock pins %s" [$inst getName] [llength $near] \
        [join [lmap iterm $pins {[$iterm getMTerm] getName}] {, }]]

    # Tap the latest net that still gives the lead
    # Where no net in reach is early enough, the earliest nets of the whole
    # tree are tried, because a longer tap wire costs less than a missed lead.
    set best {}
    foreach pool [list $near $far] {
        foreach candidate [lrange [lsort -real -index 0 $pool] 0 11] {
            set net [lindex $candidate 1]
            $feed setLocation {*}[driver_location $net]
            reconnect [$feed findITerm A] $net
            set reached [memory_lead $inst [lindex $pins 0]]
            puts [format "memory %s candidate %s: arrival %.3f ns, lead %.3f ns" [$inst getName] [$net getName] \
                [lindex $candidate 0] $reached]
            if {$reached >= $lead && (![llength $best] || $reached < [lindex $best 0])} {
                set best [list $reached $net]
            }
        }
        if {[llength $best]} {
            break
        }
    }
    if {![llength $best]} {
        error "no net of the clk_dsp tree gives [$inst getName] a lead of $lead ns"
    }
    lassign $best reached source
    lassign [driver_location $source] trim_x trim_y
    $feed setLocation $trim_x $trim_y
    reconnect [$feed findITerm A] $source
    puts [format "memory %s tapped from %s, lead %.3f ns" [$inst getName] [$source getName] $reached]

    # Trim the lead with delay cells ahead of the feed
    # Each step puts the slowest cell that keeps the lead in series, until the
    # lead lies within the trim tolerance.
    set step 0
    while {$reached - $lead > $trim_tolerance} {
        set kept {}
        foreach master_name $trim_cells {
            set trim_name "${tap_name}_trim$step"
            set trim [odb::dbInst_create $block [$db findMaster $master_name] $trim_name]
            $trim setLocation $trim_x $trim_y
            $trim setPlacementStatus PLACED
            set trim_net [odb::dbNet_create $block "clk_macro_${memory_name}_trim$step"]
            $trim_net setSigType CLOCK
            [$trim findITerm A] connect $source
            [$trim findITerm X] connect $trim_net
            reconnect [$feed findITerm A] $trim_net
            set trimmed [memory_lead $inst [lindex $pins 0]]
            puts [format "memory %s trim %d with %s: lead %.3f ns" [$inst getName] $step $master_name $trimmed]
            if {$trimmed >= $lead} {
                set kept [list $trimmed $trim $trim_net]
                break
            }
            reconnect [$feed findITerm A] $source
            odb::dbInst_destroy $trim
            odb::dbNet_destroy $trim_net
        }
        if {![llength $kept]} {
            break
        }
        lassign $kept reached trim source
        set_dont_touch $trim_name
        incr step
    }
    set_dont_touch $feed_name
    set_dont_touch $tap_name
    lappend taps $inst [lindex $pins 0]
    puts [format "memory %s: lead %.3f ns after %d trim cells" [$inst getName] $reached $step]
}

# Legalize the taps
detailed_placement
check_placement -verbose

# Report the memories' lead at the slow corner
estimate_parasitics -placement
set register_mean [mean_clock_arrival clk_dsp slow]
foreach {inst iterm} $taps {
    puts [format "memory %s clocked %.3f ns ahead of the register mean of %.3f ns" [$inst getName] \
        [expr {$register_mean - [rise_arrival [$inst getName]/[[$iterm getMTerm] getName]]}] $register_mean]
}

# Mean register arrival of a clock at both corners
proc clock_means {clock} {
    estimate_parasitics -placement
    list [mean_clock_arrival $clock slow] [mean_clock_arrival $clock fast]
}

# Cell pins on a clock port's net, the head of the tree
proc port_loads {clock} {
    lmap iterm [[$::block findNet $clock] getITerms] {expr {[$iterm getIoType] eq "INPUT" ? $iterm : [continue]}}
}

# Put a cell between a clock port and the head of its tree
proc insert_head {clock master_name cell_name} {
    set port_net [$::block findNet $clock]
    set loads [port_loads $clock]
    lassign [[lindex $loads 0] getAvgXY] found head_x head_y
    set cell [odb::dbInst_create $::block [$::db findMaster $master_name] $cell_name]
    $cell setLocation $head_x $head_y
    $cell setPlacementStatus PLACED
    set cell_net [odb::dbNet_create $::block "${cell_name}_net"]
    $cell_net setSigType CLOCK
    foreach iterm $loads {
        reconnect $iterm $cell_net
    }
    [$cell findITerm X] connect $cell_net
    [$cell findITerm A] connect $port_net
    return $cell
}

proc remove_head {clock cell} {
    set port_net [$::block findNet $clock]
    set cell_net [[$cell findITerm X] getNet]
    foreach iterm [$cell_net getITerms] {
        if {[$iterm getIoType] eq "INPUT"} {
            reconnect $iterm $port_net
        }
    }
    odb::dbInst_destroy $cell
    odb::dbNet_destroy $cell_net
}

# Register clock pins below a tree cell, through buffers and gates
proc sinks_below {cell} {
    set found {}
    set pending [list [[output_iterm $cell] getNet]]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} {
                continue
            }
            set inst [$iterm getInst]
            set output [output_iterm $inst]
            if {[cell_kind [[$inst getMaster] getName]] in {buffer gate}} {
                if {$output ne "NULL" && [$output getNet] ne "NULL"} {
                    lappend pending [$output getNet]
                }
            } else {
                lappend found [string map {\\ {}} [$inst getName]]/[[$iterm getMTerm] getName]
            }
        }
    }
    return $found
}

# Whether a tree cell's registers arrive before the clock's mean at both corners
proc early_cell {cell arrivals clock_mean} {
    set names [sinks_below $cell]
    foreach corner {slow fast} {
        set sum 0.0
        set count 0
        foreach name $names {
            if {[dict exists $arrivals $corner $name]} {
                set sum [expr {$sum + [dict get $arrivals $corner $name]}]
                incr count
            }
        }
        if {!$count || $sum / $count >= [dict get $clock_mean $corner]} {
            return 0
        }
    }
    return 1
}

# Set a root delay: a chain of cells ahead of the tree, and a size for each
# group of cells in the tree's first levels, or their own where none is
# given. Returns the chain's cells.
proc apply_root_delay {clock chain sizes} {
    foreach cells $::tree_groups($clock) size $sizes {
        foreach cell $cells {
            $cell swapMaster [$::db findMaster [dict get $::tree_sizes($clock) $cell]]
        }
    }

    # Sized groups go last, so that a cell sized alone overrides its level
    foreach cells $::tree_groups($clock) size $sizes {
        if {$size ne "-"} {
            foreach cell $cells {
                $cell swapMaster [$::db findMaster $size]
            }
        }
    }
    set inserted {}
    foreach master_name $chain {
        lappend inserted [insert_head $clock $master_name "clk_root_delay_${clock}_[llength $inserted]"]
    }
    return $inserted
}

proc undo_root_delay {clock inserted} {
    foreach cell [lreverse $inserted] {
        remove_head $clock $cell
    }
    apply_root_delay $clock {} [lrepeat [llength $::tree_groups($clock)] -]
}

# Delay each clock at its root to its targets
# The targets are the forecast means that routing turns into release 2.0's
# routed means. The delay comes from cells put ahead of the tree and from
# other sizes for its first three levels (a size per cell where a level has
# up to three cells, one for the whole level otherwise). A cell adds about
# 2.4 times as much at the slow corner as at the fast one, while a heavily
# loaded level made smaller adds about 3 times as much, so the mix sets the
# corners apart. Each single change is measured, every mix of up to three
# cells and the sizes is foretold as the sum of its parts, and the best
# foretold mixes are built and measured.
set tolerance $::env(CTS_ARRIVAL_TOLERANCE)
set delay_cells {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1 sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4}
set level_sizes {sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2 sg13g2_buf_1}
set tried_mixes 10
foreach {clock slow_target fast_target} $::env(CTS_ARRIVAL_TARGETS) {

    # Take out single buffers below the root while the tree is late
    # The fit below can only add delay. Where the builder's tree is already
    # later than its targets, a buffer that alone drives the next level only
    # delays the whole tree, so its loads move up to the root's net and the
    # fit adds back what the targets need. A memory tap's feed on the root's
    # net stays there, and those below the buffer keep their leads over the
    # registers, which move with them.
    lassign [clock_means $clock] slow_base fast_base
    while {$slow_base - $slow_target > $tolerance || $fast_base - $fast_target > $tolerance} {
        set root [[lindex [port_loads $clock] 0] getInst]
        set root_net [[$root findITerm X] getNet]
        set root_loads [lmap iterm [$root_net getITerms] {expr {[$iterm getIoType] eq "INPUT" && ![[$iterm getInst] isDoNotTouch] ? $iterm : [continue]}}]
        if {[llength $root_loads] != 1} {
            break
        }
        set single [[lindex $root_loads 0] getInst]
        if {![string match sg13g2_buf_* [[$single getMaster] getName]]} {
            break
        }
        set single_net [[$single findITerm X] getNet]
        foreach iterm [$single_net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} {
                continue
            }
            # Lift a memory tap's dont-touch for the move alone
            set load [$iterm getInst]
            set kept [$load isDoNotTouch]
            $load setDoNotTouch 0
            reconnect $iterm $root_net
            $load setDoNotTouch $kept
        }
        set single_name [$single getName]
        odb::dbInst_destroy $single
        odb::dbNet_destroy $single_net
        lassign [clock_means $clock] slow_base fast_base
        puts [format "%s: took out %s below the root, mean arrival %.1f ps early at the slow corner and %.1f ps at the fast corner" \
            $clock $single_name [expr {1000 * ($slow_target - $slow_base)}] [expr {1000 * ($fast_target - $fast_base)}]]
    }

    # Group the cells of the tree's first three levels
    set loads [port_loads $clock]
    if {[llength $loads] != 1} {
        error "$clock: the port drives [llength $loads] cells, not the head of one tree"
    }
    set level [list [[lindex $loads 0] getInst]]
    set tree_groups($clock) {}
    set tree_sizes($clock) [dict create]
    set level_counts {}
    foreach depth {1 2 3} {
        set level [lmap cell $level {expr {[[$cell getMaster] getName] in $level_sizes && ![$cell isDoNotTouch] ? $cell : [continue]}}]
        if {![llength $level]} {
            break
        }
        lappend level_counts [llength $level]
        if {[llength $level] <= 3} {
            lappend tree_groups($clock) {*}[lmap cell $level {list $cell}]
        } else {
            lappend tree_groups($clock) $level
        }
        foreach cell $level {
            dict set tree_sizes($clock) $cell [[$cell getMaster] getName]
        }
        set below {}
        foreach cell $level {
            foreach iterm [[[$cell findITerm X] getNet] getITerms] {
                if {[$iterm getIoType] eq "INPUT"} {
                    lappend below [$iterm getInst]
                }
            }
        }
        set level $below
    }
    set regular_count [llength $tree_groups($clock)]

    # Let an early cell of a wide level be made smaller on its own
    # A whole level moves every register alike, in coarse steps. A cell whose
    # registers arrive before the clock's mean at both corners may also be
    # made one or two sizes smaller alone, which delays an early part of the
    # tree and pushes no late part further out. At most one such cell changes
    # in a mix.
    estimate_parasitics -placement
    set arrivals [dict create]
    dict for {corner pins} [::clock_arrival::sinks $clock] {
        dict for {pin time} $pins {
            dict set arrivals $corner [get_full_name $pin] $time
        }
    }
    set clock_mean [dict create]
    foreach corner {slow fast} {
        set times [dict values [dict get $arrivals $corner]]
        dict set clock_mean $corner [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    }
    set early_options {}
    set early_groups {}
    foreach cells [lrange $tree_groups($clock) 0 end] group [lsearch -all $tree_groups($clock) *] {
        if {[llength $cells] <= 2} {
            continue
        }
        foreach cell $cells {
            if {![early_cell $cell $arrivals $clock_mean]} {
                continue
            }
            set own_index [lsearch $level_sizes [[$cell getMaster] getName]]
            set smaller [lrange $level_sizes [expr {$own_index + 1}] [expr {$own_index + 2}]]
            if {[llength $smaller]} {
                lappend tree_groups($clock) [list $cell]
                lappend early_options $smaller
                lappend early_groups $group
            }
        }
    }
    set own_sizes [lrepeat [llength $tree_groups($clock)] -]

    # Sizes that change each group, its own aside
    set level_options {}
    foreach cells [lrange $tree_groups($clock) 0 [expr {$regular_count - 1}]] {
        set own [lsort -unique [lmap cell $cells {[$cell getMaster] getName}]]
        lappend level_options [lmap size $level_sizes {expr {$own eq [list $size] ? [continue] : $size}}]
    }
    lappend level_options {*}$early_options
    if {[llength $early_options]} {
        puts [format "%s: %d early cells of wide levels may be made smaller alone: %s" $clock [llength $early_options] \
            [join [lmap cells [lrange $tree_groups($clock) $regular_count end] {[lindex $cells 0] getName}] {, }]]
    }
    lassign [clock_means $clock] slow_base fast_base
    puts [format "%s: mean arrival %.1f ps early at the slow corner and %.1f ps at the fast corner, %s cells in the first levels" \
        $clock [expr {1000 * ($slow_target - $slow_base)}] [expr {1000 * ($fast_target - $fast_base)}] [join $level_counts /]]

    # Measure each single change
    set effects [dict create]
    foreach master_name $delay_cells {
        set inserted [apply_root_delay $clock [list $master_name] $own_sizes]
        lassign [clock_means $clock] slow fast
        undo_root_delay $clock $inserted
        dict set effects cell:$master_name [list [expr {$slow - $slow_base}] [expr {$fast - $fast_base}]]
    }
    foreach depth [lsearch -all $own_sizes -] {
        foreach size [lindex $level_options $depth] {
            set inserted [apply_root_delay $clock {} [lreplace $own_sizes $depth $depth $size]]
            lassign [clock_means $clock] slow fast
            undo_root_delay $clock $inserted
            dict set effects group$depth:$size [list [expr {$slow - $slow_base}] [expr {$fast - $fast_base}]]
        }
    }
    dict for {change effect} $effects {
        puts [format "%s: %s adds %.1f ps at the slow corner and %.1f ps at the fast corner" $clock $change \
            [expr {1000 * [lindex $effect 0]}] [expr {1000 * [lindex $effect 1]}]]
    }

    # Foretell every mix and rank it by its worse corner
    set chains [list {}]
    set grown [list {}]
    foreach length {1 2 3} {
        set longer {}
        foreach chain $grown {
            foreach master_name [lrange $delay_cells [expr {[llength $chain] ? [lsearch $delay_cells [lindex $chain end]] : 0}] end] {
                lappend longer [concat $chain $master_name]
            }
        }
        lappend chains {*}$longer
        set grown $longer
    }
    set regular_sets [list {}]
    foreach depth [lrange [lsearch -all $own_sizes -] 0 [expr {$regular_count - 1}]] {
        set regular_sets [concat {*}[lmap sizes $regular_sets {lmap size [concat - [lindex $level_options $depth]] {concat $sizes [list $size]}}]]
    }
    set early_count [expr {[llength $own_sizes] - $regular_count}]
    # An early cell is sized alone only where its level keeps its own size.
    # Its effect was measured from its own size, and a sized level would
    # count a change that the cell's own size then overrides.
    set size_sets {}
    foreach sizes $regular_sets {
        lappend size_sets [concat $sizes [lrepeat $early_count -]]
        for {set early 0} {$early < $early_count} {incr early} {
            if {[lindex $sizes [lindex $early_groups $early]] ne "-"} {
                continue
            }
            foreach size [lindex $level_options [expr {$regular_count + $early}]] {
                lappend size_sets [concat $sizes [lreplace [lrepeat $early_count -] $early $early $size]]
            }
        }
    }
    set mixes {}
    foreach chain $chains {
        foreach sizes $size_sets {
            set slow $slow_base
            set fast $fast_base
            set changes [lmap master_name $chain {string cat cell: $master_name}]
            foreach size $sizes depth [lsearch -all $own_sizes -] {
                if {$size ne "-"} {
                    lappend changes group$depth:$size
                }
            }
            foreach change $changes {
                lassign [dict get $effects $change] slow_added fast_added
                set slow [expr {$slow + $slow_added}]
                set fast [expr {$fast + $fast_added}]
            }
            lappend mixes [list [expr {max(abs($slow_target - $slow), abs($fast_target - $fast))}] $chain $sizes]
        }
    }

    # Build the best foretold mixes and keep the best measured one
    set best [list [expr {max(abs($slow_target - $slow_base), abs($fast_target - $fast_base))}] {} $own_sizes \
        [expr {$slow_target - $slow_base}] [expr {$fast_target - $fast_base}]]
    foreach mix [lrange [lsort -real -index 0 $mixes] 0 [expr {$tried_mixes - 1}]] {
        lassign $mix foretold chain sizes
        set inserted [apply_root_delay $clock $chain $sizes]
        lassign [clock_means $clock] slow fast
        undo_root_delay $clock $inserted
        set error [expr {max(abs($slow_target - $slow), abs($fast_target - $fast))}]
        puts [format "%s: cells {%s}, group sizes {%s}: foretold %.1f ps off, measured %.1f ps early at slow and %.1f ps at fast" \
            $clock [join $chain] [join $sizes] [expr {1000 * $foretold}] [expr {1000 * ($slow_target - $slow)}] \
            [expr {1000 * ($fast_target - $fast)}]]
        if {$error < [lindex $best 0]} {
            set best [list $error $chain $sizes [expr {$slow_target - $slow}] [expr {$fast_target - $fast}]]
        }
    }

    # Build the kept mix and hold it through repair, which would size it away
    lassign $best error chain sizes slow_error fast_error
    set inserted [apply_root_delay $clock $chain $sizes]
    foreach cell [concat $inserted {*}$tree_groups($clock)] {
        set_dont_touch [$cell getName]
    }
    puts [format "%s: root delay of %d cells {%s}, group sizes {%s}, mean arrival %.1f ps early at the slow corner and %.1f ps at the fast corner" \
        $clock [llength $inserted] [join $chain] [join $sizes] [expr {1000 * $slow_error}] [expr {1000 * $fast_error}]]
    if {$error > $tolerance} {
        puts [format "%s: the root delay misses its targets by %.1f ps, over the tolerance of %.1f ps" $clock \
            [expr {1000 * $error}] [expr {1000 * $tolerance}]]
    }
}

# Legalize the root delay cells
detailed_placement
check_placement -verbose

# Balance again after the memory taps and the root delay
# The taps' feeds load the trunks that they hang on, and the root delay
# sizes the first levels, so some branches move against their neighbours.
# This pass only sizes. A gate clocked one buffer higher loads that trunk and
# moves every register below it after the root fit has measured them.
balance_branches [branch_lags] "after the taps and the root delay" 0

# Hold the sized branches through repair, which would size them again
foreach cell [lsort -unique $resized_cells] {
    set_dont_touch [$cell getName]
}

# Report every gated branch as built and as balanced
# Each lag is the branch's mean register arrival less the free-running mean
# of its clock, with the forecast wires.
set branch_limit $::env(CTS_BRANCH_LIMIT)
set lags_balanced [branch_lags]
puts "gated branches, lag behind the free-running registers in ps:"
puts [format "  %-72s %-8s %9s %10s %10s %10s %10s" gate clock registers "slow built" "fast built" "slow now" "fast now"]
set within 0
set verdicts {}
foreach gate [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [dict keys $lags_balanced]] {
    lassign [dict get $lags_balanced $gate] clock registers slow_lag fast_lag
    set name [string map {\\ {}} [$gate getName]]
    if {!$registers} {
        puts [format "  %-72s %-8s %9d %10s %10s %10s %10s" $name $clock 0 - - - -]
        lappend verdicts "branch $name: no register behind the gate, nothing to balance"
        continue
    }
    lassign [lrange [dict get $lags_built $gate] 2 3] slow_built fast_built
    puts [format "  %-72s %-8s %9d %+10.1f %+10.1f %+10.1f %+10.1f" $name $clock $registers [expr {1000 * $slow_built}] \
        [expr {1000 * $fast_built}] [expr {1000 * $slow_lag}] [expr {1000 * $fast_lag}]]
    if {abs($slow_lag) <= $branch_limit && abs($fast_lag) <= $branch_limit} {
        lappend verdicts [format "branch %s: within %.0f ps at both corners" $name [expr {1000 * $branch_limit}]]
        incr within
        continue
    }
    set cause [expr {[dict exists $branch_notes $gate] ? [dict get $branch_notes $gate] :
        "it lay within the aim as built and moved later"}]
    lappend verdicts [format "branch %s: OFF by %+.1f ps at the slow corner and %+.1f ps at the fast corner, %s" $name \
        [expr {1000 * $slow_lag}] [expr {1000 * $fast_lag}] $cause]
}
puts [join $verdicts \n]
puts [format "gated branches: %d of %d within %.0f ps at both corners" $within [dict size $lags_balanced] [expr {1000 * $branch_limit}]]

# Read the budgets again against the built tree
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]

# Report the trees at both corners, with the forecast wires
estimate_parasitics -placement
foreach clock {clk_dsp clk_ring} {
    foreach corner {slow fast} {
        puts [format "%s mean register arrival at the %s corner: %.3f ns" $clock $corner [mean_clock_arrival $clock $corner]]
    }
}
report_clock_latency
report_worst_slack -max
report_worst_slack -min
report_tns

write_db $::env(STAGE_OUTPUT)
