# Placed design checks

source flow/open.tcl
set failures 0

# Every endpoint constrained
check_setup -unconstrained_endpoints -no_output_delay -no_clock -verbose


# Every memory legal: placed and locked, inside the core, on the grid, apart
set core [$block getCoreArea]
set grid [expr {round(0.005 * $dbu)}]
set boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set problems {}
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend problems "status [$inst getPlacementStatus]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend problems "outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        lappend problems "off the manufacturing grid"
    }
    foreach {other other_box} $boxes {
        if {[$box xMin] < [lindex $other_box 2] && [$box xMax] > [lindex $other_box 0] &&
            [$box yMin] < [lindex $other_box 3] && [$box yMax] > [lindex $other_box 1]} {
            lappend problems "overlaps $other"
        }
    }
    lappend boxes [$inst getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    puts "memory [$inst getName]: [expr {[llength $problems] ? [join $problems {, }] : {legal}}]"
    if {[llength $problems]} {
        incr failures
    }
}

# Every supply pin on its net, and each net whole
set open_supplies 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr open_supplies
            if {$open_supplies <= 5} {
                puts "open supply pin [$inst getName]/[[$iterm getMTerm] getName]"
            }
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

puts "placed checks: $failures failed"
if {$failures} {
    exit 1
}
