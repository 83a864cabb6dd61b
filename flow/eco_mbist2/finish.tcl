# Second ECO fill and final checks

source flow/eco_mbist2/open.tcl
set before [snapshot]
set failures 0
set report_base [file rootname $::env(STAGE_OUTPUT)]

# Note where the placed cells stand, row by row in buckets of 20 um
set bucket [expr {20 * $dbu}]
set occupied [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [is_fill [[$inst getMaster] getName]] || ![$inst isPlaced]} {
        continue
    }
    set box [$inst getBBox]
    for {set slot [expr {[$box xMin] / $bucket}]} {$slot <= ([$box xMax] - 1) / $bucket} {incr slot} {
        dict lappend occupied "[$box yMin] $slot" [list [$box xMin] [$box xMax]]
    }
}

# Put the released fill back wherever no new cell stands
set restored 0
set left_out 0
dict for {name record} $released {
    lassign $record master_name x y orient
    if {![is_fill $master_name] || [$block findInst $name] ne "NULL"} {
        continue
    }
    set inst [odb::dbInst_create $block [$db findMaster $master_name] $name]
    $inst setOrient $orient
    $inst setOrigin $x $y
    set box [$inst getBBox]
    set free 1
    for {set slot [expr {[$box xMin] / $bucket}]} {$slot <= ([$box xMax] - 1) / $bucket && $free} {incr slot} {
        if {[dict exists $occupied "[$box yMin] $slot"]} {
            foreach span [dict get $occupied "[$box yMin] $slot"] {
                if {[lindex $span 0] < [$box xMax] && [lindex $span 1] > [$box xMin]} {
                    set free 0
                    break
                }
            }
        }
    }
    if {$free} {
        $inst setPlacementStatus PLACED
        incr restored
    } else {
        odb::dbInst_destroy $inst
        incr left_out
    }
}
puts "restored $restored released fill cells, $left_out left out where new cells stand"

# Fill the rest of the rows
# Plain fill cells only, because the decap cells break rule M1.b.
filler_placement -prefix ECO2_FILLER_ $::env(FILL_CELLS)
global_connect
check_placement -verbose -report_file_name $report_base.placement.rpt

# Check antennas by the technology rules
set antenna_nets [check_antennas -report_file $report_base.antenna.rpt]
puts "antenna violations: $antenna_nets"
if {$antenna_nets} {
    incr failures
}

# Check the routing by the router's rules
drt::check_drc -output_file $report_base.drc.rpt
set markers 0
if {[file exists $report_base.drc.rpt]} {
    set markers [regexp -all -line {^\s*violation type:} [read [open $report_base.drc.rpt]]]
} else {
    puts "no router rule report"
    incr failures
}
puts "router rule markers: $markers"
if {$markers} {
    incr failures
}

# Check the supplies
set open_supplies 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr open_supplies
        }
    }
}
puts "open supply pins: $open_supplies"
if {$open_supplies} {
    incr failures
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        puts "supply $net: $message"
        incr failures
    }
}

# Check the scan enable tree
# Every scan enable pin must hang on buffers of the tree, and no net of
# the tree may drive more than the fanout limit.
set pending [list [$block findNet scan_en]]
set tree_sinks 0
set widest 0
while {[llength $pending]} {
    set pending [lassign $pending net]
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} {
            continue
        }
        incr loads
        set master [[[$iterm getInst] getMaster] getName]
        if {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
            foreach output [[$iterm getInst] getITerms] {
                if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
                    lappend pending [$output getNet]
                }
            }
        } elseif {[[$iterm getMTerm] getName] eq "SCE"} {
            incr tree_sinks
        }
    }
    set widest [expr {max($widest, $loads)}]
}
set enable_pins 0
foreach inst [$block getInsts] {
    set iterm [$inst findITerm SCE]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        incr enable_pins
    }
}
puts "scan enable tree: $tree_sinks sinks for $enable_pins scan enable pins, at most $widest loads a net"
if {$tree_sinks < $enable_pins || $widest > $::env(SCAN_ENABLE_FANOUT)} {
    incr failures
}

# Report the final timing and clock insertion on extracted wires
extract_corners $report_base
# Insertion outside the released range is an ECO target that the project's
# ECO check judges from this log, so the layout is still written
report_insertion
stage_summary $before

# Save the final layout
write_db $::env(STAGE_OUTPUT)
write_def $report_base.def

puts "final checks: $failures failed"
if {$failures} {
    exit 1
}
