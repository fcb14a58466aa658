source scripts/checks/common.tcl

load_layout $::env(CHECK_CORNER) $::env(CHECK_ODB) $::env(CHECK_SDC) $::env(CHECK_SPEF)
set count [write_endpoint_slacks $::env(CHECK_OUT)]
puts "endpoint slacks: $count endpoints at $::env(CHECK_CORNER) in $::env(CHECK_OUT)"
if {$count == 0} {
  check_fail "no constrained endpoint"
}
