# die and core near square, utilization near the floorplan's target
source scripts/checks/common.tcl

set aspect_limits {0.95 1.05}

# the target is the specification's 52 %; the trees, repair and hold buffers add up to ten points after it
set target 52.0
set utilization_limits [list $target [expr {$target + 10}]]

need_file $::env(CHECK_ODB)
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set failed 0
foreach {name box} [list die [$block getDieArea] core [$block getCoreArea]] {
  if {[$box dx] <= 0 || [$box dy] <= 0} {
    check_fail "the database has no $name area"
  }
  set aspect [expr {double([$box dx]) / [$box dy]}]
  puts [format "%s: %.3f x %.3f um, aspect %.3f (limits %s to %s)" $name [expr {[$box dx] / $dbu}] \
    [expr {[$box dy] / $dbu}] $aspect {*}$aspect_limits]
  if {$aspect < [lindex $aspect_limits 0] || $aspect > [lindex $aspect_limits 1]} {
    puts [format "FAIL: %s aspect %.3f outside %s to %s" $name $aspect {*}$aspect_limits]
    set failed 1
  }
}

# cells, taps and macros; fill and decap left out
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^(FILLER|DECAP)} [$master getName]]} {
    continue
  }
  set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
puts [format "area: cells %.1f um2, macros %.1f um2, core %.1f um2" $cell_area $macro_area $core_area]
puts [format "utilization: %.1f %% (limits %s to %s %%)" $utilization {*}$utilization_limits]
if {$utilization < [lindex $utilization_limits 0] || $utilization > [lindex $utilization_limits 1]} {
  puts [format "FAIL: utilization %.1f %% outside %s to %s %%" $utilization {*}$utilization_limits]
  set failed 1
}
if {$failed} {
  exit 1
}
puts [format "PASS: outline, core aspect %.3f, utilization %.1f %%" $aspect $utilization]
