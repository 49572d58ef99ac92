# The top's own flip-flops in chains 8 to 11, stitched by global placement.
# Chains 0 to 7 run through the tiles in ring order and are wired in the RTL.
source $::env(SCT_ROOT)/flow/lib/scan.tcl

scan_stitch_chains {8 9 10 11} scan_in scan_out clk DLLx1_ASAP7_75t_R BUFx2_ASAP7_75t_R \
  $::env(RESULTS_DIR)/scan_chains.txt
estimate_parasitics -placement
