# Netlist fixes before the floorplan is sized
source $::env(SCT_ROOT)/flow/lib/scan.tcl
source $::env(SCT_ROOT)/flow/lib/vt.tcl

# Scan flops in place of plain ones, except in the synchronisers
set synchronisers [scan_excluded_paths $::env(RESULTS_DIR)/1_2_yosys.v $::env(DESIGN_NAME) \
  {sct_sync* sct_reset_sync*}]
utl::info FLW 910 "Synchroniser instances kept out of scan: [llength $synchronisers]"
scan_swap_flops scan_en $synchronisers

# ABC maps for speed and would leave over a third of the cells in SLVT. We
# start from LVT and let timing repair promote only the cells that need it.
swap_flavour SL L
