# Routed database ECO
#
# Loads the routed database with the parasitics that eco_extract.tcl extracted from it in a
# session of its own, and repairs slew, capacitance, setup and hold on them when any of them
# fails; then routes the changed nets again.

# The design is loaded with the project's constraints alone. The flow's written SDC names
# its port budgets' reference pins, and with both read the timer crashed in
# enqueueRefPinInputDelays (signal 11) or stopped with ORD-2018.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(PSI_ROOT)/flow/scripts/eco_parasitics.tcl
read_db $::eco_input
set ::clock_tree_built 1
read_sdc $::env(PSI_SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]

# Corner parasitics, from the extraction session (eco_extract.tcl)
eco_read_spef $::eco_stem

# Measure the routed timing and the slew and capacitance limits
proc eco_report {label} {
  set setup [sta::worst_slack -max]
  set hold [sta::worst_slack -min]
  set slews [sta::max_slew_violation_count]
  set caps [sta::max_capacitance_violation_count]
  puts [format "eco: %s setup WNS %.3f ns, TNS %.3f ns, hold WNS %.3f ns, %d slew and %d capacitance violations" \
    $label $setup [sta::total_negative_slack -max] $hold $slews $caps]
  report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end
  report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end
  return [list $setup $hold [expr {$slews + $caps}]]
}
lassign [eco_report before] setup hold electrical

# Keep the routed database when setup has its margin and nothing else fails. A round that
# finds setup met with less than the margin repairs too: the last round of commit 024e359
# left +0.011 ns, on paths that the routed wires had taken back from its estimates.
if {$setup >= $::env(PSI_ECO_SETUP_MARGIN) && $hold >= 0.0 && $electrical == 0} {
  puts "eco: nothing to repair"
  orfs_write_db $::eco_output
  puts "eco: done"
  exit
}

# Record each signal net's pins, their cells and their places before the repair. A resized
# cell keeps its name and place but not its pin shapes.
proc eco_signature {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [$inst getName]/[[$iterm getMTerm] getName]@[$inst getLocation]/[$inst getOrient]/[[$inst getMaster] getName]
  }
  return [lsort $pins]
}
set before [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set before [$net getName] [eco_signature $net]
  }
}
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# Repair on the routed parasitics. Buffer removal is left out: it builds each net's tree
# from the global routes, and on the first routed database it stopped with RSZ-0074 on
# net8450 ("found route to 1 pins, expected 6") with the incremental global route, and with
# signal 11 without it. If a repair stops all the same, the round's input database is kept
# as its output, and the log says so.
remove_fillers
global_route -start_incremental

# The repairs must estimate each net that they change. With only the extracted parasitics
# loaded they fell back to wire load models (EST-0027), and the buffers that repair_design
# put on the reset tree then drove 0.33 pF from sg13g2_buf_1 once routed (recovery slack
# -1.57 ns). So the first round takes its estimates from the global routes, and later
# rounds from placement: the database keeps the global routes of the first, which no longer
# reach every pin of a net that a round changed, and a second round's repair_design stopped
# there (RSZ-0074, "found route to 4 pins, expected 5"). The extracted parasitics are read
# again over the estimates for the nets that nothing changes.
if {$::eco_round == 1} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}
eco_read_spef $::eco_stem
eco_report repair
source $::env(PSI_ROOT)/flow/scripts/eco_targets.tcl
if {[catch {
  # Make the targeted moves, then the general repair
  eco_hold_cells $::env(PSI_ECO_SETUP_MARGIN) [expr {$::env(HOLD_SLACK_MARGIN) + 0.05}] sg13g2_buf_2
  eco_resize_drivers slow $::env(PSI_ECO_CAP_SHARE) [expr {$::env(HOLD_SLACK_MARGIN) + 0.05}]
  eco_split_loads slow sg13g2_buf_4 150 $::env(PSI_ECO_CAP_SHARE)
  eco_clock_repeaters slow $::env(PSI_ECO_CLOCK_SLEW) sg13g2_buf_4 60
  # The slow stages are strengthened in the last round only, on the paths that the earlier
  # rounds' repairs and routing left near the margin; the earlier rounds stay as they were
  if {$::eco_round == $::env(PSI_ECO_ROUNDS)} {
    eco_weak_stages $::env(PSI_ECO_SETUP_MARGIN) $::env(PSI_ECO_WEAK_SLEW) sg13g2_buf_4 \
      [expr {$::env(HOLD_SLACK_MARGIN) + 0.05}]
  }
  # Estimate again after the database edits and the resized cells, which left the estimator
  # unusable for the repair (EST-0104; a round that resized cells but split no net stopped
  # there), and read the extraction of every net that they did not split
  estimate_parasitics -placement
  eco_read_spef_except $::eco_stem $::eco_split_nets
  eco_report targets
  repair_design -slew_margin $::env(PSI_ECO_SLEW_MARGIN) -verbose
  repair_timing -setup -setup_margin $::env(PSI_ECO_SETUP_MARGIN) -skip_buffer_removal -verbose
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
} message]} {
  puts "eco: repair stopped: [string map {"\n" " "} $message]"
  puts "eco: this round's input database is kept as its output"
  file copy -force $::eco_input $::eco_output
  puts "eco: done"
  exit
}

# Legalize the new and resized cells only. Unlocked, the legalizer moved cells up to 229 um
# on the first routed block, among them buffers of the reset tree, whose rerouted nets then
# took the reset's recovery slack from +0.36 to -1.57 ns.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name]
      && [dict get $masters $name] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
puts "eco: [llength $locked] unchanged cells locked while the new and resized ones are legalized"
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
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

# Route the changed nets, with the other nets' wires kept. The wires are as the router wrote
# them, since this session has not extracted (eco_extract.tcl says why). If the router stops
# all the same, the round's input database is kept as its output, and the log says so.
proc eco_route {} {
  detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -or_seed $::env(OR_SEED) -verbose 1
}
if {[catch eco_route message]} {
  puts "eco: incremental detailed route stopped: [string map {"\n" " "} $message]"
  puts "eco: this round's input database is kept as its output"
  file copy -force $::eco_input $::eco_output
  puts "eco: done"
  exit
}

# Antenna repair on the new wires, with a route after each round of diodes
set rounds 0
while {[check_antennas] && $rounds < 3} {
  repair_antennas
  eco_route
  incr rounds
}
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

orfs_write_db $::eco_output

# The last round measures again on the new wires, after the database is written, since
# extraction reorders the wires' encoding. Each earlier round is measured by the next.
if {$::eco_round == $::env(PSI_ECO_ROUNDS)} {
  eco_extract ${::eco_stem}_after
  eco_read_spef ${::eco_stem}_after
  eco_report after
}
puts "eco: done"
