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

# a constraint whose object is missing is an error, not the timer's warning
proc read_constraints {} {
  utl::teeStringBegin
  read_sdc $::env(FLOW_SDC)
  set log [utl::teeStringEnd]
  set unmatched [regexp -all -line {not found|no valid objects} $log]
  if {$unmatched} {
    error "constraints: $unmatched names in $::env(FLOW_SDC) match nothing"
  }
  source $::rc_file
  set_dont_use $::dont_use
}

# every endpoint constrained, every register clocked, no loop. axi_clk is generated on its own port with no path
# from clk, so the generated-clock check and its warning on every timing update (STA-1062) are left out.
proc check_constraints {} {
  utl::teeStringBegin
  check_setup -verbose -unconstrained_endpoints -no_clock -loops -multiple_clock
  set log [utl::teeStringEnd]
  set findings [lsearch -all -inline -not -regexp [split [string trim $log] \n] {STA-1062|^\s*$}]
  if {[llength $findings]} {
    error "constraints: check_setup is not clean: [lrange $findings 0 9]"
  }
}

# After the tree the SDC's port budgets count from the register nearest the mean clock arrival (at_mean_arrival),
# which is chosen when the SDC is read and kept for the session; sign-off chooses it on the extracted layout. Read
# on bare cells, as the stages did up to release 1.3's first run, the register came out 26 ps later than sign-off's
# at SS (u_map.skid0[0] against u_map.skid0[105]), so the global route and the ECO saw every input port's setup
# 26 ps better than sign-off did, and its hold worse; the ECO then put a second HB4xp67 on input paths whose hold
# met its margin, which left setup at SS at +26.4 ps on the final layout. The wires are therefore estimated from
# the placement before the SDC is read: on that run's routed database the choice then timed the worst input path
# within 4 ps of extraction (the ECO stage reads the extraction itself first).
proc open_stage {odb {spef ""}} {
  read_libraries
  read_db $odb
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    source $::rc_file
    if {$spef eq ""} {
      estimate_parasitics -placement
    } else {
      foreach corner {ss ff} {
        read_spef -corner $corner $spef
      }
    }
  }
  read_constraints
}

# cells added by repair and buffering get their supply pins here, before each save
proc write_stage {odb} {
  global_connect
  write_db $odb.tmp
  file rename -force $odb.tmp $odb
}

proc stage_report {name} {
  return [file join $::env(REPORT_DIR) $name]
}

# setup at the slow corner, with the constraints' uncertainty and derates
proc report_setup {title file} {
  set scene [sta::find_scene ss]
  set wns [expr {[sta::worst_slack_scene $scene max] * 1e12}]
  set tns [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e12}]
  set line [format "%s: slow-corner setup WNS %.1f ps, TNS %.1f ps" $title $wns $tns]
  set channel [open $file a]
  puts $channel $line
  close $channel
  report_checks -scenes ss -path_delay max -group_path_count 3 -fields {slew cap fanout} >> $file
  puts $line
}

# cell counts by kind, taps and fill left out of the total
proc write_cell_counts {file} {
  set counts [dict create cells 0 macros 0 flops 0 clock_gates 0 buffers 0 inverters 0 ties 0 taps 0 fill 0 \
    lvt 0 slvt 0 rvt 0]
  set area 0.0
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
      dict incr counts macros
      continue
    }
    switch -glob $name {
      TAPCELL* { dict incr counts taps; continue }
      FILLER* - DECAP* { dict incr counts fill; continue }
      DFF* - SDF* { dict incr counts flops }
      ICG* { dict incr counts clock_gates }
      BUF* - HB* { dict incr counts buffers }
      INV* { dict incr counts inverters }
      TIE* { dict incr counts ties }
    }
    switch -glob $name {
      *_ASAP7_75t_L { dict incr counts lvt }
      *_ASAP7_75t_SL { dict incr counts slvt }
      *_ASAP7_75t_R { dict incr counts rvt }
    }
    dict incr counts cells
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
  }
  set channel [open $file w]
  dict for {key value} $counts {
    puts $channel [format "%-12s %d" $key $value]
  }
  puts $channel [format "%-12s %.1f" cell_area $area]
  close $channel
  puts "cells: [dict get $counts cells] placed, [dict get $counts buffers] buffers, [dict get $counts inverters] inverters"
}
