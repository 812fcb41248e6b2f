# Corner parasitics of the routed database
#
# Sign-off times the slow corner with the extracted capacitance scaled by 1.12 and the fast
# corner with it scaled by 0.88 (max and min RC). Without the scaling the flow read setup on
# u_rb_hi_1/A_MEN at -0.33 ns where sign-off read -0.84 ns. eco_extract writes the nominal
# SPEF and one scaled copy for each corner; eco_read_spef reads the copies.

set ::eco_cap_scale {slow 1.12 fast 0.88}

# Rounds: round N reads 5_4_eco_<N-1>.odb (round 1 reads the routed 5_3_fillcell.odb) and
# writes 5_4_eco_<N>.odb, with its parasitics under the stem 5_4_eco_<N>
set ::eco_round $::env(PSI_ECO_ROUND)
if {$::eco_round == 1} {
  set ::eco_input $::env(RESULTS_DIR)/5_3_fillcell.odb
} else {
  set ::eco_input $::env(RESULTS_DIR)/5_4_eco_[expr {$::eco_round - 1}].odb
}
set ::eco_output $::env(RESULTS_DIR)/5_4_eco_$::eco_round.odb
set ::eco_stem 5_4_eco_$::eco_round

proc eco_extract {stem} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set nominal $::env(RESULTS_DIR)/$stem.spef
  write_spef $nominal
  dict for {corner scale} $::eco_cap_scale {
    set source [open $nominal]
    set text [read $source]
    close $source
    if {![regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF" text]} {
      error "eco: no '*C_UNIT 1 PF' line in $nominal"
    }
    set sink [open $::env(RESULTS_DIR)/${stem}_$corner.spef w]
    puts -nonewline $sink $text
    close $sink
  }
}

proc eco_read_spef {stem} {
  dict for {corner scale} $::eco_cap_scale {
    read_spef -corner $corner $::env(RESULTS_DIR)/${stem}_$corner.spef
  }
}

# Read the corner parasitics without the named nets, which keep the estimates that the
# session has made for them (spef_drop_nets.py)
proc eco_read_spef_except {stem nets} {
  set listing $::env(RESULTS_DIR)/${stem}_changed.txt
  set sink [open $listing w]
  puts $sink [join [lsort -unique $nets] "\n"]
  close $sink
  dict for {corner scale} $::eco_cap_scale {
    set source $::env(RESULTS_DIR)/${stem}_$corner.spef
    set target $::env(RESULTS_DIR)/${stem}_${corner}_kept.spef
    puts [exec python3 $::env(PSI_ROOT)/flow/scripts/spef_drop_nets.py $source $target $listing]
    read_spef -corner $corner $target
  }
}
