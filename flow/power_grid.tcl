# Power grid

source flow/open.tcl

# Join every supply pin to its net
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid: Metal1 rails under TopMetal1 straps, which are the block's pins
define_pdn_grid -name core_grid -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core_grid -layer Metal1 -width $::env(GRID_FOLLOWPIN_WIDTH) -followpins
add_pdn_stripe -grid core_grid -layer TopMetal1 -width $::env(GRID_STRAP_WIDTH) \
    -pitch $::env(GRID_STRAP_PITCH) -offset $::env(GRID_STRAP_OFFSET) -extend_to_boundary
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}

# Memory grid: Metal5 straps across the memories' Metal4 supply pins
set memories {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend memories [$inst getName]
    }
}
define_pdn_grid -macro -name memory_grid -instances $memories -voltage_domains CORE \
    -halo [list $::env(MACRO_HALO) $::env(MACRO_HALO) $::env(MACRO_HALO) $::env(MACRO_HALO)]
add_pdn_stripe -grid memory_grid -layer Metal5 -width $::env(GRID_MACRO_STRAP_WIDTH) \
    -pitch $::env(GRID_MACRO_STRAP_PITCH) -offset [expr {$::env(GRID_MACRO_STRAP_PITCH) / 2}]
add_pdn_connect -grid memory_grid -layers {Metal4 Metal5}
add_pdn_connect -grid memory_grid -layers {Metal5 TopMetal1}

pdngen

# Refuse an open supply
check_power_grid -net VDD
check_power_grid -net VSS

write_db $::env(STAGE_OUTPUT)
write_def [file rootname $::env(STAGE_OUTPUT)].def
