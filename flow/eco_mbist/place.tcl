# ECO placement

source flow/eco_mbist/open.tcl
set before [snapshot]

# Take out the fill
# Every fill cell goes, and the finish puts the released ones back wherever
# no new cell stands, so fill is removed only where new cells need room.
remove_fillers

# Put every new register on its scan twin
# The twin has two more pins, so each flop is rebuilt in place. The scan
# enable joins the port here and the buffer tree at the scan stage.
set scan_twin [dict create {*}[string map {: " "} $::env(SCAN_FLOP_MAP)]]
set scan_enable [$block findNet scan_en]
set swapped 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[is_released $inst] || ![dict exists $scan_twin $name]} {
        continue
    }
    set flop_name [$inst getName]
    set flop [odb::dbInst_create $block [$db findMaster [dict get $scan_twin $name]] "${flop_name}.scan"]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            [$flop findITerm [[$iterm getMTerm] getName]] connect $net
        }
    }
    [$flop findITerm SCE] connect $scan_enable
    odb::dbInst_destroy $inst
    $flop rename $flop_name
    incr swapped
}
puts "swapped $swapped new registers to scan flops"
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isSequential] && ![$master isBlock] && ![string match sg13g2_s* [$master getName]]} {
        error "register [$inst getName] ([$master getName]) has no scan twin"
    }
}

# Find the new cells
set new_cells {}
foreach inst [$block getInsts] {
    if {![is_released $inst]} {
        lappend new_cells $inst
    }
}
puts "[llength $new_cells] new cells to place"

# Seed each new cell at the centre of what it connects to
# Placed cells, memory pins and ports hold still, new cells follow their
# neighbours over a few rounds. Clock, reset and other wide nets would pull
# every cell to the middle and are left out. A cell tied to nothing placed
# starts at its memory's pin edge.
proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}
set wide_net 24
set is_new [dict create]
foreach inst $new_cells {
    dict set is_new $inst 1
}
set anchors [dict create]
set neighbours [dict create]
foreach inst $new_cells {
    set fixed {}
    set linked {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [$net getITermCount] + [$net getBTermCount] > $wide_net} {
            continue
        }
        foreach other [$net getITerms] {
            set other_inst [$other getInst]
            if {$other_inst eq $inst} {
                continue
            }
            if {[dict exists $is_new $other_inst]} {
                lappend linked $other_inst
            } elseif {[[$other_inst getMaster] isBlock]} {
                lassign [$other getAvgXY] found x y
                lappend fixed [list $x $y]
            } else {
                lappend fixed [center $other_inst]
            }
        }
        foreach bterm [$net getBTerms] {
            set box [$bterm getBBox]
            lappend fixed [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
        }
    }
    dict set anchors $inst $fixed
    dict set neighbours $inst $linked
}

# Start positions: own anchors, else the memory of the wrapper, else the core centre
set core [$block getCoreArea]
set core_center [list [expr {([$core xMin] + [$core xMax]) / 2.0}] [expr {([$core yMin] + [$core yMax]) / 2.0}]]
set memory_edge [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set sum_x 0.0
        set sum_y 0.0
        set pins 0
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
                lassign [$iterm getAvgXY] found x y
                if {$found} {
                    set sum_x [expr {$sum_x + $x}]
                    set sum_y [expr {$sum_y + $y}]
                    incr pins
                }
            }
        }
        dict set memory_edge [lindex [split [$inst getName] .] 0] [list [expr {$sum_x / $pins}] [expr {$sum_y / $pins}]]
    }
}
proc mean_point {points} {
    set sum_x 0.0
    set sum_y 0.0
    foreach point $points {
        set sum_x [expr {$sum_x + [lindex $point 0]}]
        set sum_y [expr {$sum_y + [lindex $point 1]}]
    }
    list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]
}
set position [dict create]
foreach inst $new_cells {
    set fixed [dict get $anchors $inst]
    set wrapper [lindex [split [$inst getName] .] 0]
    if {[llength $fixed]} {
        dict set position $inst [mean_point $fixed]
    } elseif {[dict exists $memory_edge $wrapper]} {
        dict set position $inst [dict get $memory_edge $wrapper]
    } else {
        dict set position $inst $core_center
    }
}
for {set round 0} {$round < 30} {incr round} {
    set next [dict create]
    foreach inst $new_cells {
        set points [dict get $anchors $inst]
        foreach other [dict get $neighbours $inst] {
            lappend points [dict get $position $other]
        }
        if {[llength $points]} {
            dict set next $inst [mean_point $points]
        } else {
            dict set next $inst [dict get $position $inst]
        }
    }
    set position $next
}

# Put each cell at its seed, inside the core
set seed [dict create]
foreach inst $new_cells {
    lassign [dict get $position $inst] x y
    set master [$inst getMaster]
    set left [expr {round($x - [$master getWidth] / 2.0)}]
    set bottom [expr {round($y - [$master getHeight] / 2.0)}]
    set left [expr {max([$core xMin], min([$core xMax] - [$master getWidth], $left))}]
    set bottom [expr {max([$core yMin], min([$core yMax] - [$master getHeight], $bottom))}]
    $inst setLocation $left $bottom
    $inst setPlacementStatus PLACED
    dict set seed $inst [list $left $bottom]
}

# Legalize the new cells around the locked released ones
lock_released
detailed_placement
unlock_released
check_placement -verbose

# Report how far legalization moved the new cells from their seeds
set total 0.0
set largest 0.0
set farthest ""
foreach inst $new_cells {
    lassign [dict get $seed $inst] x y
    lassign [$inst getLocation] placed_x placed_y
    set distance [expr {(abs($placed_x - $x) + abs($placed_y - $y)) / double($dbu)}]
    set total [expr {$total + $distance}]
    if {$distance > $largest} {
        set largest $distance
        set farthest [$inst getName]
    }
}
if {[llength $new_cells]} {
    puts [format "new cells moved from their seeds by %.1f um on average, at most %.1f um (%s)" \
        [expr {$total / [llength $new_cells]}] $largest $farthest]
}

# Report the stage
estimate_parasitics -placement
stage_summary $before

write_db $::env(STAGE_OUTPUT)
write_def [file rootname $::env(STAGE_OUTPUT)].def
