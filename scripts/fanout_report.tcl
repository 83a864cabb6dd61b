# Register fanout report

proc fail_run {message} {
    puts "FANOUT FAIL cannot run: $message"
    exit 2
}

# Read the kit and the design
foreach name {TECH_LEF SC_LEF MACRO_LEFS SLOW_LIB_FILES CHECK_INPUT CHECK_REPORT CHECK_TARGET CHECK_COMMIT FANOUT_LIMIT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail_run "$name is not set"
    }
}
set input $::env(CHECK_INPUT)
if {![file exists $input]} {
    fail_run "no design $input"
}
if {![regexp {^[0-9a-f]{7,40}(-dirty)?$} $::env(CHECK_COMMIT)]} {
    fail_run "no commit of the layout, got '$::env(CHECK_COMMIT)'"
}
foreach lef [list $::env(TECH_LEF) $::env(SC_LEF) {*}$::env(MACRO_LEFS)] {
    read_lef $lef
}
foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty $lib
}
if {[string match *.odb $input]} {
    read_db $input
} elseif {[string match *.def $input]} {
    read_def $input
} else {
    read_verilog $input
    link_design $::env(CHECK_TOP)
}
set_thread_count 4
set block [ord::get_db_block]
if {$block eq "NULL"} {
    fail_run "no block in $input"
}
puts "reading $input"

