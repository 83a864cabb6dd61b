# Hand-off views

# Read the kit at one corner
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}
foreach lib $::env(VIEW_LIB_FILES) {
    read_liberty $lib
}
read_db $::env(STAGE_INPUT)

# Constrain against the built tree
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
source $::env(RC_FILE)
set_thread_count 8
set base $::env(VIEW_DIR)/$::env(DESIGN_TOP)

# Write the corner-free views: abstract, netlist and constraints
if {$::env(VIEW_KIND) eq "layout"} {
    write_abstract_lef -bloat_occupied_layers $base.lef
    write_verilog $base.v
    write_sdc $base.sdc
    puts "wrote $base.lef, $base.v and $base.sdc"
    exit
}

set corner $::env(VIEW_KIND)

# Scan shift mode: the corner's parasitics as the functional view of that
# corner extracted them, the shift constraints, and file and library names
# that carry scan_shift. The slow session also writes the mode's constraints.
if {[info exists ::env(VIEW_MODE)] && $::env(VIEW_MODE) eq "scan_shift"} {
    read_spef $base.$corner.spef
    if {$corner eq "slow"} {
        write_sdc $base.scan_shift.sdc
    }
    report_worst_slack -max
    report_worst_slack -min
    write_timing_model -library_name $::env(DESIGN_TOP)_scan_shift_$corner -cell_name $::env(DESIGN_TOP) $base.scan_shift.$corner.lib
    puts "wrote $base.scan_shift.$corner.lib"
    exit
}

# Extract at the corner
# The kit's extraction rules are nominal. The corner views scale every
# capacitance by the spread that the sign-off timing applies to them.
array set spread {slow 1.12 fast 0.88}
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $base.nominal.spef
set nominal [open $base.nominal.spef]
set scaled [open $base.$corner.spef w]
set unit_found 0
while {[gets $nominal line] >= 0} {
    if {!$unit_found && [regexp {^\*C_UNIT\s+1\s+PF} $line]} {
        set line "*C_UNIT $spread($corner) PF"
        set unit_found 1
    }
    puts $scaled $line
}
close $nominal
close $scaled
file delete $base.nominal.spef
if {!$unit_found} {
    error "no capacitance unit line in the extracted SPEF"
}
read_spef $base.$corner.spef

# Write the corner's timing model
report_worst_slack -max
report_worst_slack -min
write_timing_model -library_name $::env(DESIGN_TOP)_$corner -cell_name $::env(DESIGN_TOP) $base.$corner.lib
puts "wrote $base.$corner.spef and $base.$corner.lib"
