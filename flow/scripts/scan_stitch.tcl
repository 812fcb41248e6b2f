# Scan chain stitching

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
puts "scan_stitch: stitching chains in [$block getName]"

# Order flops in lanes across a band, reversing every other lane
proc scan_order {flops lane_height} {
  set lanes {}
  set bottom [tcl::mathfunc::min {*}[lmap flop $flops {lindex $flop 2}]]
  foreach flop $flops {
    lassign $flop inst x y
    set lane [expr {int(($y - $bottom) / $lane_height)}]
    set key [expr {$lane % 2 ? -$x : $x}]
    lappend lanes [list $lane $key $inst]
  }
  return [lmap entry [lsort -integer -index 0 [lsort -real -index 1 $lanes]] {lindex $entry 2}]
}

# Connect a new buffer between two nets, placed at a flop
proc scan_buffer {block master name input output near} {
  set buffer [odb::dbInst_create $block $master $name]
  [$buffer findITerm A] connect $input
  [$buffer findITerm X] connect $output
  lassign [$near getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

# Disconnect the constant that drives a net, and delete the tie cells and buffers left idle
proc scan_release {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set driver [$iterm getInst]
    $iterm disconnect
    if {![regexp {^sg13g2_(tielo|tiehi|buf_[0-9]+)$} [[$driver getMaster] getName]]} {
      continue
    }
    set inputs {}
    set busy 0
    foreach term [$driver getITerms] {
      if {[$term getSigType] ne "SIGNAL" || [$term getNet] eq "NULL"} {
        continue
      }
      if {[$term isOutputSignal]} {
        set busy 1
      } else {
        lappend inputs [$term getNet]
      }
    }
    if {$busy} {
      continue
    }
    odb::dbInst_destroy $driver
    foreach input $inputs {
      if {[llength [$input getITerms]] == 1 && [llength [$input getBTerms]] == 0} {
        scan_release $input
      }
    }
  }
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}

# Tell a synchronizer's first stage by its own name or its output net's
proc scan_first_stage {inst pattern} {
  set net [[$inst findITerm Q] getNet]
  return [expr {[string match $pattern [$inst getName]]
                || ($net ne "NULL" && [string match $pattern [$net getName]])}]
}

# Take the scan flops of each clock, rising edge only
set scan_masters {sg13g2_sdfrbp_1 sg13g2_sdfrbp_2 sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2}
set chain_clocks {clk_smp 7 clk_host 1}
set clock_of {}
set flops_of {}
dict for {clock count} $chain_clocks {
  dict set flops_of $clock {}
  foreach cell [all_registers -edge_triggered -rise_clock [get_clocks $clock] -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {[[$inst getMaster] getName] ni $scan_masters} {
      continue
    }
    set name [$inst getName]
    if {[dict exists $clock_of $name]} {
      error "scan_stitch: $name is clocked by both [dict get $clock_of $name] and $clock"
    }
    dict set clock_of $name $clock
    lassign [$inst getLocation] x y
    dict lappend flops_of $clock [list $inst $x $y]
  }
  puts "scan_stitch: [llength [dict get $flops_of $clock]] scan flops on $clock"
}

# Refuse a scan flop that no chain clock reaches on its rising edge
set orphans {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $scan_masters && ![dict exists $clock_of [$inst getName]]} {
    lappend orphans [$inst getName]
  }
}
if {[llength $orphans]} {
  error "scan_stitch: [llength $orphans] scan flops are on no chain clock: [lrange $orphans 0 9]"
}

# Cut each clock's flops into bands of equal count from south to north
set lane_height [expr {30.0 * $dbu}]
set chains {}
dict for {clock chain_count} $chain_clocks {
  set flops [lsort -integer -index 2 [dict get $flops_of $clock]]
  set total [llength $flops]
  if {$total < $chain_count} {
    error "scan_stitch: $total scan flops on $clock cannot fill $chain_count chains"
  }
  for {set band 0} {$band < $chain_count} {incr band} {
    set first [expr {$band * $total / $chain_count}]
    set last [expr {($band + 1) * $total / $chain_count - 1}]
    lappend chains [scan_order [lrange $flops $first $last] $lane_height]
  }
}

# Move a synchronizer's first stage away from the chain end, where scan_out would load it
set first_stage_pattern {*stage1*}
set chains [lmap chain $chains {
  set end [expr {[llength $chain] - 1}]
  while {$end >= 0 && [scan_first_stage [lindex $chain $end] $first_stage_pattern]} {
    incr end -1
  }
  if {$end < 0} {
    error "scan_stitch: a chain holds nothing but synchronizer first stages"
  }
  concat [lreplace $chain $end $end] [list [lindex $chain $end]]
}]

# Find the flops that SRAM read data can reach. The models' read data is unknown until an
# address is written, and in silicon it is arbitrary, so such a flop can hold unknown data in
# functional traffic. Every other flop is reset and loads from reset flops and the block's
# inputs only. The search runs forward from each macro output through any cell pin but a
# scan flop's scan data and scan enable, which are unselected in functional mode.
proc scan_sram_reach {block} {
  set reached {}
  set nets {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend nets [$iterm getNet]
      }
    }
  }
  set visited {}
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      if {[dict exists $visited [$net getId]]} {
        continue
      }
      dict set visited [$net getId] 1
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] in {SCD SCE}
            || [[$inst getMaster] isBlock] || [dict exists $reached [$inst getName]]} {
          continue
        }
        dict set reached [$inst getName] 1
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      }
    }
    set nets $next
  }
  return $reached
}

