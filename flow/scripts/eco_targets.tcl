# Targeted ECO moves

set ::eco_um [[ord::get_db_block] getDbUnitsPerMicron]

# Find a pin's place in microns
proc eco_pin_xy {pin} {
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL"} {
    return {}
  }
  lassign [$iterm getAvgXY] ok x y
  if {!$ok} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list [expr {double($x) / $::eco_um}] [expr {double($y) / $::eco_um}]]
}

# Move a point out of macros and hard blockages, to the nearest edge, and into the core
proc eco_free_point {x y} {
  set block [ord::get_db_block]
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
      lappend boxes [$inst getBBox]
    }
  }
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
      lappend boxes [$blockage getBBox]
    }
  }
  set core [$block getCoreArea]
  for {set pass 0} {$pass < 4} {incr pass} {
    set moved 0
    foreach box $boxes {
      set x1 [expr {double([$box xMin]) / $::eco_um - 2.0}]
      set y1 [expr {double([$box yMin]) / $::eco_um - 2.0}]
      set x2 [expr {double([$box xMax]) / $::eco_um + 2.0}]
      set y2 [expr {double([$box yMax]) / $::eco_um + 2.0}]
      if {$x > $x1 && $x < $x2 && $y > $y1 && $y < $y2} {
        set options [list [list [expr {$x - $x1}] $x1 $y] [list [expr {$x2 - $x}] $x2 $y] \
          [list [expr {$y - $y1}] $x $y1] [list [expr {$y2 - $y}] $x $y2]]
        lassign [lindex [lsort -real -index 0 $options] 0] distance x y
        set moved 1
      }
    }
    set x [expr {min(max($x, double([$core xMin]) / $::eco_um + 2.0), double([$core xMax]) / $::eco_um - 2.0)}]
    set y [expr {min(max($y, double([$core yMin]) / $::eco_um + 2.0), double([$core yMax]) / $::eco_um - 2.0)}]
    if {!$moved} {
      break
    }
  }
  return [list $x $y]
}

# Insert a buffer between a net's driver and some of its loads (all when none are given).
# It is made in the database directly, because insert_buffer stopped with EST-0104
# ("inconsistent parasitics state") with the extraction read.
set ::eco_new_cells 0
set ::eco_split_nets {}
proc eco_insert_buffer {net load_pins master x y} {
  set block [ord::get_db_block]
  if {![string match "eco${::eco_round}_net_*" [$net getName]]} {
    lappend ::eco_split_nets [$net getName]
  }
  set loads {}
  if {$load_pins eq {}} {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
  } else {
    set loads $load_pins
  }
  incr ::eco_new_cells
  set name "eco${::eco_round}_buf_$::eco_new_cells"
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set new_net [odb::dbNet_create $block "eco${::eco_round}_net_$::eco_new_cells"]
  if {[$net getSigType] eq "CLOCK"} {
    $new_net setSigType CLOCK
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm connect $net
    } elseif {[$iterm isOutputSignal]} {
      $iterm connect $new_net
    }
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $new_net
  }
  $inst setLocation [expr {round($x * $::eco_um)}] [expr {round($y * $::eco_um)}]
  $inst setPlacementStatus PLACED

  # Time both nets on estimates, not on the old net's extraction
  foreach db_net [list $net $new_net] {
    est::estimate_parasitic_net [get_nets [$db_net getName]]
  }
  return $name
}

proc eco_is_delay_cell {inst} {
  return [string match "sg13g2_dlygate*" [[$inst getMaster] getName]]
}

