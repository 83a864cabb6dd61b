"""RTL lint waivers"""

# Each waiver names one warning of the released RTL: its rule, the file, the
# signal that the message ends with (for an open pin, instance and port),
# how many times it stands there, and the levels it covers ("*" for all
# five). A waiver must match exactly that count, so a new warning of the
# same kind fails the lint.
WAIVERS = [
    ("PINCONNECTEMPTY", "sram_2p_256x32.sv", "u_mem.B_DOUT", 1, "*",
     "port B of the bank macro only writes, so its read data output is left open"),
    ("UNUSEDSIGNAL", "replica_filter.sv", "term_write", 1, "*",
     "the bus has a write strobe for each of 16 term slots, but the bias term has no decimated state, "
     "and at 12 terms neither have the lag-3 terms"),
    ("UNUSEDSIGNAL", "im2c.sv", "scan_in", 1, "*",
     "the scan chains are stitched in the layout, so no RTL logic reads the scan inputs"),
    ("DECLFILENAME", "im2c.sv", "", 1, ("im2c_n16", "im2c_n16_lp"),
     "the derivative's top is named im2c_n16 and keeps release 1.2's file name"),
]
