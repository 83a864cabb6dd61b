# Register copies on the routed layout

source flow/n16_eco/open.tcl
set report_base [file rootname $::env(STAGE_OUTPUT)]
set fanout_limit $::env(FANOUT_LIMIT)

# The library's fanout limit of 8 binds the clock leaves too
set leaf_limit 8
set far_data 200.0

# Classify masters by their Liberty view
proc cell_kind {master_name} {
    if {![info exists ::cell_kinds($master_name)]} {
        set lib_cell [lindex [get_lib_cells -quiet */$master_name] 0]
        set ::cell_kinds($master_name) sink
        if {$lib_cell eq ""} {
        } elseif {[get_property $lib_cell is_clock_gate]} {
            set ::cell_kinds($master_name) gate
        } elseif {[get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter]} {
            set ::cell_kinds($master_name) buffer
        } elseif {[[$::db findMaster $master_name] isSequential]} {
            set ::cell_kinds($master_name) register
        }
    }
    return $::cell_kinds($master_name)
}

proc output_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} {
            return $iterm
        }
    }
    return NULL
}

proc driver_iterm {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} {
            return $iterm
        }
    }
    return NULL
}

proc is_clock_pin {iterm} {
    set lib_pin [get_pins -quiet [string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]]
    expr {$lib_pin ne "" && [get_property $lib_pin is_clock]}
}

# Count the loads of a net as the fanout report does: cell inputs reached
# through buffers and inverters, clock pins aside
proc net_loads {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT" || [is_clock_pin $iterm]} {
            continue
        }
        set inst [$iterm getInst]
        set output [output_iterm $inst]
        if {[cell_kind [[$inst getMaster] getName]] eq "buffer" && $output ne "NULL" && [$output getNet] ne "NULL"} {
            incr count [net_loads [$output getNet]]
        } else {
            incr count
        }
    }
    return $count
}

# Centre of the cells behind an input pin, through buffers and inverters
proc load_points {iterm} {
    set inst [$iterm getInst]
    set output [output_iterm $inst]
    if {[cell_kind [[$inst getMaster] getName]] ne "buffer" || $output eq "NULL" || [$output getNet] eq "NULL"} {
        return [list [$inst getLocation]]
    }
    set points {}
    foreach load [[$output getNet] getITerms] {
        if {[$load getIoType] eq "INPUT"} {
            lappend points {*}[load_points $load]
        }
    }
    return $points
}

proc centre {points} {
    set x 0.0
    set y 0.0
    foreach point $points {
        set x [expr {$x + [lindex $point 0]}]
        set y [expr {$y + [lindex $point 1]}]
    }
    list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# Map the free-running clk_dsp leaves
# A leaf is a net of the tree ahead of every clock gate that reaches
# register clock pins.
proc free_leaves {clock} {
    set leaves {}
    set pending [list [$::block findNet $clock]]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        set registers 0
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} {
                continue
            }
            set inst [$iterm getInst]
            switch [cell_kind [[$inst getMaster] getName]] {
                buffer {
                    lappend pending [[output_iterm $inst] getNet]
                }
                register {
                    incr registers
                }
            }
        }
        if {$registers} {
            lappend leaves $net
        }
    }
    return $leaves
}

proc net_sinks {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "INPUT"} {
            lappend sinks $iterm
        }
    }
    return $sinks
}

# Nets that drive the scan enable pins of flops
proc scan_enable_nets {} {
    set nets [dict create]
    foreach inst [$::block getInsts] {
        set enable [$inst findITerm SCE]
        if {$enable ne "NULL" && [$enable getNet] ne "NULL"} {
            dict set nets [$enable getNet] 1
        }
    }
    return [dict keys $nets]
}

# Find the chain hops between two flops of one leaf
# A hop is a flop whose output drives the scan input of the next one
# directly; the new copy goes between them.
proc leaf_hops {leaf excluded} {
    set hops {}
    foreach clock_pin [net_sinks $leaf] {
        set inst [$clock_pin getInst]
        if {[cell_kind [[$inst getMaster] getName]] ne "register" || [$inst getName] in $excluded} {
            continue
        }
        set output [$inst findITerm Q]
        if {$output eq "NULL" || [$output getNet] eq "NULL"} {
            continue
        }
        foreach iterm [[$output getNet] getITerms] {
            set next [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SCD" && [$next getName] ni $excluded
                && [[$next findITerm CLK] getNet] eq $leaf} {
                lappend hops [list $inst $next]
            }
        }
    }
    return $hops
}

