# Clock nets after the tree
#
# Gated trees: the tree builder puts the root buffer of a gated clock at the centre of its
# registers, and leaves the clock gate where placement put it. Four gates drove their root
# buffers over 130 to 450 um of wire, and sg13g2_slgcp_1 took 2.0 ns at the slow corner to
# drive the 450 um of u_record_builder.u_out_gate_1, which made its registers 1.7 ns late
# and left a hold miss of -1.1 ns that repair could not mend. A root buffer more than
# 50 um from its gate is moved beside the gate, so that the buffer drives the long wire.
#
# Fanout: the kit's Liberty limits every output to a fanout of 8, the clock tree too.
# The tree builder can leave a net above the Liberty fanout limit of 8: for a gated clock
# whose sinks lie close together it joined all sixteen leaf buffers of its H-tree straight
# to the root net (clknet_0_u_query_engine.count_clk). Each such net's loads are split,
# west to east, into groups of at most the limit, and each group gets a clock buffer of
# the tree's own kind at its centre. The legalizer places the buffers after repair.
#
# Leaf nets: the tree builder can leave a buffer at an H-tree branch point far from the
# registers that it drives. In the first full pass with split clock gates, a buffer of
# u_record_buffer.hold_clk stood 1,190 um from its four registers, whose clock pins then
# saw 226 ps of slew at the typical corner against the 150 ps limit. Each buffer's loads
# are grouped (registers within 150 um of one another); the buffer moves to the centre of
# its first group, its dummy loads with it, and each further group gets a clone of the
# buffer on the same input net. The fanout split below then mends any parent above 8.

proc psi_split_clock_fanout {limit master_name} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "clock_nets: no master $master_name"
  }
  set added 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [$iterm getAvgXY] found x y
        lappend loads [list $x $y $iterm]
      }
    }
    set count [llength $loads]
    if {$count <= $limit} {
      continue
    }
    set groups [expr {($count + $limit - 1) / $limit}]
    if {$groups > $limit} {
      error "clock_nets: [$net getName] has $count loads, more than one level of buffers can split"
    }
    set loads [lsort -integer -index 0 $loads]
    set size [expr {($count + $groups - 1) / $groups}]
    for {set group 0} {$group < $groups} {incr group} {
      set members [lrange $loads [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
      set sum_x 0
      set sum_y 0
      foreach member $members {
        incr sum_x [lindex $member 0]
        incr sum_y [lindex $member 1]
      }
      set name "clkfan_${group}_[$net getName]"
      set buffer [odb::dbInst_create $block $master $name]
      $buffer setLocation [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
      $buffer setPlacementStatus PLACED
      set branch [odb::dbNet_create $block "${name}_net"]
      $branch setSigType CLOCK
      foreach iterm [$buffer getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} {
          continue
        }
        if {[$mterm getIoType] eq "INPUT"} {
          $iterm connect $net
        } else {
          $iterm connect $branch
        }
      }
      foreach member $members {
        set iterm [lindex $member 2]
        $iterm disconnect
        $iterm connect $branch
      }
      incr added
    }
    puts "clock_nets: [$net getName] had $count loads, split into $groups groups"
  }
  global_connect
  puts "clock_nets: $added clock buffers added"
}

proc psi_move_gated_roots {max_distance_um} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set moved 0
  foreach gate [$block getInsts] {
    if {![string match sg13g2_*lgcp_* [[$gate getMaster] getName]]} {
      continue
    }
    set output [$gate findITerm GCLK]
    set net [$output getNet]
    if {$net eq "NULL"} {
      continue
    }
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1} {
      continue
    }
    set root [[lindex $loads 0] getInst]
    if {![string match clkbuf_* [$root getName]]} {
      continue
    }
    lassign [$gate getLocation] gate_x gate_y
    lassign [$root getLocation] root_x root_y
    set distance [expr {double(abs($root_x - $gate_x) + abs($root_y - $gate_y)) / $dbu}]
    if {$distance <= $max_distance_um} {
      continue
    }
    $root setLocation [expr {$gate_x + [[$gate getMaster] getWidth]}] $gate_y
    puts [format "clock_nets: %s moved %.1f um to its gate %s" [$root getName] $distance [$gate getName]]
    incr moved
  }
  puts "clock_nets: $moved gated root buffers moved to their gates"
}

proc psi_place_leaf_drivers {gap_um max_distance_um} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set gap [expr {$gap_um * $dbu}]
  set moved 0
  set cloned 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set buffer [$driver getInst]
    if {![string match sg13g2_buf_* [[$buffer getMaster] getName]]} {
      continue
    }
    # Registers and dummy loads; a net that drives other buffers is not a leaf
    set registers {}
    set dummies {}
    set leaf 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match clkload* [$inst getName]]} {
        lappend dummies $inst
      } elseif {[[$inst getMaster] isSequential]} {
        lassign [$iterm getAvgXY] found x y
        lappend registers [list $x $y $iterm]
      } else {
        set leaf 0
      }
    }
    if {!$leaf || [llength $registers] == 0} {
      continue
    }
    # Group the registers: single linkage at the gap
    set groups {}
    foreach register $registers {
      lassign $register x y
      set joined {}
      set rest {}
      foreach group $groups {
        set near 0
        foreach member $group {
          if {abs([lindex $member 0] - $x) + abs([lindex $member 1] - $y) <= $gap} {
            set near 1
            break
          }
        }
        if {$near} {
          set joined [concat $joined $group]
        } else {
          lappend rest $group
        }
      }
      lappend joined $register
      set groups [concat $rest [list $joined]]
    }
    set index 0
    foreach group $groups {
      set sum_x 0
      set sum_y 0
      foreach member $group {
        incr sum_x [lindex $member 0]
        incr sum_y [lindex $member 1]
      }
      set centre_x [expr {$sum_x / [llength $group]}]
      set centre_y [expr {$sum_y / [llength $group]}]
      if {$index == 0} {
        lassign [$buffer getLocation] x y
        set distance [expr {double(abs($centre_x - $x) + abs($centre_y - $y)) / $dbu}]
        if {$distance > $max_distance_um} {
          $buffer setLocation $centre_x $centre_y
          foreach dummy $dummies {
            $dummy setLocation $centre_x $centre_y
          }
          puts [format "clock_nets: %s moved %.1f um to its registers" [$buffer getName] $distance]
          incr moved
        }
      } else {
        set name "clkleaf_${index}_[$buffer getName]"
        set clone [odb::dbInst_create $block [$buffer getMaster] $name]
        $clone setLocation $centre_x $centre_y
        $clone setPlacementStatus PLACED
        set branch [odb::dbNet_create $block "${name}_net"]
        $branch setSigType CLOCK
        set input_net [[$buffer findITerm A] getNet]
        [$clone findITerm A] connect $input_net
        [$clone findITerm X] connect $branch
        foreach member $group {
          set iterm [lindex $member 2]
          $iterm disconnect
          $iterm connect $branch
        }
        puts [format "clock_nets: %s cloned for %d registers at (%.0f, %.0f) um" [$buffer getName] \
          [llength $group] [expr {$centre_x / double($dbu)}] [expr {$centre_y / double($dbu)}]]
        incr cloned
      }
      incr index
    }
  }
  global_connect
  puts "clock_nets: $moved leaf buffers moved to their registers, $cloned cloned"
}

psi_move_gated_roots 50.0
psi_place_leaf_drivers 150.0 100.0
psi_split_clock_fanout 8 sg13g2_buf_16

# Timing after the moves
estimate_parasitics -placement
