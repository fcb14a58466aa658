# Signal nets of MIN_PINS pins or more (30 by default), clocks left out, with half-perimeter, global-route
# (GEOMETRY=global) and routed (ROUTED_ODB) lengths. The longest nets are ranked as the global-route stage ranks them.
source scripts/checks/common.tcl

set geometry $::env(GEOMETRY)
if {$geometry ni {placed global}} {
  check_fail "GEOMETRY is $geometry, not placed or global"
}
set min_pins [expr {[info exists ::env(MIN_PINS)] ? $::env(MIN_PINS) : 30}]
set longest 2000
load_layout tt $::env(CHECK_ODB) $::env(FUNC_SDC)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

if {$geometry eq "global"} {
  set guided 0
  foreach net [$block getNets] {
    if {[llength [$net getGuides]]} {
      incr guided
    }
  }
  if {$guided == 0} {
    check_fail "$::env(CHECK_ODB) has no global route"
  }
  estimate_parasitics -global_routing
}

proc is_clock_net {net} {
  if {[$net getSigType] eq "CLOCK"} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [$iterm isClocked]} {
      return 1
    }
  }
  return 0
}

proc half_perimeter {net} {
  set boxes {}
  foreach iterm [$net getITerms] {
    lappend boxes [$iterm getBBox]
  }
  foreach bterm [$net getBTerms] {
    lappend boxes [$bterm getBBox]
  }
  set xs {}
  set ys {}
  foreach box $boxes {
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  if {![llength $xs]} {
    return 0
  }
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] \
    - [tcl::mathfunc::min {*}$ys]}]
}

# the driver at the root of a buffer tree, and the kind of net it makes
proc net_root {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
          set name [$bterm getName]
          return [list [expr {$name eq "scan_en" ? "scan_enable" : "port"}] $name]
        }
      }
      return [list undriven [$net getName]]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB|INV)} $master] && [$inst findITerm A] ne "NULL" && [[$inst findITerm A] getNet] ne "NULL"} {
      set net [[$inst findITerm A] getNet]
      continue
    }
    set name [string map {\\ ""} [$inst getName]]
    if {[string match DFFASRHQN* $master]} {
      return [list reset $name]
    }
    if {[regexp {^(DFF|SDF)} $master]} {
      return [list register $name]
    }
    return [list logic $name]
  }
  error "high_fanout_nets: no root within 64 stages of [$net getName]"
}

set rows {}
set ranked {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK} || [$net isSpecial]} {
    continue
  }
  set pins [expr {[$net getITermCount] + [$net getBTermCount]}]
  set half [expr {[half_perimeter $net] / $dbu}]
  if {$geometry eq "global"} {
    set length [expr {[tcl::mathop::+ 0 {*}[grt::route_layer_lengths $net]] / $dbu}]
  } else {
    set length $half
  }
  set clock [is_clock_net $net]
  if {$length > 0} {
    lappend ranked [list [$net getName] $length $pins $clock]
  }
  if {$pins >= $min_pins && !$clock} {
    lassign [net_root $net] kind root
    lappend rows [list [$net getName] $pins $kind $root $half $length]
  }
}
if {![llength $ranked]} {
  check_fail "no net of $::env(CHECK_ODB) has a length"
}

# routed length from the final layout, read into a second database
set routed [dict create]
set routed_missing 0
if {[info exists ::env(ROUTED_ODB)] && $::env(ROUTED_ODB) ne ""} {
  need_file $::env(ROUTED_ODB)
  set final [odb::dbDatabase_create]
  odb::read_db $final $::env(ROUTED_ODB)
  set final_block [[$final getChip] getBlock]
  foreach row $rows {
    set net [$final_block findNet [lindex $row 0]]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} {
      incr routed_missing
      continue
    }
    dict set routed [lindex $row 0] [expr {[tcl::mathop::+ 0 {*}[drt::route_layer_lengths [$net getWire]]] / $dbu}]
  }
  if {[llength $rows] && ([dict size $routed] == 0 || $routed_missing > [llength $rows] / 10)} {
    check_fail "$routed_missing of [llength $rows] nets have no routed wire in $::env(ROUTED_ODB)"
  }
}

# the longest nets, as the global-route stage lists them
set top [lrange [lsort -real -decreasing -index 1 $ranked] 0 [expr {$longest - 1}]]
set top_many 0
set top_signal 0
set top_names [dict create]
foreach item $top {
  lassign $item name length pins clock
  if {$pins >= $min_pins} {
    incr top_many
    if {!$clock} {
      incr top_signal
      dict set top_names $name 1
    }
  }
}

set kinds [dict create]
foreach row $rows {
  dict incr kinds [lindex $row 2]
}
set split [join [lmap {kind count} $kinds {format "%s %d" $kind $count}] ", "]
if {$split eq ""} {
  set split none
}
set length_name [expr {$geometry eq "global" ? "global route" : "half-perimeter"}]
set channel [open $::env(CHECK_OUT) w]
puts $channel "# [file tail $::env(CHECK_ODB)], lengths in um, - where the layout has none"
puts $channel [format "# signal nets of %d pins or more: %d (%s)" $min_pins [llength $rows] $split]
puts $channel [format "# %d longest nets by %s: %d of %d pins or more, %d of them signal nets" [llength $top] \
  $length_name $top_many $min_pins $top_signal]
puts $channel [format "%-44s %5s %-12s %-40s %8s %8s %8s %s" net pins kind root half global routed longest]
foreach row [lsort -integer -decreasing -index 1 $rows] {
  lassign $row name pins kind root half length
  set global [expr {$geometry eq "global" ? [format %.1f $length] : "-"}]
  set wire [expr {[dict exists $routed $name] ? [format %.1f [dict get $routed $name]] : "-"}]
  puts $channel [format "%-44s %5d %-12s %-40s %8.1f %8s %8s %s" $name $pins $kind $root $half $global $wire \
    [expr {[dict exists $top_names $name] ? "yes" : "no"}]]
}
close $channel

puts [format "high fanout nets: %d signal nets of %d pins or more (%s)" [llength $rows] $min_pins $split]
puts [format "high fanout nets: %d of the %d longest nets have %d pins or more, %d of them signal nets" $top_many \
  [llength $top] $min_pins $top_signal]
if {[dict size $routed]} {
  puts [format "high fanout nets: routed length for %d nets, %d without a wire" [dict size $routed] $routed_missing]
}
puts "PASS: high_fanout_nets, list in $::env(CHECK_OUT)"
