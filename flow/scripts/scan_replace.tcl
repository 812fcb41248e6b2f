# Scan flop replacement

# Swap by script rather than with OpenROAD's scan_replace, which crashes on IHP once the power
# grid exists. Each register keeps its name and nets, which the equivalence proof relies on.
set scan_twins {
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1
  sg13g2_dfrbp_2  sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}
set db [ord::get_db]
set block [ord::get_db_block]
puts "scan_replace: replacing flops in [$block getName]"

# Look up the scan masters
set scan_masters {}
dict for {plain scan} $scan_twins {
  set master [$db findMaster $scan]
  if {$master eq "NULL"} {
    error "scan_replace: scan flop $scan is not in the loaded libraries"
  }
  dict set scan_masters $plain $master
}

# Find the shift enable
set scan_en_port [$block findBTerm scan_en]
if {$scan_en_port eq "NULL" || [$scan_en_port getNet] eq "NULL"} {
  error "scan_replace: the block has no scan_en port"
}
set scan_en_net [$scan_en_port getNet]

# Swap each flop for its scan twin under the same name and nets
set replaced 0
foreach inst [$block getInsts] {
  set plain [[$inst getMaster] getName]
  if {![dict exists $scan_masters $plain]} {
    continue
  }
  set name [$inst getName]
  set module [$inst getModule]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  if {$module eq "NULL" || $module eq [$block getTopModule]} {
    set scan_inst [odb::dbInst_create $block [dict get $scan_masters $plain] $name]
  } else {
    set scan_inst [odb::dbInst_create $block [dict get $scan_masters $plain] $name 0 $module]
  }
  foreach {pin net} $connections {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SCE] connect $scan_en_net
  incr replaced
}

# Refuse any other edge-triggered register, which would leave a hole in the chains
set scan_names [dict values $scan_twins]
set unscanned {}
foreach cell [all_registers -edge_triggered -cells] {
  set inst [sta::sta_to_db_inst $cell]
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getName] in $scan_names} {
    continue
  }
  lappend unscanned "[$inst getName] ([$master getName])"
}
if {[llength $unscanned]} {
  error "scan_replace: [llength $unscanned] registers have no scan twin: [lrange $unscanned 0 9]"
}
if {$replaced == 0} {
  error "scan_replace: no flop was found to replace"
}
puts "scan_replace: $replaced flops replaced, scan enable on [$scan_en_net getName]"
