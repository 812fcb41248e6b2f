# Routed-database ECO settings (an input of the eco stage only)

# Rounds of extraction, repair and incremental routing. Sign-off of commit 024e359, after
# three, met setup by 0.011 ns; a fourth round with the slow-stage moves (PSI_ECO_WEAK_SLEW)
# measured +0.148 ns on the same database.
export PSI_ECO_ROUNDS = 4

# Setup margin of the repair. The changed nets are timed on global-route estimates, which
# on the first block came out up to 0.35 ns short of the routed extraction.
export PSI_ECO_SETUP_MARGIN = 0.15

# Register clock pin slew at the slow corner above which a net's slow registers get a clock
# buffer of their own (eco_targets.tcl). The limit is 150 ps at the typical corner, and the
# slow corner's slews on the routed block were about 1.24 times the typical ones.
export PSI_ECO_CLOCK_SLEW = 0.16

# Share of its capacitance limit above which a standard-cell driver is given the next larger
# drive, and an SRAM output a buffer (eco_targets.tcl). After each round's routing, loads
# came out up to 15% above the estimates that the round had repaired on.
export PSI_ECO_CAP_SHARE = 0.85

# Slew margin of the repair, in percent of each pin's limit. Sign-off of commit cd6ff8a read
# 2.500 ns against 2.507 ns at _098275_/B1 at the slow corner, the end of an 800 um net
# that an X1 NAND3 (no larger drive in the library) drives; a margin lets the repair buffer
# such a net before routing moves its neighbours.
export PSI_ECO_SLEW_MARGIN = 10

# Output slew at the slow corner above which a stage of a path under the setup margin is
# given a larger drive, or a buffer where the library has none, in the last round
# (eco_targets.tcl). Sign-off
# of commit 024e359 met setup by 0.011 ns on a path whose X1 OAI21 and NAND3 drove long
# wires at 1.1 to 1.4 ns of slew.
export PSI_ECO_WEAK_SLEW = 0.9
