# routed database of the ECO self-test's base: the case netlist on a small core, placed and routed by the flow's
# own procs, with the spares marked as the placement stage marks them
source flow/scripts/open.tcl

read_libraries
read_physical
read_verilog $::env(CASE_NETLIST)
link_design $::env(CASE_TOP)
read_constraints

initialize_floorplan -die_area {0 0 12.96 12.96} -core_area {2.16 2.16 10.8 10.8} -site $::site
source $::tech_platform/openRoad/make_tracks.tcl
place_pins -hor_layers M4 -ver_layers M5
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

global_placement -density 0.5 -skip_initial_place
detailed_placement
check_placement -verbose

# spare logic and tie nets are dont_touch, the spare flop stays free for the tree builder
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && ![string match SDFH* [[$inst getMaster] getName]]} {
    $inst setDoNotTouch 1
  }
}
foreach net [$block getNets] {
  if {[string match spare_* [$net getName]]} {
    $net setDoNotTouch 1
  }
}

set_routing_layers -signal $::min_routing_layer-$::max_routing_layer \
  -clock $::min_clock_routing_layer-$::max_routing_layer
global_route
set_thread_count $::env(ROUTE_THREADS)
detailed_route -droute_end_iter 16 -verbose 0
set violations [drt::detailed_route_num_drvs]
if {$violations} {
  error "selftest layout: $violations router violations"
}
write_stage $::env(CASE_ODB)
write_def [file rootname $::env(CASE_ODB)].def
puts "selftest layout: $::env(CASE_ODB) placed and routed"
