# repair buffers of a final layout by the stage and repair that placed them, by reason and by unit
proc repair_fail {message} {
  puts "FAIL: $message"
  exit 1
}

foreach variable {CHECK_ODB CHECK_BASE CHECK_STAGES CHECK_LOGS} {
  if {![info exists ::env($variable)]} {
    repair_fail "$variable is not set"
  }
}
set odb $::env(CHECK_ODB)
set stage_paths $::env(CHECK_STAGES)
set log_dir $::env(CHECK_LOGS)
foreach path [concat [list $odb $::env(CHECK_BASE)] $stage_paths] {
  if {![file isfile $path] || ![file readable $path]} {
    repair_fail "missing $path"
  }
}

# instance names of the floorplan and of each stage, each in a database of its own
proc stage_names {path} {
  set db [odb::dbDatabase_create]
  if {[catch {odb::read_db $db $path} message]} {
    repair_fail "cannot read $path: $message"
  }
  set chip [$db getChip]
  if {$chip eq "NULL" || [$chip getBlock] eq "NULL"} {
    repair_fail "no block in $path"
  }
  set names [dict create]
  foreach inst [[$chip getBlock] getInsts] {
    dict set names [$inst getName] 1
  }
  odb::dbDatabase_destroy $db
  if {![dict size $names]} {
    repair_fail "no instance in $path"
  }
  return $names
}

set base_names [stage_names $::env(CHECK_BASE)]
set stages {}
set stage_sets [dict create]
foreach path $stage_paths {
  set stage [file rootname [file tail $path]]
  lappend stages $stage
  dict set stage_sets $stage [stage_names $path]
}

# what each stage's repair_design found, from its log
# The last report of a log is the stage's own call. The timing-driven placement runs repair_design inside
# global_placement, so its reports come first in place.log and end in the table of buffers it rebuffered.
set stage_logs {3_place place.log 4_cts cts.log 5_1_grt grt.log 5_2_eco eco.log}
set found_limits [dict create]
set placement_rebuffer ""
foreach stage $stages {
  if {![dict exists $stage_logs $stage]} {
    repair_fail "no log is known for stage $stage"
  }
  set log [file join $log_dir [dict get $stage_logs $stage]]
  if {![file isfile $log] || ![file readable $log]} {
    repair_fail "missing $log"
  }
  set channel [open $log]
  set lines [split [read $channel] \n]
  close $channel
  set limits [dict create slew 0 capacitance 0 fanout 0 wire 0 reports 0]
  foreach line $lines {
    if {[regexp {^Iteration \|\s+Area\s+\|\s+Resized} $line]} {
      set limits [dict create slew 0 capacitance 0 fanout 0 wire 0 reports 1]
    } elseif {[regexp {RSZ-0034\] Found ([0-9]+) slew} $line -> count]} {
      dict set limits slew $count
    } elseif {[regexp {RSZ-0036\] Found ([0-9]+) cap} $line -> count]} {
      dict set limits capacitance $count
    } elseif {[regexp {RSZ-0035\] Found ([0-9]+) fanout} $line -> count]} {
      dict set limits fanout $count
    } elseif {[regexp {RSZ-0037\] Found ([0-9]+) long wires} $line -> count]} {
      dict set limits wire $count
    } elseif {[regexp {^\s+final \|\s+\S+ \|\s+([0-9]+) \|\s+([0-9]+) \|\s+0\s*$} $line -> removed inserted]} {
      set placement_rebuffer [list $removed $inserted]
    }
  }
  dict set found_limits $stage $limits
}
if {"3_place" in $stages && $placement_rebuffer eq ""} {
  repair_fail "no rebuffer table of the timing-driven placement in [file join $log_dir place.log]"
}

# layout, timed at a corner when one is given
set corner [expr {[info exists ::env(CHECK_CORNER)] ? $::env(CHECK_CORNER) : ""}]
if {$corner eq ""} {
  if {[catch {read_db $odb} message]} {
    repair_fail "cannot read $odb: $message"
  }
} else {
  foreach variable {TECH_TCL CHECK_SDC CHECK_SPEF} {
    if {![info exists ::env($variable)] || ![file readable $::env($variable)]} {
      repair_fail "$variable is not set or not readable"
    }
  }
  source scripts/checks/common.tcl
  if {[catch {load_layout $corner $odb $::env(CHECK_SDC) $::env(CHECK_SPEF)} message]} {
    repair_fail "cannot load $odb at $corner: $message"
  }
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  repair_fail "no block in $odb"
}