# Find the worst hold slack through a cell's output, over every corner
proc eco_hold_slack {inst_name} {
  set worst 1e30
  foreach pin [get_pins -of_objects [get_cells $inst_name] -filter "direction == output"] {
    set slack [get_property $pin slack_min]
    if {$slack ne "" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Turn hold delay cells on failing setup paths into buffers where hold allows. Hold repair
# before routing left such cells on paths into the leaf SRAMs that had about 0.9 ns of
# hold to spare once routed, and repair_timing never takes one out.
proc eco_hold_cells {setup_margin hold_margin buffer} {
  set swapped 0
  set kept 0
  set tried [dict create]
  for {set pass 1} {$pass <= 10} {incr pass} {
    set candidates {}
    foreach path_end [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
                        -slack_max $setup_margin -sort_by_slack] {
      set slack [get_property $path_end slack]
      foreach point [get_property $path_end points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] ne "output"} {
          continue
        }
        set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
        if {$inst eq "NULL" || ![eco_is_delay_cell $inst]} {
          continue
        }
        set name [$inst getName]
        if {![dict exists $tried $name]} {
          dict set tried $name 1
          lappend candidates [list $name $slack]
        }
      }
    }
    if {$candidates eq {}} {
      break
    }

    # Swap each cell, and swap it back if hold falls under the margin
    foreach candidate $candidates {
      lassign $candidate name slack
      set inst [[ord::get_db_block] findInst $name]
      set master [[$inst getMaster] getName]
      set before [eco_hold_slack $name]
      replace_cell $name $buffer
      set after [eco_hold_slack $name]
      if {$after < $hold_margin} {
        replace_cell $name $master
        incr kept
        puts [format "eco targets: kept %s (%s): hold slack would fall from %.3f to %.3f ns" \
          $name $master $before $after]
      } else {
        incr swapped
        puts [format "eco targets: %s %s -> %s on a setup path of %.3f ns, hold slack %.3f -> %.3f ns" \
          $name $master $buffer $slack $before $after]
      }
    }
  }
  puts "eco targets: $swapped hold delay cells made buffers, $kept kept for hold"
}

# List the pins over their capacitance limit at a corner, with limit and load as reported
proc eco_capacitance_violators {corner} {
  sta::redirect_string_begin
  report_check_types -max_capacitance -violators -corner $corner
  set text [sta::redirect_string_end]
  set found [dict create]
  foreach line [split $text "\n"] {
    if {[string match "*(VIOLATED)*" $line]} {
      dict set found [lindex $line 0] [list [lindex $line 1] [lindex $line 2]]
    }
  }
  return $found
}

proc eco_distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# List the pins whose load is above a share of their capacitance limit at a corner, with
# limit and load as reported, from the highest share down
proc eco_capacitance_near {corner share} {
  sta::redirect_string_begin
  report_check_types -max_capacitance -max_count 400 -corner $corner -digits 4
  set text [sta::redirect_string_end]
  set found [dict create]
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+-?[0-9.]+ \((MET|VIOLATED)\)} $line -> pin limit cap]} {
      if {$limit > 0.0 && $cap > $share * $limit} {
        dict set found $pin [list $limit $cap]
      }
    }
  }
  return $found
}

# Give a standard-cell driver whose load is above a share of its capacitance limit the next
# larger drive of its function. Each round's own repair timed its new and moved nets on
# estimates, and after routing the same drivers came back a few percent over the limit,
# since the buffers that eco_split_loads put on their far loads left them long nets; and
# the router's repairs moved neighbouring wires too. A larger drive has twice the limit. A
# cell whose hold slack would fall under the margin keeps its drive.
proc eco_resize_drivers {corner share hold_margin} {
  set block [ord::get_db_block]
  set dont_use {}
  if {[info exists ::env(DONT_USE_CELLS)]} {
    set dont_use $::env(DONT_USE_CELLS)
  }
  set resized 0
  set kept 0
  dict for {name figures} [eco_capacitance_near $corner $share] {
    lassign $figures limit cap
    set inst [sta::sta_to_db_inst [get_cells -of_objects [get_pins $name]]]
    if {$inst eq "NULL"} {
      continue
    }
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] getType] eq "BLOCK" || ![regexp {^(sg13g2_.+_)([0-9]+)$} $master -> stem drive]} {
      continue
    }
    set net [$block findNet [get_full_name [get_nets -of_objects [get_pins $name]]]]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      continue
    }
    set larger {}
    foreach lib_cell [get_lib_cells */${stem}*] {
      set candidate [get_name $lib_cell]
      if {[regexp "^${stem}(\[0-9\]+)\$" $candidate -> size] && $size > $drive} {
        set excluded 0
        foreach pattern $dont_use {
          if {[string match $pattern $candidate]} {
            set excluded 1
          }
        }
        if {!$excluded && [[ord::get_db] findMaster $candidate] ne "NULL"} {
          lappend larger [list $size $candidate]
        }
      }
    }
    if {$larger eq {}} {
      puts [format "eco targets: %s drives %s of %s; %s has no larger drive" $name $cap $limit $master]
      continue
    }
    set target [lindex [lsort -integer -index 0 $larger] 0 1]
    set cell_name [$inst getName]
    set before [eco_hold_slack $cell_name]
    replace_cell $cell_name $target
    set after [eco_hold_slack $cell_name]
    if {$after < $hold_margin && $after < $before} {
      replace_cell $cell_name $master
      incr kept
      puts [format "eco targets: kept %s (%s) driving %s of %s: hold slack would fall from %.3f to %.3f ns" \
        $cell_name $master $cap $limit $before $after]
    } else {
      incr resized
      puts [format "eco targets: %s drives %s of %s: %s -> %s, hold slack %.3f -> %.3f ns" \
        $name $cap $limit $master $target $before $after]
    }
  }
  puts "eco targets: $resized drivers given a larger drive for capacitance, $kept kept for hold"
}

