# Timing view of the routed tile at one corner, and its abstract LEF
source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(VIEW_ODB)

# The SDC is read without driving cells, and against the built tree.
set ::clock_tree_built 1
read_sdc $::env(SCT_FUNC_SDC)
source $::env(LAYER_PARASITICS_FILE)

# The routed wires: the level's SPEF from its final stage, extracted from
# the same database. (extract_parasitics alone leaves the timer without
# them: views written that way until final-13 had every wire at zero, and
# the tile's clock-to-output arcs were about 90 ps short at SS.) A driver
# left without parasitics stops the view; one that drives nothing (the
# tree's dummy loads, clkload*) has no wire to annotate.
read_spef $::env(VIEW_SPEF)
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> listed]} {
  utl::error FLW 990 "views: no parasitic annotation report read:\n$annotation"
}
set unannotated {}
foreach line [lrange [split $annotation "\n"] 1 end] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} continue
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    if {[get_ports -quiet $name] eq ""} { utl::error FLW 993 "views: unannotated driver $name not found" }
    lappend unannotated $name
    continue
  }
  set net [get_nets -quiet -of $pin]
  if {$net eq ""} continue
  set loads [get_pins -quiet -of $net -filter "direction == input"]
  if {[llength $loads] == 0 && [llength [get_ports -quiet -of $net]] == 0} continue
  lappend unannotated $name
}
if {[llength $unannotated]} {
  utl::error FLW 991 "views: [llength $unannotated] drivers with loads have no parasitics from $::env(VIEW_SPEF), such as [lrange $unannotated 0 4]"
}
utl::info FLW 992 "views: every driver with loads annotated from $::env(VIEW_SPEF) ($listed listed drive nothing)"

# write_timing_model counts source latency into the arcs
set_clock_latency -source 0 [all_clocks]

set name $::env(DESIGN_NAME)_$::env(VIEW_CORNER)
file mkdir $::env(VIEW_DIR)
write_timing_model -library_name $name $::env(VIEW_DIR)/$name.lib
if {$::env(VIEW_CORNER) eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/$::env(DESIGN_NAME).lef
}
