# clock trees of mwt: LVT buffers, trunks estimated on M5, macros hung on the register tree ahead of their registers
# (Jhansi-MWT specification, Clock trees)

set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_delay_buffer BUFx2_ASAP7_75t_L
set macro_clock_pins {clk wclk rclk}
set macro_lead_target 40.0
set macro_wire_delay 1.5
set macro_buffer_delay 25.0
set macro_clock_buffer BUFx12_ASAP7_75t_L
set clock_wire_length 60
set port_register_window 20.0
set port_register_reach 30.0
set_wire_rc -clock -layer M5

proc macro_insts {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend found $inst
    }
  }
  return $found
}

proc macro_clock_iterms {inst} {
  set found {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in $::macro_clock_pins && [$iterm getNet] ne "NULL"} {
      lappend found $iterm
    }
  }
  return $found
}

# registers that drive a macro's inputs, through the buffers and inverters that placement added
proc macro_input_registers {inst} {
  set found {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [[$iterm getMTerm] getName] in $::macro_clock_pins} {
      continue
    }
    for {set depth 0} {$depth < 12} {incr depth} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        break
      }
      set cell [$driver getInst]
      set master [[$cell getMaster] getName]
      if {[regexp {^(BUF|INV|HB)} $master]} {
        set net [[$cell findITerm A] getNet]
        continue
      }
      if {[$cell findITerm CLK] ne "NULL" && ![string match ICG* $master]} {
        lappend found [$cell getName]
      }
      break
    }
  }
  return [lsort -unique $found]
}

# The tree builder would put the macros on a tree of their own, clocked well before their registers. Their clock
# pins leave the net for the build and rejoin the leaf of their input registers afterwards.
proc detach_macro_clocks {} {
  set ::macro_clock_nets {}
  foreach inst [macro_insts] {
    set iterms [macro_clock_iterms $inst]
    if {![llength $iterms]} {
      continue
    }
    set net [[lindex $iterms 0] getNet]
    dict set ::macro_clock_nets [$inst getName] [list [$net getName] [macro_input_registers $inst]]
    foreach iterm $iterms {
      $iterm disconnect
    }
  }
  puts "clock: [dict size $::macro_clock_nets] macros taken off the clock nets for the tree build"
}

# clock arrival at a pin at the slow corner, in ps
proc pin_arrival {pin clock} {
  set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {![dict exists $arrivals $clock ss]} {
    return ""
  }
  return [expr {[dict get $arrivals $clock ss] * 1e12}]
}

# leaf buffers of the ungated tree of a root net: {net x y arrival}, in dbu and ps
proc ungated_leaves {root} {
  sta::worst_slack_cmd max
  set leaves {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match clkbuf_leaf_* [$inst getName]]} {
      continue
    }
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL" || [leaf_root $net] ne $root} {
      continue
    }
    set arrival [pin_arrival [get_pins [$inst getName]/Y] $root]
    if {$arrival eq ""} {
      continue
    }
    set box [$inst getBBox]
    lappend leaves [list $net [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $arrival]
  }
  return $leaves
}

# mean clock arrival of a macro's input registers at the slow corner, in ps
proc register_mean {registers clock} {
  set times {}
  foreach register $registers {
    set pin [get_pins -quiet $register/CLK]
    if {$pin ne ""} {
      set arrival [pin_arrival $pin $clock]
      if {$arrival ne ""} {
        lappend times $arrival
      }
    }
  }
  if {![llength $times]} {
    return ""
  }
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

# climb from a leaf net through the tree's buffers to the net that was there before the build
proc leaf_root {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [$net getName]
    }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]] && ![string match INV* [[$inst getMaster] getName]]} {
      return [$net getName]
    }
    set input [$inst findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return [$net getName]
    }
    set net [$input getNet]
  }
  return [$net getName]
}