# clock network from the clock ports, through buffers, inverters and clock gates
set clock_ports [expr {[info exists ::env(CHECK_CLOCK_PORTS)] ? $::env(CHECK_CLOCK_PORTS) : {clk axi_clk}}]
set queue {}
foreach name $clock_ports {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    repair_fail "no clock port $name in $odb"
  }
  lappend queue [$bterm getNet]
}
set clock_cells [dict create]
set seen [dict create]
while {[llength $queue]} {
  set queue [lassign $queue net]
  if {[dict exists $seen [$net getName]]} {
    continue
  }
  dict set seen [$net getName] 1
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] || ![regexp {^(BUF|INV|ICG|HB|CKINV)} [[$inst getMaster] getName]]} {
      continue
    }
    dict set clock_cells [$inst getName] 1
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend queue [$output getNet]
      }
    }
  }
}

# repair buffers as the cell kinds count them
proc is_repair {inst} {
  set name [$inst getName]
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER} || ![$inst isPlaced]} {
    return 0
  }
  if {![regexp {^(BUF|INV|HB|CKINV)} [$master getName]]} {
    return 0
  }
  if {[dict exists $::base_names $name] || [dict exists $::clock_cells $name]} {
    return 0
  }
  if {[regexp {^(hold[0-9]+|clkload.*|spare_.*|(input|output)[0-9]+|scan_(in|out)_buffer_[0-9]+)$} $name]} {
    return 0
  }
  return 1
}

set repair [dict create]
foreach inst [$block getInsts] {
  if {[is_repair $inst]} {
    dict set repair [$inst getName] $inst
  }
}
if {![dict size $repair]} {
  repair_fail "no repair buffer in $odb"
}

# sinks below a buffer, followed through other repair buffers
proc tree_sinks {inst} {
  set sinks {}
  set queue [list $inst]
  set visited [dict create]
  while {[llength $queue]} {
    set queue [lassign $queue cell]
    if {[dict exists $visited [$cell getName]]} {
      continue
    }
    dict set visited [$cell getName] 1
    set output [$cell findITerm Y]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
      continue
    }
    foreach iterm [[$output getNet] getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      if {[dict exists $::repair [$load getName]]} {
        lappend queue $load
      } else {
        lappend sinks [list $load [[$iterm getMTerm] getName]]
      }
    }
    foreach bterm [[$output getNet] getBTerms] {
      lappend sinks [list port [$bterm getName]]
    }
  }
  return $sinks
}

# the driver above a buffer's tree of repair buffers, as {instance pin net} or {port name net}
proc tree_root {inst} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} {
      return ""
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      foreach bterm [$net getBTerms] {
        return [list port [$bterm getName] $net]
      }
      return ""
    }
    set cell [$driver getInst]
    if {![dict exists $::repair [$cell getName]]} {
      return [list [$cell getName] [[$driver getMTerm] getName] $net]
    }
    set inst $cell
  }
  return ""
}

# sinks of a whole tree, from the net of its driver
set root_sinks [dict create]
proc root_sink_count {root} {
  lassign $root driver pin net
  if {[dict exists $::root_sinks [$net getName]]} {
    return [dict get $::root_sinks [$net getName]]
  }
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set load [$iterm getInst]
    if {[dict exists $::repair [$load getName]]} {
      incr count [llength [tree_sinks $load]]
    } else {
      incr count
    }
  }
  dict set ::root_sinks [$net getName] $count
  return $count
}

# Units of a cell: its own hierarchical prefix for a register or macro, and for the flat combinational cells of the
# netlist the units of the registers, macros and ports that it feeds.
set cell_units [dict create]
proc cell_units {inst} {
  set name [$inst getName]
  if {[dict exists $::cell_units $name]} {
    return [dict get $::cell_units $name]
  }
  if {[$inst findITerm CLK] ne "NULL" || [[$inst getMaster] isBlock]} {
    set units [expr {[regexp {^([^.]+)\.} $name -> unit] ? $unit : "top"}]
    dict set ::cell_units $name $units
    return $units
  }
  dict set ::cell_units $name {}
  set units {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    foreach load [$net getITerms] {
      if {[$load isInputSignal]} {
        lappend units {*}[cell_units [$load getInst]]
      }
    }
    if {[llength [$net getBTerms]]} {
      lappend units port
    }
  }
  set units [lsort -unique $units]
  dict set ::cell_units $name $units
  return $units
}

