# placed cells of a tree-stage or final database by kind, against the floorplan's netlist
source flow/mwt/clock_report.tcl

proc kinds_fail {message} {
  puts "FAIL: $message"
  exit 1
}

foreach variable {CHECK_ODB CHECK_BASE TECH_TCL FLOW_SDC} {
  if {![info exists ::env($variable)]} {
    kinds_fail "$variable is not set"
  }
}
set odb $::env(CHECK_ODB)
set base_odb $::env(CHECK_BASE)
foreach path [list $odb $base_odb $::env(TECH_TCL) $::env(FLOW_SDC)] {
  if {![file isfile $path] || ![file readable $path]} {
    kinds_fail "missing $path"
  }
}

# The floorplan's instance names are read into a database of their own, which is dropped before the layout is
# opened, because read_db takes one design per session.
set base_db [odb::dbDatabase_create]
if {[catch {odb::read_db $base_db $base_odb} message]} {
  kinds_fail "cannot read $base_odb: $message"
}
set chip [$base_db getChip]
if {$chip eq "NULL" || [$chip getBlock] eq "NULL"} {
  kinds_fail "no block in $base_odb"
}
set base_names [dict create]
foreach inst [[$chip getBlock] getInsts] {
  dict set base_names [$inst getName] 1
}
odb::dbDatabase_destroy $base_db
if {![dict size $base_names]} {
  kinds_fail "no instance in $base_odb"
}

# layout, slow-corner libraries and the flow's constraints, whose clocks and driving cells the traversal needs
source flow/scripts/open.tcl
define_corners ss
foreach lib $::libs(ss) {
  read_liberty -corner ss $lib
}
if {[catch {read_db $odb} message]} {
  kinds_fail "cannot read $odb: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  kinds_fail "no block in $odb"
}
if {[catch {read_constraints} message]} {
  kinds_fail "cannot read $::env(FLOW_SDC): $message"
}

# clock tree from the clock ports, as the tree reports count it
if {[catch {clock_tree_cells} cells]} {
  kinds_fail $cells
}
set tree [dict create]
foreach cell $cells {
  dict set tree [[lindex $cell 0] getName] 1
}

proc cell_kind {inst} {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master]} {
    return clock_gates
  }
  # Dummy loads go by name because clock_tree_cells does not follow CKINVDC cells, so some are not in the tree.
  if {[string match clkload* $name]} {
    return dummy_loads
  }
  if {[dict exists $::tree $name]} {
    return clock_tree
  }
  if {[regexp {^hold[0-9]+$} $name]} {
    return hold_buffers
  }
  if {[string match spare_* $name]} {
    return spares
  }
  if {[regexp {^TIE(HI|LO)} $master]} {
    return ties
  }
  if {[dict exists $::base_names $name]} {
    return logic
  }
  # the scan stitch's buffers at scan_in and scan_out count with those of buffer_ports
  set buffer [regexp {^(BUF|INV|HB|CKINV)} $master]
  if {$buffer && [regexp {^((input|output)[0-9]+|scan_(in|out)_buffer_[0-9]+)$} $name]} {
    return port_buffers
  }
  if {$buffer} {
    return repair_buffers
  }
  return other
}

set kinds {logic clock_gates clock_tree dummy_loads hold_buffers spares ties port_buffers repair_buffers other}
set counts [dict create]
foreach kind $kinds {
  dict set counts $kind 0
}
set others {}
set unplaced {}
set macros 0
set taps 0
set fill 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    incr macros
    continue
  }
  switch -- [$master getType] {
    CORE_WELLTAP {
      incr taps
      continue
    }
    CORE_SPACER {
      incr fill
      continue
    }
  }
  if {![$inst isPlaced]} {
    lappend unplaced [$inst getName]
    continue
  }
  set kind [cell_kind $inst]
  dict incr counts $kind
  if {$kind eq "other"} {
    lappend others "[$inst getName] ([$master getName])"
  }
}

set placed [tcl::mathop::+ {*}[dict values $counts]]
dict for {kind count} $counts {
  puts [format "%-16s %6d" $kind: $count]
}
puts [format "%-16s %6d" placed: $placed]
puts "left out: $taps taps, $fill fill and decap, $macros macros"

if {[llength $unplaced]} {
  kinds_fail "standard cells not placed: [llength $unplaced], [join [lrange $unplaced 0 4] {, }]"
}
if {[llength $others]} {
  kinds_fail "cells that fit no kind: [llength $others], [join [lrange $others 0 9] {, }]"
}
if {!$placed} {
  kinds_fail "no placed standard cell in $odb"
}
puts "RESULT [file tail $odb] placed $placed [join [lmap kind $kinds {list $kind [dict get $counts $kind]}]]\
  macros $macros taps $taps fill $fill"
