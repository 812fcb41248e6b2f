# Pin sides

set block [ord::get_db_block]
set dbu [[$block getTech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ly [expr {[$core yMin] / double($dbu)}]
set core_ux [expr {[$core xMax] / double($dbu)}]
set core_uy [expr {[$core yMax] / double($dbu)}]
set halo 40.0

# Collect the pin names that match any of the patterns
proc pins_matching {block patterns} {
  set names {}
  foreach bterm [$block getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  if {$names eq {}} {
    error "pins: no pin matches $patterns"
  }
  return $names
}

# Give the bounding box in um of the placed SRAM at a wrapper's instance path
proc sram_box {block path} {
  set dbu [[$block getTech] getDbUnitsPerMicron]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK" && [string match "*${path}.u_macro" [$inst getName]]} {
      set box [$inst getBBox]
      return [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
                   [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    }
  }
  error "pins: no SRAM at $path"
}

# Constrain one group of pins to a stretch of one edge
proc pins_on_edge {block patterns edge from to} {
  set names [pins_matching $block $patterns]
  puts [format "pins: %3d on the %-6s edge from %8.2f to %8.2f um (%s)" \
    [llength $names] $edge $from $to [join $patterns " "]]
  set_io_pin_constraint -pin_names $names -region [format "%s:%.2f-%.2f" $edge $from $to]
}

# West: the sample port along the whole edge
pins_on_edge $block {smp_* clk_smp rst_smp_n} left $core_ly $core_uy

# East: the record stream in the gap between the record buffer and the leaves, clear of
# both halos. Pins at the top of a taller gap drew the record FIFO into channel B, whose
# mouth then overflowed, so they must not lean on the record buffer.
set rb_hi_1 [sram_box $block u_record_buffer.u_rb_hi_1]
set leaf_0 [sram_box $block u_index_memory.u_leaf_0]
pins_on_edge $block {rec_*} right [expr {[lindex $leaf_0 3] + $halo}] [expr {[lindex $rb_hi_1 1] - $halo}]

# North: the host link west of the header pair
set hdr_lo [sram_box $block u_segment_table.u_hdr_lo]
pins_on_edge $block {hin_* hout_* clk_host rst_host_n} top $core_lx [expr {[lindex $hdr_lo 0] - $halo}]

# South: rule strobes and scan west of the upper macro
set upper [sram_box $block u_index_memory.u_upper]
pins_on_edge $block {rule_hit* scan_*} bottom $core_lx [expr {[lindex $upper 0] - $halo}]