# Find the chain of a flop by walking back to its scan input port
proc chain_of {inst} {
    set iterm [$inst findITerm SCD]
    for {set steps 0} {$steps < 100000} {incr steps} {
        set net [$iterm getNet]
        foreach bterm [$net getBTerms] {
            if {[regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> index]} {
                return $index
            }
        }
        set driver [driver_iterm $net]
        if {$driver eq "NULL"} {
            error "the chain of [$inst getName] ends at [$net getName] without a driver"
        }
        set previous [$driver getInst]
        foreach pin {SCD D A} {
            set iterm [$previous findITerm $pin]
            if {$iterm ne "NULL"} {
                break
            }
        }
        if {$iterm eq "NULL"} {
            error "the chain of [$inst getName] passes [$previous getName], which has no scan, data or buffer input"
        }
    }
    error "the chain of [$inst getName] does not end"
}

proc new_net {name} {
    set net [$::block findNet $name]
    if {$net ne "NULL"} {
        error "net $name exists already"
    }
    set net [odb::dbNet_create $::block $name]
    lappend ::eco_nets $name
    return $net
}

proc note_net {net} {
    if {[$net getName] ni $::eco_nets} {
        lappend ::eco_nets [$net getName]
    }
}

proc reconnect {iterm net} {
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        note_net $old
    }
    $iterm disconnect
    $iterm connect $net
    note_net $net
}

# Take loads off a register's output for its copy
# Subtrees go farthest first from the register until it drives at most the
# limit. A buffer at the head of a subtree is removed, and its loads join
# the copy; an inverter stays with its loads. A buffer with more loads than
# the limit is split instead: its own loads are taken one by one, and it
# keeps the rest.
proc load_heads {net origin} {
    set heads {}
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT" || [[$iterm getMTerm] getName] eq "SCD"} {
            continue
        }
        set inst [$iterm getInst]
        set master_name [[$inst getMaster] getName]
        set loads [expr {[cell_kind $master_name] eq "buffer" ? [net_loads [[output_iterm $inst] getNet]] : 1}]
        if {$loads > $::fanout_limit && [get_property [lindex [get_lib_cells */$master_name] 0] is_buffer]} {
            lappend heads {*}[load_heads [[output_iterm $inst] getNet] $origin]
            continue
        }
        set points [load_points $iterm]
        set kind [expr {$loads > $::fanout_limit ? "inverter" : "head"}]
        lappend heads [list [distance [centre $points] $origin] $iterm $loads [centre $points] $kind]
    }
    return $heads
}
# An inverter with more loads than the limit is split too: the copy gets an
# inverter of its own, which takes the inverter's farthest loads until the
# register keeps half of its loads.
proc split_loads {original_q} {
    set origin [[$original_q getInst] getLocation]
    set heads [load_heads [$original_q getNet] $origin]
    set total [net_loads [$original_q getNet]]
    set remaining $total
    set taken {}
    foreach head [lsort -real -decreasing -index 0 $heads] {
        if {$remaining <= $::fanout_limit} {
            break
        }
        lassign $head far iterm loads point kind
        if {$kind eq "inverter"} {
            set inverter [$iterm getInst]
            set moved {}
            set count 0
            foreach sub [lsort -real -decreasing -index 0 [load_heads [[output_iterm $inverter] getNet] [$inverter getLocation]]] {
                if {$remaining - $count <= $total / 2} {
                    break
                }
                lappend moved [lindex $sub 1]
                incr count [lindex $sub 2]
            }
            set points [concat {*}[lmap pin $moved {load_points $pin}]]
            lappend taken [list $far $iterm $count [centre $points] inverter $moved]
            set remaining [expr {$remaining - $count}]
            continue
        }
        lappend taken $head
        set remaining [expr {$remaining - $loads}]
    }
    return [list $taken $remaining]
}

set ::eco_nets {}
set ::removed {}
set ::removed_nets {}
set ::chain_added [dict create]

