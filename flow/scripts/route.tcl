source flow/scripts/open.tcl
source flow/scripts/backend.tcl

set ::clock_tree_built 1
open_stage $::env(BUILD_DIR)/5_1_grt.odb
set_propagated_clock [all_clocks]
if {![grt::have_routes]} {
  error "route: 5_1_grt.odb holds no global route"
}

# A fixed thread count keeps the router's result the same from run to run.
set_thread_count $::env(ROUTE_THREADS)
set_routing_layers -signal $::min_routing_layer-$::max_routing_layer \
  -clock $::min_clock_routing_layer-$::max_routing_layer
detailed_route \
  -output_drc [stage_report route_drc.rpt] \
  -droute_end_iter 64 \
  -verbose 1
set violations [drt::detailed_route_num_drvs]
puts "route: $violations violations after detailed route"

# fill the rows
filler_placement $::fill_cells
check_placement -verbose
global_connect

set channel [open [stage_report route.txt] w]
puts $channel "router violations $violations"
close $channel
write_stage $::env(BUILD_DIR)/5_route.odb
