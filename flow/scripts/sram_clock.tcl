# SRAM clock taps

# The macros need up to 1.05 ns of hold on their inputs at the slow corner, so each
# macro clock pin is joined to the tree level whose arrival, with its wire, comes
# closest to the registers' mean arrival less the offset.
set offset 0.80
set wire_delay_per_um 0.00025
set max_distance 900.0
set max_sinks 8
set block [ord::get_db_block]

# Measure the registers' mean clock arrival
set total 0.0
set count 0
foreach pin [all_registers -clock clk_smp -clock_pins] {
  if {[string match "*u_macro*" [get_full_name $pin]]} {
    continue
  }
  set total [expr {$total + [get_property $pin arrival_max_rise]}]
  incr count
}
if {$count == 0} {
  error "sram_clock: no register clock pins on clk_smp"
}
set register_arrival [expr {$total / $count}]
set target [expr {$register_arrival - $offset}]
puts [format "sram_clock: %d registers, mean arrival %.3f ns, target %.3f ns" $count $register_arrival $target]

# Collect the tree's nets through buffers from the clock port, without inversion
set root [[$block findBTerm clk_smp] getNet]
set candidates {}
set queue [list $root]
while {[llength $queue] > 0} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  set sinks 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    incr sinks
    set inst [$iterm getInst]
    if {[string match "sg13g2_buf_*" [[$inst getMaster] getName]]} {
      set output [$inst findITerm X]
      if {[$output getNet] ne "NULL"} {
        lappend queue [$output getNet]
      }
    }
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  set location [[$driver getInst] getLocation]
  set driver_pin [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]
  set arrival [get_property $driver_pin arrival_max_rise]
  lappend candidates [list $net [lindex $location 0] [lindex $location 1] $arrival $sinks]
}
puts "sram_clock: [llength $candidates] buffered tree nets"
foreach candidate $candidates {
  lassign $candidate net x y arrival sinks
  puts [format "sram_clock: tree net %s at (%.0f, %.0f) arrival %.3f ns, %d sinks" [$net getName] \
    [expr {$x / 1000.0}] [expr {$y / 1000.0}] $arrival $sinks]
}

# Join each macro to the best level within reach
set dbu [$block getDbUnitsPerMicron]
foreach entry $::psi_sram_clock_pins {
  set inst [$block findInst [lindex $entry 0]]
  set iterm [$inst findITerm A_CLK]
  set box [$iterm getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  set best_error 1e9
  set index 0
  foreach candidate $candidates {
    lassign $candidate net x y arrival sinks
    set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]
    if {$sinks < $max_sinks && $distance <= $max_distance} {
      set estimate [expr {$arrival + $wire_delay_per_um * $distance}]
      set error [expr {abs($estimate - $target)}]
      if {$error < $best_error} {
        set best_error $error
        set best $index
      }
    }
    incr index
  }
  if {$best eq ""} {
    puts "sram_clock: no tree net with a free sink within [format %.0f $max_distance] um of [$inst getName], taking the nearest"
    set nearest 1e12
    set index 0
    foreach candidate $candidates {
      lassign $candidate net x y arrival sinks
      set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]
      if {$sinks < $max_sinks && $distance < $nearest} {
        set nearest $distance
        set best $index
      }
      incr index
    }
  }
  if {$best eq ""} {
    error "sram_clock: no tree net with a free sink for [$inst getName]"
  }
  set candidate [lindex $candidates $best]
  set net [lindex $candidate 0]
  $iterm connect $net
  lset candidates $best 4 [expr {[lindex $candidate 4] + 1}]
  set distance [expr {(abs([lindex $candidate 1] - $pin_x) + abs([lindex $candidate 2] - $pin_y)) / double($dbu)}]
  puts [format "sram_clock: %s on %s (driver arrival %.3f ns, %.0f um away)" [$inst getName] [$net getName] \
    [lindex $candidate 3] $distance]
}

# Report the macros' arrivals against the registers'
estimate_parasitics -placement
foreach entry $::psi_sram_clock_pins {
  set pin [get_pins [lindex $entry 0]/A_CLK]
  puts [format "sram_clock: %s/A_CLK arrival %.3f ns, %.3f ns ahead of the registers" \
    [lindex $entry 0] [get_property $pin arrival_max_rise] \
    [expr {$register_arrival - [get_property $pin arrival_max_rise]}]]
}
