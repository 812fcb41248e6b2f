# Routed database ECO

# The design is loaded with the project's constraints alone. The flow's written SDC names
# its port budgets' reference pins, and with both read the timer crashed in
# enqueueRefPinInputDelays (signal 11) or stopped with ORD-2018.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_3_fillcell.odb
set ::clock_tree_built 1
read_sdc $::env(PSI_SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl

# Extract the routed wires for both corners
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/5_4_eco_before.spef
write_spef $spef
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}

# Measure the routed timing
proc eco_report {label} {
  set setup [sta::worst_slack -max]
  set hold [sta::worst_slack -min]
  puts [format "eco: %s setup WNS %.3f ns, TNS %.3f ns, hold WNS %.3f ns" $label \
    $setup [sta::total_negative_slack -max] $hold]
  return [list $setup $hold]
}
lassign [eco_report before] setup hold
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end

# Keep the routed database when nothing fails
if {$setup >= 0.0 && $hold >= 0.0} {
  puts "eco: nothing to repair"
  orfs_write_db $::env(RESULTS_DIR)/5_route.odb
  puts "eco: done"
  exit
}

# Record each signal net's pins and their places before the repair
proc eco_signature {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [$inst getName]/[[$iterm getMTerm] getName]@[$inst getLocation]/[$inst getOrient]
  }
  return [lsort $pins]
}
set block [ord::get_db_block]
set before [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set before [$net getName] [eco_signature $net]
  }
}

# Repair on the routed parasitics, then route the changed nets again. Setup is repaired
# by sizing, pin swaps and cloning only: rebuffering builds each net's tree from its global
# route, and on the first routed database it stopped with RSZ-0074 on net8450 ("found
# route to 1 pins, expected 6"), also after a full global route. If a repair stops all the same,
# the routed database is kept as it is, unrepaired, and the log says so.
remove_fillers
global_route -start_incremental
if {[catch {
  repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -skip_buffering -verbose
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
} message]} {
  puts "eco: repair stopped: [string map {"\n" " "} $message]"
  puts "eco: the routed database is kept unrepaired"
  file copy -force $::env(RESULTS_DIR)/5_3_fillcell.odb $::env(RESULTS_DIR)/5_route.odb
  puts "eco: done"
  exit
}
detailed_placement
check_placement -verbose

# Drop the wires of every net whose pins changed or moved
set changed 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [eco_signature $net]} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr changed
  }
}
puts "eco: $changed nets to route again"
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt \
  -or_seed $::env(OR_SEED) -verbose 1
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

# Measure again on the new wires
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/5_4_eco_after.spef
write_spef $spef
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}
eco_report after
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
puts "eco: done"