# Classify the masters by their Liberty view
# A master without a Liberty view is neither buffer nor register, so every
# one of its input pins counts as a load.
array set is_buffer {}
array set is_register {}
array set clock_pins {}
foreach master_name [lsort -unique [lmap inst [$block getInsts] {[$inst getMaster] getName}]] {
    set cell [get_lib_cells -quiet */$master_name]
    set is_buffer($master_name) 0
    set is_register($master_name) 0
    set clock_pins($master_name) {}
    if {$cell eq ""} {
        puts "no Liberty view of $master_name"
        continue
    }
    set cell [lindex $cell 0]
    if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
        set is_buffer($master_name) 1
    }
    if {[get_property $cell is_sequential] && ![get_property $cell is_clock_gate] && ![get_property $cell is_macro] &&
        ![get_property $cell is_memory]} {
        set is_register($master_name) 1
    }
    foreach pin [get_lib_pins -quiet */$master_name/*] {
        if {[get_property $pin is_clock]} {
            lappend clock_pins($master_name) [get_property $pin name]
        }
    }
}

# Count the loads behind one net
# Walk through buffers and inverters and count every other input pin, clock
# pins aside. Output ports are counted apart.
proc count_loads {net} {
    global is_buffer clock_pins
    set loads 0
    set ports 0
    set seen [dict create]
    set queue [list $net]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        if {[dict exists $seen $net]} {
            continue
        }
        dict set seen $net 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                incr ports
            }
        }
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} {
                continue
            }
            set master [[$iterm getInst] getMaster]
            set master_name [$master getName]
            set sig_type [[$iterm getMTerm] getSigType]
            if {$sig_type in {POWER GROUND}} {
                continue
            }
            if {$is_buffer($master_name)} {
                foreach output [[$iterm getInst] getITerms] {
                    if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
                        lappend queue [$output getNet]
                    }
                }
                continue
            }
            if {[[$iterm getMTerm] getName] in $clock_pins($master_name)} {
                continue
            }
            incr loads
        }
    }
    return [list $loads $ports]
}

# Count every register output
set registers {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {!$is_register($master_name)} {
        continue
    }
    set loads 0
    set ports 0
    foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] ne "OUTPUT" || [$iterm getNet] eq "NULL"} {
            continue
        }
        lassign [count_loads [$iterm getNet]] pin_loads pin_ports
        incr loads $pin_loads
        incr ports $pin_ports
    }
    lappend registers [list [string map {\\ ""} [$inst getName]] $loads $ports]
}
if {![llength $registers]} {
    fail_run "no register found"
}
set registers [lsort -integer -decreasing -index 1 $registers]
puts "counted the loads of [llength $registers] registers"

# Find the element width of each copied vector in the RTL
# A vector of copies (logic [copies-1:0][width-1:0] <name>_clone) reaches the
# netlist flattened, so its bit index holds copy and bit together.
proc vector_widths {} {
    if {![info exists ::env(RTL_FILES)] || $::env(RTL_FILES) eq ""} {
        fail_run "RTL_FILES is not set, so copied vectors cannot be split by bit"
    }
    set widths [dict create]
    foreach file $::env(RTL_FILES) {
        set channel [open $file]
        set text [read $channel]
        close $channel
        foreach {-> dimensions name} [regexp -all -inline {logic\s+((?:\[[^\]]+\]\s*)+)(\w+_clone)\s*;} $text] {
            set ranges [regexp -all -inline {\[[^\]]+\]} $dimensions]
            if {[llength $ranges] == 1} {
                set width 1
            } elseif {[llength $ranges] == 2 && [regexp {^\[([0-9]+):0\]$} [lindex $ranges 1] -> high]} {
                set width [expr {$high + 1}]
            } else {
                fail_run "cannot read the copy width of $name in $file: $dimensions"
            }
            if {[dict exists $widths $name] && [dict get $widths $name] != $width} {
                fail_run "$name is declared with widths [dict get $widths $name] and $width"
            }
            dict set widths $name $width
        }
    }
    return $widths
}

# Group the clones
# A numbered copy <name>_clone<k> joins the other copies of the same bit. A
# numbered copy declared in a generate loop is repeated in every iteration
# from the same source, so the loop index is dropped from its group. A vector
# of copies <name>_clone[<i>] is split by bit with its width from the RTL.
set groups [dict create]
foreach register $registers {
    lassign $register name loads
    set plain [regsub {\$_[A-Z_]+_$} $name {}]
    if {[regexp {^(.*)_clone[0-9]+((\[[0-9]+\])*)$} $plain -> base bit]} {
        regsub {\[[0-9]+\](\.[^.\[]+)$} $base {[*]\1} base
        dict lappend groups "$base$bit" $register
    } elseif {[regexp {^(.*)_clone\[([0-9]+)\]$} $plain -> base index]} {
        if {![info exists widths]} {
            set widths [vector_widths]
        }
        set leaf "[lindex [split $base .] end]_clone"
        if {![dict exists $widths $leaf]} {
            fail_run "no declaration of $leaf in the RTL, so $plain has no group"
        }
        set width [dict get $widths $leaf]
        if {$width > 1} {
            append base "\[[expr {$index % $width}]\]"
        }
        dict lappend groups $base $register
    } elseif {[string match *_clone* $plain]} {
        fail_run "cannot group $plain with its copies"
    }
}

# Judge
set limit $::env(FANOUT_LIMIT)
set over {}
foreach register $registers {
    if {[lindex $register 1] > $limit} {
        lappend over $register
    }
}
set top [lindex $registers 0]
set figure "largest fanout [lindex $top 1] loads ([lindex $top 0]), [llength $over] of [llength $registers] registers over $limit, [dict size $groups] clone groups"
set verdict [expr {[llength $over] ? "FANOUT FAIL $figure" : "FANOUT PASS $figure"}]

# Write the report
set lines [list "# Register fanout report" \
    "# Generated by make $::env(CHECK_TARGET) (scripts/fanout_report.tcl), do not edit" \
    "# Database: $input" \
    "# Layout commit: $::env(CHECK_COMMIT)" "" $verdict ""]
lappend lines "Loads are cell input pins reached from a register output through buffers and inverters, clock pins aside. The limit is $limit."
lappend lines "" "Registers over the limit: [llength $over]" ""
lappend lines [format "%-8s %-6s %s" loads ports register]
foreach register $over {
    lassign $register name loads ports
    lappend lines [format "%-8d %-6d %s" $loads $ports $name]
}
lappend lines "" "Ten registers with the most loads" ""
lappend lines [format "%-8s %-6s %s" loads ports register]
foreach register [lrange $registers 0 9] {
    lassign $register name loads ports
    lappend lines [format "%-8d %-6d %s" $loads $ports $name]
}
lappend lines "" "Clone groups: [dict size $groups]" "" \
    "A group holds the copies of one register bit. Before is the group's total, the loads that one register would drive without copies." ""
lappend lines [format "%-8s %-8s %-8s %s" before clones largest "group, then each clone's loads in this layout"]
set summary {}
dict for {base members} $groups {
    set total 0
    set largest 0
    foreach member $members {
        incr total [lindex $member 1]
        set largest [expr {max($largest, [lindex $member 1])}]
    }
    lappend summary [list $base $total $largest $members]
}
foreach group [lsort -integer -decreasing -index 1 [lsort -dictionary -index 0 $summary]] {
    lassign $group base total largest members
    lappend lines [format "%-8d %-8d %-8d %s" $total [llength $members] $largest $base]
    foreach member [lsort -dictionary -index 0 $members] {
        lappend lines [format "%26s %-8d %s" "" [lindex $member 1] [lindex $member 0]]
    }
}
set out [open $::env(CHECK_REPORT) w]
puts $out [join $lines \n]
close $out
puts "wrote $::env(CHECK_REPORT)"

# Print the top ten
puts "top ten registers by loads:"
foreach register [lrange $registers 0 9] {
    lassign $register name loads ports
    puts [format "  %5d  %s" $loads $name]
}

puts $verdict
if {[llength $over]} {
    exit 1
}
