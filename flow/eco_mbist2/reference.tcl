# Release 1.1's register clock arrivals

source flow/eco_mbist2/open.tcl
set report_base [file rootname $::env(STAGE_OUTPUT)]

# Time the clock on placement estimates, as the clock stage sees it
estimate_parasitics -placement
set registers [dsp_registers]
set estimated [dict create]
foreach name $registers {
    set pin [string map {[ \\[ ] \\]} $name]/CLK
    dict set estimated $name [list [insertion $pin slow] [insertion $pin fast]]
}

# Time it on extracted wires, as the routed stages see it
extract_corners $report_base
set ports [port_registers]
set handle [open $::env(STAGE_OUTPUT) w]
puts $handle "# register, slow and fast arrival extracted, slow and fast on placement estimates (ns), port register"
foreach name $registers {
    set pin [string map {[ \\[ ] \\]} $name]/CLK
    puts $handle [list $name [format %.4f [insertion $pin slow]] [format %.4f [insertion $pin fast]] \
        {*}[lmap value [dict get $estimated $name] {format %.4f $value}] [dict exists $ports $name]]
}
close $handle
file delete $report_base.slow.spef $report_base.fast.spef
puts "wrote [llength $registers] registers, [dict size $ports] of them port registers, to $::env(STAGE_OUTPUT)"

# Show the figures that the routed stages are held to
# A listing whose report fails is no reference, so it goes.
if {[catch {clock_report extracted} message]} {
    file delete $::env(STAGE_OUTPUT)
    error $message
}
