# hand-off views of the routed block: an abstract, or the timing model of one corner
source $::env(TECH_TCL)

set corner $::env(VIEW_CORNER)
set views $::env(VIEW_DIR)
if {$corner eq "lef"} {
  read_db $::env(BUILD_DIR)/6_final.odb
  write_abstract_lef -bloat_occupied_layers $views/$::env(TOP).lef
  exit
}

# One corner a session: with several loaded, the fast model takes the slow clock-to-output.
define_corners $corner
foreach lib $::libs($corner) {
  read_liberty -corner $corner $lib
}
read_db $::env(BUILD_DIR)/6_final.odb
set ::clock_tree_built 1
read_sdc $views/$::env(TOP).sdc
set_propagated_clock [all_clocks]
read_spef -corner $corner $::env(BUILD_DIR)/6_final_$corner.spef
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name $::env(TOP)_$corner -cell_name $::env(TOP) $views/$::env(TOP)_$corner.lib
