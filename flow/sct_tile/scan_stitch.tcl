# Eight chains stitched by global placement
source $::env(SCT_ROOT)/flow/lib/scan.tcl

scan_stitch_chains {0 1 2 3 4 5 6 7} scan_in scan_out clk DLLx1_ASAP7_75t_R BUFx2_ASAP7_75t_R \
  $::env(RESULTS_DIR)/scan_chains.txt
estimate_parasitics -placement
