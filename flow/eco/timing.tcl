# slack of the paths that the ECO changed, and the worst of all, at one corner and one mode of a final layout
source scripts/checks/common.tcl

set corner $::env(CHECK_CORNER)
load_layout $corner $::env(CHECK_ODB) $::env(CHECK_SDC) $::env(CHECK_SPEF)
set scene [sta::find_scene $corner]

proc worst {paths} {
  if {![llength $paths]} {
    return "-"
  }
  format %.1f [get_property [lindex $paths 0] slack]
}

set lines {}
foreach {label kind pin} $::env(CHECK_PINS) {
  if {[get_pins -quiet $pin] eq ""} {
    lappend lines [format "%-10s %-6s %-52s %8s %8s" $label $kind $pin absent absent]
    continue
  }
  if {$kind eq "to"} {
    set setup [worst [find_timing_paths -to [get_pins $pin] -path_delay max -scenes $corner]]
    set hold [worst [find_timing_paths -to [get_pins $pin] -path_delay min -scenes $corner]]
  } else {
    set setup [worst [find_timing_paths -from [get_pins $pin] -path_delay max -scenes $corner]]
    set hold [worst [find_timing_paths -from [get_pins $pin] -path_delay min -scenes $corner]]
  }
  lappend lines [format "%-10s %-6s %-52s %8s %8s" $label $kind $pin $setup $hold]
}
set setup [expr {[sta::worst_slack_scene $scene max] * 1e12}]
set hold [expr {[sta::worst_slack_scene $scene min] * 1e12}]
lappend lines [format "%-10s %-6s %-52s %8.1f %8.1f" overall - - $setup $hold]

set channel [open $::env(CHECK_OUT) w]
puts $channel [format "%-10s %-6s %-52s %8s %8s" path kind pin setup_ps hold_ps]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
puts "PASS: timing of the change at $corner written to $::env(CHECK_OUT)"
