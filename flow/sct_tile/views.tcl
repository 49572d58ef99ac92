# Timing view of the routed tile at one corner, and its abstract LEF
source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(VIEW_ODB)

# The SDC is read without driving cells, and against the built tree.
set ::clock_tree_built 1
read_sdc $::env(SCT_FUNC_SDC)
source $::env(LAYER_PARASITICS_FILE)

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)

# write_timing_model counts source latency into the arcs
set_clock_latency -source 0 [all_clocks]

set name $::env(DESIGN_NAME)_$::env(VIEW_CORNER)
file mkdir $::env(VIEW_DIR)
write_timing_model -library_name $name $::env(VIEW_DIR)/$name.lib
if {$::env(VIEW_CORNER) eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/$::env(DESIGN_NAME).lef
}
