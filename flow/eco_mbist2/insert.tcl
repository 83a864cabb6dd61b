# Second memory test ECO, logic change

source flow/open.tcl
source $::env(ECO_PATCH)
if {![info exists eco_replaced_registers]} {
    set eco_replaced_registers {}
}

# Names as the database keeps them, with escaped brackets
proc db_name {name} {
    string map {[ \\[ ] \\]} $name
}

proc find_inst {name} {
    [ord::get_db_block] findInst [db_name $name]
}

proc output_nets {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"} {
            lappend nets [$iterm getNet]
        }
    }
    return $nets
}

proc signal_iterms {inst} {
    set iterms {}
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            lappend iterms $iterm
        }
    }
    return $iterms
}

# Logic cells whose outputs drive nothing
# Clock buffers that the moved clock pins leave empty are the clock stage's
# to remove, so they are counted apart.
proc drives_clock {inst} {
    foreach net [output_nets $inst] {
        if {[$net getSigType] eq "CLOCK"} {
            return 1
        }
    }
    return 0
}
proc unloaded_cells {} {
    set names {}
    foreach inst [[ord::get_db_block] getInsts] {
        set outputs [output_nets $inst]
        if {![llength $outputs] || [[$inst getMaster] isBlock] || [[$inst getMaster] isSequential]} {
            continue
        }
        set loads 0
        foreach net $outputs {
            incr loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
        }
        if {$loads == 0} {
            lappend names [$inst getName]
        }
    }
    return $names
}
set unloaded_before [dict create]
foreach name [unloaded_cells] {
    dict set unloaded_before $name 1
}

# Record the placement of every cell to prove later that none moved
set released_places [dict create]
foreach inst [$block getInsts] {
    dict set released_places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
}
puts "start database: [dict size $released_places] cells"

# Check every reference before the database changes
set problems {}
set net_reference [dict create]
foreach record $eco_nets {
    lassign $record id kind first second
    dict set net_reference $id [lrange $record 1 end]
    switch $kind {
        new {}
        iterm {
            set inst [find_inst $first]
            if {$inst eq "NULL"} {
                lappend problems "leaf cell $first is missing"
            } elseif {[$inst findITerm $second] eq "NULL"} {
                lappend problems "leaf pin $first/$second is missing"
            }
        }
        bterm {
            if {[$block findBTerm $first] eq "NULL"} {
                lappend problems "port $first is missing"
            }
        }
        default {
            lappend problems "net $id has unknown kind $kind"
        }
    }
}
foreach record [concat $eco_registers $eco_cells] {
    set name [lindex $record 0]
    if {[find_inst $name] ne "NULL"} {
        lappend problems "new cell $name exists already"
    }
    if {[$db findMaster [lindex $record 1]] eq "NULL"} {
        lappend problems "master [lindex $record 1] of $name is missing"
    }
}
foreach record $eco_endpoints {
    lassign $record name pin id unit change
    if {$change ni {changed clock}} {
        continue
    }
    set inst [find_inst $name]
    if {$inst eq "NULL" || [$inst findITerm $pin] eq "NULL"} {
        lappend problems "changed endpoint $name/$pin is missing"
    }
}
foreach record $eco_replaced_registers {
    lassign $record name unit
    set inst [find_inst $name]
    if {$inst eq "NULL"} {
        lappend problems "replaced register $name is missing"
    } elseif {![[$inst getMaster] isSequential]} {
        lappend problems "replaced register $name is a [[$inst getMaster] getName]"
    }
}
if {[llength $problems]} {
    foreach problem [lrange $problems 0 19] {
        puts "ECO problem: $problem"
    }
    error "[llength $problems] references of the patch do not match the database"
}

# Give the database net of a patch net, making new nets on first use
set net_of [dict create]
set touched [dict create]
set new_nets [dict create]
proc patch_net {id} {
    global net_of net_reference block touched new_nets
    if {[dict exists $net_of $id]} {
        return [dict get $net_of $id]
    }
    lassign [dict get $net_reference $id] kind first second
    switch $kind {
        new {
            set name [db_name $first]
            while {[$block findNet $name] ne "NULL"} {
                append name _eco
            }
            set net [odb::dbNet_create $block $name]
            dict set new_nets $name 1
        }
        iterm {
            set iterm [[find_inst $first] findITerm $second]
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block [db_name "${first}_${second}_eco"]]
                $iterm connect $net
            }
            dict set touched [$net getName] 1
        }
        bterm {
            set net [[$block findBTerm $first] getNet]
            dict set touched [$net getName] 1
        }
    }
    dict set net_of $id $net
    return $net
}

proc new_cell {name master unit} {
    global block db added
    set inst [odb::dbInst_create $block [$db findMaster $master] [db_name $name]]
    dict incr added $unit
    return $inst
}

