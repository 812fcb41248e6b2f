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

# East: each half of the record stream at the east mouth of the channel that holds its half of
# the record buffer, so that the FIFO and output registers of a half stay with its write data.
# With all pins in the gap below the record buffer, the placer split the record FIFO between
# that gap and channel B, and their nets crossed the macro between them.
set keepout 10.0
set rb_lo_0 [sram_box $block u_record_buffer.u_rb_lo_0]
set rb_lo_1 [sram_box $block u_record_buffer.u_rb_lo_1]
set rb_hi_0 [sram_box $block u_record_buffer.u_rb_hi_0]
set rb_hi_1 [sram_box $block u_record_buffer.u_rb_hi_1]
set low_bits {}
set high_bits {}
for {set bit 0} {$bit < 64} {incr bit} {
  lappend low_bits "rec_data\\\[$bit\\\]"
  lappend high_bits "rec_data\\\[[expr {$bit + 64}]\\\]"
}
pins_on_edge $block $low_bits right [expr {[lindex $rb_lo_1 3] + $keepout}] [expr {[lindex $rb_lo_0 1] - $keepout}]
pins_on_edge $block [concat $high_bits rec_valid rec_ready] right \
  [expr {[lindex $rb_hi_1 3] + $keepout}] [expr {[lindex $rb_hi_0 1] - $keepout}]

# North: the host link west of the header pair
set hdr_lo [sram_box $block u_segment_table.u_hdr_lo]
pins_on_edge $block {hin_* hout_* clk_host rst_host_n} top $core_lx [expr {[lindex $hdr_lo 0] - $halo}]

# South: rule strobes and scan west of the upper macro
set upper [sram_box $block u_index_memory.u_upper]
pins_on_edge $block {rule_hit* scan_*} bottom $core_lx [expr {[lindex $upper 0] - $halo}]
