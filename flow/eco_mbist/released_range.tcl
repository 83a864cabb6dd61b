# Released clock insertion range

source flow/eco_mbist/open.tcl

# Measure the start layout's register insertion on extracted wires
extract_corners [file rootname $::env(STAGE_OUTPUT)]
set registers [get_cells -filter "is_memory==false && is_macro==false" [all_registers -clock clk_dsp -edge_triggered]]
set range [open $::env(STAGE_OUTPUT) w]
foreach corner {slow fast} {
    set values [lmap cell $registers {insertion [get_full_name $cell]/CLK $corner}]
    set least [format %.3f [tcl::mathfunc::min {*}$values]]
    set most [format %.3f [tcl::mathfunc::max {*}$values]]
    puts $range "set released_range($corner) {$least $most}"
    puts "$corner corner: released registers' insertion $least to $most ns on extracted wires, [llength $values] registers"
}
close $range