# macro clock arrival less the mean of its input registers, in ps, per scene
proc macro_offsets {name} {
  sta::worst_slack_cmd max
  lassign [dict get $::macro_clock_nets $name] root registers
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  set pin [get_pins $name/[[[lindex [macro_clock_iterms $inst] 0] getMTerm] getName]]
  set macro_time [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  set sums [dict create]
  set counts [dict create]
  foreach register $registers {
    set clock_pin [get_pins -quiet $register/CLK]
    if {$clock_pin eq ""} {
      continue
    }
    dict for {clock corners} [::clock_arrival::at_vertex [lindex [$clock_pin vertices] 0] rise 1] {
      dict for {corner time} $corners {
        dict incr counts $corner
        dict set sums $corner [expr {[dict exists $sums $corner] ? [dict get $sums $corner] + $time : $time}]
      }
    }
  }
  set offsets [dict create]
  dict for {clock corners} $macro_time {
    dict for {corner time} $corners {
      if {[dict exists $counts $corner]} {
        set mean [expr {[dict get $sums $corner] / [dict get $counts $corner]}]
        dict set offsets $corner [expr {($time - $mean) * 1e12}]
      }
    }
  }
  return $offsets
}

# A macro is clocked ahead of its input registers, because its inputs need 50 ps of hold and the 218 ps clock to
# output of its read keeps the other side's hold with room to spare. Each macro takes the leaf whose arrival, with
# the wire to the macro, comes nearest to the target lead. A second pass corrects the target by the lead that the
# first one gave.
proc attach_macro_clocks {} {
  set corrections [dict create]
  foreach pass {1 2} {
    dict for {name record} $::macro_clock_nets {
      lassign $record root registers
      set target [expr {-$::macro_lead_target - ([dict exists $corrections $name] ? [dict get $corrections $name] : 0.0)}]
      attach_macro_clock $name $root $registers $target
    }
    estimate_parasitics -placement
    dict for {name record} $::macro_clock_nets {
      set offsets [macro_offsets $name]
      if {[dict exists $offsets ss]} {
        set error [expr {[dict get $offsets ss] + $::macro_lead_target}]
        dict set corrections $name [expr {([dict exists $corrections $name] ? [dict get $corrections $name] : 0.0) + $error}]
      }
    }
  }
}

# The macro's clock pins take 25 fF each, so every macro gets a buffer of its own beside them.
proc attach_macro_clock {name root registers target} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set inst [$block findInst $name]
  set iterms {}
  foreach pin $::macro_clock_pins {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL"} {
      lappend iterms $iterm
    }
  }
  set buffer_name "macro_clock_[lsearch -exact [dict keys $::macro_clock_nets] $name]"
  set old [$block findInst $buffer_name]
  foreach iterm $iterms {
    $iterm disconnect
  }
  if {$old ne "NULL"} {
    set old_net [[$old findITerm Y] getNet]
    odb::dbInst_destroy $old
    odb::dbNet_destroy $old_net
  }

  lassign [[lindex $iterms 0] getAvgXY] found x y
  set mean [register_mean $registers $root]
  set best NULL
  set best_cost 1e18
  foreach leaf [ungated_leaves $root] {
    lassign $leaf net leaf_x leaf_y arrival
    set distance [expr {(abs($leaf_x - $x) + abs($leaf_y - $y)) / double($dbu)}]
    if {$mean eq ""} {
      set cost $distance
    } else {
      set estimate [expr {$arrival + $::macro_wire_delay * $distance + $::macro_buffer_delay}]
      set cost [expr {abs($estimate - ($mean + $target)) + 0.5 * $distance}]
    }
    if {$cost < $best_cost} {
      set best $net
      set best_cost $cost
    }
  }
  if {$best eq "NULL"} {
    error "clock: no leaf of $root for $name"
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::macro_clock_buffer] $buffer_name]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${buffer_name}_net]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $best
  [$buffer findITerm Y] connect $net
  foreach iterm $iterms {
    $iterm connect $net
  }
  puts "clock: $name on [$best getName] through $buffer_name"
}

# The tree builder balances the clock gates' pins against the free registers and leaves out the gated branches, so
# the free registers come out late by about those branches' delay. Delay buffers are taken out of the free tree's
# root, one at a time, until the two means meet.
proc balance_gated_registers {root} {
  set block [ord::get_db_block]
  for {set count 0} {$count < 12} {incr count} {
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    set sums {0.0 0.0}
    set counts {0 0}
    foreach pin [sta::all_registers -clock_pins] {
      set inst [sta::sta_to_db_inst [$pin instance]]
      if {[[$inst getMaster] isBlock] || [$inst findITerm CLK] eq "NULL"} {
        continue
      }
      set arrival [pin_arrival $pin $root]
      if {$arrival eq ""} {
        continue
      }
      set gated [expr {[clock_gate_above [[$inst findITerm CLK] getNet]] ? 1 : 0}]
      lset sums $gated [expr {[lindex $sums $gated] + $arrival}]
      lset counts $gated [expr {[lindex $counts $gated] + 1}]
    }
    if {[lindex $counts 0] == 0 || [lindex $counts 1] == 0} {
      return
    }
    set gap [expr {[lindex $sums 0] / [lindex $counts 0] - [lindex $sums 1] / [lindex $counts 1]}]
    puts [format "clock: free registers %.1f ps after gated ones at ss" $gap]
    if {$gap < 15.0} {
      return
    }

    # the first delay buffer hung on the root net leaves, its load takes the root
    set root_net [$block findNet $root]
    set delay NULL
    foreach iterm [$root_net getITerms] {
      if {[string match delaybuf_* [[$iterm getInst] getName]]} {
        set delay [$iterm getInst]
        break
      }
    }
    if {$delay eq "NULL"} {
      return
    }
    set out [[$delay findITerm Y] getNet]
    set loads {}
    foreach iterm [$out getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    odb::dbInst_destroy $delay
    foreach iterm $loads {
      $iterm connect $root_net
    }
    odb::dbNet_destroy $out
  }
}

proc clock_gate_above {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return 0
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return 1
    }
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      return 0
    }
    set net [$input getNet]
  }
  return 0
}

