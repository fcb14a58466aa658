if {![file exists $::env(SCAN_SCRIPT)]} {
  error "cts: no scan script at $::env(SCAN_SCRIPT)"
}
source flow/scripts/open.tcl
source flow/scripts/backend.tcl

open_stage $::env(BUILD_DIR)/3_place.odb
set report [stage_report cts.txt]
file delete $report

# tree
estimate_parasitics -placement
stage_timing "before the tree" $report
source flow/$::env(BLOCK)/clock.tcl
source flow/$::env(BLOCK)/clock_report.tcl
build_clock_trees
set_placement_padding -global -left $::env(PLACE_PAD) -right $::env(PLACE_PAD)
detailed_placement

# scan chains reordered by clock leaf
set ::scan_step reorder
source $::env(SCAN_SCRIPT)

# port budgets now count from the built tree
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
check_constraints
estimate_parasitics -placement
stage_timing "tree built" $report

# repair at both corners, setup first
repair_timing -setup -setup_margin $::env(CTS_SETUP_MARGIN) -repair_tns 100 -verbose
estimate_parasitics -placement
repair_hold $::env(CTS_HOLD_MARGIN)
detailed_placement
check_placement -verbose
estimate_parasitics -placement
stage_timing "repaired" $report

# tree figures
write_clock_tree_table $report
latency_summary $report
report_clock_skew -setup >> $report
report_clock_skew -hold >> $report
set channel [open $report a]
puts $channel "macro clock arrival less the mean of its input registers (ps)"
dict for {name record} $::macro_clock_nets {
  set offsets [macro_offsets $name]
  set line [format "  %-32s ss %6.1f  ff %6.1f" $name [dict get $offsets ss] [dict get $offsets ff]]
  puts $channel $line
  puts "clock:$line"
}
set worst 0.0
set worst_pin ""
foreach name [clock_tree_pins] {
  set slew [get_property [get_pins $name] slew_max]
  if {$slew > $worst} {
    set worst $slew
    set worst_pin $name
  }
}
puts $channel [format "clock slew, worst of both corners: %.1f ps at %s" $worst $worst_pin]
close $channel
puts [format "clock: worst clock slew %.1f ps at %s" $worst $worst_pin]

write_stage $::env(BUILD_DIR)/4_cts.odb
