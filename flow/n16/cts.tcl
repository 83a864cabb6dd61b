# Clock tree of the derivative

source flow/open.tcl

# Build both trees
# Leaves take at most eight sinks, the fanout limit of the library. The
# builder's own options come with the tool settings and must bound the skew,
# because the port budgets count from the mean arrival at the registers.
clock_tree_synthesis -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
    -root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
    {*}$::env(CTS_TOOL_OPTIONS)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Clock arrival at a pin, midway between early and late
proc rise_arrival {pin} {
    set pin [get_pins $pin]
    expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}
}

# Collect the nets of the clk_dsp tree with the arrival at their drivers
set tree_nets [list [$block findNet clk_dsp] 0.0]
set pending [list [$block findNet clk_dsp]]
while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$iterm getIoType] ne "INPUT" || ![string match sg13g2_buf_* [$master getName]]} {
            continue
        }
        set output [[$iterm getInst] findITerm X]
        set child [$output getNet]
        if {$child eq "NULL"} {
            continue
        }
        lappend tree_nets $child [rise_arrival [[$iterm getInst] getName]/X]
        lappend pending $child
    }
}

# Tap each memory ahead of the register leaves
# Each memory's clock pins move to a buffer of their own, fed from the tree
# net whose arrival gives the lead. The read path of about 5.3 ns gains that
# lead, and the memory inputs have several nanoseconds of setup to spare.
set lead $::env(MACRO_CLOCK_LEAD)
set trim_tolerance 0.03
set trim_cells {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1 sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}

# Lead of a memory clock pin over the register mean
# The mean is taken again each time, because a tap on a trunk net loads
# the trunk and so moves every register.
proc macro_lead {inst iterm} {
    estimate_parasitics -placement
    expr {[mean_clock_arrival clk_dsp] - [rise_arrival [$inst getName]/[[$iterm getMTerm] getName]]}
}

# Location of the driver of a net
proc driver_location {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} {
            return [lrange [$iterm getAvgXY] 1 2]
        }
    }
}
set ::clock_tree_built 1
set leaf_mean [mean_clock_arrival clk_dsp]
set tap_master [$db findMaster sg13g2_buf_8]
set taps {}
set halo [expr {round($::env(MACRO_HALO) * $dbu)}]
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

    # Place the tap across the halo from the pins
    set box [$inst getBBox]
    lassign [[lindex $pins 0] getAvgXY] found pin_x pin_y
    set center_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set tap_y [expr {$pin_y > $center_y ? [$box yMax] + $halo + 2 * $dbu : [$box yMin] - $halo - 8 * $dbu}]
    set name "clk_macro_tap_[string map {. _} [$inst getName]]"
    set tap [odb::dbInst_create $block $tap_master $name]
    $tap setLocation $pin_x $tap_y
    $tap setPlacementStatus PLACED
    set tap_net [odb::dbNet_create $block "clk_macro_[string map {. _} [$inst getName]]"]
    $tap_net setSigType CLOCK
    [$tap findITerm X] connect $tap_net
    foreach iterm $pins {
        $iterm disconnect
        $iterm connect $tap_net
    }

    # List the tree nets near the tap, earliest first
    set reach [expr {round($::env(MACRO_TAP_REACH) * $dbu)}]
    set ranked {}
    set distant {}
    dict for {net arrival} $tree_nets {
        if {[llength [$net getITerms]] >= 8 || [llength [$net getBTerms]]} {
            continue
        }
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] eq "OUTPUT"} {
                lassign [$iterm getAvgXY] found driver_x driver_y
            }
        }
        if {abs($driver_x - $pin_x) + abs($driver_y - $tap_y) <= $reach} {
            lappend ranked [list $arrival $net]
        } else {
            lappend distant [list $arrival $net]
        }
    }
    puts [format "memory %s: %d tree nets within reach, clock pins %s" [$inst getName] [llength $ranked] \
        [join [lmap iterm $pins {format "%s at %.1f %.1f" [[$iterm getMTerm] getName] {*}[lmap v [lrange [$iterm getAvgXY] 1 2] {expr {$v / double($dbu)}}]}] {, }]]

    # Tap the latest net that still gives the lead
    # Nets in reach come first. Where none of them is early enough, the
    # earliest nets of the whole tree are tried, because a longer tap wire
    # costs less than a missed lead.
    set best {}
    foreach pool [list $ranked $distant] {
        foreach candidate [lrange [lsort -real -index 0 $pool] 0 11] {
            set net [lindex $candidate 1]
            [$tap findITerm A] disconnect
            [$tap findITerm A] connect $net
            set reached [macro_lead $inst [lindex $pins 0]]
            puts [format "memory %s candidate %s: arrival %.3f ns, lead %.3f ns" [$inst getName] [$net getName] [lindex $candidate 0] $reached]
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
    set source [lindex $best 1]
    [$tap findITerm A] disconnect
    [$tap findITerm A] connect $source
    puts [format "memory %s tapped from %s, lead %.3f ns" [$inst getName] [$source getName] [lindex $best 0]]

    # Trim the lead with delay cells on the tap's own branch
    # Each step puts the slowest cell that keeps the lead in series ahead of
    # the tap, until the lead lies within the trim tolerance. The cells sit
    # by the tapped net's driver, so that the long wire to the memory hangs
    # on the branch and not on the trunk.
    lassign [driver_location $source] trim_x trim_y
    set reached [lindex $best 0]
    set step 0
    while {$reached - $lead > $trim_tolerance} {
        set kept {}
        foreach master_name $trim_cells {
            set trim_name "${name}_trim$step"
            set trim [odb::dbInst_create $block [$db findMaster $master_name] $trim_name]
            $trim setLocation $trim_x $trim_y
            $trim setPlacementStatus PLACED
            set trim_net [odb::dbNet_create $block "clk_macro_[string map {. _} [$inst getName]]_trim$step"]
            $trim_net setSigType CLOCK
            [$trim findITerm A] connect $source
            [$trim findITerm X] connect $trim_net
            [$tap findITerm A] disconnect
            [$tap findITerm A] connect $trim_net
            set trimmed [macro_lead $inst [lindex $pins 0]]
            puts [format "memory %s trim %d with %s: lead %.3f ns" [$inst getName] $step $master_name $trimmed]
            if {$trimmed >= $lead} {
                set kept [list $trimmed $trim $trim_net]
                break
            }
            [$tap findITerm A] disconnect
            [$tap findITerm A] connect $source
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
    set_dont_touch $name
    lappend taps $inst [lindex $pins 0]
    puts [format "memory %s: lead %.3f ns after %d trim cells" [$inst getName] $reached $step]
}

# Legalize the new cells
detailed_placement
check_placement -verbose

# Read the budgets again against the built tree
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]

# Report the trees and the memories' lead
estimate_parasitics -placement
set leaf_mean [mean_clock_arrival clk_dsp]
foreach {inst iterm} $taps {
    puts [format "memory %s clocked %.2f ns ahead of the register mean of %.2f ns" [$inst getName] \
        [expr {$leaf_mean - [rise_arrival [$inst getName]/[[$iterm getMTerm] getName]]}] $leaf_mean]
}
report_clock_latency
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns

write_db $::env(STAGE_OUTPUT)
