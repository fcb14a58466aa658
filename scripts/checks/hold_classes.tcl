# hold buffers by the pins that their buffer chain ends on, and at a corner by the clock branches of their paths
proc hold_fail {message} {
  puts "FAIL: $message"
  exit 1
}

set odb $::env(CHECK_ODB)
if {![file readable $odb]} {
  hold_fail "missing $odb"
}

# With a corner the layout is timed on its extracted wires, and the data buffers are classed by clock branch.
set corner [expr {[info exists ::env(CHECK_CORNER)] ? $::env(CHECK_CORNER) : ""}]
if {$corner eq ""} {
  if {[catch {read_db $odb} message]} {
    hold_fail "cannot read $odb: $message"
  }
} else {
  foreach variable {TECH_TCL CHECK_SDC CHECK_SPEF} {
    if {![info exists ::env($variable)]} {
      hold_fail "$variable is not set"
    }
  }
  if {![file readable $::env(TECH_TCL)]} {
    hold_fail "missing $::env(TECH_TCL)"
  }
  source scripts/checks/common.tcl
  if {[catch {load_layout $corner $odb $::env(CHECK_SDC) $::env(CHECK_SPEF)} message]} {
    hold_fail "cannot load $odb at $corner: $message"
  }
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  hold_fail "no block in $odb"
}

# repair_timing -hold names its buffers holdN
set pattern {^hold[0-9]+$}

# end pins of a net, followed through buffers of any origin
proc hold_ends {net} {
  set ends {}
  set queue [list $net]
  set seen [dict create]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend ends port
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock]} {
        lappend ends macro
        continue
      }
      if {[regexp {^(BUF|HB)} [$master getName]]} {
        set output [$inst findITerm Y]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
        continue
      }
      lappend ends [expr {[[$iterm getMTerm] getName] eq "SI" ? "si" : "data"}]
    }
  }
  return [lsort -unique $ends]
}

set classes [dict create si_only 0 si_and_data 0 macro 0 data 0]
set total 0
set open {}
set data_buffers {}
foreach inst [$block getInsts] {
  if {![regexp $pattern [$inst getName]]} {
    continue
  }
  incr total
  set output [$inst findITerm Y]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    lappend open [$inst getName]
    continue
  }
  set ends [hold_ends [$output getNet]]
  if {![llength $ends]} {
    lappend open [$inst getName]
    continue
  }
  set scan [expr {"si" in $ends}]
  if {$scan && [llength $ends] == 1} {
    dict incr classes si_only
  } elseif {$scan} {
    dict incr classes si_and_data
  } elseif {"macro" in $ends} {
    dict incr classes macro
  } else {
    dict incr classes data
    lappend data_buffers $inst
  }
}

if {!$total} {
  hold_fail "no instance of $odb matches $pattern"
}
if {[llength $open]} {
  hold_fail "[llength $open] hold buffers drive no pin, such as [lindex $open 0]"
}
puts [format "RESULT %s hold_buffers %d shift %d si_only %d si_and_data %d macro %d data %d" [file tail $odb] \
  $total [expr {[dict get $classes si_only] + [dict get $classes si_and_data]}] [dict get $classes si_only] \
  [dict get $classes si_and_data] [dict get $classes macro] [dict get $classes data]]
if {$corner eq ""} {
  exit
}

