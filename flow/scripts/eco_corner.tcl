# Routed database ECO at one corner, timed as sign-off times it
#
# The ECO rounds (eco.tcl) read the constraints before the parasitics, so the port budgets'
# reference pins (at_mean_arrival, which picks the register nearest the mean clock arrival)
# are chosen from clock arrivals without wires, and with both corners loaded. Sign-off reads
# the parasitics first and times each corner in a session of its own, so it can pick another
# register. On the layout of commit 6800eb1 the rounds chose
# u_index_builder.open_leaf_index[0] and measured hold +0.050 ns at the fast corner on
# scan_in[2] to u_sample_in.word_data[58]/SCD; sign-off chose
# u_record_builder.buffer_data_0[71], whose fast arrival is about 56 ps earlier, and read
# -0.005 ns there. Input port paths are the only ones whose hold the reference pin moves.
# The same sign-off run found u_segment_table.u_hdr_lo.u_macro/A_DIN[1] at 0.5958 ns of
# slew against 0.5952 ns at the slow corner, behind an X1 scan flop and a long wire; each
# round's repair_design had timed that net on its own estimate and left it.
#
# So after the last round the Makefile runs this script twice, each with one corner alone
# (CORNERS) and the parasitics read before the constraints, as sign-off does:
#   slow: a driver whose load pins' slew is above its limit less the repair's slew margin
#         (PSI_ECO_SLEW_MARGIN) gets the next larger drive, unless that takes its hold slack
#         at slow, where the SRAM inputs' hold binds, under the margin
#   fast: hold is repaired to the flow's margin (HOLD_SLACK_MARGIN)
# Setup is reported, not repaired: the moves lengthen only hold paths and shorten slow ones.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(PSI_ROOT)/flow/scripts/eco_parasitics.tcl

set corner $::env(CORNERS)
if {$corner ni {slow fast}} {
  error "eco corner: CORNERS must be slow or fast alone, not '$corner'"
}
proc eco_corner_read_spef {stem} {
  read_spef -corner $::corner $::env(RESULTS_DIR)/${stem}_$::corner.spef
}

read_db $::eco_input
set ::clock_tree_built 1
eco_corner_read_spef $::eco_stem
read_sdc $::env(PSI_SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
foreach name [lsort [array names ::clock_arrival::chosen]] {
  puts "eco corner: $corner: reference pin of $name"
}

# Load pins whose slew is above a share of their limit, with limit and slew as reported
proc eco_slew_near {share} {
  sta::redirect_string_begin
  report_check_types -max_slew -max_count 400 -digits 4
  set text [sta::redirect_string_end]
  set found [dict create]
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+-?[0-9.]+ \((MET|VIOLATED)\)} $line -> pin limit slew]} {
      if {$limit > 0.0 && $slew > $share * $limit} {
        dict set found $pin [list $limit $slew]
      }
    }
  }
  return $found
}

proc eco_corner_report {label} {
  set setup [sta::worst_slack -max]
  set hold [sta::worst_slack -min]
  set share [expr {1.0 - $::env(PSI_ECO_SLEW_MARGIN) / 100.0}]
  set near [eco_slew_near $share]
  puts [format "eco corner: %s: %s setup WNS %.3f ns, hold WNS %.3f ns, %d hold violations, %d slew violations, %d pins above %.2f of their slew limit" \
    $::corner $label $setup $hold [sta::endpoint_violation_count min] [sta::max_slew_violation_count] \
    [dict size $near] $share]
  report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -format end
  return [list $hold $near]
}
lassign [eco_corner_report before] hold near
if {($corner eq "fast" && $hold >= $::env(HOLD_SLACK_MARGIN)) || ($corner eq "slow" && [dict size $near] == 0)} {
  puts "eco corner: $corner: nothing to repair"
  file copy -force $::eco_input $::eco_output
  puts "eco corner: done"
  exit
}

# Record each signal net's pins before the repair, as eco.tcl does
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

remove_fillers
global_route -start_incremental
estimate_parasitics -placement
eco_corner_read_spef $::eco_stem
if {$corner eq "fast"} {
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
} else {
  source $::env(PSI_ROOT)/flow/scripts/eco_targets.tcl
  set resized 0
  dict for {name figures} $near {
    lassign $figures limit slew
    set pin [get_pins $name]
    set driver {}
    if {[get_property $pin direction] eq "output"} {
      set driver $pin
    } else {
      foreach candidate [get_pins -of_objects [get_nets -of_objects $pin]] {
        if {[get_property $candidate direction] eq "output"} {
          set driver $candidate
        }
      }
    }
    if {$driver eq ""} {
      puts "eco corner: slow: $name at $slew of $limit ns has no cell driver to resize"
      continue
    }
    set cell_name [get_full_name [get_cells -of_objects $driver]]
    if {[info exists done($cell_name)]} {
      continue
    }
    set done($cell_name) 1
    set master [get_property [get_cells $cell_name] ref_name]
    set target [eco_larger_drive $master]
    if {$target eq ""} {
      puts "eco corner: slow: $name at $slew of $limit ns: $master has no larger drive"
      continue
    }
    set hold_before [eco_hold_slack $cell_name]
    replace_cell $cell_name $target
    set after [eco_hold_slack $cell_name]
    if {$after < $::env(HOLD_SLACK_MARGIN) && $after < $hold_before} {
      replace_cell $cell_name $master
      puts [format "eco corner: slow: kept %s (%s) for %s at %s of %s ns: hold slack would fall from %.3f to %.3f ns" \
        $cell_name $master $name $slew $limit $hold_before $after]
    } else {
      incr resized
      puts [format "eco corner: slow: %s at %s of %s ns: %s %s -> %s, hold slack %.3f -> %.3f ns" \
        $name $slew $limit $cell_name $master $target $hold_before $after]
    }
  }
  puts "eco corner: slow: $resized drivers given a larger drive for slew"
}

# Legalize the new and resized cells with every unchanged cell locked
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name]
      && [dict get $masters $name] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
puts "eco corner: $corner: [llength $locked] unchanged cells locked while the new and resized ones are legalized"
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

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
puts "eco corner: $corner: $changed nets to route again"
global_route -end_incremental
proc eco_route {} {
  detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -or_seed $::env(OR_SEED) -verbose 1
}
eco_route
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

# Measure again on the new wires after the database is written (extraction reorders the
# wires' encoding); the reference pins stay those chosen above
eco_extract ${::eco_stem}_after
eco_corner_read_spef ${::eco_stem}_after
eco_corner_report after
puts "eco corner: done"