# Split nets over their capacitance limit: a buffer next to an SRAM output, or halfway to
# the far group of loads. The repair kept these misses because it timed its own buffers on
# placement estimates, so each pass here is measured before the next. An SRAM output has
# no larger drive, so one whose load is above the share of its limit is buffered as well:
# sign-off found u_index_memory.u_upper.u_macro/A_DOUT[14] at 64.46 fF against 64 fF
# after the last round had measured it under the limit, a single long wire to its register.
proc eco_split_loads {corner buffer group_radius share} {
  set inserted 0
  set left {}
  for {set pass 1} {$pass <= 3} {incr pass} {
    set violators [eco_capacitance_violators $corner]
    dict for {name figures} [eco_capacitance_near $corner $share] {
      set inst [sta::sta_to_db_inst [get_cells -of_objects [get_pins $name]]]
      if {$inst ne "NULL" && [[$inst getMaster] getType] eq "BLOCK" && ![dict exists $violators $name]} {
        dict set violators $name $figures
      }
    }
    puts "eco targets: capacitance pass $pass: [dict size $violators] pins over their limit, or SRAM outputs over $share of it, at $corner"
    set moved 0
    dict for {name figures} $violators {
      lassign $figures limit cap
      set driver [get_pins $name]
      set net [get_nets -of_objects $driver]
      set from [eco_pin_xy $driver]
      set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
      set loads {}
      foreach pin [get_pins -of_objects $net -filter "direction == input"] {
        lappend loads [list [sta::sta_to_db_pin $pin] [eco_pin_xy $pin]]
      }
      if {[get_ports -quiet -of_objects $net] ne "" || $loads eq {}} {
        lappend left $name
        continue
      }

      # Buffer an SRAM output outside its keep-out
      if {[[$inst getMaster] getType] eq "BLOCK"} {
        lassign [eco_free_point {*}$from] x y
        eco_insert_buffer [sta::sta_to_db_net $net] {} $buffer $x $y
        puts [format "eco targets: %s drives %s over %s: buffer at (%.1f, %.1f) for its %d loads" \
          $name $cap $limit $x $y [llength $loads]]
        incr inserted
        incr moved
        continue
      }

      # Group the loads around the farthest one
      set far [lindex [lsort -real -decreasing -index 1 [lmap load $loads {
        list [lindex $load 0] [eco_distance $from [lindex $load 1]] [lindex $load 1]
      }]] 0]
      lassign $far far_pin far_distance far_xy
      if {$far_distance < 2 * $group_radius} {
        lappend left $name
        continue
      }
      set group {}
      set sx 0.0
      set sy 0.0
      foreach load $loads {
        if {[eco_distance $far_xy [lindex $load 1]] <= $group_radius} {
          lappend group [lindex $load 0]
          set sx [expr {$sx + [lindex $load 1 0]}]
          set sy [expr {$sy + [lindex $load 1 1]}]
        }
      }

      # Buffer the group halfway
      set mx [expr {([lindex $from 0] + $sx / [llength $group]) / 2.0}]
      set my [expr {([lindex $from 1] + $sy / [llength $group]) / 2.0}]
      lassign [eco_free_point $mx $my] x y
      if {[llength $group] == [llength $loads]} {
        eco_insert_buffer [sta::sta_to_db_net $net] {} $buffer $x $y
      } else {
        eco_insert_buffer [sta::sta_to_db_net $net] $group $buffer $x $y
      }
      puts [format "eco targets: %s drives %s over %s: buffer at (%.1f, %.1f) for %d of %d loads, %.0f um off" \
        $name $cap $limit $x $y [llength $group] [llength $loads] $far_distance]
      incr inserted
      incr moved
    }
    if {$moved == 0} {
      break
    }
  }
  puts "eco targets: $inserted buffers for capacitance; left to the repair: [lsort -unique $left]"
}

