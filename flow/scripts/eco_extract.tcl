# Routed database extraction for the ECO stage, in a session of its own
#
# Extraction reorders each net's wire encoding in the database (RC segment generation), and
# the detailed router misreads wires so encoded: on the first routed block an incremental
# detailed_route in the session that had extracted stopped with DRT-1010 (non-orthogonal
# wire) on 55 nets, and with those nets' wires dropped it began at 664,496 violations.
# From a database that no extraction had touched it began at 692 and converged. So the ECO
# session (eco.tcl) reads the parasitics that this session writes, and never extracts
# before it routes.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(PSI_ROOT)/flow/scripts/eco_parasitics.tcl
read_db $::eco_input
eco_extract $::eco_stem
puts "eco_extract: done"
