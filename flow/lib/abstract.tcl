# Timing view of a placed block at one corner, from the functional SDC
# without driving cells, and the block's abstract LEF
source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(VIEW_ODB)
read_sdc $::env(SCT_FUNC_SDC)
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement

# write_timing_model counts source latency into the arcs
set_clock_latency -source 0 [all_clocks]

set name $::env(DESIGN_NAME)_$::env(VIEW_CORNER)
file mkdir $::env(VIEW_DIR)
write_timing_model -library_name $name $::env(VIEW_DIR)/$name.lib
if {$::env(VIEW_CORNER) eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/$::env(DESIGN_NAME).lef
}
