# Extracted parasitics of the routed top, for the ECO stage
#
# Extraction orders each net's wire in the database. When the ECO session
# extracted and then detailed-routed in one go (eco-3), the router's first
# pass counted 2,670,048 markers on a top whose own route had ended clean,
# while the same routed database, detailed-routed again without
# extraction, showed none. So the SPEF is written here, in a session of its
# own that writes no database, and eco.tcl reads it.
source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_INPUT)
source $::env(LAYER_PARASITICS_FILE)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(ECO_SPEF)