proc unit_of {sinks} {
  set units {}
  foreach sink $sinks {
    lassign $sink inst pin
    if {$inst eq "port"} {
      lappend units port
    } else {
      lappend units {*}[cell_units $inst]
    }
  }
  set units [lsort -unique $units]
  if {[llength $units] == 1} {
    return [lindex $units 0]
  }
  return [expr {[llength $units] ? "several" : "none"}]
}

# stage, repair and reason of each buffer
set classes [dict create]
set units [dict create]
set unassigned {}
set records [dict create]
dict for {name inst} $repair {
  set first ""
  foreach stage $stages {
    if {[dict exists [dict get $stage_sets $stage] $name]} {
      set first $stage
      break
    }
  }
  regexp {^([a-z_]*[a-z])} $name -> prefix
  set sinks [tree_sinks $inst]
  set root [tree_root $inst]
  set tree_size [expr {$root eq "" ? [llength $sinks] : [root_sink_count $root]}]
  set limits [expr {$first ne "" ? [dict get $found_limits $first] : {}}]
  set repair_step ""
  set reason ""
  switch -glob -- "$first $prefix" {
    "3_place place" {
      # The placement's rebuffer works on timing, and a tree over the fanout limit needed buffers anyway.
      set repair_step placement_rebuffer
      set reason [expr {$tree_size > 20 ? "fanout" : "setup"}]
    }
    "3_place *" {
      set repair_step placement_repair_design
    }
    "4_cts *" {
      set repair_step tree_repair_timing
      set reason setup
    }
    "5_1_grt rebuffer" - "5_1_grt split" - "5_1_grt clone" - "5_1_grt gate_clone" {
      set repair_step grt_repair_timing
      set reason setup
    }
    "5_1_grt *" {
      set repair_step grt_repair_design
    }
    "5_2_eco eco_hold" {
      set repair_step eco_hold_round
      set reason hold
    }
    "5_2_eco rebuffer" - "5_2_eco split" - "5_2_eco clone" - "5_2_eco gate_clone" {
      set repair_step eco_repair_timing
      set reason setup
    }
    "5_2_eco *" {
      set repair_step eco_repair_design
    }
  }
  if {$repair_step ne "" && $reason eq ""} {
    switch -- $prefix {
      wire {
        # with no wire length limit set, repair_design splits long wires for slew under the same name
        set reason [expr {[dict get $limits wire] ? "wire_length" : "slew_wire_split"}]
      }
      fanout {
        set reason fanout
      }
      load_slew {
        # repair_design names slew and load buffers alike, so the stage's log decides when it found only one kind
        set slew [dict get $limits slew]
        set capacitance [dict get $limits capacitance]
        set reason [expr {$capacitance == 0 ? "slew" : ($slew == 0 ? "capacitance" : "slew_or_capacitance")}]
      }
    }
  }
  if {$first eq ""} {
    lappend unassigned "$name (in no stage database)"
    continue
  }
  if {$repair_step eq "" || $reason eq ""} {
    lappend unassigned "$name (first in $first, no known repair for its name)"
    continue
  }
  dict incr classes "$repair_step $reason"
  set unit [unit_of $sinks]
  dict incr units $unit
  dict set records $name [list $repair_step $reason $unit [llength $sinks] $tree_size [join [lrange $root 0 1] /]]
}

