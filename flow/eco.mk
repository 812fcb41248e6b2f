# Routed-database ECO settings (an input of the eco stage only)

# Rounds of extraction, repair and incremental routing
export PSI_ECO_ROUNDS = 2

# Setup margin of the repair. The changed nets are timed on global-route estimates, which
# on the first block came out up to 0.35 ns short of the routed extraction.
export PSI_ECO_SETUP_MARGIN = 0.15
