# Fill and final checks

set ::clock_tree_built 1
source flow/open.tcl
set_propagated_clock [all_clocks]
set failures 0
set report_base [file rootname $::env(STAGE_OUTPUT)]

# Fill the rows
# Plain fill cells only, because the decap cells break rule M1.b.
filler_placement $::env(FILL_CELLS)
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
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} {
            continue
        }
        incr loads
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
            foreach output [$inst getITerms] {
                if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
                    lappend pending [$output getNet]
                }
            }
        } else {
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

# Save the final layout
write_db $::env(STAGE_OUTPUT)
write_def $report_base.def

puts "final checks: $failures failed"
if {$failures} {
    exit 1
}