# Give the slow register clock pins of each clock net buffers of their own, one for each
# group of them within a radius. The tree builder left some leaf buffers about 1,200 um from
# registers that lie far apart, and one buffer for all of a net's registers still drove
# 200 fF. Flip-flops only: a clock gate's clock pin is not a register clock pin, and a
# buffer ahead of one moved the common clock point of an SRAM's paths.
proc eco_clock_repeaters {corner threshold buffer radius} {
  set by_net [dict create]
  foreach pin [get_pins -hierarchical */CLK] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {$inst eq "NULL" || ![string match "sg13g2_*df*" [[$inst getMaster] getName]]} {
      continue
    }
    set slew [get_property $pin slew_max]
    if {$slew > $threshold} {
      set iterm [sta::sta_to_db_pin $pin]
      lassign [$iterm getAvgXY] ok x y
      dict lappend by_net [[sta::sta_to_db_net [get_nets -of_objects $pin]] getName] \
        [list $iterm $slew [expr {double($x) / $::eco_um}] [expr {double($y) / $::eco_um}]]
    }
  }
  set inserted 0
  dict for {net sinks} $by_net {
    set driver_xy {}
    foreach iterm [[[ord::get_db_block] findNet $net] getITerms] {
      if {[$iterm isOutputSignal]} {
        lassign [$iterm getAvgXY] ok x y
        set driver_xy [list [expr {double($x) / $::eco_um}] [expr {double($y) / $::eco_um}]]
      }
    }

    # Group the sinks around the farthest one left
    while {$sinks ne {}} {
      set far [lindex [lsort -real -decreasing -index 0 [lmap sink $sinks {
        list [eco_distance $driver_xy [lrange $sink 2 3]] {*}$sink
      }]] 0]
      set center [lrange $far 3 4]
      set group {}
      set rest {}
      foreach sink $sinks {
        if {[eco_distance $center [lrange $sink 2 3]] <= $radius} {
          lappend group $sink
        } else {
          lappend rest $sink
        }
      }
      set sinks $rest

      # Buffer the group at its centroid
      set sx 0.0
      set sy 0.0
      set worst 0.0
      set pins {}
      foreach sink $group {
        lassign $sink iterm slew x y
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
        set worst [expr {max($worst, $slew)}]
        lappend pins $iterm
      }
      lassign [eco_free_point [expr {$sx / [llength $pins]}] [expr {$sy / [llength $pins]}]] x y
      eco_insert_buffer [[ord::get_db_block] findNet $net] $pins $buffer $x $y
      puts [format "eco targets: clock net %s: %d register pins up to %.3f ns at %s: buffer at (%.1f, %.1f)" \
        $net [llength $pins] $worst $corner $x $y]
      incr inserted
    }
  }
  puts "eco targets: $inserted clock buffers for clock pin slew"
}

# Take a buffer that eco_insert_buffer made out again, with its loads back on the old net
proc eco_remove_buffer {name} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  set net {}
  set new_net {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      set net [$iterm getNet]
    } elseif {[$iterm isOutputSignal]} {
      set new_net [$iterm getNet]
    }
  }
  set loads {}
  foreach iterm [$new_net getITerms] {
    if {[$iterm getInst] ne $inst} {
      lappend loads $iterm
    }
  }
  odb::dbInst_destroy $inst
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
  odb::dbNet_destroy $new_net
  set at [lsearch -exact $::eco_split_nets [$net getName]]
  if {$at >= 0} {
    set ::eco_split_nets [lreplace $::eco_split_nets $at $at]
  }
  est::estimate_parasitic_net [get_nets [$net getName]]
}

