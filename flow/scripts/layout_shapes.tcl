# Layout shapes for the picture

read_db $::env(PICTURE_DB)
set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]
set out [open $::env(PICTURE_SHAPES) w]

# Write one rectangle in microns
proc put_box {out kind x1 y1 x2 y2} {
  puts $out [format "%s %.3f %.3f %.3f %.3f" $kind $x1 $y1 $x2 $y2]
}
proc put_rect {out kind box units} {
  put_box $out $kind [expr {[$box xMin] / $units}] [expr {[$box yMin] / $units}] \
    [expr {[$box xMax] / $units}] [expr {[$box yMax] / $units}]
}

# Outline
put_rect $out die [$block getDieArea] $units
put_rect $out core [$block getCoreArea] $units

# Macros with a bar on their pin edge, then cells by kind
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    continue
  }
  set master [$inst getMaster]
  set box [$inst getBBox]
  if {[$master getType] eq "BLOCK"} {
    put_rect $out macro $box $units
    set x1 [expr {[$box xMin] / $units}]
    set x2 [expr {[$box xMax] / $units}]
    if {[$inst getOrient] eq "R0"} {
      set y1 [expr {[$box yMin] / $units}]
      put_box $out pinedge $x1 $y1 $x2 [expr {$y1 + 6}]
    } else {
      set y2 [expr {[$box yMax] / $units}]
      put_box $out pinedge $x1 [expr {$y2 - 6}] $x2 $y2
    }
    continue
  }
  set kind cell
  if {[$master isSequential]} {
    set kind flop
  }
  put_rect $out $kind $box $units
}

# Blockages and signal pins
foreach blockage [$block getBlockages] {
  put_rect $out [expr {[$blockage isSoft] ? "soft" : "blockage"}] [$blockage getBBox] $units
}
foreach term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} {
    continue
  }
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      put_rect $out pin $box $units
    }
  }
}
close $out
