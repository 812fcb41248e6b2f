# Clock gates split by channel
#
# A clock gate whose registers lie in two groups far apart gets a clone for the upper group,
# so that the tree builder makes one compact tree for each group. The record builder's
# entries (buffer_data_*, out_data_*) and the record buffer's DOUT registers each have one
# gate for all 128 bits, which lie in channels A and B, 440 um apart. In the first full pass
# their trees came out 1.07 ns later than the registers' mean at the slow corner, with 728 ps
# of clock slew at the typical corner. The clone has the gate's own inputs, so the function
# is unchanged.

proc psi_split_clock_gates {min_gap_um} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set split 0
  foreach gate [$block getInsts] {
    set master [$gate getMaster]
    if {![string match sg13g2_*lgcp_* [$master getName]]} {
      continue
    }
    set net [[$gate findITerm GCLK] getNet]
    if {$net eq "NULL"} {
      continue
    }
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [$iterm getAvgXY] found x y
        lappend sinks [list $x $y $iterm]
      }
    }
    if {[llength $sinks] < 2} {
      continue
    }

    # The widest gap between the sinks' rows
    set sinks [lsort -integer -index 1 $sinks]
    set gap 0
    set cut 0
    for {set i 1} {$i < [llength $sinks]} {incr i} {
      set step [expr {[lindex $sinks $i 1] - [lindex $sinks [expr {$i - 1}] 1]}]
      if {$step > $gap} {
        set gap $step
        set cut $i
      }
    }
    if {$gap < $min_gap_um * $dbu} {
      continue
    }
    set lower [lrange $sinks 0 [expr {$cut - 1}]]
    set upper [lrange $sinks $cut end]

    # Clone the gate with the same inputs and give it the upper group
    set name "[$gate getName]_upper"
    set clone [odb::dbInst_create $block $master $name]
    foreach iterm [$gate getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} {
        continue
      }
      set input [$iterm getNet]
      if {$input ne "NULL"} {
        [$clone findITerm [$mterm getName]] connect $input
      }
    }
    set branch [odb::dbNet_create $block "[$net getName]_upper"]
    $branch setSigType [$net getSigType]
    [$clone findITerm GCLK] connect $branch
    foreach sink $upper {
      set iterm [lindex $sink 2]
      $iterm disconnect
      $iterm connect $branch
    }

    # Each gate at the centre of its group; the legalizer then finds it a site
    foreach {inst group} [list $gate $lower $clone $upper] {
      set sum_x 0
      set sum_y 0
      foreach sink $group {
        incr sum_x [lindex $sink 0]
        incr sum_y [lindex $sink 1]
      }
      $inst setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
      $inst setPlacementStatus PLACED
    }
    puts [format "clock_gates: %s split at a gap of %.1f um, %d and %d registers" [$gate getName] \
      [expr {double($gap) / $dbu}] [llength $lower] [llength $upper]]
    incr split
  }
  global_connect
  detailed_placement
  puts "clock_gates: $split clock gates split"
}

psi_split_clock_gates 150.0
