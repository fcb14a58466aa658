source flow/scripts/open.tcl

read_libraries
read_physical
read_verilog $::env(SYNTH_NETLIST)
link_design $::env(TOP)
read_constraints

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# areas from the netlist
set cell_area 0.0
set macro_area 0.0
set cell_count 0
set macro_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    incr macro_count
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cell_count
  }
}

# outline: square at the target utilization, no smaller than the macro columns, with the width on
# the 0.432 um grid (sites and M5 tracks) and the height on the 2.16 um grid (rows and M4 tracks)
set utilization [expr {$::env(CORE_UTILIZATION) / 100.0}]
set aspect $::env(CORE_ASPECT_RATIO)
set needed_area [expr {($cell_area + $macro_area) / $utilization}]
set width [expr {max(sqrt($needed_area / $aspect), $::env(CORE_MIN_WIDTH))}]
set height [expr {max($width * $aspect, $::env(CORE_MIN_HEIGHT))}]
set width [expr {ceil($width / 0.432 - 1e-6) * 0.432}]
set height [expr {ceil($height / 2.16 - 1e-6) * 2.16}]
set margin $::env(CORE_MARGIN)

set core_lx $margin
set core_ly $margin
set core_ux [expr {$margin + $width}]
set core_uy [expr {$margin + $height}]
initialize_floorplan \
  -die_area [list 0 0 [expr {$core_ux + $margin}] [expr {$core_uy + $margin}]] \
  -core_area [list $core_lx $core_ly $core_ux $core_uy] \
  -site $::site
source $::tech_platform/openRoad/make_tracks.tcl

set size_report [stage_report floorplan_size.txt]
set channel [open $size_report w]
puts $channel [format "standard cells     %8d  %10.1f um2" $cell_count $cell_area]
puts $channel [format "macros             %8d  %10.1f um2" $macro_count $macro_area]
puts $channel [format "target utilization %8.0f %%" $::env(CORE_UTILIZATION)]
puts $channel [format "area needed        %19.1f um2" $needed_area]
puts $channel [format "core               %8.3f x %8.3f um = %.1f um2" $width $height [expr {$width * $height}]]
puts $channel [format "utilization        %8.1f %%" [expr {100.0 * ($cell_area + $macro_area) / $width / $height}]]
close $channel
puts [exec cat $size_report]

# ties, one per load
foreach tie [list $::tie_lo $::tie_hi] {
  lassign $tie cell port
  set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
  repair_tie_fanout $library/$cell/$port
}

# The new ties sit at their loads' origin while nothing is placed, off the rows and off the grid. Global
# placement places them.
foreach inst [$block getInsts] {
  if {[string match TIE* [[$inst getMaster] getName]]} {
    $inst setPlacementStatus NONE
  }
}

source flow/$::env(BLOCK)/floorplan.tcl
source flow/$::env(BLOCK)/pins.tcl
place_block_pins

# scan flops are swapped in before the grid exists
if {[file exists $::env(SCAN_SCRIPT)]} {
  set ::scan_step swap
  source $::env(SCAN_SCRIPT)
}

tapcell \
  -distance $::env(TAP_DISTANCE) \
  -tapcell_master $::tap_cell \
  -endcap_master $::tap_cell \
  -halo_width_x $::env(MACRO_HALO) \
  -halo_width_y $::env(MACRO_HALO)

if {[catch {source flow/$::env(BLOCK)/pdn.tcl} message]} {
  write_db $::env(BUILD_DIR)/2_floorplan-failed.odb
  error $message
}

report_design_area
write_stage $::env(BUILD_DIR)/2_floorplan.odb
