# one corner and one mode on a layout, for the sign-off checks
source $::env(TECH_TCL)
source flow/scripts/backend.tcl

proc check_fail {message} {
  puts "FAIL: $message"
  exit 1
}

proc need_file {path} {
  if {![file readable $path]} {
    check_fail "missing $path"
  }
}

# libraries of one corner, the database, the mode's SDC after the tree, and the corner's SPEF if given
proc load_layout {corner odb sdc {spef ""}} {
  foreach path [list $odb $sdc] {
    need_file $path
  }
  define_corners $corner
  foreach lib $::libs($corner) {
    read_liberty -corner $corner $lib
  }
  read_db $odb
  set ::clock_tree_built 1
  read_sdc $sdc
  source $::rc_file
  set_propagated_clock [all_clocks]
  if {$spef ne ""} {
    need_file $spef
    read_spef -corner $corner $spef
  } else {
    estimate_parasitics -placement
  }
}
