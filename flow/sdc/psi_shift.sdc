# psi scan shift mode

# Define clocks
create_clock -name clk_smp -period 40.0 [get_ports clk_smp]
create_clock -name clk_host -period 40.0 [get_ports clk_host]
set_clock_uncertainty -setup 0.25 [get_clocks clk_smp]
set_clock_uncertainty -setup 0.30 [get_clocks clk_host]
set_clock_uncertainty -hold 0.05 [get_clocks {clk_smp clk_host}]

# Propagate clocks once the tree exists
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Derate cells and nets
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Hold scan mode in shift
# Leave scan_en free, so that its paths to the scan flops and the clock gates' test enables are
# timed here against its port budget. The chains still shift through the scan-data arcs.
# Scan mode is high in test, so the reset pins reach the registers past their synchronizers
set_case_analysis 1 [get_ports scan_mode]

# Drive inputs and load outputs
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Find the mean clock arrival
source /opt/signoff/sdc.tcl
set smp_edge [at_mean_arrival clk_smp]
set host_edge [at_mean_arrival clk_host]

# West sample port
set smp_inputs [get_ports {smp_data[*] smp_valid smp_seg}]
set_input_delay {*}$smp_edge -max 20.0 $smp_inputs
set_input_delay {*}$smp_edge -min 0.0 $smp_inputs

# East record stream
set_input_delay {*}$smp_edge -max 20.0 [get_ports rec_ready]
set_input_delay {*}$smp_edge -min 0.0 [get_ports rec_ready]
set rec_outputs [get_ports {rec_data[*] rec_valid}]
set_output_delay {*}$smp_edge -max 20.0 $rec_outputs
set_output_delay {*}$smp_edge -min 0.0 $rec_outputs

# North host link
set host_inputs [get_ports {hin_data[*] hin_valid hout_ready}]
set_input_delay {*}$host_edge -max 20.0 $host_inputs
set_input_delay {*}$host_edge -min 0.0 $host_inputs
set host_outputs [get_ports {hin_ready hout_data[*] hout_valid}]
set_output_delay {*}$host_edge -max 20.0 $host_outputs
set_output_delay {*}$host_edge -min 0.0 $host_outputs

# South rule-hit strobes
set_output_delay {*}$smp_edge -max 20.0 [get_ports {rule_hit[*]}]
set_output_delay {*}$smp_edge -min 0.0 [get_ports {rule_hit[*]}]

# Scan chains 0 to 6 on the sample clock, chain 7 on the host clock
set smp_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set smp_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$smp_edge -max 20.0 $smp_scan_in
set_input_delay {*}$smp_edge -min 0.0 $smp_scan_in
set_output_delay {*}$smp_edge -max 20.0 $smp_scan_out
set_output_delay {*}$smp_edge -min 0.0 $smp_scan_out
set_input_delay {*}$host_edge -max 20.0 [get_ports {scan_in[7]}]
set_input_delay {*}$host_edge -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$host_edge -max 20.0 [get_ports {scan_out[7]}]
set_output_delay {*}$host_edge -min 0.0 [get_ports {scan_out[7]}]

# Scan controls reach registers of both clocks
set scan_controls [get_ports {scan_en scan_mode}]
set_input_delay {*}$smp_edge -max 20.0 $scan_controls
set_input_delay {*}$smp_edge -min 0.0 $scan_controls
set_input_delay {*}$host_edge -max 20.0 -add_delay $scan_controls
set_input_delay {*}$host_edge -min 0.0 -add_delay $scan_controls

# Bound each scan control's other-clock copy by the shift period. The port carries a budget for
# each clock, and the 20 ns clock-crossing bounds below would otherwise hold that copy to 20 ns
# from the other clock's edge, which already holds its 20 ns input delay. Once it has settled
# within its own budget the control only has to be stable at the next edge of either clock.
set_max_delay -ignore_clock_latency 40.0 -from [get_clocks clk_smp] -through $scan_controls \
  -to [get_clocks clk_host]
# The same for the host clock's copy into the sample domain
set_max_delay -ignore_clock_latency 40.0 -from [get_clocks clk_host] -through $scan_controls \
  -to [get_clocks clk_smp]

# Reset assertion is asynchronous. In shift the pins bypass the synchronizers and the tester holds
# them still, so each is bounded to half the shift period like every other port, with no hold check.
set_max_delay -ignore_clock_latency 20.0 -from [get_ports rst_smp_n]
# No hold check on the asynchronous sample-domain reset, as above
set_false_path -hold -from [get_ports rst_smp_n]
# Bound the host-domain reset alike
set_max_delay -ignore_clock_latency 20.0 -from [get_ports rst_host_n]
# No hold check on the asynchronous host-domain reset, as above
set_false_path -hold -from [get_ports rst_host_n]

# The clocks stay asynchronous in shift and no chain crosses between them. The functional paths
# between them still end on two-flop synchronizers or on FIFO words behind them, so each direction is
# bounded to half the shift period.
set_max_delay -ignore_clock_latency 20.0 -from [get_clocks clk_host] -to [get_clocks clk_smp]
# No hold check from host to sample clock, since the capture edge has no fixed phase
set_false_path -hold -from [get_clocks clk_host] -to [get_clocks clk_smp]
# Bound the sample-to-host crossings alike
set_max_delay -ignore_clock_latency 20.0 -from [get_clocks clk_smp] -to [get_clocks clk_host]
# No hold check from sample to host clock, since the capture edge has no fixed phase
set_false_path -hold -from [get_clocks clk_smp] -to [get_clocks clk_host]
