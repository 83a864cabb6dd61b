# Released cells and nets

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}
read_db $::env(STAGE_INPUT)
source flow/eco_mbist/keys.tcl
set block [ord::get_db_block]

# List every cell with its master, origin, orientation and status, and
# every signal net with its pins and wire
set listing [open $::env(ECO_RELEASED) w]
foreach inst [$block getInsts] {
    puts $listing [list cell [$inst getName] [[$inst getMaster] getName] {*}[$inst getOrigin] [$inst getOrient] [$inst getPlacementStatus]]
}
set nets 0
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        puts $listing [list net [$net getName] [pin_key $net] [wire_key $net]]
        incr nets
    }
}
close $listing
puts "listed [llength [$block getInsts]] cells and $nets nets of $::env(STAGE_INPUT) in $::env(ECO_RELEASED)"