# clock branches
# A register's branch is read off its clock net by climbing through buffers to the port, and the first clock gate
# met on the way decides between a gate with a tree below it and a gate that drives its registers itself.
proc gate_has_tree {gate} {
  set net [[$gate findITerm GCLK] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

proc clock_branch {inst} {
  if {[[$inst getMaster] isBlock]} {
    return macro
  }
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL"} {
    return ""
  }
  set net [$clock_pin getNet]
  set gate NULL
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      switch -- [$bterm getName] {
        axi_clk {
          return axi_clk
        }
        clk {
          if {$gate eq "NULL"} {
            return ungated
          }
          return [expr {[gate_has_tree $gate] ? "gated_tree" : "gate_direct"}]
        }
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {[string match ICG* $master]} {
      if {$gate eq "NULL"} {
        set gate $cell
      }
      set input [$cell findITerm CLK]
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      set input [$cell findITerm A]
    } else {
      return ""
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

proc path_branch {object} {
  set name [get_full_name $object]
  if {[string first / $name] < 0} {
    return port
  }
  return [clock_branch [sta::sta_to_db_inst [get_cells -of_objects $object]]]
}

# chains of hold buffers, from the first of each line
# A chain runs through other buffers too, such as a port buffer between hold buffers.
proc is_hold {inst} {
  return [regexp $::pattern [$inst getName]]
}

proc chain_head {inst} {
  set head $inst
  for {set depth 0} {$depth < 256} {incr depth} {
    set driver [[[$inst findITerm A] getNet] getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} {
      return $head
    }
    set inst [$driver getInst]
    if {[is_hold $inst]} {
      set head $inst
    }
  }
  return $head
}

# data pins at the end of a chain, as timing pins
# The walk uses the timer's own netlist, since a database name with brackets does not find its pin by name.
proc chain_ends {head} {
  set ends {}
  set queue [list [get_pins [$head getName]/Y]]
  while {[llength $queue]} {
    set queue [lassign $queue output]
    set net [get_nets -of_objects $output]
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set cell [get_cells -of_objects $pin]
      if {[regexp {^(BUF|HB)} [get_property $cell ref_name]]} {
        lappend queue {*}[get_pins -of_objects $cell -filter "direction == output"]
      } elseif {[get_property $pin lib_pin_name] ne "SI"} {
        lappend ends $pin
      }
    }
    foreach port [get_ports -quiet -of_objects $net] {
      if {[get_property $port direction] eq "output"} {
        lappend ends $port
      }
    }
  }
  return [lsort -unique $ends]
}

set heads [dict create]
foreach inst $data_buffers {
  dict lappend heads [[chain_head $inst] getName] $inst
}

# A register path starts at the output pin, so the launch clock arrives at the cell's clock pin. A port path starts
# at its input delay, which counts from the clock pin that the constraints refer it to.
# The query of a pin's arrival can update the search and drop the paths found before, so it comes last.
proc launch_clock_arrival {start first_arrival} {
  if {[string first / [get_full_name $start]] < 0} {
    return $first_arrival
  }
  foreach pin [get_pins -quiet -of_objects [get_cells -of_objects $start] -filter "direction == input"] {
    if {[get_property $pin lib_pin_name] in {CLK clk rclk wclk}} {
      set arrival [get_property $pin arrival_min_rise]
      if {$arrival ne "" && abs($arrival) < 1e6} {
        return $arrival
      }
    }
  }
  return ""
}

sta::worst_slack_cmd min
set records [dict create]
set unassigned {}
foreach head_name [dict keys $heads] {
  set counted [llength [dict get $heads $head_name]]
  set ends [chain_ends [$block findInst $head_name]]
  # A chain can end on logic ahead of the register, so its ends are passed through rather than reached, and its
  # endpoints are those of the paths through it.
  set paths {}
  if {[llength $ends]} {
    set paths [find_timing_paths -through [get_pins $head_name/Y] -through $ends -path_delay min -scenes $corner \
      -group_path_count 500 -endpoint_path_count 1]
  }
  if {![llength $paths]} {
    lappend unassigned "$head_name (no hold path)"
    continue
  }
  set path [lindex $paths 0]
  set endpoints {}
  foreach candidate $paths {
    lappend endpoints [get_full_name [get_property $candidate endpoint]]
    if {[get_property $candidate slack] < [get_property $path slack]} {
      set path $candidate
    }
  }
  set launch [path_branch [get_property $path startpoint]]
  set capture [path_branch [get_property $path endpoint]]
  if {$launch eq "" || $capture eq ""} {
    lappend unassigned "$head_name ([get_full_name [get_property $path startpoint]] to\
      [get_full_name [get_property $path endpoint]])"
    continue
  }

  # The slack without the chain takes off the delays of its cells on the path, and leaves the wires and the
  # driver's lighter load aside.
  set points [get_property $path points]
  set chain_delay 0.0
  for {set index 1} {$index < [llength $points]} {incr index} {
    set pin_name [get_full_name [get_property [lindex $points $index] pin]]
    set previous [get_full_name [get_property [lindex $points [expr {$index - 1}]] pin]]
    if {[regexp {^(.*)/Y$} $pin_name -> cell] && $previous eq "$cell/A" && [regexp $::pattern $cell]} {
      set chain_delay [expr {$chain_delay + [get_property [lindex $points $index] arrival] - \
        [get_property [lindex $points [expr {$index - 1}]] arrival]}]
    }
  }
  set slack [get_property $path slack]
  set capture_arrival [expr {[$path target_clk_delay] * 1e12}]
  set start [get_property $path startpoint]
  set end_name [get_full_name [get_property $path endpoint]]
  set launch_arrival [launch_clock_arrival $start [get_property [lindex $points 0] arrival]]
  if {$launch_arrival eq ""} {
    lappend unassigned "$head_name (no launch clock arrival at [get_full_name $start])"
    continue
  }
  dict lappend records "$launch $capture" [list $counted [llength $endpoints] [expr {$capture_arrival - $launch_arrival}] \
    $slack [expr {$slack - $chain_delay}] [lsort -unique $endpoints] $head_name [get_full_name $start] $end_name]
}

proc quantile {values fraction} {
  set values [lsort -real $values]
  if {![llength $values]} {
    return 0.0
  }
  set position [expr {$fraction * ([llength $values] - 1)}]
  set low [expr {int(floor($position))}]
  set high [expr {min($low + 1, [llength $values] - 1)}]
  set weight [expr {$position - $low}]
  return [expr {[lindex $values $low] * (1 - $weight) + [lindex $values $high] * $weight}]
}

# class table
puts "hold classes at $corner: [dict size $heads] chains of [llength $data_buffers] buffers on data pins"
puts [format "  %-12s %-12s %7s %9s %7s %11s %11s %11s %11s %9s" launch capture buffers endpoints chains \
  skew_median skew_p90 slack_median bare_median bare_fail]
set rows {}
dict for {key list} $records {
  lassign $key launch capture
  set buffers 0
  set endpoints [dict create]
  set skews {}
  set bare {}
  set failing 0
  foreach record $list {
    lassign $record counted end_count skew slack without names
    incr buffers $counted
    foreach name $names {
      dict set endpoints $name 1
    }
    lappend skews $skew
    lappend bare $without
    if {$without < 0} {
      incr failing
    }
  }
  lappend rows [list $buffers [format "  %-12s %-12s %7d %9d %7d %11.1f %11.1f %11.1f %11.1f %9d" $launch $capture \
    $buffers [dict size $endpoints] [llength $list] [quantile $skews 0.5] [quantile $skews 0.9] \
    [quantile [lmap record $list {lindex $record 3}] 0.5] [quantile $bare 0.5] $failing]]
}
foreach row [lsort -integer -decreasing -index 0 $rows] {
  puts [lindex $row 1]
}
puts "  skew is the capture clock arrival less the launch clock arrival (ps), bare the hold slack less the chain's\
  cell delays (ps), bare_fail the chains whose bare slack is negative"

# worst paths per class, for reading
if {[info exists ::env(CHECK_OUT)]} {
  set channel [open $::env(CHECK_OUT) w]
  puts $channel "# written by scripts/checks/hold_classes.tcl at $corner: launch capture buffers endpoints skew_ps slack_ps\
    bare_ps head startpoint endpoint"
  dict for {key list} $records {
    foreach record $list {
      lassign $record counted end_count skew slack without names head_name start end
      puts $channel [format "%s %d %d %.1f %.1f %.1f %s %s %s" $key $counted $end_count $skew $slack $without $head_name \
        $start $end]
    }
  }
  close $channel
}

if {[llength $unassigned]} {
  hold_fail "hold chains with no class: [llength $unassigned], such as [join [lrange $unassigned 0 4] {, }]"
}
puts "PASS: hold classes at $corner, every chain of [llength $data_buffers] data buffers assigned"
