# Floorplan of the derivative

source flow/open.tcl

# Sum the area with every register on its scan twin
set scan_twin [dict create {*}[string map {: " "} $::env(SCAN_FLOP_MAP)]]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[dict exists $scan_twin [$master getName]]} {
        set master [$db findMaster [dict get $scan_twin [$master getName]]]
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# Size the core, long side east-west, on whole sites and rows
foreach lib [$db getLibs] {
    set site [$lib findSite $::env(PLACE_SITE)]
    if {$site ne "NULL"} break
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
set core_area [expr {($cell_area + $macro_area) * 100.0 / $::env(CORE_UTILIZATION)}]
set core_width [expr {ceil(sqrt($core_area * $::env(CORE_ASPECT)) / $site_width) * $site_width}]
set core_height [expr {ceil($core_area / $core_width / $row_height) * $row_height}]

# Take the outline fixed at RTL freeze where it is set
if {$::env(CORE_WIDTH) ne "" && $::env(CORE_HEIGHT) ne ""} {
    set core_width $::env(CORE_WIDTH)
    set core_height $::env(CORE_HEIGHT)
}
puts [format "utilization at this outline %.2f %%" [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
set margin_x [expr {ceil($::env(CORE_MARGIN) / $site_width) * $site_width}]
set margin_y [expr {ceil($::env(CORE_MARGIN) / $row_height) * $row_height}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
puts [format "cells %.0f um2, macros %.0f um2, core %.1f x %.1f um, die %.1f x %.1f um" \
    $cell_area $macro_area $core_width $core_height $die_width $die_height]
initialize_floorplan -site $::env(PLACE_SITE) \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

# Lay tracks on the cells' grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# Route signals and clocks on Metal1 to Metal5 only
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Find the memories by their wrapper
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]
foreach wrapper {u_bank0 u_bank1 u_history u_rx_window} {
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] && [string match "${wrapper}*" [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "expected one macro under $wrapper, found [llength $found]"
    }
    set memory($wrapper) [lindex $found 0]
}

# Place the memories flush with the core corners
# Banks face their pins north (MX), history and window face theirs south (R0).
proc macro_size {inst} {
    set master [$inst getMaster]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]
}
lassign [macro_size $memory(u_bank0)] width height
place_macro -macro_name [$memory(u_bank0) getName] -orientation MX -exact \
    -location [list $core_left $core_bottom]
lassign [macro_size $memory(u_bank1)] width height
place_macro -macro_name [$memory(u_bank1) getName] -orientation MX -exact \
    -location [list [expr {$core_right - $width}] $core_bottom]
lassign [macro_size $memory(u_history)] width height
place_macro -macro_name [$memory(u_history) getName] -orientation R0 -exact \
    -location [list $core_left [expr {$core_top - $height}]]
lassign [macro_size $memory(u_rx_window)] width height
place_macro -macro_name [$memory(u_rx_window) getName] -orientation R0 -exact \
    -location [list [expr {$core_right - $width}] [expr {$core_top - $height}]]
foreach wrapper {u_bank0 u_bank1 u_history u_rx_window} {
    $memory($wrapper) setPlacementStatus FIRM
    set box [$memory($wrapper) getBBox]
    puts [format "%s at %.2f %.2f %.2f %.2f %s" $wrapper [expr {double([$box xMin]) / $dbu}] \
        [expr {double([$box yMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}] \
        [expr {double([$box yMax]) / $dbu}] [$memory($wrapper) getOrient]]
}

# Keep cells out of the halo around each memory
cut_rows -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO)
foreach wrapper {u_bank0 u_bank1 u_history u_rx_window} {
    set box [$memory($wrapper) getBBox]
    set halo [expr {round($::env(MACRO_HALO) * $dbu)}]
    set keepout [odb::dbBlockage_create $block [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}

# Pins by edge
# Transmit pins go in the north gap between the memories, receive and output
# pins at mid-height on the row of the cancel path, the rest in the south gap.
proc port_names {patterns} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        foreach pattern $patterns {
            if {[string match $pattern [$bterm getName]]} {
                lappend names [$bterm getName]
                break
            }
        }
    }
    return $names
}
set north_left [expr {[[$memory(u_history) getBBox] xMax] / double($dbu) + $::env(MACRO_HALO)}]
set north_right [expr {[[$memory(u_rx_window) getBBox] xMin] / double($dbu) - $::env(MACRO_HALO)}]
set south_left [expr {[[$memory(u_bank0) getBBox] xMax] / double($dbu) + $::env(MACRO_HALO)}]
set south_right [expr {[[$memory(u_bank1) getBBox] xMin] / double($dbu) - $::env(MACRO_HALO)}]
set middle_low [expr {$die_height / 2 - $::env(PIN_SPAN_MID_HEIGHT) / 2}]
set middle_high [expr {$die_height / 2 + $::env(PIN_SPAN_MID_HEIGHT) / 2}]
set_io_pin_constraint -pin_names [port_names {tx_*}] -region top:$north_left-$north_right
set_io_pin_constraint -pin_names [port_names {rx_*}] -region left:$middle_low-$middle_high
set_io_pin_constraint -pin_names [port_names {out_*}] -region right:$middle_low-$middle_high
set_io_pin_constraint -pin_names [port_names {ring_* clk_* rst_* scan_*}] -region bottom:$south_left-$south_right
place_pins -hor_layers $::env(PIN_LAYER_HORIZONTAL) -ver_layers $::env(PIN_LAYER_VERTICAL)

# Read release 1.0's pin order
set order [dict create]
set order_file [open $::env(PIN_ORDER)]
while {[gets $order_file line] >= 0} {
    if {$line ne "" && ![string match "#*" $line]} {
        dict lappend order [lindex $line 0] [lindex $line 1]
    }
}
close $order_file

# Give each edge's slots to its pins in release 1.0's order
# The placer picks the slots from this netlist's pins, but chose release
# 1.0's order itself, so the pins take the slots again in that order to keep
# the chip's routing to the block.
set ordered 0
dict for {edge names} $order {
    set slots {}
    foreach name $names {
        set bterm [$block findBTerm $name]
        if {$bterm eq "NULL"} {
            error "pin $name of the order is not a port"
        }
        set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
        set key [expr {$edge in {north south} ? [$box xMin] : [$box yMin]}]
        lappend slots [list $key [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    foreach name $names slot [lsort -integer -index 0 $slots] {
        set bterm [$block findBTerm $name]
        odb::dbBPin_destroy [lindex [$bterm getBPins] 0]
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin {*}[lrange $slot 1 end]
        $bpin setPlacementStatus PLACED
        incr ordered
    }
}
set signal_ports 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
        incr signal_ports
    }
}
if {$ordered != $signal_ports} {
    error "$ordered pins in the order file, $signal_ports signal ports"
}
puts "placed $ordered pins in release 1.0's order"

write_db $::env(STAGE_OUTPUT)
write_def [file rootname $::env(STAGE_OUTPUT)].def
