source flow/scripts/open.tcl
source flow/scripts/backend.tcl
source flow/scripts/global_estimate.tcl

set ::clock_tree_built 1
open_stage $::env(BUILD_DIR)/4_cts.odb
set_propagated_clock [all_clocks]
set report [stage_report grt.txt]
file delete $report

# Signals and clocks stay on M2 to M7, since M8 and M9 carry only the supply mesh. M2 is cut to half because
# the M1 pins are reached from it and its followpins take a track; M3 loses less for the same access. M4 to M7
# keep the platform's 0.25.
set_routing_layers -signal $::min_routing_layer-$::max_routing_layer \
  -clock $::min_clock_routing_layer-$::max_routing_layer
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-M7 0.25

# Every estimate of this stage charges each net for the other nets in its gcells (estimate_global_route).
pin_access
global_route -congestion_iterations 100 -congestion_report_file [stage_report grt_congestion.rpt] -verbose
estimate_global_route {ss ff} $::env(BUILD_DIR)/grt_estimate
stage_timing "global route" $report

# Repair against the global route. Routed wires came out longer than these estimates, and 40 pins then passed the
# cells' 320 ps slew limit at the slow corner with a 20% margin. One scan hop of 110 um was still estimated at
# 18.3 fF and 253 ps and extracted at 23.2 fF and 322 ps (fifth-pass), so slew is held 30% under its limit.
repair_design -slew_margin 30 -cap_margin 20
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file [stage_report grt_congestion_design.rpt]
estimate_global_route {ss ff} $::env(BUILD_DIR)/grt_estimate
repair_timing -setup -setup_margin $::env(GRT_SETUP_MARGIN) -repair_tns 100 -verbose
estimate_global_route {ss ff} $::env(BUILD_DIR)/grt_estimate
repair_hold $::env(GRT_HOLD_MARGIN)
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file [stage_report grt_congestion_timing.rpt]
check_placement -verbose

# estimates for the correlation with extraction
estimate_global_route {ss ff} $::env(BUILD_DIR)/grt_estimate
stage_timing "global route repaired" $report
set channel [open [stage_report grt_wns.txt] w]
puts $channel [format "wns_ss_ps %s" [ps [sta::worst_slack_scene ss max]]]
puts $channel [format "tns_ss_ps %s" [ps [sta::total_negative_slack_scene_cmd ss max]]]
puts $channel [format "hold_wns_ff_ps %s" [ps [sta::worst_slack_scene ff min]]]
close $channel
set nets [write_net_caps [stage_report grt_net_caps.txt] 2000 ss]
puts "grt: $nets routed nets, the 2000 longest in [stage_report grt_net_caps.txt]"
grt::report_layer_wire_lengths 1 0

write_stage $::env(BUILD_DIR)/5_1_grt.odb