puts "repair classes: [dict size $repair] repair buffers in [file tail $odb]"
puts [format "  %-26s %-20s %7s" repair reason buffers]
foreach {key count} [lsort -integer -decreasing -stride 2 -index 1 $classes] {
  lassign $key repair_step reason
  puts [format "  %-26s %-20s %7d" $repair_step $reason $count]
}
puts "repair units:"
foreach {unit count} [lsort -integer -decreasing -stride 2 -index 1 $units] {
  puts [format "  %-26s %7d" $unit $count]
}
foreach stage $stages {
  set limits [dict get $found_limits $stage]
  if {![dict get $limits reports]} {
    puts "log $stage: no repair_design report"
    continue
  }
  puts "log $stage: last repair_design found [dict get $limits slew] slew, [dict get $limits capacitance]\
    capacitance, [dict get $limits fanout] fanout and [dict get $limits wire] wire violations"
}
if {$placement_rebuffer ne ""} {
  puts "log 3_place: the timing-driven placement's last rebuffer removed [lindex $placement_rebuffer 0] and\
    inserted [lindex $placement_rebuffer 1] buffers"
}

if {[info exists ::env(CHECK_OUT)]} {
  set channel [open $::env(CHECK_OUT) w]
  puts $channel "# written by scripts/checks/repair_classes.tcl: buffer repair reason unit sinks tree_sinks driver"
  dict for {name record} $records {
    puts $channel "$name $record"
  }
  close $channel
}

# signal nets of 30 pins or more
set wide {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND CLOCK} || [dict exists $seen [$net getName]]} {
    continue
  }
  set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  if {$pins >= 30} {
    lappend wide [list [$net getName] $pins]
  }
}
set wide [lsort -integer -decreasing -index 1 $wide]
puts "signal nets of 30 pins or more: [llength $wide][expr {[llength $wide] ? ", such as [lrange $wide 0 9]" : ""}]"

# trees that a limit does not call for, timed at the corner
# A tree of repair buffers is counted here when its sinks are within the fanout limit, its driver has at least
# 100 ps of setup slack and the tree's nets would load one driver lightly. The load counts the buffers' own input
# pins, about 0.5 fF each.
if {$corner ne ""} {
  sta::worst_slack_cmd max
  set scene [sta::find_scene $corner]
  set trees [dict create]
  dict for {name record} $records {
    set root [tree_root [dict get $repair $name]]
    if {$root eq ""} {
      continue
    }
    dict lappend trees [lrange $root 0 1] $name
  }
  set bins [dict create]
  foreach {key names} $trees {
    lassign $key driver pin
    set capacitance 0.0
    set tree_nets [dict create]
    foreach name $names {
      set inst [dict get $repair $name]
      dict set tree_nets [[[$inst findITerm A] getNet] getName] 1
      dict set tree_nets [[[$inst findITerm Y] getNet] getName] 1
    }
    foreach net_name [dict keys $tree_nets] {
      set net [get_nets -quiet $net_name]
      if {$net eq ""} {
        repair_fail "the timer has no net $net_name"
      }
      set capacitance [expr {$capacitance + [$net capacitance $scene max] * 1e15}]
    }
    set sinks [dict create]
    foreach name $names {
      foreach sink [tree_sinks [dict get $repair $name]] {
        lassign $sink load load_pin
        dict set sinks [expr {$load eq "port" ? $load_pin : "[$load getName]/$load_pin"}] 1
      }
    }
    set loads [dict size $sinks]
    set driver_pin [expr {$driver eq "port" ? [get_ports -quiet $pin] : [get_pins -quiet "$driver/$pin"]}]
    if {$driver_pin eq ""} {
      repair_fail "the timer has no driver pin $driver/$pin"
    }
    set slack [get_property $driver_pin slack_max]
    set step [lindex [dict get $records [lindex $names 0]] 0]
    if {$loads > 20} {
      set bin over_20_sinks
    } elseif {$slack eq "" || $slack < 100} {
      set bin slack_under_100ps
    } elseif {$capacitance < 10} {
      set bin light_under_10fF
    } elseif {$capacitance < 20} {
      set bin light_10_to_20fF
    } else {
      set bin heavy_20fF
    }
    dict incr bins "$step $bin" [llength $names]
  }
  puts "repair trees at $corner by need: trees within 20 sinks with 100 ps of setup slack, by the load they drive"
  foreach {key count} [lsort -integer -decreasing -stride 2 -index 1 $bins] {
    lassign $key step bin
    puts [format "  %-26s %-20s %7d" $step $bin $count]
  }
}

if {[llength $unassigned]} {
  repair_fail "repair buffers with no class: [llength $unassigned], [join [lrange $unassigned 0 4] {, }]"
}
puts "PASS: repair classes of [file tail $odb], every one of [dict size $repair] repair buffers assigned"
