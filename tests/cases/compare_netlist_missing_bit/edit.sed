# Delete the flop of the step interval's top bit
/^ sg13g2_[a-z0-9_]* \\u_regs\.step_interval_field\[15\]\$_[A-Z0-9_]*_ /,/;$/d
