# Outline and utilization figures

proc fail_run {message} {
    puts "UTILIZATION FAIL cannot run: $message"
    exit 2
}

# Read the kit and the layout
foreach name {TECH_LEF SC_LEF MACRO_LEFS CHECK_INPUT CHECK_STAGE UTILIZATION_TARGET ASPECT_TARGET} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail_run "$name is not set"
    }
}
set input $::env(CHECK_INPUT)
if {![file exists $input]} {
    fail_run "no layout $input"
}
foreach lef [list $::env(TECH_LEF) $::env(SC_LEF) {*}$::env(MACRO_LEFS)] {
    read_lef $lef
}
if {[string match *.odb $input]} {
    read_db $input
} else {
    read_def $input
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
    fail_run "no block in $input"
}
set dbu [$block getDbUnitsPerMicron]
puts "reading $input ([$block getName], stage $::env(CHECK_STAGE))"

# Sum the cell and macro areas
# Fill, decap and tap cells hold no logic, so they stay out of the cell area.
set cell_area 0.0
set macro_area 0.0
set cells 0
set macros 0
set skipped 0
set scan_flops 0
set plain_flops 0
set layout_cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set type [$master getType]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        incr macros
    } elseif {$type in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST} || [string match *fill* [$master getName]] ||
              [string match *decap* [$master getName]] || [string match *tap* [$master getName]]} {
        incr skipped
    } else {
        set cell_area [expr {$cell_area + $area}]
        incr cells
        if {[string match sg13g2_sdf* [$master getName]]} {
            incr scan_flops
        } elseif {[string match sg13g2_df* [$master getName]]} {
            incr plain_flops
        }
        # Count the cells that the clock tree, the repairs and the port buffers add
        if {[regexp {^(clkbuf|clkload|cts|hold|rebuffer|split|input|output|max_cap|max_length|wire|scan_hop|mem_tap)} [$inst getName]]} {
            incr layout_cells
        }
    }
}
if {$cells == 0 || $macros == 0} {
    fail_run "$cells standard cells and $macros macros found"
}

# Measure the outline and the core
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [expr {double([$die dx]) / $dbu}]
set die_height [expr {double([$die dy]) / $dbu}]
set core_width [expr {double([$core dx]) / $dbu}]
set core_height [expr {double([$core dy]) / $dbu}]
if {$die_height <= 0 || $core_height <= 0} {
    fail_run "empty die or core"
}
set die_area [expr {$die_width * $die_height}]
set core_area [expr {$core_width * $core_height}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set aspect [expr {$die_width / $die_height}]
set core_aspect [expr {$core_width / $core_height}]

# Write the table
set rows [list \
    [list "die width" [format %.2f $die_width] um] \
    [list "die height" [format %.2f $die_height] um] \
    [list "die area" [format %.4f [expr {$die_area / 1e6}]] mm2] \
    [list "core" [format "%.2f x %.2f" $core_width $core_height] um] \
    [list "core area" [format %.4f [expr {$core_area / 1e6}]] mm2] \
    [list "standard-cell area" [format %.4f [expr {$cell_area / 1e6}]] "mm2, $cells cells"] \
    [list "macro area" [format %.4f [expr {$macro_area / 1e6}]] "mm2, $macros macros"] \
    [list "fill, decap and tap cells" $skipped "not counted"] \
    [list "basis" "$scan_flops scan" "flops, $plain_flops plain flops, $layout_cells clock tree, repair and port buffers"] \
    [list "utilization" [format %.2f $utilization] "% of the core"] \
    [list "die aspect" [format %.4f $aspect] "width over height"] \
    [list "core aspect" [format %.4f $core_aspect] "width over height"]]
set lines [list "Outline and utilization, $::env(CHECK_STAGE) stage, $input" ""]
lappend lines [format "%-28s %-20s %s" figure value unit]
foreach row $rows {
    lappend lines [format "%-28s %-20s %s" {*}$row]
}
foreach line $lines {
    puts $line
}
if {[info exists ::env(CHECK_REPORT)] && $::env(CHECK_REPORT) ne ""} {
    set out [open $::env(CHECK_REPORT) w]
    puts $out [join $lines \n]
    close $out
    puts "wrote $::env(CHECK_REPORT)"
}

# Judge the outline and, at the floorplan, the starting utilization
set misses {}
set aspect_target $::env(ASPECT_TARGET)
set aspect_error [expr {100.0 * abs($aspect / $aspect_target - 1.0)}]
if {$aspect_error > 2.0} {
    lappend misses [format "aspect %.3f is %.1f %% off %s" $aspect $aspect_error $aspect_target]
}
set target $::env(UTILIZATION_TARGET)
if {$::env(CHECK_STAGE) eq "floorplan" && abs($utilization - $target) > 1.0} {
    lappend misses [format "starting utilization %.2f %% is more than 1 point off %s %%" $utilization $target]
}
set figure [format "utilization %.2f %%, aspect %.3f, die %.1f x %.1f um" $utilization $aspect $die_width $die_height]
if {[llength $misses]} {
    puts "UTILIZATION FAIL $figure: [join $misses {; }]"
    exit 1
}
puts "UTILIZATION PASS $figure"
