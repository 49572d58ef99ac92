# sct_tile, functional mode (units ps and fF)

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

# ring_rst_n also enters the synchroniser of the status crossing in the clk
# domain. The bound adds the outside part of its port budget to the one clk
# period allowed inside. rst_n needs no such bound, because it passes the
# tile's own reset register before it crosses.
# ring_rst_n into the clk synchroniser, 3000 ps outside
set_max_delay 4000 -ignore_clock_latency -from [get_ports ring_rst_n] -to [get_clocks clk]

# Test mode
# scan_en is 0 in functional operation, which closes the scan muxes and lets
# the clock gates follow their functional enables.
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads
# The abstract views are written with SDC_NO_DRIVER set, because a driving
# cell on the clock port would be counted into every arc of the view.
if {![info exists ::env(SDC_NO_DRIVER)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# Port budgets
#
# The tile sits under sct_top, so each port budget is a share of a register
# to register path of the top. The figures below are for the slow corner with
# the 5% derate: clock to output of a scan flop about 70 ps, setup about
# 40 ps, a BUFx4 stage about 40 ps, and 30 ps of setup uncertainty on every
# path. Delays count from the mean clock arrival at the tile's registers, and
# the top balances its tree to the tile's flip-flops, so the two levels share
# one clock edge.
#
# cmd_, ld_, chl_, rst_n and scan_in come from registers on the spine (the
# sequencer, the load distribution, the challenge root and the reset
# distribution) and end on the tile's boundary registers. rst_n, too, passes
# one register of the tile before it fans out. The longest route runs from the spine centre to
# a corner tile, about 330 um with a fanout of 16 tiles. Of the 1000 ps
# period:
#   top share  650 ps  clock to output, buffered wire and the fanout tree
#   tile share 320 ps  input buffer and wire to the boundary register, setup
#   uncertainty 30 ps
#
# ps_e0 and ps_e2 leave tile registers placed along the pin edge and end at
# the first level of the adder tree on the spine, after the active-set mask
# and a 31-bit modular adder:
#   tile share 220 ps  clock to output, output buffer and wire to the pin
#   top share  750 ps  wire to the spine (about 100 um), mask, adder, setup
#   uncertainty 30 ps
#
# scan_out carries shift data only, but the path is still there in
# functional mode: from the last register of a chain, which can sit anywhere
# in the tile, to the scan_in of the next tile in ring order.
#   tile share 470 ps  chain end to the pin, up to about 110 um
#   top share  180 ps  wire between neighbouring tiles
#   next tile  320 ps  its scan_in share, as for the spine inputs
#   uncertainty 30 ps
#
# ring_in_*, ring_id and ring_rst_n come from the previous ring node and
# ring_out_* go to the next one, on the 4000 ps ring clock. Neighbouring
# nodes in ring order can be up to about 400 um apart across the spine:
#   tile share out 970 ps, in 970 ps
#   top share      2030 ps for the wire and repeaters between the nodes
#   uncertainty    30 ps
# which gives 3000 ps of outside delay on each side.
#
# Minimum delays are 0, so the tile keeps its own hold margin on every input
# and does not rely on the wire delay of the top.
source /opt/signoff/sdc.tcl

set core_clock [at_mean_arrival clk]
set spine_inputs [get_ports {rst_n cmd_* ld_* chl_* scan_in*}]
set_input_delay {*}$core_clock -max 650 $spine_inputs
set_input_delay {*}$core_clock -min 0 $spine_inputs
set_output_delay {*}$core_clock -max 750 [get_ports ps_*]
set_output_delay {*}$core_clock -min 0 [get_ports ps_*]
set_output_delay {*}$core_clock -max 500 [get_ports scan_out*]
set_output_delay {*}$core_clock -min 0 [get_ports scan_out*]

set ring_clock [at_mean_arrival ring_clk]
set ring_inputs [get_ports {ring_rst_n ring_id* ring_in_*}]
set ring_outputs [get_ports ring_out_*]
set_input_delay {*}$ring_clock -max 3000 $ring_inputs
set_input_delay {*}$ring_clock -min 0 $ring_inputs
set_output_delay {*}$ring_clock -max 3000 $ring_outputs
set_output_delay {*}$ring_clock -min 0 $ring_outputs
