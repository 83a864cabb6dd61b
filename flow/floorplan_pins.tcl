# Floorplan on the released pin shapes

# Run the level's floorplan, then put every signal pin on its released shape
# The pin placer picks each edge's slots from the netlist's connections, so
# a new netlist moves pins. A drop-in keeps the shapes that the chip has
# integrated, which the level reads from a committed list.
source $::env(FLOORPLAN_BASE)

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set signal_ports 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
        incr signal_ports
    }
}

# Replace each pin's shape
set shapes [open $::env(PIN_SHAPES)]
set replaced 0
while {[gets $shapes line] >= 0} {
    if {[string match "#*" $line]} {
        if {[regexp {^# units (\d+) a micron} $line -> units] && $units != $dbu} {
            error "pin shapes are in $units units a micron, the database in $dbu"
        }
        continue
    }
    lassign $line name layer x_min y_min x_max y_max
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "pin $name of the shapes is not a port"
    }
    foreach bpin [$bterm getBPins] {
        odb::dbBPin_destroy $bpin
    }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [[$db getTech] findLayer $layer] $x_min $y_min $x_max $y_max
    $bpin setPlacementStatus PLACED
    incr replaced
}
close $shapes
if {$replaced != $signal_ports} {
    error "$replaced pin shapes, $signal_ports signal ports"
}
puts "placed $replaced pins on the released shapes of $::env(PIN_SHAPES)"

write_db $::env(STAGE_OUTPUT)
write_def [file rootname $::env(STAGE_OUTPUT)].def
