# Hand-off timing view of one corner, in a session of its own
#
# With several corners loaded, write_timing_model gives the fast view the slow corner's
# clock-to-output, which hides hold misses at the top. The Makefile calls this script once
# for each corner, with CORNERS set to that corner alone.
#
# The constraints are the final ones without set_driving_cell: write_timing_model counts a
# port's driving cell into every arc of the view, and the top applies its own drivers.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final_views.sdc

set corner $::env(CORNERS)
if {[llength $corner] != 1} {
  error "views: CORNERS must name one corner, not '$corner'"
}
# Sign-off times the slow corner with the extracted capacitance scaled by 1.12 and the fast
# corner with it scaled by 0.88 (max and min RC), the typical one unscaled. The view reads
# the same scaled copy of the final SPEF, which the hand-off also carries.
set cap_scale [dict get {slow 1.12 typ 1 fast 0.88} $corner]
set source [open $::env(RESULTS_DIR)/6_final.spef]
set text [read $source]
close $source
if {![regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $cap_scale PF" text]} {
  error "views: no '*C_UNIT 1 PF' line in 6_final.spef"
}
set corner_spef $::env(RESULTS_DIR)/6_final_$corner.spef
set sink [open $corner_spef w]
puts -nonewline $sink $text
close $sink
read_spef $corner_spef
puts "views: read $corner_spef with the capacitance scaled by $cap_scale"
set_propagated_clock [all_clocks]
# The view carries the block's own insertion delay; the source latency is the top's
set_clock_latency -source 0 [all_clocks]

write_timing_model -scene $corner $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$corner.lib
puts "views: wrote $::env(DESIGN_NAME)_$corner.lib"
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
  puts "views: wrote $::env(DESIGN_NAME).lef"
}
puts "views: done $corner"
