source flow/scripts/open.tcl

open_stage $::env(BUILD_DIR)/2_floorplan.odb
source flow/$::env(BLOCK)/pins.tcl
set density $::env(PLACE_DENSITY)
set pad $::env(PLACE_PAD)
set timing_report [stage_report place_timing.txt]
file delete -force $timing_report

buffer_ports -inputs -outputs

# pins follow a first placement, then the timing-driven one
global_placement -skip_io -density $density -pad_left $pad -pad_right $pad
place_block_pins
global_placement -timing_driven -density $density -pad_left $pad -pad_right $pad
estimate_parasitics -placement
report_setup "global placement" $timing_report

# chains are stitched by location, ahead of repair so that their nets get buffered too
if {[file exists $::env(SCAN_SCRIPT)]} {
  set ::scan_step stitch
  source $::env(SCAN_SCRIPT)
}

# spares after the chains, so that stitching never takes a spare flop
set ::spare_step create
source flow/scripts/spares.tcl
check_constraints

# the chains' nets are new to the estimator
estimate_parasitics -placement
repair_design
estimate_parasitics -placement
report_setup "repair_design" $timing_report

detailed_placement
optimize_mirroring
check_placement -verbose -report_file_name [stage_report place_legality.rpt]
estimate_parasitics -placement

report_setup "detailed placement" $timing_report
report_check_types -max_slew -max_capacitance -max_fanout -violators > [stage_report place_drv.rpt]
report_design_area
write_cell_counts [stage_report place_cells.txt]
set ::spare_step report
source flow/scripts/spares.tcl

write_stage $::env(BUILD_DIR)/3_place.odb

# the functional mode as sign-off reads it, with scan_en held at 0
read_sdc $::env(FUNC_SDC)
estimate_parasitics -placement
report_setup "functional mode" $timing_report

write_def $::env(BUILD_DIR)/3_place.def
exec klayout -zz -r flow/scripts/picture.py -rd def_file=$::env(BUILD_DIR)/3_place.def \
  -rd tech_lef=$::tech_lef -rd lefs=[join [concat $::sc_lefs $::macro_lefs] ,] \
  -rd out=[stage_report place.png] >@ stdout 2>@ stderr
