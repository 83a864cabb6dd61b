# Insertion data that names a register the start database does not hold

set eco_nets {
    {{n1} {iterm} {u_regs.no_such_register$_DFF_P_} {Q}}
    {{n2} {new} {u_regs.eco_net_2}}
}

set eco_registers {
}

set eco_cells {
    {{u_regs.eco_1} sg13g2_inv_1 u_regs {{A} n1 {Y} n2}}
}

set eco_endpoints {
    {{u_regs.adapt_en$_DFFE_PP_} {D} n2 u_regs changed}
}
