# Scan chain tracing and rules

# Find the next element of a chain from a net
# Follow buffers, inverters and delay cells to the next scan input or the
# scan output port. Give back the path of load pins from the net to it.
proc next_on_chain {net port} {
    set queue [list [list $net {}]]
    set found {}
    while {[llength $queue]} {
        set queue [lassign $queue item]
        lassign $item net path
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] eq $port} {
                lappend found [list PORT [concat $path [list $bterm]]]
            }
        }
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} {
                continue
            }
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SCD"} {
                lappend found [list $inst [concat $path [list $iterm]]]
            } elseif {[is_repeater $inst] && [[$inst getFirstOutput] getNet] ne "NULL"} {
                lappend queue [list [[$inst getFirstOutput] getNet] [concat $path [list $iterm]]]
            }
        }
    }
    if {[llength $found] != 1} {
        error "[llength $found] chain loads on net [$net getName]"
    }
    return [lindex $found 0]
}

# Trace a chain from its scan input port: each element with the path to the next
proc trace_chain {index} {
    set block [ord::get_db_block]
    set port "scan_out\[$index\]"
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    set steps {}
    set limit [llength [$block getInsts]]
    while {[llength $steps] <= $limit} {
        lassign [next_on_chain $net $port] next path
        lappend steps [list $net $path]
        if {$next eq "PORT"} {
            return $steps
        }
        set net [[$next findITerm Q] getNet]
    }
    error "chain $index does not reach $port"
}
proc chain_flops {steps} {
    set flops {}
    foreach step [lrange $steps 0 end-1] {
        lappend flops [[lindex $step 1 end] getInst]
    }
    return $flops
}

# Find the first pin of a chain step's path that feeds only the chain
# Functional loads and shared buffers before it stay where they are.
proc chain_cut {net path} {
    set cut [expr {[llength $path] - 1}]
    while {$cut > 0} {
        set feeding [lindex $path [expr {$cut - 1}]]
        set output_net [[[$feeding getInst] getFirstOutput] getNet]
        if {[llength [$output_net getITerms]] - 1 + [llength [$output_net getBTerms]] != 1} {
            break
        }
        incr cut -1
    }
    set source [expr {$cut == 0 ? $net : [[[[lindex $path [expr {$cut - 1}]] getInst] getFirstOutput] getNet]}]
    list [lindex $path $cut] $source
}

# Registers below the new clock gates
proc is_gated {inst} {
    dict exists $::gated [string map {\\ ""} [$inst getName]]
}
proc is_repeater {inst} {
    set name [[$inst getMaster] getName]
    expr {[string match sg13g2_buf_* $name] || [string match sg13g2_inv_* $name] || [string match sg13g2_dlygate* $name]}
}

# Check the chains
# No gated flop may start or end a clk_dsp chain, those chains must differ
# by one flop at most, and the clk_ring chain must be the given one. Every
# chain is logged as the stitch logs it.
proc check_chains {dsp_chains ring_chain} {
    set problems {}
    set lengths {}
    for {set index 0} {$index <= $dsp_chains} {incr index} {
        set flops [chain_flops [trace_chain $index]]
        puts "chain $index: [llength $flops] flops, [[lindex $flops 0] getName] to [[lindex $flops end] getName]"
        if {$index == $dsp_chains} {
            if {[lmap flop $flops {$flop getName}] ne $ring_chain} {
                lappend problems "chain $dsp_chains changed"
            }
            continue
        }
        lappend lengths [llength $flops]
        foreach end [list [lindex $flops 0] [lindex $flops end]] {
            if {[is_gated $end]} {
                lappend problems "chain $index starts or ends on gated flop [$end getName]"
            }
        }
    }
    if {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
        lappend problems "clk_dsp chains of [join $lengths {, }] flops differ by more than one"
    }
    puts "chain check: [llength $problems] problems"
    foreach problem $problems {
        puts "chain problem: $problem"
    }
    return [llength $problems]
}