# Copy every register that drives more loads than the limit
set registers {}
foreach inst [$block getInsts] {
    if {[cell_kind [[$inst getMaster] getName]] ne "register"} {
        continue
    }
    set q [$inst findITerm Q]
    if {$q ne "NULL" && [$q getNet] ne "NULL" && [net_loads [$q getNet]] > $fanout_limit} {
        lappend registers [$inst getName]
    }
}
set registers [lsort $registers]
puts "[llength $registers] registers over $fanout_limit loads: [join $registers {, }]"
set sdfr [$db findMaster sg13g2_sdfrbpq_1]
set tie_master [$db findMaster sg13g2_tiehi]
set data_buffer [$db findMaster sg13g2_buf_2]
set leaves [free_leaves clk_dsp]
puts "[llength $leaves] free-running clk_dsp leaves"

foreach register $registers {
    set original [$block findInst $register]
    if {$original eq "NULL"} {
        error "no register $register"
    }

    # Name the copy after the next free copy number, or after an array copy's index
    if {[regexp {^(.*_clone)([0-9]+)(\$_DFF_P_)$} $register -> stem index suffix]} {
        set number [expr {$index + 1}]
        while {[$block findInst $stem$number$suffix] ne "NULL"} {
            incr number
        }
        set q_name $stem$number
    } elseif {[regexp {^(.*_clone)\\?\[([0-9]+)\\?\](\$_DFF_P_)$} $register -> stem index suffix]} {
        # An array of one-bit copies takes the next index past its last
        set number [expr {$index + 1}]
        while {[$block findInst "$stem\\\[$number\\\]$suffix"] ne "NULL" || [$block findInst "$stem\[$number\]$suffix"] ne "NULL"} {
            incr number
        }
        set q_name "$stem\\\[$number\\\]"
    } else {
        error "$register is not named as a register copy"
    }
    set copy_name $q_name$suffix
    if {[$block findInst $copy_name] ne "NULL"} {
        error "$copy_name exists already"
    }
    set original_q [$original findITerm Q]
    set before [net_loads [$original_q getNet]]
    puts "$register: $before loads at [place_text $original]"

    # Choose the loads that the copy takes
    lassign [split_loads $original_q] taken remaining
    set copy_pins {}
    set removed_buffers {}
    set inverter_splits {}
    set aim_points {}
    foreach head $taken {
        lassign $head far iterm loads point kind moved
        set inst [$iterm getInst]
        set master_name [[$inst getMaster] getName]
        if {$kind eq "inverter"} {
            lappend inverter_splits [list $inst $moved]
            lappend aim_points {*}[lmap pin $moved {[$pin getInst] getLocation}]
            puts [format "  splits %s (%s), %d of its loads around (%s %s), %.0f um away" [$inst getName] \
                $master_name $loads [microns [lindex $point 0]] [microns [lindex $point 1]] [expr {$far / double($dbu)}]]
            continue
        }
        if {[cell_kind $master_name] eq "buffer" && [get_property [lindex [get_lib_cells */$master_name] 0] is_buffer]} {
            foreach load [net_sinks [[output_iterm $inst] getNet]] {
                lappend copy_pins $load
            }
            lappend removed_buffers $inst
        } else {
            lappend copy_pins $iterm
        }
        puts [format "  takes %s/%s (%s), %d loads around (%s %s), %.0f um away" [$inst getName] [[$iterm getMTerm] getName] \
            $master_name $loads [microns [lindex $point 0]] [microns [lindex $point 1]] [expr {$far / double($dbu)}]]
    }
    if {![llength $copy_pins] && ![llength $inverter_splits]} {
        error "$register needs no copy"
    }
    lappend aim_points {*}[lmap iterm $copy_pins {[$iterm getInst] getLocation}]
    set aim [centre $aim_points]

    # Choose the leaf nearest to the loads with room and a chain hop
    set best {}
    foreach leaf $leaves {
        set sinks [net_sinks $leaf]
        if {[llength $sinks] >= $leaf_limit} {
            continue
        }
        set hops [leaf_hops $leaf [list $register]]
        if {![llength $hops]} {
            continue
        }
        set cost [distance [centre [lmap iterm $sinks {[$iterm getInst] getLocation}]] $aim]
        if {![llength $best] || $cost < [lindex $best 0]} {
            set best [list $cost $leaf $hops]
        }
    }
    if {![llength $best]} {
        error "no free-running leaf with room and a chain hop for $register"
    }
    lassign $best cost leaf hops
    set leaf_centre [centre [lmap iterm [net_sinks $leaf] {[$iterm getInst] getLocation}]]

    # Take the hop nearest to the loads
    set hop [lindex [lsort -real -index 0 [lmap hop $hops {
        list [distance [[lindex $hop 0] getLocation] $aim] {*}$hop
    }]] 0]
    lassign $hop unused previous next
    puts [format "  leaf %s with %d sinks, %.0f um from the loads; chain hop %s -> %s" [$leaf getName] \
        [llength [net_sinks $leaf]] [expr {$cost / double($dbu)}] [$previous getName] [$next getName]]

    # Make and place the copy between the loads and the leaf
    set copy [odb::dbInst_create $block $sdfr $copy_name]
    set copy_place [list [expr {([lindex $aim 0] + [lindex $leaf_centre 0]) / 2}] [expr {([lindex $aim 1] + [lindex $leaf_centre 1]) / 2}]]
    place_in_fill $copy $copy_place "the copy $copy_name"

    # Connect supplies, clock, data and scan enable as the original's
    set copy_q [new_net $q_name]
    [$copy findITerm Q] connect $copy_q
    [$copy findITerm CLK] connect $leaf
    note_net $leaf
    set enables {}
    foreach iterm [net_sinks $leaf] {
        set enable [[$iterm getInst] findITerm SCE]
        if {$enable ne "NULL" && [$enable getNet] ne "NULL"} {
            lappend enables [list [llength [net_sinks [$enable getNet]]] [$enable getNet]]
        }
    }
    set enable_net [lindex [lsort -integer -index 0 $enables] 0 1]

    # Else take the nearest scan enable net with room
    if {$enable_net eq "" || [llength [net_sinks $enable_net]] >= $::env(SCAN_ENABLE_FANOUT)} {
        set enable_net ""
        set nearest_enable 0
        foreach net [scan_enable_nets] {
            set driver [$net getFirstOutput]
            if {$driver eq "NULL" || [llength [net_sinks $net]] >= $::env(SCAN_ENABLE_FANOUT)} {
                continue
            }
            set span [distance [[$driver getInst] getLocation] [$copy getLocation]]
            if {$enable_net eq "" || $span < $nearest_enable} {
                set enable_net $net
                set nearest_enable $span
            }
        }
        if {$enable_net eq ""} {
            error "no scan enable net with room for $copy_name"
        }
        puts [format "  scan enable from %s, %.0f um away, as no enable net of the leaf has room" [$enable_net getName] \
            [expr {$nearest_enable / double($dbu)}]]
    }
    [$copy findITerm SCE] connect $enable_net
    note_net $enable_net
    # Take the data ahead of buffers whose output already drives the library's limit
    set data_net [[$original findITerm D] getNet]
    while {[llength [net_sinks $data_net]] >= $leaf_limit} {
        set driver [driver_iterm $data_net]
        if {$driver eq "NULL" || ![get_property [lindex [get_lib_cells */[[[$driver getInst] getMaster] getName]] 0] is_buffer]} {
            error "the data net [$data_net getName] of $register drives $leaf_limit pins, and no buffer drives it"
        }
        set data_net [[[$driver getInst] findITerm A] getNet]
        puts "  data taken ahead of [[$driver getInst] getName], which drives $leaf_limit pins"
    }
    set nearest [lindex [lsort -real -index 0 [lmap iterm [$data_net getITerms] {
        list [distance [[$iterm getInst] getLocation] [$copy getLocation]] $iterm
    }]] 0]
    if {[lindex $nearest 0] / double($dbu) > $far_data} {
        set buffer [odb::dbInst_create $block $data_buffer [set q_name]_data_buffer]
        place_in_fill $buffer [[[lindex $nearest 1] getInst] getLocation] "the data buffer of $copy_name"
        [$buffer findITerm A] connect $data_net
        note_net $data_net
        set buffered [new_net ${q_name}_data]
        [$buffer findITerm X] connect $buffered
        [$copy findITerm D] connect $buffered
        puts [format "  data from %s through a buffer, %.0f um from the nearest pin of %s" [$buffer getName] \
            [expr {[lindex $nearest 0] / double($dbu)}] [$data_net getName]]
    } else {
        [$copy findITerm D] connect $data_net
        note_net $data_net
    }

    # Tie the unused reset high, as on every register of the block
    set tie [odb::dbInst_create $block $tie_master [set q_name]_reset_tie]
    place_in_fill $tie [$copy getLocation] "the reset tie of $copy_name"
    set tie_net [new_net ${q_name}_reset_high]
    [$tie findITerm L_HI] connect $tie_net
    [$copy findITerm RESET_B] connect $tie_net

    # Move the taken loads and take out the buffers ahead of them
    foreach iterm $copy_pins {
        reconnect $iterm $copy_q
    }
    foreach buffer $removed_buffers {
        set output_net [[output_iterm $buffer] getNet]
        lappend ::removed [list [$buffer getName] [[$buffer getMaster] getName] "buffer between $register and the loads of $copy_name"]
        note_net [[$buffer findITerm A] getNet]
        odb::dbInst_destroy $buffer
        if {[llength [$output_net getITerms]] == 0} {
            lappend ::removed_nets [$output_net getName]
            set ::eco_nets [lsearch -all -inline -not -exact $::eco_nets [$output_net getName]]
            odb::dbNet_destroy $output_net
        }
    }

    # Give the copy an inverter of its own for each split inverter
    set split_index 0
    foreach split $inverter_splits {
        lassign $split inverter moved
        set inverter_copy [odb::dbInst_create $block [$inverter getMaster] [set q_name]_inverter$split_index]
        place_in_fill $inverter_copy [centre [lmap pin $moved {[$pin getInst] getLocation}]] "the inverter of $copy_name"
        [$inverter_copy findITerm A] connect $copy_q
        set inverted [new_net [set q_name]_inverted$split_index]
        [output_iterm $inverter_copy] connect $inverted
        note_net [[output_iterm $inverter] getNet]
        foreach pin $moved {
            reconnect $pin $inverted
        }
        puts [format "  %s takes %d loads of %s" [$inverter_copy getName] [net_loads $inverted] [$inverter getName]]
        incr split_index
    }

    # Put the copy into the chain between two flops of its leaf
    set hop_net [[$previous findITerm Q] getNet]
    reconnect [$next findITerm SCD] $copy_q
    [$copy findITerm SCD] connect $hop_net
    note_net $hop_net

    set chain [chain_of $copy]
    dict incr ::chain_added $chain
    puts "  chain $chain: [$previous getName] -> $copy_name -> [$next getName]"
    puts [format "  after: %s drives %d loads, %s %d" $register [net_loads [$original_q getNet]] $copy_name [net_loads $copy_q]]
}
global_connect

