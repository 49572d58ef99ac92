# Repair at placement: slew, capacitance and setup on the placed top
#
# The long spine-to-tile nets are buffered by repair_design before
# legalisation, but legalisation moves those buffers off the tiles, so the
# nets are repaired again once the cells stand in their rows.
source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(REPAIR_ODB)
read_sdc $::env(REPAIR_SDC)
source $::env(LAYER_PARASITICS_FILE)
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement

repair_design
estimate_parasitics -placement
repair_timing -setup -setup_margin 10 -skip_pin_swap

# Legalise what repair added or resized, and connect its supplies
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
utl::info FLW 940 [format "Placed top after repair: setup WNS %.1f ps, TNS %.1f ps at the slow corner" \
  [sta::worst_slack -corner slow -max] [sta::total_negative_slack -corner slow -max]]
write_db $::env(REPAIR_OUT)
