# Placed timing by unit and by pipeline stage

source flow/open.tcl
estimate_parasitics -placement

# Worst path into each unit
foreach unit {u_front.u_products u_front.gen_lane* u_front.u_replica u_front.* u_rls.u_lane0 u_rls.u_lane1 u_rls.u_reciprocal u_rls.u_gain u_rls.u_sequencer u_regs u_ring} {
    set cells [get_cells "${unit}.*"]
    if {![llength $cells]} {
        puts "unit $unit: no cells"
        continue
    }
    puts "unit $unit"
    report_checks -path_delay max -to $cells -format end
    report_checks -path_delay max -to $cells
}

# Worst path into each pipeline rank
foreach pipeline {u_rls.u_lane0 u_rls.u_lane1 u_rls.u_reciprocal u_front.u_replica} {
    for {set rank 0} {$rank <= 6} {incr rank} {
        set cells [get_cells -quiet "${pipeline}.stage${rank}_*"]
        if {![llength $cells]} {
            continue
        }
        puts "stage $pipeline stage$rank"
        report_checks -path_delay max -to $cells -format end
    }
}