# Take the changed endpoints off their old cones
# A register that moves behind a new clock gate leaves its clock net
# without a cone to remove, because clock buffers stay for the clock stage.
set old_nets {}
set moved_clocks [dict create]
foreach record $eco_endpoints {
    lassign $record name pin id unit change
    if {$change ni {changed clock}} {
        continue
    }
    set iterm [[find_inst $name] findITerm $pin]
    set net [$iterm getNet]
    if {$change eq "clock"} {
        dict incr moved_clocks $unit
    }
    if {$net ne "NULL"} {
        if {$change eq "changed"} {
            lappend old_nets $net $unit
        }
        dict set touched [$net getName] 1
        $iterm disconnect
    }
}

# Add the new registers
# They come as plain flops, unplaced and clocked from the clock port. The
# placement swaps them to their scan twins and the clock stage hangs them on
# the tree.
set added [dict create]
set new_insts [dict create]
foreach record $eco_registers {
    lassign $record name master unit kind outputs
    set inst [new_cell $name $master $unit]
    dict set new_insts [$inst getName] $unit
    foreach {pin id} $outputs {
        [$inst findITerm $pin] connect [patch_net $id]
    }
}

# Add the patched cones
foreach record $eco_cells {
    lassign $record name master unit pins
    set inst [new_cell $name $master $unit]
    dict set new_insts [$inst getName] $unit
    foreach {pin id} $pins {
        [$inst findITerm $pin] connect [patch_net $id]
    }
}

# Join the endpoints to their new cones
foreach record $eco_endpoints {
    lassign $record name pin id unit change
    set net [patch_net $id]
    [[find_inst $name] findITerm $pin] connect $net
    if {![dict exists $new_nets [$net getName]]} {
        dict set touched [$net getName] 1
    }
}

# Remove what fed only the old cones
# A cell goes when no live load is left on any of its outputs. Registers,
# memories, clock gates and clock tree cells stay, and so do the new cells.
# Antenna cells hold no net alive and go with their net.
proc removable {inst} {
    global new_insts
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isSequential] || [dict exists $new_insts [$inst getName]]} {
        return 0
    }
    foreach net [output_nets $inst] {
        if {[$net getSigType] eq "CLOCK"} {
            return 0
        }
    }
    return 1
}

proc passive {inst} {
    foreach iterm [signal_iterms $inst] {
        if {[$iterm getIoType] ne "INPUT"} {
            return 0
        }
    }
    return 1
}

proc net_dead {net} {
    global removed
    if {[llength [$net getBTerms]]} {
        return 0
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm getIoType] eq "INPUT" && ![dict exists $removed [$inst getName]] && ![passive $inst]} {
            return 0
        }
    }
    return 1
}

# Take out the replaced registers with their input cones
# A replaced register's clock pin leaves its net like a moved clock pin.
# Its scan input stays for the chain, which is joined across it below.
set removed [dict create]
set pending $old_nets
foreach record $eco_replaced_registers {
    lassign $record name unit
    set inst [find_inst $name]
    dict set removed [$inst getName] $unit
    foreach iterm [signal_iterms $inst] {
        set net [$iterm getNet]
        if {[$iterm getIoType] ne "INPUT" || $net eq "NULL"} {
            continue
        }
        dict set touched [$net getName] 1
        if {[$net getSigType] eq "CLOCK" || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
            $iterm disconnect
        } elseif {[[$iterm getMTerm] getName] ne "SCD"} {
            lappend pending $net $unit
        }
    }
}
while {[llength $pending]} {
    set net [lindex $pending 0]
    set unit [lindex $pending 1]
    set pending [lrange $pending 2 end]
    if {![net_dead $net]} {
        continue
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[dict exists $removed [$inst getName]]} {
            continue
        }
        if {[$iterm getIoType] eq "INPUT" && [passive $inst]} {
            dict set removed [$inst getName] $unit
            continue
        }
        if {[$iterm getIoType] ne "OUTPUT" || ![removable $inst]} {
            continue
        }
        set dead 1
        foreach output [output_nets $inst] {
            if {![net_dead $output]} {
                set dead 0
            }
        }
        if {$dead} {
            dict set removed [$inst getName] $unit
            foreach input [signal_iterms $inst] {
                if {[$input getIoType] eq "INPUT" && [$input getNet] ne "NULL"} {
                    lappend pending [$input getNet] $unit
                }
            }
        }
    }
}

