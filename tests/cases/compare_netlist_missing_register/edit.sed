# Delete the flop of the cancel enable
/^ sg13g2_[a-z0-9_]* \\u_regs\.cancel_field\$_[A-Z0-9_]*_ /,/;$/d
