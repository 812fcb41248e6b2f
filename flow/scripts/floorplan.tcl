# Floorplan

set block [ord::get_db_block]
set dbu [[$block getTech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ly [expr {[$core yMin] / double($dbu)}]
set core_ux [expr {[$core xMax] / double($dbu)}]
set core_uy [expr {[$core yMax] / double($dbu)}]
puts [format "floorplan: die %.2f x %.2f um, core %.2f x %.2f um at (%.2f, %.2f)" \
  [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}] \
  [expr {$core_ux - $core_lx}] [expr {$core_uy - $core_ly}] $core_lx $core_ly]

# Spacing between macros
# The record buffer's channels are wider than the leaf channel. At 91 um the west mouth of
# channel B overflowed in global routing, and nets were pushed over the macros.
set channel 90.0
set record_channel 140.0
set keepout 10.0
set back_gap 20.0
set halo 40.0

# Find one SRAM by its wrapper's instance path
proc find_sram {block path} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK" && [string match "*${path}.u_macro" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "floorplan: expected one SRAM at $path, found [llength $found]"
  }
  return [lindex $found 0]
}

# Give the highest top edge at or below y that lies 0.8 um above a multiple of 6.9 um.
# The sign-off tool's closing notes (section sky130hd at size) found SRAM tops on this grid
# routable where tops 2.5 or 3.6 um above it overflowed.
proc friendly_top {y} {
  return [expr {floor(($y - 0.8) / 6.9) * 6.9 + 0.8}]
}

# Give the lowest such top edge at or above y
proc friendly_top_up {y} {
  return [expr {ceil(($y - 0.8) / 6.9 - 1e-9) * 6.9 + 0.8}]
}

# Place one SRAM with its lower left corner at x, y and fix it
proc place_sram {inst x y orient dbu} {
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $dbu / 5.0) * 5}] [expr {round($y * $dbu / 5.0) * 5}]
  $inst setPlacementStatus FIRM
}

# Look up the SRAMs
set rb_lo_0 [find_sram $block u_record_buffer.u_rb_lo_0]
set rb_lo_1 [find_sram $block u_record_buffer.u_rb_lo_1]
set rb_hi_0 [find_sram $block u_record_buffer.u_rb_hi_0]
set rb_hi_1 [find_sram $block u_record_buffer.u_rb_hi_1]
set leaf_0 [find_sram $block u_index_memory.u_leaf_0]
set leaf_1 [find_sram $block u_index_memory.u_leaf_1]
set upper [find_sram $block u_index_memory.u_upper]
set hdr_lo [find_sram $block u_segment_table.u_hdr_lo]
set hdr_hi [find_sram $block u_segment_table.u_hdr_hi]

set bank_master [$rb_lo_0 getMaster]
set bank_width [expr {[$bank_master getWidth] / double($dbu)}]
set bank_height [expr {[$bank_master getHeight] / double($dbu)}]
set upper_width [expr {[[$upper getMaster] getWidth] / double($dbu)}]
set upper_height [expr {[[$upper getMaster] getHeight] / double($dbu)}]
set header_width [expr {[[$hdr_lo getMaster] getWidth] / double($dbu)}]
set header_height [expr {[[$hdr_lo getMaster] getHeight] / double($dbu)}]

# Stack the record buffer down the east edge from the top, one facing pair per data half.
# A top on the core edge is left there, since no rows lie above it.
set column_x [expr {$core_ux - $bank_width}]
set rb_lo_0_y [expr {$core_uy - $bank_height}]
set rb_lo_1_y [expr {[friendly_top [expr {$rb_lo_0_y - $record_channel}]] - $bank_height}]
set rb_hi_0_y [expr {[friendly_top [expr {$rb_lo_1_y - $back_gap}]] - $bank_height}]
set rb_hi_1_y [expr {[friendly_top [expr {$rb_hi_0_y - $record_channel}]] - $bank_height}]
place_sram $rb_lo_0 $column_x $rb_lo_0_y R0 $dbu
place_sram $rb_lo_1 $column_x $rb_lo_1_y MX $dbu
place_sram $rb_hi_0 $column_x $rb_hi_0_y R0 $dbu
place_sram $rb_hi_1 $column_x $rb_hi_1_y MX $dbu

# Stand the leaf pair on the south edge below the record buffer
set leaf_1_y $core_ly
set leaf_0_y [expr {[friendly_top_up [expr {$leaf_1_y + $bank_height + $channel + $bank_height}]] - $bank_height}]
place_sram $leaf_1 $column_x $leaf_1_y MX $dbu
place_sram $leaf_0 $column_x $leaf_0_y R0 $dbu

