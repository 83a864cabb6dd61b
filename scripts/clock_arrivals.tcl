# Register clock arrivals of a routed layout

proc fail_run {message} {
    puts "ARRIVALS FAIL cannot run: $message"
    exit 2
}

foreach name {TECH_LEF SC_LEF MACRO_LEFS RC_FILE ARRIVAL_DB ARRIVAL_SPEF ARRIVAL_SDC ARRIVAL_CORNER ARRIVAL_LIB_FILES ARRIVAL_CLOCK
              ARRIVAL_OUTPUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail_run "$name is not set"
    }
}
foreach file [list $::env(ARRIVAL_DB) $::env(ARRIVAL_SPEF) $::env(ARRIVAL_SDC)] {
    if {![file exists $file]} {
        fail_run "no file $file"
    }
}
set corner $::env(ARRIVAL_CORNER)
set clock_name $::env(ARRIVAL_CLOCK)

# Read the kit at one corner and the routed block
foreach lef [list $::env(TECH_LEF) $::env(SC_LEF) {*}$::env(MACRO_LEFS)] {
    read_lef $lef
}
foreach lib $::env(ARRIVAL_LIB_FILES) {
    read_liberty $lib
}
read_db $::env(ARRIVAL_DB)
set block [ord::get_db_block]
if {$block eq "NULL"} {
    fail_run "no block in $::env(ARRIVAL_DB)"
}

# Constrain against the built tree and read the corner's parasitics
set ::clock_tree_built 1
read_sdc $::env(ARRIVAL_SDC)
set_propagated_clock [all_clocks]
source $::env(RC_FILE)
read_spef $::env(ARRIVAL_SPEF)
puts "timing $::env(ARRIVAL_DB) at the $corner corner with $::env(ARRIVAL_SPEF)"

# Refuse parasitics that leave a loaded driver without wires
# A SPEF of another layout leaves the nets that differ unannotated.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set unannotated 0
foreach line [split $annotation \n] {
    if {[regexp {^\s*Found [0-9]+ (partially )?unannotated drivers\.$} $line] || [string trim $line] eq "" ||
        [regexp {^\[INFO } $line]} {
        continue
    }
    set pin [get_pins -quiet [string trim $line]]
    if {![llength $pin]} {
        set pin [get_ports -quiet [string trim $line]]
    }
    if {![llength $pin]} {
        fail_run "cannot read the annotation report line '$line'"
    }
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction==input"]]} {
        puts "unannotated driver with loads: $line"
        incr unannotated
    }
}
if {$unannotated} {
    fail_run "$unannotated loaded drivers have no parasitics in $::env(ARRIVAL_SPEF)"
}

# Classify the masters met on a clock path
proc master_kind {master_name} {
    if {![info exists ::kinds($master_name)]} {
        set lib_cell [lindex [get_lib_cells -quiet */$master_name] 0]
        set ::kinds($master_name) other
        if {$lib_cell eq ""} {
        } elseif {[get_property $lib_cell is_clock_gate]} {
            set ::kinds($master_name) gate
        } elseif {[get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter]} {
            set ::kinds($master_name) buffer
        }
    }
    return $::kinds($master_name)
}

# Find the clock gate nearest a clock pin
# Walk back through buffers and inverters. The answer is the gate's name,
# or "-" where the path reaches the clock port without one.
proc nearest_gate {iterm} {
    set visited {}
    while {1} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            error "open clock pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
        set net_name [$net getName]
        if {[info exists ::gate_of($net_name)]} {
            set answer $::gate_of($net_name)
            break
        }
        lappend visited $net_name
        if {[llength [$net getBTerms]]} {
            set answer "-"
            break
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate getIoType] eq "OUTPUT"} {
                set driver $candidate
            }
        }
        if {$driver eq ""} {
            error "clock net $net_name has no driver"
        }
        set inst [$driver getInst]
        set kind [master_kind [[$inst getMaster] getName]]
        if {$kind eq "gate"} {
            set answer [string map {\\ {}} [$inst getName]]
            break
        }
        if {$kind ne "buffer"} {
            error "clock net $net_name is driven by [$inst getName] ([[$inst getMaster] getName])"
        }
        set iterm [$inst findITerm A]
        if {$iterm eq "NULL"} {
            error "buffer [$inst getName] has no input A"
        }
    }
    foreach net_name $visited {
        set ::gate_of($net_name) $answer
    }
    return $answer
}

# Record every register sink of the clock
# A sink is the clock pin of a rising-edge register that is neither a macro
# nor a clock gate, as the port budgets count them. Its arrival is the rise
# arrival midway between early and late.
set registers [get_cells -quiet -filter "is_memory==false && is_macro==false && is_clock_gate==false" \
    [all_registers -rise_clock $clock_name -edge_triggered]]
if {![llength $registers]} {
    fail_run "no register on $clock_name"
}
set output [open $::env(ARRIVAL_OUTPUT) w]
puts $output "corner $corner"
puts $output "clock $clock_name"
set records 0
foreach cell $registers {
    set name [get_full_name $cell]
    set pin [get_pins -of_objects $cell -filter "lib_pin_name==CLK"]
    if {[llength $pin] != 1} {
        fail_run "register $name has [llength $pin] clock pins named CLK"
    }
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late]} {
        fail_run "no rise arrival at $name/CLK"
    }
    set inst [sta::sta_to_db_inst $cell]
    if {[catch {nearest_gate [$inst findITerm CLK]} gate]} {
        fail_run $gate
    }
    puts $output [format "register %s %.6f %s" $name [expr {($early + $late) / 2}] $gate]
    incr records
}
puts $output "records $records"
close $output
puts "wrote $records register arrivals of $clock_name to $::env(ARRIVAL_OUTPUT)"