proc clock_mean {clock scene} {
  dict for {key values} [sink_latencies] {
    if {$key eq "$clock,$scene"} {
      return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    }
  }
  return 0.0
}

# The axi_clk tree is much smaller than the clk tree. Buffers at its root bring its mean insertion delay to
# that of clk, so the two synchronous domains stay aligned.
proc balance_axi_clock {} {
  set block [ord::get_db_block]
  for {set count 0} {$count < 24} {incr count} {
    estimate_parasitics -placement
    set gap [expr {[clock_mean clk ss] - [clock_mean axi_clk ss]}]
    puts [format "clock: axi_clk %.1f ps early at ss" $gap]
    if {$gap < 10.0} {
      break
    }
    set port [$block findBTerm axi_clk]
    set box [$port getBBox]
    set dbu [$block getDbUnitsPerMicron]
    set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
      [expr {min([$box yMin], [[$block getCoreArea] yMax]) / double($dbu)}]]
    set cell [expr {$gap > 40.0 ? $::clock_root_buffer : $::clock_delay_buffer}]
    set loads {}
    foreach iterm [[$port getNet] getITerms] {
      lappend loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
    insert_buffer -buffer_cell $cell -net [get_nets [[$port getNet] getName]] -load_pins $loads -location $location \
      -buffer_name axi_clk_delay_$count -net_name axi_clk_delay_$count
  }
}

# clock buffer outputs under a root net (the port's or a clock gate's), with their place and arrival at the slow
# corner: {net x y arrival}, in dbu and ps
proc tree_taps {root clock buffers} {
  set taps {}
  foreach inst $buffers {
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL" || [leaf_root $net] ne $root} {
      continue
    }
    set arrival [pin_arrival [get_pins [$inst getName]/Y] $clock]
    if {$arrival eq ""} {
      continue
    }
    set box [$inst getBBox]
    lappend taps [list $net [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $arrival]
  }
  return $taps
}

# Registers on port paths must stay within 30 ps of their clock's mean arrival. One that lies outside the window
# moves to a nearby buffer of its own branch (the same clock gate, or none) whose arrival brings it nearest the mean.
proc align_port_registers {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  for {set round 0} {$round < 2} {incr round} {
    estimate_parasitics -placement
    set means [dict create]
    dict for {key values} [sink_latencies] {
      dict set means $key [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    }
    set buffers {}
    foreach inst [$block getInsts] {
      if {[regexp {^(clkbuf|delaybuf|wire)} [$inst getName]] && [string match BUF* [[$inst getMaster] getName]]} {
        lappend buffers $inst
      }
    }
    set taps [dict create]
    set moved 0
    set done [dict create]
    foreach row [port_register_offsets] {
      lassign $row port name clock corner offset
      if {$corner ne "ss" || abs($offset) <= $::port_register_window || [dict exists $done $name]} {
        continue
      }
      dict set done $name 1
      set inst [$block findInst $name]
      set clock_pin [$inst findITerm CLK]
      set root [leaf_root [$clock_pin getNet]]
      if {![dict exists $taps $root]} {
        dict set taps $root [tree_taps $root $clock $buffers]
      }
      lassign [$clock_pin getAvgXY] found x y
      set target [dict get $means $clock,ss]
      set best NULL
      set best_cost [expr {abs($offset)}]
      foreach tap [dict get $taps $root] {
        lassign $tap net tap_x tap_y arrival
        set distance [expr {(abs($tap_x - $x) + abs($tap_y - $y)) / double($dbu)}]
        if {$distance > $::port_register_reach} {
          continue
        }
        set cost [expr {abs($arrival + $::macro_wire_delay * $distance - $target) + 0.5 * $distance}]
        if {$cost < $best_cost} {
          set best $net
          set best_cost $cost
        }
      }
      if {$best ne "NULL" && $best ne [$clock_pin getNet]} {
        $clock_pin disconnect
        $clock_pin connect $best
        incr moved
      }
    }
    puts "clock: $moved port registers moved to other clock buffers"
    if {!$moved} {
      break
    }
  }
  estimate_parasitics -placement
}

# A clock net whose sinks see more than 42 ps of estimated slew at the slow corner is split between its buffer and
# a copy of it, driven from the same net, each taking the sinks on one side of the median along the longer side of
# their box. Routed clock slew came out 1.28 times the placement estimate at the typical corner (63.6 ps routed at
# TT against 49.6 ps estimated at SS, on the 60 port registers that the alignment had gathered on one leaf), so
# 42 ps keeps the routed slew under the specification's 60 ps at TT. Nets with fewer than 8 sinks are left alone,
# since their slew is the wire's and not the load's.
set clock_split_slew 42.0
set clock_split_min_sinks 8
set clock_split_count 0

proc clock_net_slew {net} {
  set worst 0.0
  set worst_pin ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    set pin [get_pins -quiet $name]
    if {$pin ne "" && [get_property $pin slew_max] > $worst} {
      set worst [get_property $pin slew_max]
      set worst_pin $name
    }
  }
  return [list $worst $worst_pin]
}

