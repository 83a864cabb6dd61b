# Delete the flop of bit 3 of the ring delay line's byte 5
/^ sg13g2_[a-z0-9_]* \\u_ring\.line_byte\[5\]\[3\]\$_[A-Z0-9_]*_ /,/;$/d
