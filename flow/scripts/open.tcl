source $::env(TECH_TCL)

proc read_libraries {} {
  define_corners ss ff
  foreach corner {ss ff} {
    foreach lib $::libs($corner) {
      read_liberty -corner $corner $lib
    }
  }
}

proc read_physical {} {
  read_lef $::tech_lef
  foreach lef [concat $::sc_lefs $::macro_lefs] {
    read_lef $lef
  }
}

proc read_constraints {} {
  read_sdc $::env(FLOW_SDC)
  source $::rc_file
  set_dont_use $::dont_use
}

proc open_stage {odb} {
  read_libraries
  read_db $odb
  read_constraints
}

proc write_stage {odb} {
  write_db $odb.tmp
  file rename -force $odb.tmp $odb
}

proc stage_report {name} {
  return [file join $::env(REPORT_DIR) $name]
}

# setup at the slow corner, with the constraints' uncertainty and derates
proc report_setup {title file} {
  set scene [sta::find_scene ss]
  set wns [expr {min(0.0, [sta::worst_slack_scene $scene max]) * 1e12}]
  set tns [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e12}]
  set line [format "%s: slow-corner setup WNS %.1f ps, TNS %.1f ps" $title $wns $tns]
  set channel [open $file a]
  puts $channel $line
  close $channel
  report_checks -scenes ss -path_delay max -group_path_count 3 -fields {slew cap fanout} >> $file
  puts $line
}