proc split_clock_net {net} {
  set block [ord::get_db_block]
  set driver [[$net getFirstOutput] getInst]
  set input [[$driver findITerm A] getNet]
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lassign [$iterm getAvgXY] found x y
      lappend sinks [list $iterm $x $y]
    }
  }
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sinks [lsort -real -index $axis $sinks]
  set moved [lrange $sinks [expr {[llength $sinks] / 2}] end]
  set name clock_split_[incr ::clock_split_count]
  set copy [odb::dbInst_create $block [$driver getMaster] $name]
  set new_net [odb::dbNet_create $block ${name}_net]
  $new_net setSigType CLOCK
  [$copy findITerm A] connect $input
  [$copy findITerm Y] connect $new_net
  set sum_x 0
  set sum_y 0
  foreach sink $moved {
    lassign $sink iterm x y
    $iterm disconnect
    $iterm connect $new_net
    incr sum_x $x
    incr sum_y $y
  }
  $copy setLocation [expr {$sum_x / [llength $moved]}] [expr {$sum_y / [llength $moved]}]
  $copy setPlacementStatus PLACED
  return $name
}

# nets of the clock trees: from each clock port through buffers, inverters and clock gates
proc clock_tree_nets {} {
  set block [ord::get_db_block]
  set queue {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      set net [$block findNet [get_full_name $source]]
      if {$net ne "NULL"} {
        lappend queue $net
      }
    }
  }
  set seen [dict create]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] $net
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] || ![regexp {^(BUF|INV|ICG|HB)} [[$inst getMaster] getName]]} {
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    }
  }
  return [dict values $seen]
}

proc split_slow_clock_nets {} {
  for {set round 0} {$round < 3} {incr round} {
    # the slews of the nets split in the last round are read only after a full timing update
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    set split {}
    foreach net [clock_tree_nets] {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]] ||
          [llength [$net getITerms]] - 1 < $::clock_split_min_sinks} {
        continue
      }
      lassign [clock_net_slew $net] slew worst_pin
      if {$slew > $::clock_split_slew} {
        lappend split [list $net $slew $worst_pin]
      }
    }
    foreach entry $split {
      lassign $entry net slew worst_pin
      set sinks [expr {[llength [$net getITerms]] - 1}]
      puts [format "clock: %s split, %d sinks, %.1f ps at %s" [$net getName] $sinks $slew $worst_pin]
      split_clock_net $net
    }
    if {![llength $split]} {
      break
    }
  }
  estimate_parasitics -placement
}

# Buffers break every clock wire longer than 60 um, which would pass 60 ps of slew at the typical corner, with LVT
# cells only.
proc repair_long_clock_wires {} {
  set others [get_lib_cells {*/BUF*_ASAP7_75t_SL */BUF*_ASAP7_75t_R}]
  set_dont_use $others
  repair_clock_nets -max_wire_length $::clock_wire_length
  unset_dont_use $others
  set_dont_use $::dont_use
  estimate_parasitics -placement
}

# The builder's obstruction-aware mode moved some trunk buffers out of the macro columns by up to 110 um from their
# loads, whose slew then reached 150 ps at the typical corner. Without it, buffers over a macro are legalized to the
# nearest row.
proc build_clock_trees {} {
  detach_macro_clocks
  clock_tree_synthesis \
    -buf_list $::clock_buffers \
    -root_buf $::clock_root_buffer \
    -sink_clustering_enable \
    -repair_clock_nets \
    -apply_ndr none \
    -no_obstruction_aware
  set_propagated_clock [all_clocks]
  repair_long_clock_wires
  balance_gated_registers clk
  attach_macro_clocks
  repair_long_clock_wires
  balance_axi_clock
  align_port_registers
  split_slow_clock_nets
}
