# Routed database ECO
#
# Loads the routed database, extracts it, and repairs slew, capacitance, setup and hold on
# the extracted parasitics when any of them fails; then routes the changed nets again.

# The design is loaded with the project's constraints alone. The flow's written SDC names
# its port budgets' reference pins, and with both read the timer crashed in
# enqueueRefPinInputDelays (signal 11) or stopped with ORD-2018.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_3_fillcell.odb
set ::clock_tree_built 1
read_sdc $::env(PSI_SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]

# Corner parasitics. Sign-off times the slow corner with the extracted capacitance scaled
# by 1.12 and the fast corner with it scaled by 0.88 (max and min RC). Without the scaling
# the flow read setup on u_rb_hi_1/A_MEN at -0.33 ns where sign-off read -0.84 ns.
set cap_scale {slow 1.12 fast 0.88}
define_process_corner -ext_model_index 0 X
proc eco_extract {stem} {
  global cap_scale
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set nominal $::env(RESULTS_DIR)/$stem.spef
  write_spef $nominal
  dict for {corner scale} $cap_scale {
    set source [open $nominal]
    set text [read $source]
    close $source
    if {![regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF" text]} {
      error "eco: no '*C_UNIT 1 PF' line in $nominal"
    }
    set scaled $::env(RESULTS_DIR)/${stem}_$corner.spef
    set sink [open $scaled w]
    puts -nonewline $sink $text
    close $sink
    read_spef -corner $corner $scaled
  }
}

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
eco_extract 5_4_eco_before
lassign [eco_report before] setup hold electrical

# Keep the routed database when nothing fails
if {$setup >= 0.0 && $hold >= 0.0 && $electrical == 0} {
  puts "eco: nothing to repair"
  orfs_write_db $::env(RESULTS_DIR)/5_route.odb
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

# Repair on the routed parasitics. Buffer removal is left out: it builds each net's tree
# from the global routes, and on the first routed database it stopped with RSZ-0074 on
# net8450 ("found route to 1 pins, expected 6") with the incremental global route, and with
# signal 11 without it. If a repair stops all the same, the routed database is kept as it
# is, unrepaired, and the log says so.
remove_fillers
global_route -start_incremental
if {[catch {
  repair_design -verbose
  repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -skip_buffer_removal -verbose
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

# Route the changed nets. On the first routed block the detailed router refused the kept
# wires of 55 nets (DRT-1010, non-orthogonal wire, on nets such as hout_data[26] whose wires
# read back from the routed database are orthogonal; the cause is not found). Routing every signal net again instead took setup
# from -0.845 to -1.732 ns (the reset's recovery paths), so the routed database is then kept
# unrepaired, and the log says so.
proc eco_route {} {
  detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -or_seed $::env(OR_SEED) -verbose 1
}
if {[catch eco_route message]} {
  puts "eco: incremental detailed route stopped: [string map {"\n" " "} $message]"
  puts "eco: the routed database is kept unrepaired"
  file copy -force $::env(RESULTS_DIR)/5_3_fillcell.odb $::env(RESULTS_DIR)/5_route.odb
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

# Measure again on the new wires
eco_extract 5_4_eco_after
eco_report after
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
puts "eco: done"
