# Setup repair at placement

# Read the run-time kit views and the placed design
set platform $::env(PSI_ROOT)/build/platform
read_liberty $platform/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach sram {512x64 256x64 256x48} {
  read_liberty $platform/sg13g2_sram/lib/RM_IHPSG13_1P_${sram}_c2_bm_bist_slow_1p08V_125C.lib
}
read_db $::env(RESULTS_DIR)/3_place.odb
source $platform/ihp-sg13g2/setRC.tcl
read_sdc $::env(PSI_ROOT)/flow/sdc/psi_func.sdc
set_dont_use [get_lib_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}]
estimate_parasitics -placement

# Report the slow corner before repair
puts "place_repair: before repair"
report_worst_slack -max
report_tns

# Size and buffer the long paths with ideal clocks, so that the tree starts from met logic
repair_timing -setup -skip_pin_swap -repair_tns 0 -max_utilization 80

# Repeat with a margin and over every violating endpoint, because the first pass
# stops at the worst path and left clk_smp 0.03 ns short of 5% of the period
repair_timing -setup -setup_margin 0.1 -repair_tns 100 -max_utilization 80

# Legalize the new and resized cells
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Report the result
puts "place_repair: after repair"
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay max -fields {fanout cap slew} -digits 3
write_db $::env(RESULTS_DIR)/3_place.odb
puts "place_repair: done"