# The next larger drive of a standard cell's function that the flow may use, or nothing
proc eco_larger_drive {master} {
  if {![regexp {^(sg13g2_.+_)([0-9]+)$} $master -> stem drive]} {
    return {}
  }
  set dont_use {}
  if {[info exists ::env(DONT_USE_CELLS)]} {
    set dont_use $::env(DONT_USE_CELLS)
  }
  set larger {}
  foreach lib_cell [get_lib_cells */${stem}*] {
    set candidate [get_name $lib_cell]
    if {[regexp "^${stem}(\[0-9\]+)\$" $candidate -> size] && $size > $drive} {
      set excluded 0
      foreach pattern $dont_use {
        if {[string match $pattern $candidate]} {
          set excluded 1
        }
      }
      if {!$excluded && [[ord::get_db] findMaster $candidate] ne "NULL"} {
        lappend larger [list $size $candidate]
      }
    }
  }
  if {$larger eq {}} {
    return {}
  }
  return [lindex [lsort -integer -index 0 $larger] 0 1]
}

# Strengthen the slow stages of the paths under the setup margin: a driver whose output
# slew is above a threshold gets the next larger drive, or, where the library has none, a
# buffer next to it for all its loads. Sign-off of commit 024e359 met setup by 0.011 ns on
# a path whose X1 OAI21 and NAND3 (no larger drives in the library) each drove 70 to 90 fF
# of wire with slews of 1.1 to 1.4 ns and 1.2 to 1.4 ns of delay; the last round's own
# repair had met that path with a pin swap that its estimates put at +0.135 ns and that
# the routed wires took back. Clock nets, SRAM outputs (eco_split_loads) and nets with a
# port are left alone. A change that would take hold slack under the margin is undone.
proc eco_weak_stages {setup_margin slew_threshold buffer hold_margin} {
  set block [ord::get_db_block]
  set resized 0
  set inserted 0
  set kept 0
  set seen [dict create]
  set stages {}
  foreach path_end [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
                      -slack_max $setup_margin -sort_by_slack] {
    set slack [get_property $path_end slack]
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output" || [get_property $pin is_port]} {
        continue
      }
      set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
      if {$inst eq "NULL" || [[$inst getMaster] getType] eq "BLOCK"
          || [dict exists $seen [$inst getName]]} {
        continue
      }
      set net [get_nets -of_objects $pin]
      set db_net [sta::sta_to_db_net $net]
      if {$db_net eq "NULL" || [$db_net getSigType] eq "CLOCK" || [get_ports -quiet -of_objects $net] ne ""} {
        continue
      }
      set slew [get_property $pin slew_max]
      if {$slew > $slew_threshold} {
        dict set seen [$inst getName] 1
        lappend stages [list [get_full_name $pin] $slack $slew]
      }
    }
  }
  foreach stage $stages {
    lassign $stage name slack slew
    set pin [get_pins $name]
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    set cell_name [$inst getName]
    set master [[$inst getMaster] getName]
    set before [eco_hold_slack $cell_name]
    set target [eco_larger_drive $master]
    if {$target ne {}} {
      replace_cell $cell_name $target
      set after [eco_hold_slack $cell_name]
      if {$after < $hold_margin && $after < $before} {
        replace_cell $cell_name $master
        incr kept
        puts [format "eco targets: kept %s (%s), slew %.3f ns on a path of %.3f ns: hold slack would fall from %.3f to %.3f ns" \
          $name $master $slew $slack $before $after]
      } else {
        incr resized
        puts [format "eco targets: %s slew %.3f ns on a path of %.3f ns: %s -> %s, hold slack %.3f -> %.3f ns" \
          $name $slew $slack $master $target $before $after]
      }
      continue
    }
    lassign [eco_free_point {*}[eco_pin_xy $pin]] x y
    set buffer_name [eco_insert_buffer [$block findNet [get_full_name [get_nets -of_objects $pin]]] {} $buffer $x $y]
    set after [eco_hold_slack $buffer_name]
    if {$after < $hold_margin && $after < $before} {
      eco_remove_buffer $buffer_name
      incr kept
      puts [format "eco targets: kept %s (%s) unbuffered, slew %.3f ns on a path of %.3f ns: hold slack would fall from %.3f to %.3f ns" \
        $name $master $slew $slack $before $after]
    } else {
      incr inserted
      puts [format "eco targets: %s (%s) slew %.3f ns on a path of %.3f ns: buffer %s at (%.1f, %.1f), hold slack %.3f -> %.3f ns" \
        $name $master $slew $slack $buffer_name $x $y $before $after]
    }
  }
  puts "eco targets: slow stages on paths under $setup_margin ns: $resized given a larger drive, $inserted buffered, $kept kept for hold"
}
