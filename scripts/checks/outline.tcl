# core outline near square, utilization against the floorplan's target
source scripts/checks/common.tcl

need_file $::env(CHECK_ODB)
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set width [expr {[$core dx] / $dbu}]
set height [expr {[$core dy] / $dbu}]
if {$width <= 0 || $height <= 0} {
  check_fail "the database has no core area"
}
set aspect [expr {$width / $height}]

set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} {
    continue
  }
  set area [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {$width * $height}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
puts [format "core: %.3f x %.3f um, aspect %.3f (limits 0.9 to 1.1)" $width $height $aspect]
puts [format "area: cells %.1f um2, macros %.1f um2, core %.1f um2" $cell_area $macro_area $core_area]
puts [format "utilization: %.1f %% against the floorplan's %s %%" $utilization $::env(CORE_UTILIZATION)]
if {$aspect < 0.9 || $aspect > 1.1} {
  check_fail [format "core aspect %.3f outside 0.9 to 1.1" $aspect]
}
puts "PASS: outline"
