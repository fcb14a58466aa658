source flow/scripts/open.tcl
source flow/scripts/backend.tcl

set ::clock_tree_built 1
open_stage $::env(FINISH_INPUT)
set_propagated_clock [all_clocks]
global_connect

# database, DEF and netlist ahead of extraction, which drops the router's patches
write_stage $::env(BUILD_DIR)/6_final.odb
write_def $::env(BUILD_DIR)/6_final.def
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(FILLER|TAPCELL|DECAP)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(BUILD_DIR)/6_final.v

# The kit has one OpenRCX rule set, so every corner's SPEF comes from the same extraction.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::tech_platform/rcx_patterns.rules
foreach corner $::corners {
  write_spef $::env(BUILD_DIR)/6_final_$corner.spef
}
foreach corner {ss ff} {
  read_spef -corner $corner $::env(BUILD_DIR)/6_final_$corner.spef
}

set report [stage_report finish.txt]
file delete $report
stage_timing "extracted" $report
latency_summary $report
report_clock_skew -setup >> $report
report_clock_skew -hold >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_design_area >> $report
