# MASK-WRITE REGISTERS
# The quiet runs from the west end would all run east along the strip, whose east-west
# tracks are the scarce ones. Moved to their sources, the 592 write registers overflowed
# the first global route at strap pairs over the upper row (25 gcells, wide-1), so
# placement keeps them beside their partitions and only the 74-bit head bus runs east.
set write_registers_at_source false

# SHORT EGRESS DROPS
# The lower row's egress drops 10 um to the south edge. Placed and before the tree, its
# worst hold at FF read 14 ps below the upper row's (make wide-egress-hold), as ink 2's
# did below ink 1's in the L, where ink 2 was clocked one buffer later. Four partitions
# on a later clock would widen the flat skew, so the drop's driver is a delay cell,
# which gave 24.8 ps at FF over BUFx3 on the placed top.
set short_drop_fix driver
