# Clock tree figures at one corner

set odb $::env(CLOCK_ODB)
set sdc $::env(CLOCK_SDC)
set corner $::env(CLOCK_CORNER)
set clock_names $::env(CLOCK_NAMES)
set max_fanout $::env(CLOCK_MAX_FANOUT)
set root [file dirname [file dirname [file normalize [info script]]]]
set platform $root/build/platform
set failures 0

proc say {text} {
  puts "clock_report: $text"
  flush stdout
}

proc figure {args} {
  puts "figure [join $args { }]"
}

proc fail {text} {
  global failures
  say "FAIL $text"
  incr failures
}

# Pick the corner's views
switch -- $corner {
  slow {
    set cell_lib sg13g2_stdcell_slow_1p08V_125C
    set sram_corner slow_1p08V_125C
  }
  fast {
    set cell_lib sg13g2_stdcell_fast_1p32V_m40C
    set sram_corner fast_1p32V_m55C
  }
  default {
    say "FAIL unknown corner $corner"
    exit 1
  }
}
set libraries [list $platform/ihp-sg13g2/lib/$cell_lib.lib]
lappend libraries {*}[lsort [glob -nocomplain $platform/sg13g2_sram/lib/*_$sram_corner.lib]]
foreach path [concat $odb $sdc $libraries] {
  if {![file isfile $path]} {
    say "FAIL no file $path"
    exit 1
  }
}
if {[llength $libraries] < 2} {
  say "FAIL no SRAM Liberty for $sram_corner under $platform/sg13g2_sram/lib"
  exit 1
}

# Load the database and the corner
say "corner $corner, database $odb"
read_db $odb
foreach library $libraries {
  read_liberty $library
}
read_sdc $sdc
set_propagated_clock [all_clocks]
source $platform/ihp-sg13g2/setRC.tcl
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
  # Sign-off times the slow corner with the extracted capacitance scaled by 1.12 and the
  # fast corner with it scaled by 0.88 (max and min RC): read a copy scaled the same way
  set cap_scale [dict get {slow 1.12 fast 0.88} $corner]
  set source [open $::env(CLOCK_SPEF)]
  set text [read $source]
  close $source
  if {![regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $cap_scale PF" text]} {
    say "FAIL no '*C_UNIT 1 PF' line in $::env(CLOCK_SPEF)"
    exit 1
  }
  file mkdir $root/build/tests
  set scaled $root/build/tests/clock_report_$corner.spef
  set sink [open $scaled w]
  puts -nonewline $sink $text
  close $sink
  say "parasitics from $::env(CLOCK_SPEF), capacitance scaled by $cap_scale"
  read_spef $scaled
  file delete $scaled
} else {
  say "parasitics estimated from placement"
  estimate_parasitics -placement
}

# Sort the clock pins of registers and SRAMs
set sram_pins {}
foreach inst [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"] {
  set pin [get_pins -quiet [get_full_name $inst]/A_CLK]
  if {$pin eq ""} {
    fail "[get_full_name $inst] has no A_CLK pin"
    continue
  }
  dict set sram_pins [get_full_name $pin] [get_full_name $inst]
}
say "[dict size $sram_pins] SRAM clock pins"

proc arrival {pin} {
  return [get_property $pin arrival_max_rise]
}

proc stats {values} {
  set sorted [lsort -real $values]
  set count [llength $sorted]
  set total 0.0
  foreach value $sorted {
    set total [expr {$total + $value}]
  }
  # Drop 1% at each end for the spread, at least one pin once there are a hundred
  set cut [expr {int(floor($count * 0.01))}]
  set low [lindex $sorted $cut]
  set high [lindex $sorted end-$cut]
  return [list [lindex $sorted 0] [expr {$total / $count}] [lindex $sorted end] $low $high]
}

# Find the registers at each interface
set interfaces {
  west {smp_*}
  east {rec_*}
  north {hin_* hout_*}
  south {rule_hit*}
}
set register_cells {}
foreach inst [all_registers -edge_triggered -cells] {
  dict set register_cells [get_full_name $inst] 1
}
foreach pin [dict keys $sram_pins] {
  dict set register_cells [dict get $sram_pins $pin] 1
}

# Collect the nets that carry a clock
set clock_nets {}
foreach net [sta::find_all_clk_nets] {
  dict set clock_nets [$net getName] 1
}
say "[dict size $clock_nets] clock nets"
set port_registers {}
foreach {side patterns} $interfaces {
  set inputs {}
  set outputs {}
  foreach pattern $patterns {
    lappend inputs {*}[get_ports -quiet -filter "direction == input" $pattern]
    lappend outputs {*}[get_ports -quiet -filter "direction == output" $pattern]
  }
  if {[llength $inputs] + [llength $outputs] == 0} {
    fail "no ports on the $side side ($patterns)"
    continue
  }
  set found {}
  if {[llength $inputs] > 0} {
    foreach pin [get_fanout -from $inputs -flat -endpoints_only] {
      if {[get_property $pin is_port]} {
        continue
      }
      set inst [get_full_name [get_cells -of_objects $pin]]
      if {[dict exists $register_cells $inst] && ![dict exists $sram_pins $inst/A_CLK]} {
        dict set found $inst 1
      }
    }
  }
  if {[llength $outputs] > 0} {
    foreach pin [get_fanin -to $outputs -flat -startpoints_only] {
      if {[get_property $pin is_port]} {
        continue
      }
      set inst [get_full_name [get_cells -of_objects $pin]]
      if {[dict exists $register_cells $inst] && ![dict exists $sram_pins $inst/A_CLK]} {
        dict set found $inst 1
      }
    }
  }
  dict set port_registers $side [dict keys $found]
  say "[dict size $found] port registers on the $side side"
}

# Report each clock
foreach name $clock_names {
  set clock [get_clocks -quiet $name]
  if {$clock eq ""} {
    fail "clock $name is not defined by $sdc"
    continue
  }
  set sources [get_property $clock sources]
  if {[llength $sources] == 0} {
    fail "clock $name has no source pin"
    continue
  }

  # Split the clock pins into registers and SRAMs
  set register_pins {}
  set register_arrivals {}
  set macro_pins {}
  foreach pin [all_registers -clock $name -clock_pins] {
    set pin_name [get_full_name $pin]
    if {[dict exists $sram_pins $pin_name]} {
      lappend macro_pins $pin
      continue
    }
    if {![dict exists $register_cells [get_full_name [get_cells -of_objects $pin]]]} {
      continue
    }
    dict set register_pins [get_full_name [get_cells -of_objects $pin]] $pin
    lappend register_arrivals [arrival $pin]
  }
  if {[llength $register_arrivals] == 0} {
    fail "clock $name reaches no register"
    continue
  }

  # Insertion delay and skew at the registers
  lassign [stats $register_arrivals] minimum mean maximum low high
  say [format "%s: %d registers, arrival %.3f / %.3f / %.3f ns" $name [llength $register_arrivals] $minimum $mean $maximum]
  figure $name registers [llength $register_arrivals]
  figure $name insertion_min $minimum
  figure $name insertion_mean $mean
  figure $name insertion_max $maximum
  figure $name skew [expr {$maximum - $minimum}]
  figure $name skew_98 [expr {$high - $low}]

  # SRAM clock pins against the registers' mean
  foreach pin $macro_pins {
    set offset [expr {[arrival $pin] - $mean}]
    figure $name sram [dict get $sram_pins [get_full_name $pin]] [arrival $pin] $offset
  }
  say "$name: [llength $macro_pins] SRAM clock pins"

  # Port registers against the registers' mean
  foreach {side patterns} $interfaces {
    set arrivals {}
    foreach inst [dict get $port_registers $side] {
      if {[dict exists $register_pins $inst]} {
        lappend arrivals [arrival [dict get $register_pins $inst]]
      }
    }
    if {[llength $arrivals] == 0} {
      continue
    }
    lassign [stats $arrivals] side_min side_mean side_max
    figure $name port $side [llength $arrivals] $side_min $side_mean $side_max
  }

  # Walk the tree from the clock source for fanout and slew
  set worst_fanout 0
  set worst_fanout_net ""
  set worst_slew 0.0
  set worst_slew_pin ""
  set queue {}
  foreach source $sources {
    lappend queue {*}[get_nets -quiet [get_full_name $source]]
  }
  if {[llength $queue] == 0} {
    fail "clock $name has no source net"
    continue
  }
  set seen {}
  set reached {}
  set nets 0
  set diodes 0
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set net_name [get_full_name $net]
    if {[dict exists $seen $net_name] || ![dict exists $clock_nets [[sta::sta_to_db_net $net] getName]]} {
      continue
    }
    dict set seen $net_name 1
    incr nets
    set loads 0
    foreach pin [get_pins -of_objects $net] {
      set slew [get_property $pin slew_max]
      if {$slew > $worst_slew} {
        set worst_slew $slew
        set worst_slew_pin [get_full_name $pin]
      }
      if {[get_property $pin direction] ne "input"} {
        continue
      }
      set inst [get_cells -of_objects $pin]
      # Antenna diodes load a net but drive nothing; the fanout limit leaves them aside
      if {[string match "sg13g2_antenna*" [get_property $inst ref_name]]} {
        incr diodes
        continue
      }
      incr loads
      if {[dict exists $register_cells [get_full_name $inst]]} {
        dict set reached [get_full_name $inst] 1
        continue
      }
      foreach output [get_pins -of_objects $inst -filter "direction == output"] {
        set output_net [get_nets -quiet -of_objects $output]
        if {$output_net ne "" && $output_net ne "NULL"} {
          lappend queue $output_net
        }
      }
    }
    if {$loads > $worst_fanout} {
      set worst_fanout $loads
      set worst_fanout_net $net_name
    }
  }
  set sinks [expr {[llength $register_arrivals] + [llength $macro_pins]}]
  if {[dict size $reached] < $sinks} {
    fail "$name: the walk from the clock source reached [dict size $reached] of $sinks registers and SRAMs"
  }
  figure $name nets $nets
  figure $name fanout $worst_fanout $worst_fanout_net
  figure $name slew $worst_slew $worst_slew_pin
  say [format "%s: %d clock nets, largest fanout %d on %s (%d antenna diodes aside), worst slew %.3f ns at %s" \
    $name $nets $worst_fanout $worst_fanout_net $diodes $worst_slew $worst_slew_pin]
  if {$worst_fanout > $max_fanout} {
    fail "$name: fanout $worst_fanout on $worst_fanout_net is above $max_fanout"
  }
}

if {$failures > 0} {
  say "FAIL ($failures items) at the $corner corner"
  exit 1
}
say "PASS at the $corner corner"
