# sct_top, functional mode (units ps and fF)

# Clocks
create_clock -name clk -period 1000 [get_ports clk]
create_clock -name ring_clk -period 4000 [get_ports ring_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM has a typical view only, so its cells get twice the derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]

# Clock domain crossings
# Every crossing between clk and ring_clk is a two-flop synchroniser or data
# that a synchronised handshake holds stable. We bound the data to one clk
# period so it has settled before the synchronised request is seen, and drop
# the hold check because the handshake keeps the data still around the
# capturing edge.
# clk to ring_clk, settled within one clk period
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# ring_clk to clk, settled within one clk period
set_max_delay 1000 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# clk to ring_clk, held still by the handshake around the capturing edge
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
# ring_clk to clk, held still by the handshake around the capturing edge
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# Asynchronous resets
# rst_n and ring_rst_n are asynchronous at the ports and enter reset
# synchronisers, which resolve any arrival time.
# wire to the synchronisers within one clk period
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
# no hold check on an asynchronous input
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# Test mode
# scan_en is 0 in functional operation, which closes the scan muxes and lets
# the clock gates follow their functional enables.
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads
if {![info exists ::env(SDC_NO_DRIVER)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]
set_load 10 [get_ports rsum_*]

# Port budgets
source /opt/signoff/sdc.tcl

set core_clock [at_mean_arrival clk]

# link streams, west edge, to the abutting die-to-die adapter
set link_inputs [get_ports {lki_valid lki_last lki_data* lko_ready}]
set link_outputs [get_ports {lki_ready lko_valid lko_last lko_data*}]
set_input_delay {*}$core_clock -max 400 $link_inputs
set_input_delay {*}$core_clock -min 0 $link_inputs
set_output_delay {*}$core_clock -max 400 $link_outputs
set_output_delay {*}$core_clock -min 0 $link_outputs

# challenge in and round sums out, from and to the cluster controller
set_input_delay {*}$core_clock -max 550 [get_ports chl_*]
set_input_delay {*}$core_clock -min 0 [get_ports chl_*]
set_output_delay {*}$core_clock -max 550 [get_ports rsum_*]
set_output_delay {*}$core_clock -min 0 [get_ports rsum_*]

# scan ports
# They carry no functional data, but their paths stay timed. Chains 0 to 7
# enter tile 0 and leave tile 15, whose own shares are 320 ps in and 470 ps
# out, so 300 ps outside leaves the top about 200 ps of wire on each side.
set_input_delay {*}$core_clock -max 300 [get_ports scan_in*]
set_input_delay {*}$core_clock -min 0 [get_ports scan_in*]
set_output_delay {*}$core_clock -max 300 [get_ports scan_out*]
set_output_delay {*}$core_clock -min 0 [get_ports scan_out*]

# ring, 1800 ps of the 4000 ps ring period on each side
set ring_clock [at_mean_arrival ring_clk]
set_input_delay {*}$ring_clock -max 1800 [get_ports ring_in_*]
set_input_delay {*}$ring_clock -min 0 [get_ports ring_in_*]
set_output_delay {*}$ring_clock -max 1800 [get_ports ring_out_*]
set_output_delay {*}$ring_clock -min 0 [get_ports ring_out_*]
