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

psi_move_gated_roots 50.0
psi_split_clock_fanout 8 sg13g2_buf_16

# Timing after the moves
estimate_parasitics -placement
