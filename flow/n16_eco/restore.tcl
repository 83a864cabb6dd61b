# Routed ECO layout from its DEF

set load_def [file rootname $::env(STAGE_INPUT)].def
source flow/n16_eco/open.tcl

# Set the supply connections again, which a DEF does not carry
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect

# Fill the gaps that the ECO left, under names of its own
filler_placement -prefix ECO_FILLER_ $::env(FILL_CELLS)
global_connect
check_placement -verbose
write_db $::env(STAGE_OUTPUT)