# Check the library's fanout limit on every net that the copies changed
foreach name $::eco_nets {
    set net [$block findNet $name]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ne "CLOCK" && [llength [net_sinks $net]] > $leaf_limit} {
        error "net $name drives [llength [net_sinks $net]] pins after the copies, over the library's $leaf_limit"
    }
}

# Check the placement of the new cells
check_placement -verbose

# Write the removed cells and the nets to route
set handle [open $report_base.removed_cells w]
foreach record $::removed {
    puts $handle [join $record "\t"]
}
close $handle
set handle [open $report_base.eco_nets w]
foreach name [lsort $::eco_nets] {
    set net [$block findNet $name]
    puts $handle [list $name [llength [$net getITerms]]]
}
close $handle
# Write the chain lengths after the splice, from the stitch of release 2.2
set input [open $::env(STITCH_LOG_START)]
set handle [open $report_base.stitch.log w]
puts $handle "# Chains of $::env(STITCH_LOG_START) with the copies that [file tail $::env(STAGE_OUTPUT)] spliced in"
while {[gets $input line] >= 0} {
    if {[regexp {^chain ([0-9]+): ([0-9]+) flops(.*)$} $line -> index length rest]} {
        set added [expr {[dict exists $::chain_added $index] ? [dict get $::chain_added $index] : 0}]
        puts $handle "chain $index: [expr {$length + $added}] flops$rest, $added spliced in"
    }
}
close $input
close $handle

set handle [open $report_base.removed_nets w]
foreach name $::removed_nets {
    puts $handle $name
}
close $handle
puts "removed [llength $::removed] cells and [llength $::removed_nets] nets, [llength $::eco_nets] nets to route"

write_db $::env(STAGE_OUTPUT)
