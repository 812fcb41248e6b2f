# Clock tree hook

# Read the constraints again so that port budgets follow the built tree
set ::clock_tree_built 1
read_sdc $::env(PSI_SDC_FILE)
estimate_parasitics -placement

# Drive the long wires of gated trees from their root buffers, and keep every clock net
# within the kit's fanout limit
source $::env(PSI_ROOT)/flow/scripts/clock_nets.tcl

# Clock the SRAMs ahead of the registers
source $::env(PSI_ROOT)/flow/scripts/sram_clock.tcl

# Repair setup and hold against the propagated clocks
repair_timing_helper
detailed_placement
check_placement -verbose