# Join each chain across its replaced registers
# What the register's output still drives once its cones are gone is the
# chain: the next scan input, a scan buffer or the scan output port. Those
# loads move to the register's own scan input net.
set chains_joined 0
foreach record $eco_replaced_registers {
    set inst [find_inst [lindex $record 0]]
    set scan_input [$inst findITerm SCD]
    set source [expr {$scan_input eq "NULL" ? "NULL" : [$scan_input getNet]}]
    foreach output [output_nets $inst] {
        set loads {}
        foreach iterm [$output getITerms] {
            set load [$iterm getInst]
            if {[$iterm getIoType] ne "INPUT" || [dict exists $removed [$load getName]]} {
                continue
            }
            if {[passive $load]} {
                dict set removed [$load getName] [lindex $record 1]
                continue
            }
            set master [[$load getMaster] getName]
            if {[[$iterm getMTerm] getName] ne "SCD" && ![string match sg13g2_buf_* $master] && ![string match sg13g2_dlygate* $master]} {
                lappend problems "replaced register [$inst getName] still drives [$load getName]/[[$iterm getMTerm] getName]"
            }
            lappend loads $iterm
        }
        set ports [$output getBTerms]
        if {([llength $loads] || [llength $ports]) && $source eq "NULL"} {
            lappend problems "replaced register [$inst getName] drives a chain but has no scan input"
            continue
        }
        foreach iterm $loads {
            $iterm disconnect
            $iterm connect $source
        }
        foreach bterm $ports {
            $bterm disconnect
            $bterm connect $source
        }
        if {[llength $loads] || [llength $ports]} {
            dict set touched [$source getName] 1
            incr chains_joined
        }
    }
}
if {[llength $problems]} {
    foreach problem [lrange $problems 0 19] {
        puts "ECO problem: $problem"
    }
    error "[llength $problems] replaced registers cannot leave the database"
}
puts "replaced registers [llength $eco_replaced_registers], chains joined across them $chains_joined"

# Delete the removed cells and the nets they leave empty
set emptied {}
set removed_masters [dict create]
dict for {name unit} $removed {
    set inst [$block findInst $name]
    foreach iterm [signal_iterms $inst] {
        if {[$iterm getNet] ne "NULL"} {
            lappend emptied [$iterm getNet]
        }
    }
    dict incr removed_masters [[$inst getMaster] getName]
    dict set removed $name [list $unit [[$inst getMaster] getName]]
    odb::dbInst_destroy $inst
}
set nets_removed 0
foreach net [lsort -unique $emptied] {
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        dict unset touched [$net getName]
        odb::dbNet_destroy $net
        incr nets_removed
    } else {
        dict set touched [$net getName] 1
    }
}

# Check that the change left no cell without a load
set dead_cells {}
set empty_clock_buffers 0
foreach name [unloaded_cells] {
    if {[dict exists $unloaded_before $name]} {
        continue
    }
    if {[drives_clock [$block findInst $name]]} {
        incr empty_clock_buffers
    } else {
        lappend dead_cells $name
    }
}
puts "cells without loads: [dict size $unloaded_before] before, [llength $dead_cells] more after"
puts "clock buffers left without loads: $empty_clock_buffers"
foreach name [lrange $dead_cells 0 9] {
    puts "  $name"
}

# Connect the supplies of the new cells
global_connect
# A synthesized netlist has no supply nets yet, so only a layout is checked
set open_supplies 0
set supplied [expr {[$block findNet VDD] ne "NULL"}]
foreach name [expr {$supplied ? [dict keys $new_insts] : {}}] {
    foreach iterm [[$block findInst $name] getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr open_supplies
        }
    }
}
puts "open supply pins of new cells: $open_supplies"

# Prove that every released cell left is where it was
set moved 0
set kept 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $released_places $name]} {
        continue
    }
    incr kept
    if {[list {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]] ne [dict get $released_places $name]} {
        incr moved
    }
}
puts "released cells kept $kept, moved $moved, removed [dict size $removed]"

# Report by unit
set units [lsort -unique [concat [dict keys $added] [lmap record [dict values $removed] {lindex $record 0}]]]
foreach unit $units {
    set count_added [expr {[dict exists $added $unit] ? [dict get $added $unit] : 0}]
    set count_removed 0
    dict for {name record} $removed {
        if {[lindex $record 0] eq $unit} {
            incr count_removed
        }
    }
    puts [format "unit %-12s added %5d removed %5d" $unit $count_added $count_removed]
}
puts "removed by master: $removed_masters"
puts "added [dict size $new_insts] cells ([llength $eco_registers] registers), removed [dict size $removed] cells and $nets_removed nets"
puts "changed endpoints [llength [lsearch -all -index 4 $eco_endpoints changed]], new endpoints [llength [lsearch -all -index 4 $eco_endpoints new]]"
dict for {unit count} $moved_clocks {
    puts "unit $unit: $count registers moved behind the new clock gate"
}
puts "cells [llength [$block getInsts]], nets with changed pins [dict size $touched]"

set report_base [file rootname $::env(STAGE_OUTPUT)]
set handle [open $report_base.touched_nets w]
puts $handle [join [lsort [dict keys $touched]] \n]
close $handle
set handle [open $report_base.new_cells w]
foreach name [lsort [dict keys $new_insts]] {
    puts $handle "$name [[[$block findInst $name] getMaster] getName] [dict get $new_insts $name]"
}
close $handle
set handle [open $report_base.new_nets w]
puts $handle [join [lsort [dict keys $new_nets]] \n]
close $handle
set handle [open $report_base.removed_cells w]
dict for {name record} $removed {
    puts $handle "$name [lindex $record 1] [lindex $record 0]"
}
close $handle

if {$moved || [llength $dead_cells] || $open_supplies} {
    error "the logic change left moved cells, cells without loads or open supplies"
}

write_db $::env(STAGE_OUTPUT)
write_def $report_base.def
