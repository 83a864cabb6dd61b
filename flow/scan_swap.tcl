# Scan flop swap

source flow/open.tcl

# Put every register on its scan twin
# The twin has two more pins, so each flop is rebuilt in place: a new
# instance takes the old connections and then the old name. The scan enable
# is joined here, the scan data at the stitch.
set scan_twin [dict create {*}[string map {: " "} $::env(SCAN_FLOP_MAP)]]
set scan_enable [$block findNet scan_en]
set swapped 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![dict exists $scan_twin $name]} {
        continue
    }
    set twin [$db findMaster [dict get $scan_twin $name]]
    set flop_name [$inst getName]
    set flop [odb::dbInst_create $block $twin "${flop_name}.scan"]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            [$flop findITerm [[$iterm getMTerm] getName]] connect $net
        }
    }
    [$flop findITerm SCE] connect $scan_enable
    odb::dbInst_destroy $inst
    $flop rename $flop_name
    incr swapped
}
puts "swapped $swapped registers to scan flops"

# Refuse a register that has no scan twin
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isSequential] && ![$master isBlock] && ![string match sg13g2_s* [$master getName]]} {
        error "register [$inst getName] ([$master getName]) has no scan twin"
    }
}

write_db $::env(STAGE_OUTPUT)
write_def [file rootname $::env(STAGE_OUTPUT)].def
