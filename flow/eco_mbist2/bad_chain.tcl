# Chain check on a bad chain

source flow/eco_mbist2/open.tcl
source flow/eco_mbist2/chains.tcl
set gated [gated_registers]
set dsp_chains $::env(SCAN_CHAINS_DSP)
set ring_chain [lmap flop [chain_flops [trace_chain $dsp_chains]] {$flop getName}]

# Move a gated flop of chain 0 behind the chain's last flop
set steps [trace_chain 0]
set flops [chain_flops $steps]
set position -1
foreach flop [lrange $flops 0 end-1] {
    incr position
    if {[is_gated $flop]} {
        break
    }
}
set flop [lindex $flops $position]
if {![is_gated $flop]} {
    error "chain 0 holds no gated flop to move"
}
lassign [lindex $steps [expr {$position + 1}]] net path
lassign [chain_cut $net $path] moved source
$moved disconnect
$moved connect [[$flop findITerm SCD] getNet]
[$flop findITerm SCD] disconnect
set steps [trace_chain 0]
lassign [lindex $steps end] net path
lassign [chain_cut $net $path] moved source
$moved disconnect
$moved connect [[$flop findITerm Q] getNet]
[$flop findITerm SCD] connect $source
puts "moved gated flop [$flop getName] to the end of chain 0"

# Check the chains, which must fail
if {![check_chains $dsp_chains $ring_chain]} {
    error "the chain check passed a gated flop at the end of chain 0"
}
puts "the chain check fails on the bad chain as it should"