# Keep rows for the east output stage between the record buffer and the leaves
set output_rows [expr {$rb_hi_1_y - ($leaf_0_y + $bank_height) - 2 * $halo}]
puts [format "floorplan: east output stage gap %.2f um, %.2f um of it outside the halos" \
  [expr {$rb_hi_1_y - ($leaf_0_y + $bank_height)}] $output_rows]
if {$output_rows < 40.0} {
  error "floorplan: the core is too short for the macro column, move the leaf pair north"
}

# Put the upper macro on the south edge west of the leaves, pins up towards the walk logic
set upper_x [expr {$column_x - $halo - $upper_width}]
place_sram $upper $upper_x $core_ly MX $dbu

# Centre the header pair on the north edge of the logic west of the record buffer
set logic_ux [expr {$column_x - $halo}]
set header_x [expr {round((($core_lx + $logic_ux) / 2.0 - $header_width / 2.0) / 0.48) * 0.48}]
set hdr_lo_y [expr {$core_uy - $header_height}]
set hdr_hi_y [expr {[friendly_top [expr {$hdr_lo_y - $channel}]] - $header_height}]
place_sram $hdr_lo $header_x $hdr_lo_y R0 $dbu
place_sram $hdr_hi $header_x $hdr_hi_y MX $dbu

# Block placement around each SRAM: a keep-out at its pin edge and a halo on the others.
# The pins lie on the bottom edge of the unrotated macro, so MX turns them north.
proc add_macro_blockage {block inst keepout halo core} {
  set box [$inst getBBox]
  set pin_edge_south [expr {[$inst getOrient] eq "R0"}]
  set south [expr {$pin_edge_south ? $keepout : $halo}]
  set north [expr {$pin_edge_south ? $halo : $keepout}]
  set dbu [[$block getTech] getDbUnitsPerMicron]
  set x1 [expr {max([$box xMin] - round($halo * $dbu), [$core xMin])}]
  set y1 [expr {max([$box yMin] - round($south * $dbu), [$core yMin])}]
  set x2 [expr {min([$box xMax] + round($halo * $dbu), [$core xMax])}]
  set y2 [expr {min([$box yMax] + round($north * $dbu), [$core yMax])}]
  odb::dbBlockage_create $block $x1 $y1 $x2 $y2
}

# Keep cells out of the west mouth of each channel, so that its tracks serve the wires
# between the channel and the logic. Only repair buffers may be placed there.
proc add_mouth_blockage {block upper lower outside inside} {
  set dbu [[$block getTech] getDbUnitsPerMicron]
  set x [[$upper getBBox] xMin]
  set blockage [odb::dbBlockage_create $block [expr {$x - round($outside * $dbu)}] \
    [[$lower getBBox] yMax] [expr {$x + round($inside * $dbu)}] [[$upper getBBox] yMin]]
  $blockage setSoft
}
set mouth_outside [expr {$halo + 60.0}]
set mouth_inside 40.0
add_mouth_blockage $block $rb_lo_0 $rb_lo_1 $mouth_outside $mouth_inside
add_mouth_blockage $block $rb_hi_0 $rb_hi_1 $mouth_outside $mouth_inside
add_mouth_blockage $block $leaf_0 $leaf_1 $mouth_outside $mouth_inside

# Report each SRAM and block around it
set macro_area 0.0
puts "floorplan: SRAM                                   orient        x        y      top  top%6.9"
foreach inst [list $rb_lo_0 $rb_lo_1 $rb_hi_0 $rb_hi_1 $leaf_0 $leaf_1 $upper $hdr_lo $hdr_hi] {
  add_macro_blockage $block $inst $keepout $halo $core
  set box [$inst getBBox]
  set top [expr {[$box yMax] / double($dbu)}]
  set macro_area [expr {$macro_area + [$box getDX] * [$box getDY] / double($dbu) / $dbu}]
  puts [format "floorplan: %-40s %-4s %8.2f %8.2f %8.2f %6.2f" [$inst getName] [$inst getOrient] \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] $top \
    [expr {fmod($top, 6.9)}]]
}

# Report the utilization that the floorplan starts from
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "BLOCK"} {
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
  }
}
set core_area [expr {($core_ux - $core_lx) * ($core_uy - $core_ly)}]
puts [format "floorplan: cells %.0f um2, SRAMs %.0f um2, core %.0f um2, utilization %.1f%%" \
  $cell_area $macro_area $core_area [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]

