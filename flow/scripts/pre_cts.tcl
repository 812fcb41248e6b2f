# Clock tree entry hook

# Take the SRAM clock pins off the tree
# They are hung back on an upper level after the tree is built, so that the macros are
# clocked ahead of the registers (see the SRAM input hold record).
set ::psi_sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set iterm [$inst findITerm A_CLK]
    lappend ::psi_sram_clock_pins [list [$inst getName] [[$iterm getNet] getName]]
    $iterm disconnect
  }
}
puts "pre_cts: [llength $::psi_sram_clock_pins] SRAM clock pins taken off the tree"

# Give each group of a gate's registers far from the others a gate of its own
source $::env(PSI_ROOT)/flow/scripts/clock_gates.tcl
