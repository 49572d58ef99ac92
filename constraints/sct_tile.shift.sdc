# sct_tile, scan shift mode (units ps and fF)

# Clocks
# The tester drives both clocks from one 100 MHz source in shift, so they are
# timed as one synchronous pair and the lockup latches carry the chains
# across.
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Test mode
# scan_en is 1 for the whole shift, so every scan flop takes SI and every
# clock gate is open.
set_case_analysis 1 [get_ports scan_en]

# Crossing registers
# The status crossing's registers that take the other clock's data do not
# take it in shift: the synchronisers' first stages are plain flip-flops on
# no chain, whose values no chain and no clock gate reads while scan_en is 1
# (resets are synchronous, and the gates are open), and the destination data
# registers are scan flip-flops, which take SI. Their D inputs get no hold
# check from the other clock. The chains' own crossings, through the lockup
# latches into SI, keep theirs. In the tile both clocks reach their trees at
# once; at the top ring_clk reaches the tile pins up to about 200 ps before
# clk, and the flat run applies these lines to each tile instance.
set_false_path -hold -from [get_clocks ring_clk] \
  -to [get_pins {u_status_crossing/u_acknowledge_sync/first_stage*/D u_status_crossing/u_dst_reset_sync/first_stage*/D}]
set_false_path -hold -from [get_clocks clk] \
  -to [get_pins {u_status_crossing/u_request_sync/first_stage*/D u_status_crossing/u_src_reset_sync/first_stage*/D u_status_crossing/dst_data*/D}]

# Drivers and loads
if {![info exists ::env(SDC_NO_DRIVER)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# Port budgets
# The tester takes 3000 ps of the 10000 ps shift period on each side. The
# functional ports get the same budget so that no path is left unconstrained.
source /opt/signoff/sdc.tcl

set core_clock [at_mean_arrival clk]
set core_inputs [get_ports {rst_n cmd_* ld_* chl_* scan_in*}]
set core_outputs [get_ports {ps_* scan_out*}]
set_input_delay {*}$core_clock -max 3000 $core_inputs
set_input_delay {*}$core_clock -min 0 $core_inputs
set_output_delay {*}$core_clock -max 3000 $core_outputs
set_output_delay {*}$core_clock -min 0 $core_outputs

set ring_clock [at_mean_arrival ring_clk]
set ring_inputs [get_ports {ring_rst_n ring_id* ring_in_*}]
set ring_outputs [get_ports ring_out_*]
set_input_delay {*}$ring_clock -max 3000 $ring_inputs
set_input_delay {*}$ring_clock -min 0 $ring_inputs
set_output_delay {*}$ring_clock -max 3000 $ring_outputs
set_output_delay {*}$ring_clock -min 0 $ring_outputs
