# shift-mode hold with scan_en left free, one corner
source scripts/checks/common.tcl

# With scan_en held at 1 the timer passes no edge through a clock gate whose test enable is 1, and the
# registers behind it go untimed. The mode's case analysis on scan_en is therefore dropped here.
set ::scan_en_dropped 0
rename set_case_analysis set_case_analysis_sdc
proc set_case_analysis {value objects} {
  set kept {}
  foreach object $objects {
    if {[get_full_name $object] ne "scan_en"} {
      lappend kept $object
    } else {
      incr ::scan_en_dropped
    }
  }
  if {[llength $kept]} {
    set_case_analysis_sdc $value $kept
  }
}

set corner $::env(CHECK_CORNER)
load_layout $corner $::env(CHECK_ODB) $::env(CHECK_SDC) $::env(CHECK_SPEF)

# ocv as in sign-off, whatever the SDC sets
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

set hold [sta::worst_slack_scene $corner min]
set violations [sta::endpoint_violation_count min]
set scan 0
set unclocked {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  incr scan
  if {[get_property [get_pins [$inst getName]/CLK] clocks] eq ""} {
    lappend unclocked [$inst getName]
  }
}
puts "shift hold: $::scan_en_dropped case analysis on scan_en dropped at $corner"
puts [format "RESULT %s hold_wns %s violations %d scan_registers %d unclocked %d" $corner [ps $hold] $violations \
  $scan [llength $unclocked]]
foreach name [lrange $unclocked 0 9] {
  puts "UNCLOCKED $corner $name"
}
if {$violations} {
  report_checks -path_delay min -group_path_count 5 -format full_clock_expanded
}