# End no chain on a flop that SRAM read data reaches, since scan_out would show its unknown
# value in functional mode. A chain whose tail is one takes a flop of its clock that is
# neither reached nor a synchronizer's first stage nor another chain's tail, out of whichever
# chain holds it: the one with the shortest way from the old tail through it to scan_out.
proc scan_fit_tail {inst reached pattern} {
  expr {![dict exists $reached [$inst getName]] && ![scan_first_stage $inst $pattern]}
}
set reached [scan_sram_reach $block]
set tails [lmap chain $chains {lindex $chain end}]
for {set index 0} {$index < [llength $chains]} {incr index} {
  set tail [lindex $chains $index end]
  if {[scan_fit_tail $tail $reached $first_stage_pattern]} {
    continue
  }
  set clock [dict get $clock_of [$tail getName]]
  lassign [$tail getLocation] tail_x tail_y
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  if {$scan_out eq "NULL" || [llength [$scan_out getBPins]] == 0} {
    error "scan_stitch: the block has no placed scan_out\[$index\] port"
  }
  set box [[lindex [$scan_out getBPins] 0] getBBox]
  set port_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set port_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best {}
  foreach entry [dict get $flops_of $clock] {
    lassign $entry inst x y
    if {$inst in $tails || ![scan_fit_tail $inst $reached $first_stage_pattern]} {
      continue
    }
    set distance [expr {abs($x - $tail_x) + abs($y - $tail_y) + abs($x - $port_x) + abs($y - $port_y)}]
    if {$best eq "" || $distance < [lindex $best 1]
        || ($distance == [lindex $best 1] && [string compare [$inst getName] [[lindex $best 0] getName]] < 0)} {
      set best [list $inst $distance]
    }
  }
  if {$best eq ""} {
    error "scan_stitch: no flop on $clock can end chain $index away from SRAM read data"
  }
  lassign $best inst distance
  set from [lsearch -exact [lmap chain $chains {expr {[lsearch -exact $chain $inst] >= 0}}] 1]
  set position [lsearch -exact [lindex $chains $from] $inst]
  lset chains $from [lreplace [lindex $chains $from] $position $position]
  lset chains $index [concat [lindex $chains $index] [list $inst]]
  lset tails $index $inst
  puts [format "scan_stitch: chain %d ended on %s, which SRAM read data reaches; it ends on %s,\
    taken from chain %d, %.1f um of way to scan_out" $index [$tail getName] [$inst getName] $from [expr {double($distance) / $dbu}]]
}
puts "scan_stitch: SRAM read data reaches [dict size $reached] cells; no chain ends on one of them"

# Stitch with small buffers at the ports
set buffer_master [$db findMaster sg13g2_buf_2]
set report {}

# Stitch scan_in, the flops and scan_out of each chain
set index 0
foreach chain $chains {
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    error "scan_stitch: the block has no scan_in\[$index\] or scan_out\[$index\] port"
  }

  # Drive the first flop from scan_in through a buffer
  set head_net [odb::dbNet_create $block "scan_chain_${index}_head"]
  scan_buffer $block $buffer_master "scan_in_buffer_$index" [$scan_in getNet] $head_net [lindex $chain 0]
  set previous $head_net

  # Shift each flop from the one before it
  foreach inst $chain {
    [$inst findITerm SCD] connect $previous
    set q [$inst findITerm Q]
    if {[$q getNet] eq "NULL"} {
      $q connect [odb::dbNet_create $block "scan_chain_${index}_[$inst getId]"]
    }
    set previous [$q getNet]
  }

  # Free scan_out from its tie cell, then drive it from the last flop through a buffer
  set out_net [$scan_out getNet]
  scan_release $out_net
  scan_buffer $block $buffer_master "scan_out_buffer_$index" $previous $out_net [lindex $chain end]

  set head [[lindex $chain 0] getName]
  set tail [[lindex $chain end] getName]
  puts "scan_stitch: chain $index on [dict get $clock_of $head], [llength $chain] flops, $head to $tail"
  lappend report "chain $index [dict get $clock_of $head] [llength $chain]"
  foreach inst $chain {
    lappend report "  [$inst getName]"
  }
  incr index
}

# Check that every scan flop shifts, and that its enable comes from scan_en through buffers only
set loose {}
set enables {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $scan_masters} {
    continue
  }
  set enable [[$inst findITerm SCE] getNet]
  if {[[$inst findITerm SCD] getNet] eq "NULL" || $enable eq "NULL"} {
    lappend loose [$inst getName]
  } else {
    dict set enables [$enable getName] $enable
  }
}
if {[llength $loose]} {
  error "scan_stitch: [llength $loose] scan flops are not stitched: [lrange $loose 0 9]"
}
dict for {name net} $enables {
  while {[llength [$net getBTerms]] == 0} {
    set drivers {}
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        lappend drivers [$term getInst]
      }
    }
    if {[llength $drivers] != 1 || ![string match sg13g2_buf_* [[[lindex $drivers 0] getMaster] getName]]} {
      error "scan_stitch: scan enable net $name is not a buffered copy of scan_en"
    }
    set net [[[lindex $drivers 0] findITerm A] getNet]
  }
  if {[[lindex [$net getBTerms] 0] getName] ne "scan_en"} {
    error "scan_stitch: scan enable net $name comes from [[lindex [$net getBTerms] 0] getName], not scan_en"
  }
}

# Write the chain order for the flush test
if {[info exists ::env(REPORTS_DIR)]} {
  set path $::env(REPORTS_DIR)/scan_chains.txt
  set file [open $path w]
  puts $file [join $report "\n"]
  close $file
  puts "scan_stitch: chain order in $path"
}
puts "scan_stitch: $index chains stitched, scan enable traced on [dict size $enables] net(s)"
