source scripts/checks/common.tcl

load_layout $::env(CHECK_CORNER) $::env(CHECK_ODB) $::env(CHECK_SDC) $::env(CHECK_SPEF)

set rows {}
foreach pin [sta::endpoints] {
  set slack [get_property $pin slack_max]
  if {![string is double -strict $slack] || abs($slack) > 1e6} {
    continue
  }
  lappend rows [format "%s %.2f" [get_full_name $pin] $slack]
}
if {![llength $rows]} {
  check_fail "no constrained endpoint"
}

# the margined target goes in the header, so that a later comparison uses the one that was repaired to
set channel [open $::env(CHECK_OUT) w]
set target [expr {[info exists ::env(CHECK_TARGET)] ? $::env(CHECK_TARGET) : "-"}]
puts $channel "# setup slack ps at $::env(CHECK_CORNER), target_ps $target"
puts $channel [join $rows \n]
close $channel
puts "endpoint slacks: [llength $rows] endpoints at $::env(CHECK_CORNER) in $::env(CHECK_OUT)"
