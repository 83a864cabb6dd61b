# Leave the D pin of lane 1's second reset copy unknown
/^ sg13g2_[a-z0-9_]* \\u_rls\.u_lane1\.rst_clone1\$_[A-Z0-9_]*_ /,/;$/s/\.D([^)]*)/.D(1'bx)/
