# rime_acq, functional mode (ps, fF)

# core clock
create_clock -name clk -period 977.5 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# register ring clock
create_clock -name ring_clk -period 20000 [get_ports ring_clk]
set_clock_uncertainty -setup 600 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Scan shift off and reset synchronizers in use, as in normal operation
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAMs have a typical view only, so their delays carry 10% either way
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64}]

source /opt/signoff/sdc.tcl

# sample port, west
set core_outside [at_mean_arrival clk]
set_input_delay {*}$core_outside -max 390 [get_ports {smp_valid smp_i[*] smp_q[*]}]
set_input_delay {*}$core_outside -min 0 [get_ports {smp_valid smp_i[*] smp_q[*]}]

# report port, east
set_output_delay {*}$core_outside -max 440 [get_ports rpt_*]
set_output_delay {*}$core_outside -min 0 [get_ports rpt_*]

# register ring, north
set ring_outside [at_mean_arrival ring_clk]
set_input_delay {*}$ring_outside -max 10000 [get_ports {ring_in_valid ring_in_data[*]}]
set_input_delay {*}$ring_outside -min 0 [get_ports {ring_in_valid ring_in_data[*]}]
set_output_delay {*}$ring_outside -max 10000 [get_ports {ring_out_valid ring_out_data[*]}]
set_output_delay {*}$ring_outside -min 0 [get_ports {ring_out_valid ring_out_data[*]}]

# clock domain crossings
# The two clocks are asynchronous. Every crossing goes through a two-flop synchronizer or a
# bus held stable under the request and acknowledge, so its delay is bounded to one core
# period and its hold check, which has no meaning here, is dropped.
set_max_delay -ignore_clock_latency 977.5 -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay -ignore_clock_latency 977.5 -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# resets
# Both resets are asserted asynchronously and released through a two-flop synchronizer, so
# they have no clock at the port. The path into each synchronizer is bounded to one period of
# its own clock and has no hold check.
set_max_delay -ignore_clock_latency 977.5 -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay -ignore_clock_latency 20000 -from [get_ports ring_rst_n]
set_false_path -hold -from [get_ports ring_rst_n]

# scan ports
# The chains hold still here (scan_en is 0), so each scan port takes the budget of the
# functional ports on its chain's clock.
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]
    scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]
    scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13]
    scan_out[14] scan_out[15]}]
set_input_delay {*}$core_outside -max 390 $core_scan_inputs
set_input_delay {*}$core_outside -min 0 $core_scan_inputs
set_output_delay {*}$core_outside -max 440 $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs
set_input_delay {*}$ring_outside -max 10000 [get_ports scan_in[16]]
set_input_delay {*}$ring_outside -min 0 [get_ports scan_in[16]]
set_output_delay {*}$ring_outside -max 10000 [get_ports scan_out[16]]
set_output_delay {*}$ring_outside -min 0 [get_ports scan_out[16]]
