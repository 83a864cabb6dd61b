# Netlist of the patched synthesis

# Read the kit and the patched netlist's database, which has no rows or tracks
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}
foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty $lib
}
read_db $::env(STAGE_INPUT)

# Write it as the reference of the ECO's layout
write_verilog $::env(NETLIST_OUTPUT)
puts "wrote $::env(NETLIST_OUTPUT)"
