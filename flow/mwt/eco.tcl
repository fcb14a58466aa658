# timing ECO on the routed block: repair against extracted parasitics, then route only what changed
source flow/scripts/open.tcl
source flow/scripts/backend.tcl

set ::clock_tree_built 1
open_stage $::env(BUILD_DIR)/5_route.odb
set_propagated_clock [all_clocks]
set_routing_layers -signal $::min_routing_layer-$::max_routing_layer \
  -clock $::min_clock_routing_layer-$::max_routing_layer
set report [stage_report eco.txt]
file delete $report
set eco_dir $::env(BUILD_DIR)/eco
file mkdir $eco_dir

proc extract_both {} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::tech_platform/rcx_patterns.rules
  write_spef $::eco_dir/eco.spef
  foreach corner {ss ff} {
    read_spef -corner $corner $::eco_dir/eco.spef
  }
}

# extract_parasitics drops the router's patches from the database, so a database that was extracted is never
# written: with nothing to mend the routed file is copied as it is, and after a repair the database is written
# ahead of the second extraction.
extract_both
stage_timing "routed" $report
set setup [expr {[sta::worst_slack_scene ss max] * 1e12}]
set hold [expr {min([sta::worst_slack_scene ss min], [sta::worst_slack_scene ff min]) * 1e12}]
if {$setup >= 0 && $hold >= 0} {
  puts "eco: nothing to mend, setup $setup ps, hold $hold ps"
  file copy -force $::env(BUILD_DIR)/5_route.odb $::env(BUILD_DIR)/5_2_eco.odb.tmp
  file rename -force $::env(BUILD_DIR)/5_2_eco.odb.tmp $::env(BUILD_DIR)/5_2_eco.odb
  exit
}

# Existing cells stay locked while the new and resized ones are legalized, so that only their nets move.
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}
remove_fillers
repair_timing -setup -setup_margin 0 -verbose
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose

set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
  }
}

# An incremental global route on the routed database left the changed nets without guides and broke them in the
# detailed route (checkConnectivity break). Every signal wire is routed again from a fresh global route instead.
set wires 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr wires
  }
}
puts "eco: [llength $changed] cells changed, $wires nets routed again"
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-M7 0.25
global_route -congestion_iterations 100 -congestion_report_file [stage_report eco_congestion.rpt]
set_thread_count $::env(ROUTE_THREADS)
detailed_route \
  -output_drc [stage_report eco_drc.rpt] \
  -droute_end_iter 64 \
  -verbose 1
filler_placement $::fill_cells
check_placement -verbose
set violations [drt::detailed_route_num_drvs]
write_stage $::env(BUILD_DIR)/5_2_eco.odb

extract_both
stage_timing "after the ECO" $report
set channel [open $report a]
puts $channel "cells changed [llength $changed], nets routed again $wires"
puts $channel "router violations $violations"
close $channel
