# slew at every pin of the clock trees, one mode at one corner
source scripts/checks/common.tcl

# the SDC's clock-path transition limits, as it sets them
set ::clock_path_limits {}
rename set_max_transition set_max_transition_sdc
proc set_max_transition {args} {
  if {"-clock_path" in $args} {
    foreach word $args {
      if {[string is double -strict $word]} {
        lappend ::clock_path_limits $word
      }
    }
  }
  set_max_transition_sdc {*}$args
}

set corner $::env(CHECK_CORNER)
load_layout $corner $::env(CHECK_ODB) $::env(CHECK_SDC) $::env(CHECK_SPEF)
set pins [clock_tree_pins]
if {[llength $pins] < 2} {
  check_fail "no clock tree found"
}
set rows {}
foreach name $pins {
  set pin [get_pins $name]
  set slew [get_property $pin slew_max]
  if {![string is double -strict $slew]} {
    check_fail "no slew at $name"
  }
  lappend rows [list $slew $name]
}
set rows [lsort -real -decreasing -index 0 $rows]
if {[llength $::clock_path_limits]} {
  set limit [tcl::mathfunc::min {*}$::clock_path_limits]
  set source "the SDC's set_max_transition -clock_path"
} else {
  set limit ""
  set source "none in the SDC"
}
puts [format "RESULT %s %s pins %d worst %.1f at %s limit %s (%s)" $::env(CHECK_MODE) $corner [llength $rows] \
  {*}[lindex $rows 0] [expr {$limit eq "" ? "-" : $limit}] $source]
if {$limit ne ""} {
  foreach row $rows {
    if {[lindex $row 0] > $limit} {
      puts [format "OVER %s %s %.1f %s" $::env(CHECK_MODE) $corner {*}$row]
    }
  }
}
