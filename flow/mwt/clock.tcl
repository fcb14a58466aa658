# clock trees of mwt: LVT buffers, trunks estimated on M5, macros hung on the register tree ahead of their registers
# (Jhansi-MWT specification, Clock trees)

set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_delay_buffer BUFx2_ASAP7_75t_L
set macro_clock_pins {clk wclk rclk}
set macro_lead_target 60.0
set macro_wire_delay 1.5
set macro_gate_cell ICGx5_ASAP7_75t_L
set macro_gate_delay 50.0
set macro_late_window 5.0
set macro_early_window 20.0
set macro_feed_distance 20.0
set clock_wire_length 60
set port_register_window 15.0
set port_input_lead 25.0
set register_outlier 45.0
set port_register_reach 30.0
set_wire_rc -clock -layer M5

# Largest load (fF) that each gate drives with no more than 35 ps of output transition at the slow corner, read
# from the library's tables at 20 ps of input transition. A gate with more load, or with sinks spread over more
# than 40 um, gets a tree of its own below it.
set clock_gate_loads {
  ICGx1_ASAP7_75t_L 2.6
  ICGx2_ASAP7_75t_L 5.3
  ICGx3_ASAP7_75t_L 7.7
  ICGx4_ASAP7_75t_L 10.0
  ICGx5_ASAP7_75t_L 11.9
}
set clock_gate_span 40.0

# the builder treats the gates' clock pins (2.1 fF each) like macro pins, four to a leaf unless told
set gate_cluster_size 8
set gate_cluster_diameter 40

# Gates with a tree of their own are fed from earlier in the tree. The feed is a BUFx12 at the tap (about 25 ps
# at the slow corner) and a wire to the gate, which the estimate on M5 puts at about 0.35 ps/um up to 100 um.
set gate_feed_buffer BUFx12_ASAP7_75t_L
set gate_feed_delay 25.0
set gate_wire_delay 0.35
set gate_reach 100.0
set gate_far_reach 200.0
set gate_window 10.0
set gate_passes 10
set feed_retune_reach 25.0
set pad_window 8.0
set pad_delay 14.0
set gate_share_radius 20.0
set gate_share_max 12
set entry_delay_window 8.0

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

# Each macro clock pin is driven by a clock gate of its memory wrapper. The tree builder would put those gates on a
# tree of their own, clocked well before their registers, so their clock pins leave the net for the build and join
# a tap of the register tree afterwards.
proc macro_clock_gates {inst} {
  set gates {}
  foreach iterm [macro_clock_iterms $inst] {
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
      error "clock: [$inst getName]/[[$iterm getMTerm] getName] is not driven by a clock gate"
    }
    lappend gates [[$driver getInst] getName]
  }
  return [lsort -unique $gates]
}

proc detach_macro_clocks {} {
  set block [ord::get_db_block]
  set ::macro_clock_nets {}
  set ::macro_gates [dict create]
  foreach inst [macro_insts] {
    if {![llength [macro_clock_iterms $inst]]} {
      continue
    }
    set gates [macro_clock_gates $inst]
    set net [[[$block findInst [lindex $gates 0]] findITerm CLK] getNet]
    dict set ::macro_clock_nets [$inst getName] [list [$net getName] [macro_input_registers $inst] $gates]
    foreach gate $gates {
      dict set ::macro_gates $gate [$inst getName]
      [[$block findInst $gate] findITerm CLK] disconnect
    }
  }
  puts "clock: [dict size $::macro_gates] gates of [dict size $::macro_clock_nets] macros taken off the clock nets for the tree build"
}

# clock arrival at a pin at the slow corner, in ps
proc pin_arrival {pin clock} {
  set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {![dict exists $arrivals $clock ss]} {
    return ""
  }
  return [expr {[dict get $arrivals $clock ss] * 1e12}]
}

# buffers of the trees above the clock gates, feeds aside
proc ungated_buffers {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^(clkbuf|delaybuf|entry_delay)} [$inst getName]] && [string match BUF* [[$inst getMaster] getName]] &&
        [gate_above [[$inst findITerm A] getNet]] eq "NULL"} {
      lappend found $inst
    }
  }
  return $found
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
  lassign [dict get $::macro_clock_nets $name] root registers gates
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
# output of its read keeps the other side's hold with room to spare. Each macro takes the buffer of the ungated
# tree, at any level, whose arrival with the wire to the macro comes nearest to the target lead, and a late macro
# costs three times an early one, since lateness turns into hold buffers on every macro input. Leaves alone are too
# late once the gated registers are fed from the trunk. Each pass corrects a macro's target by the lead that the
# last one gave, and returns the macros that ended outside the window.
proc attach_macro_clocks {names} {
  foreach name $names {
    lassign [dict get $::macro_clock_nets $name] root registers gates
    set correction [expr {[dict exists $::macro_corrections $name] ? [dict get $::macro_corrections $name] : 0.0}]
    attach_macro_clock $name $root $registers $gates [expr {-$::macro_lead_target - $correction}]
  }
  estimate_parasitics -placement
  return [macro_misses $names]
}

# Each macro's error against the target is measured, kept as a correction for the next pass, and the tap that gave
# the smallest error so far, lateness counted threefold, is remembered.
proc macro_misses {names} {
  set misses {}
  foreach name $names {
    set offsets [macro_offsets $name]
    if {![dict exists $offsets ss]} {
      continue
    }
    set error [expr {[dict get $offsets ss] + $::macro_lead_target}]
    set correction [expr {[dict exists $::macro_corrections $name] ? [dict get $::macro_corrections $name] : 0.0}]
    dict set ::macro_corrections $name [expr {$correction + $error}]
    set score [expr {$error > 0 ? 3.0 * $error : -$error}]
    if {![dict exists $::macro_best $name] || $score < [lindex [dict get $::macro_best $name] 1]} {
      dict set ::macro_best $name [list [macro_tap $name] $score]
    }
    if {$error > $::macro_late_window || $error < -$::macro_early_window} {
      lappend misses $name
    }
  }
  return $misses
}

# the tree net that a macro's gates hang on, above its feed chain
proc macro_tap {name} {
  set block [ord::get_db_block]
  set gate [$block findInst [lindex [dict get $::macro_clock_nets $name] 2 0]]
  set net [[$gate findITerm CLK] getNet]
  set feed "macro_clock_[lsearch -exact [dict keys $::macro_clock_nets] $name]_feed"
  while {$net ne "NULL" && [$net getFirstOutput] ne "NULL"} {
    set driver [[$net getFirstOutput] getInst]
    if {[$driver getName] ne $feed && ![string match ${feed}_* [$driver getName]]} {
      break
    }
    set net [[$driver findITerm A] getNet]
  }
  return [$net getName]
}

# Up to four passes of measured corrections, then each macro goes back to the best tap that it was measured on.
proc tune_macro_clocks {names} {
  for {set pass 0} {$pass < 4 && [llength $names]} {incr pass} {
    set names [attach_macro_clocks $names]
  }
  set block [ord::get_db_block]
  set restored 0
  dict for {name best} $::macro_best {
    lassign $best tap score
    lassign [dict get $::macro_clock_nets $name] root registers gates
    set known [lmap entry [tree_taps $root $root [ungated_buffers]] {[lindex $entry 0] getName}]
    if {[macro_tap $name] ne $tap && $tap in $known} {
      attach_macro_clock $name $root $registers $gates 0.0 $tap
      incr restored
    }
  }
  estimate_parasitics -placement
  puts "clock: [llength $names] macros outside the lead window, $restored back on their best tap"
}

# The macro's clock pins take 25 fF each, so each of its gates is an ICGx5 beside the pin that it drives. A tap more
# than 20 um away feeds the gates through a chain of their own that starts at the tap, as the gate feeds do. A bare
# wire from a trunk tap loaded the trunk and slowed every branch below it, and the macros then ended between 158 ps
# ahead of and 10 ps behind their registers (trial-1.1b).
proc attach_macro_clock {name root registers gates target {forced ""}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $::macro_gate_cell]
  set feed_name "macro_clock_[lsearch -exact [dict keys $::macro_clock_nets] $name]_feed"
  set clock_pins {}
  foreach gate $gates {
    lappend clock_pins [[$block findInst $gate] findITerm CLK]
  }
  remove_gate_feed [lindex $clock_pins 0] $feed_name
  foreach clock_pin $clock_pins {
    $clock_pin disconnect
  }

  foreach gate $gates {
    set inst [$block findInst $gate]
    $inst swapMaster $master
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
      if {[$iterm getInst] ne $inst} {
        lassign [$iterm getAvgXY] found x y
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
      }
    }
  }
  lassign [[lindex $clock_pins 0] getAvgXY] found x y
  set mean [register_mean $registers $root]
  set best NULL
  set best_cost 1e18
  sta::worst_slack_cmd max
  foreach leaf [tree_taps $root $root [ungated_buffers]] {
    lassign $leaf net leaf_x leaf_y arrival
    set distance [expr {(abs($leaf_x - $x) + abs($leaf_y - $y)) / double($dbu)}]
    if {$forced ne ""} {
      set cost [expr {[$net getName] eq $forced ? 0.0 : 1e9}]
    } elseif {$mean eq ""} {
      set cost $distance
    } else {
      if {$distance > $::macro_feed_distance} {
        set stages [expr {max(1, int(ceil($distance / $::clock_wire_length)))}]
        set wire [expr {$::gate_feed_delay * $stages + $::gate_wire_delay * $distance}]
      } else {
        set wire [expr {$::macro_wire_delay * $distance}]
      }
      set miss [expr {$arrival + $wire + $::macro_gate_delay - ($mean + $target)}]
      set cost [expr {($miss > 0 ? 3.0 * $miss : -$miss) + 0.5 * $distance}]
    }
    if {$cost < $best_cost} {
      set best [list $net $leaf_x $leaf_y $distance]
      set best_cost $cost
    }
  }
  if {$best eq "NULL"} {
    error "clock: no leaf of $root for $name"
  }
  lassign $best source tap_x tap_y distance
  if {$distance > $::macro_feed_distance} {
    set source [build_gate_feed $source $tap_x $tap_y $x $y $feed_name]
  }
  foreach clock_pin $clock_pins {
    $clock_pin connect $source
  }
  puts "clock: $name on [[lindex $best 0] getName] through [join $gates {, }]"
}

# The buffers between a clock pin's net and the root net, nearest first, or {} when the climb meets anything but a
# buffer (a clock gate) before it reaches the root
proc buffers_above {net root} {
  set buffers {}
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    if {[$net getName] eq $root} {
      return $buffers
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return {}
    }
    set inst [$driver getInst]
    set input [$inst findITerm A]
    if {![string match BUF* [[$inst getMaster] getName]] || $input eq "NULL"} {
      return {}
    }
    lappend buffers [$inst getName]
    set net [$input getNet]
  }
  return {}
}

# The root buffer of the directly driven gates' tree, found by query so that no buffer name is assumed: climbing from
# each clock gate outside the tree gates, the highest buffer that no free register of the root sits below. Repeaters
# that the builder puts on the root net itself feed the free registers too, so they are passed over.
proc root_buffer_below {root tree_gates} {
  set block [ord::get_db_block]
  set shared [dict create]
  set gates {}
  foreach inst [$block getInsts] {
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL" || [[$inst getMaster] isBlock]} {
      continue
    }
    if {[string match ICG* [[$inst getMaster] getName]]} {
      if {[$inst getName] ni $tree_gates} {
        lappend gates $inst
      }
      continue
    }
    foreach name [buffers_above [$clock getNet] $root] {
      dict set shared $name 1
    }
  }

  set found {}
  set counted 0
  foreach gate $gates {
    set top ""
    foreach name [buffers_above [[$gate findITerm CLK] getNet] $root] {
      if {[dict exists $shared $name]} {
        break
      }
      set top $name
    }
    if {$top eq ""} {
      continue
    }
    incr counted
    if {$top ni $found} {
      lappend found $top
    }
  }
  if {[llength $found] != 1} {
    error "clock: the directly driven gates of $root hang below [llength $found] buffers of their own: [lrange $found 0 9]"
  }
  puts "clock: root buffer of the $counted directly driven gates of $root is [lindex $found 0]"
  return [$block findInst [lindex $found 0]]
}

# The builder balances the gates' clock pins against the free registers, so the registers of the directly driven
# gates come out earlier by about the free tree's last level less the gate's own delay, and every path from them
# into free registers needs hold buffers. Delay buffers go in front of the root buffer of the gates' tree, one at
# a time, until the two means meet. Later steps load that trunk again, so the gap can reopen by the end.
proc delay_entry_gates {root tree_nets} {
  set block [ord::get_db_block]
  set tree_gates [lmap name $tree_nets {[[[$block findNet $name] getFirstOutput] getInst] getName}]
  set gate_root [root_buffer_below $root $tree_gates]
  for {set count 0} {$count < 8} {incr count} {
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    set sums {0.0 0.0}
    set counts {0 0}
    foreach pin [sta::all_registers -clock_pins] {
      set inst [sta::sta_to_db_inst [$pin instance]]
      if {[[$inst getMaster] isBlock] || [$inst findITerm CLK] eq "NULL"} {
        continue
      }
      set gate [gate_above [[$inst findITerm CLK] getNet]]
      if {$gate ne "NULL" && [$gate getName] in $tree_gates} {
        continue
      }
      set arrival [pin_arrival $pin $root]
      if {$arrival eq ""} {
        continue
      }
      set gated [expr {$gate ne "NULL"}]
      lset sums $gated [expr {[lindex $sums $gated] + $arrival}]
      lset counts $gated [expr {[lindex $counts $gated] + 1}]
    }
    if {[lindex $counts 0] == 0 || [lindex $counts 1] == 0} {
      error "clock: no free or no gated registers on $root"
    }
    set gap [expr {[lindex $sums 0] / [lindex $counts 0] - [lindex $sums 1] / [lindex $counts 1]}]
    puts [format "clock: free registers %.1f ps after the direct gates' registers at ss" $gap]
    if {$gap < $::entry_delay_window} {
      break
    }
    set cell [expr {$gap > 30.0 ? $::clock_root_buffer : $::clock_delay_buffer}]
    set input [[$gate_root findITerm A] getNet]
    set box [$gate_root getBBox]
    set dbu [$block getDbUnitsPerMicron]
    set location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
    insert_buffer -buffer_cell $cell -net [get_nets [$input getName]] -load_pins [get_pins [$gate_root getName]/A] \
      -location $location -buffer_name entry_delay_${root}_$count -net_name entry_delay_${root}_$count
  }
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

# Port paths get no credit for the tree they share with the reference register, so the whole OCV of the tree counts
# against their hold: about 37 ps on clk at SS. Registers that capture an input port are therefore aimed 25 ps ahead
# of their clock's mean and those that launch an output at the mean, each within 15 ps. A register that captures one
# port and launches another is aimed at the mean. Any other register more than 45 ps from its clock's mean (behind
# the repeaters of a long leaf wire, say) sets the block's clock skew and is moved too. Each moves to a buffer of its
# own branch within 30 um whose arrival brings it nearer its aim.
proc align_registers {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  for {set round 0} {$round < 3} {incr round} {
    estimate_parasitics -placement
    set means [dict create]
    dict for {key values} [sink_latencies] {
      dict set means $key [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    }
    set aims [dict create]
    foreach row [port_register_offsets] {
      lassign $row port name clock corner offset
      if {$corner ne "ss"} {
        continue
      }
      set aim [expr {[[$block findBTerm $port] getIoType] eq "INPUT" ? -$::port_input_lead : 0.0}]
      if {[dict exists $aims $name] && [lindex [dict get $aims $name] 0] != $aim} {
        set aim 0.0
      }
      dict set aims $name [list $aim $::port_register_window $clock]
    }
    foreach pin [sta::all_registers -clock_pins] {
      set inst [sta::sta_to_db_inst [$pin instance]]
      if {[[$inst getMaster] isBlock] || [dict exists $aims [$inst getName]]} {
        continue
      }
      dict for {clock corners} [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1] {
        if {[dict exists $corners ss] && [dict exists $means $clock,ss] &&
            abs([dict get $corners ss] * 1e12 - [dict get $means $clock,ss]) > $::register_outlier} {
          dict set aims [$inst getName] [list 0.0 $::register_outlier $clock]
        }
      }
    }

    set buffers {}
    foreach inst [$block getInsts] {
      if {[regexp {^(clkbuf|delaybuf|wire)} [$inst getName]] && [string match BUF* [[$inst getMaster] getName]]} {
        lappend buffers $inst
      }
    }
    set taps [dict create]
    set moved 0
    dict for {name record} $aims {
      lassign $record aim window clock
      set inst [$block findInst $name]
      set clock_pin [$inst findITerm CLK]
      set now [pin_arrival [get_pins $name/CLK] $clock]
      if {$now eq ""} {
        continue
      }
      set target [expr {[dict get $means $clock,ss] + $aim}]
      if {abs($now - $target) <= $window} {
        continue
      }
      set root [leaf_root [$clock_pin getNet]]
      if {![dict exists $taps $root]} {
        dict set taps $root [tree_taps $root $clock $buffers]
      }
      lassign [$clock_pin getAvgXY] found x y
      set best NULL
      set best_cost [expr {abs($now - $target)}]
      foreach tap [dict get $taps $root] {
        lassign $tap net tap_x tap_y arrival
        set distance [expr {(abs($tap_x - $x) + abs($tap_y - $y)) / double($dbu)}]
        if {$distance > $::port_register_reach || [llength [$net getITerms]] > $::clock_net_fanout} {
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
    puts "clock: $moved of [dict size $aims] port and outlying registers moved to other clock buffers"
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

# The flow constraints' fanout limit of 20 reaches the clock nets too, so no clock net is built or left with more
# sinks. A net over it is split like a slow one.
set clock_net_fanout 20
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
      if {$slew > $::clock_split_slew || [llength [$net getITerms]] - 1 > $::clock_net_fanout} {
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
  estimate_parasitics -placement
  set others [get_lib_cells {*/BUF*_ASAP7_75t_SL */BUF*_ASAP7_75t_R}]
  set_dont_use $others
  repair_clock_nets -max_wire_length $::clock_wire_length
  unset_dont_use $others
  set_dont_use $::dont_use
  estimate_parasitics -placement
}

proc clock_gate_insts {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]] && ![dict exists $::macro_gates [$inst getName]]} {
      lappend found $inst
    }
  }
  return $found
}

# pin and wire load of a gate's output at the slow corner (fF), and the half perimeter of the gate and its sinks (um)
proc clock_gate_load {inst} {
  set net [[$inst findITerm GCLK] getNet]
  set load [expr {[[get_nets [$net getName]] capacitance [sta::find_scene ss] max] * 1e15}]
  set box [$inst getBBox]
  set xs [list [$box xMin]]
  set ys [list [$box yMin]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      lappend xs $x
      lappend ys $y
    }
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
  return [list $load $span]
}

proc clock_gate_size {load} {
  dict for {master limit} $::clock_gate_loads {
    if {$load <= $limit} {
      return $master
    }
  }
  return ""
}

# Gates that can drive their registers alone are sized for that load. The others keep a tree and are returned.
proc plan_clock_gates {} {
  estimate_parasitics -placement
  set db [ord::get_db]
  set tree_nets {}
  set sizes [dict create]
  foreach inst [clock_gate_insts] {
    lassign [clock_gate_load $inst] load span
    set master [clock_gate_size $load]
    set net [[$inst findITerm GCLK] getNet]
    if {$master eq "" || $span > $::clock_gate_span} {
      lappend tree_nets [$net getName]
      continue
    }
    $inst swapMaster [$db findMaster $master]
    dict incr sizes $master
  }
  estimate_parasitics -placement
  puts "clock: [llength $tree_nets] gates keep a tree, direct gates $sizes"
  return $tree_nets
}

# Gates above a tree take the size for what they drive, at most the largest. This runs again at the end, because
# the split can hang copies of a gate's first buffer on the gate's output.
proc size_tree_gates {tree_nets} {
  estimate_parasitics -placement
  set block [ord::get_db_block]
  set db [ord::get_db]
  foreach name $tree_nets {
    set inst [[[$block findNet $name] getFirstOutput] getInst]
    lassign [clock_gate_load $inst] load span
    set master [clock_gate_size $load]
    if {$master eq ""} {
      set master [lindex [dict keys $::clock_gate_loads] end]
    }
    $inst swapMaster [$db findMaster $master]
  }
  estimate_parasitics -placement
}

# the clock gate above a clock net, or NULL for the free tree
proc gate_above {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return NULL
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return $inst
    }
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      return NULL
    }
    set net [$input getNet]
  }
  return NULL
}

# sums and counts of register clock arrivals at the slow corner, keyed by the gate with a tree above each register
# (the gates of the dict given) or by its clock's root net
proc gate_register_sums {gates} {
  sta::worst_slack_cmd max
  set sums [dict create]
  set counts [dict create]
  foreach pin [sta::all_registers -clock_pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[[$inst getMaster] isBlock] || [$inst findITerm CLK] eq "NULL"} {
      continue
    }
    set clock_net [[$inst findITerm CLK] getNet]
    set gate [gate_above $clock_net]
    if {$gate eq "NULL"} {
      set key [leaf_root $clock_net]
      set clock $key
    } elseif {[dict exists $gates [$gate getName]]} {
      set key [$gate getName]
      set clock [lindex [dict get $gates $key] 0]
    } else {
      set key [leaf_root [[$gate findITerm CLK] getNet]]
      set clock $key
    }
    set arrival [pin_arrival $pin $clock]
    if {$arrival eq ""} {
      continue
    }
    dict set sums $key [expr {([dict exists $sums $key] ? [dict get $sums $key] : 0.0) + $arrival}]
    dict incr counts $key
  }
  return [list $sums $counts]
}

# mean arrival of the registers below a group of gates less that of their clock's registers, or "" when unknown
proc members_late {members gates sums counts} {
  set root [lindex [dict get $gates [lindex $members 0]] 0]
  set sum 0.0
  set count 0
  foreach name $members {
    if {[dict exists $counts $name]} {
      set sum [expr {$sum + [dict get $sums $name]}]
      incr count [dict get $counts $name]
    }
  }
  if {!$count || ![dict exists $counts $root]} {
    return ""
  }
  return [expr {$sum / $count - [dict get $sums $root] / [dict get $counts $root]}]
}

# Gates with a tree of their own reach their registers up to 180 ps after the gates that drive their registers
# directly, because the builder does not balance the gated nets that it is given. Each such gate is fed instead
# by a buffer of its own, hung on the earlier buffer of its clock's tree whose arrival, with the buffer and the
# wire, brings the mean of the gate's registers nearest that of the other registers of the clock. The buffer keeps
# the long wire off the trunk net. The estimate misses the gate's own tree and the repeaters of long feeds, so
# each pass takes the error of the gate's present feed as a correction for every candidate. A gate that no tap
# within 100 um can bring into the window looks up to 200 um away. A feed longer than 60 um is a chain of buffers
# spaced evenly along the line to the gate, because repair_clock_nets puts its repeaters beside the driver and
# adds one more on every call.
proc hang_tree_gates {tree_nets} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $::gate_feed_buffer]
  set gates [dict create]
  set feeds [dict create]
  set index 0
  foreach name $tree_nets {
    set gate [[[$block findNet $name] getFirstOutput] getInst]
    dict set gates [$gate getName] [list [leaf_root [[$gate findITerm CLK] getNet]] gate_clock_[incr index]]
  }
  for {set pass 0} {$pass < $::gate_passes} {incr pass} {
    estimate_parasitics -placement
    lassign [gate_register_sums $gates] sums counts
    set buffers [ungated_buffers]
    set taps [dict create]
    set moved 0
    dict for {name record} $gates {
      lassign $record root buffer_name
      if {![dict exists $counts $name] || ![dict exists $counts $root]} {
        continue
      }
      set target [expr {[dict get $sums $root] / [dict get $counts $root]}]
      set late [expr {[dict get $sums $name] / [dict get $counts $name] - $target}]
      if {abs($late) <= $::gate_window} {
        continue
      }
      if {![dict exists $taps $root]} {
        dict set taps $root [tree_taps $root $root $buffers]
      }
      set clock_pin [[$block findInst $name] findITerm CLK]
      set now [pin_arrival [get_pins $name/CLK] $root]
      set wanted [expr {$now - $late}]
      lassign [$clock_pin getAvgXY] found x y

      # error of the present feed's estimate
      set correction 0.0
      if {[dict exists $feeds $name]} {
        lassign [dict get $feeds $name] tap_name tap_x tap_y
        foreach tap [dict get $taps $root] {
          lassign $tap net tap_x2 tap_y2 arrival
          if {[$net getName] eq $tap_name} {
            set distance [expr {(abs($tap_x - $x) + abs($tap_y - $y)) / double($dbu)}]
            set stages [expr {max(1, int(ceil($distance / $::clock_wire_length)))}]
            set correction [expr {$now - ($arrival + $::gate_feed_delay * $stages + $::gate_wire_delay * $distance)}]
            break
          }
        }
      }

      foreach reach [list $::gate_reach $::gate_far_reach] {
        set best NULL
        set best_cost 1e18
        set best_error 0.0
        foreach tap [dict get $taps $root] {
          lassign $tap net tap_x tap_y arrival
          set distance [expr {(abs($tap_x - $x) + abs($tap_y - $y)) / double($dbu)}]
          if {$distance > $reach} {
            continue
          }
          set stages [expr {max(1, int(ceil($distance / $::clock_wire_length)))}]
          set estimate [expr {$arrival + $::gate_feed_delay * $stages + $::gate_wire_delay * $distance + $correction}]
          set cost [expr {abs($estimate - $wanted) + 0.1 * $distance}]
          if {$cost < $best_cost} {
            set best [list $net $tap_x $tap_y]
            set best_cost $cost
            set best_error [expr {$estimate - $wanted}]
          }
        }
        if {$best ne "NULL" && abs($best_error) <= $::gate_window} {
          break
        }
      }
      if {$best eq "NULL"} {
        continue
      }
      lassign $best net tap_x tap_y
      if {[dict exists $feeds $name] && [lindex [dict get $feeds $name] 0] eq [$net getName]} {
        continue
      }
      remove_gate_feed $clock_pin $buffer_name
      $clock_pin connect [build_gate_feed $net $tap_x $tap_y $x $y $buffer_name]
      dict set feeds $name [list [$net getName] $tap_x $tap_y]
      incr moved
      puts [format "clock: pass %d, %s %.1f ps late, fed from %s" $pass $name $late [$net getName]]
    }
    if {!$moved} {
      break
    }
  }
  set chains [share_gate_feeds $gates $feeds]
  estimate_parasitics -placement
  retune_shared_feeds $gates $chains
  set ::tree_gates $gates
  set ::shared_chains $chains
}

# Taps come in steps of a buffer, and the estimates miss loads, so a gate or shared chain whose registers still end
# early gets BUFx2 delay cells (about 14 ps each at the slow corner) in front of its clock pin or chain. A late one is
# left as it is, since only an earlier tap could help it.
proc pad_early_gates {gates chains} {
  set block [ord::get_db_block]
  set fronts [dict create]
  dict for {name record} $gates {
    dict set fronts $name [list [list $name] $name CLK]
  }
  dict for {chain members} $chains {
    foreach member $members {
      dict unset fronts $member
    }
    dict set fronts $chain [list $members $chain A]
  }
  set padded 0
  for {set round 0} {$round < 3} {incr round} {
    lassign [gate_register_sums $gates] sums counts
    set inserted 0
    dict for {front record} $fronts {
      lassign $record members inst_name pin_name
      set late [members_late $members $gates $sums $counts]
      if {$late eq ""} {
        continue
      }
      if {$late >= -$::pad_window} {
        continue
      }
      set steps [expr {max(1, int(round(-$late / $::pad_delay)))}]
      set iterm [[$block findInst $inst_name] findITerm $pin_name]
      set pin [get_pins [[$iterm getInst] getName]/$pin_name]
      lassign [$iterm getAvgXY] found x y
      set dbu [$block getDbUnitsPerMicron]
      for {set step 0} {$step < $steps} {incr step} {
        set net [get_nets -of_objects $pin]
        set name "clock_pad_[incr padded]"
        insert_buffer -buffer_cell $::clock_delay_buffer -net $net -load_pins $pin \
          -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] -buffer_name $name -net_name ${name}_net
      }
      incr inserted $steps
      puts [format "clock: round %d, %s %.1f ps early, %d delay cells" $round $front [expr {-$late}] $steps]
    }
    estimate_parasitics -placement
    if {!$inserted} {
      break
    }
  }
  puts "clock: $padded delay cells ahead of early gates and shared feeds"
}

# A chain of feed buffers from a tap net at (tap_x, tap_y) toward the point (x, y): one BUFx12 at the tap, and one
# more every clock_wire_length along the line. Returns the net at the chain's end.
proc build_gate_feed {source tap_x tap_y x y buffer_name} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $::gate_feed_buffer]
  set distance [expr {(abs($tap_x - $x) + abs($tap_y - $y)) / double($dbu)}]
  set stages [expr {max(1, int(ceil($distance / $::clock_wire_length)))}]
  for {set stage 0} {$stage < $stages} {incr stage} {
    set cell_name [expr {$stage ? "${buffer_name}_$stage" : $buffer_name}]
    set buffer [odb::dbInst_create $block $master $cell_name]
    set fraction [expr {double($stage) / $stages}]
    $buffer setLocation [expr {int($tap_x + ($x - $tap_x) * $fraction)}] [expr {int($tap_y + ($y - $tap_y) * $fraction)}]
    $buffer setPlacementStatus PLACED
    set feed [odb::dbNet_create $block ${cell_name}_net]
    $feed setSigType CLOCK
    [$buffer findITerm A] connect $source
    [$buffer findITerm Y] connect $feed
    set source $feed
  }
  return $source
}

# Gates fed from one tap over the same number of stages, whose clock pins lie within gate_share_radius of the first
# of them, share one feed chain to their centroid, up to gate_share_max gates a chain. Trial-1.1b gave each gate a
# BUFx12 of its own, and 11 of them stood side by side at one tap, switching 11 parallel wires of about 45 um: the
# lowest supply of the block was there. The chain ends in a buffer among the gates. Without it, nine ingress slot
# gates at the end of a 40 um wire saw 84 ps of slew at SS, and the split that followed hung a copy 110 um from
# the feed's first stage.
proc share_gate_feeds {gates feeds} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set groups [dict create]
  foreach name [lsort [dict keys $feeds]] {
    lassign [dict get $feeds $name] tap_name tap_x tap_y
    lassign [[[$block findInst $name] findITerm CLK] getAvgXY] found x y
    set distance [expr {(abs($tap_x - $x) + abs($tap_y - $y)) / double($dbu)}]
    set stages [expr {max(1, int(ceil($distance / $::clock_wire_length)))}]
    dict lappend groups [list $tap_name $tap_x $tap_y $stages] [list $name $x $y]
  }
  set shared 0
  set chains [dict create]
  dict for {key members} $groups {
    lassign $key tap_name tap_x tap_y stages
    set left $members
    while {[llength $left] > 1} {
      lassign [lindex $left 0] seed seed_x seed_y
      set cluster {}
      set rest {}
      foreach member $left {
        lassign $member name x y
        set distance [expr {(abs($x - $seed_x) + abs($y - $seed_y)) / double($dbu)}]
        if {[llength $cluster] < $::gate_share_max && $distance <= $::gate_share_radius} {
          lappend cluster $member
        } else {
          lappend rest $member
        }
      }
      set left $rest
      if {[llength $cluster] < 2} {
        continue
      }
      set sum_x 0
      set sum_y 0
      set pins {}
      foreach member $cluster {
        lassign $member name x y
        set clock_pin [[$block findInst $name] findITerm CLK]
        remove_gate_feed $clock_pin [lindex [dict get $gates $name] 1]
        lappend pins $clock_pin
        incr sum_x $x
        incr sum_y $y
      }
      set count [llength $cluster]
      set center_x [expr {$sum_x / $count}]
      set center_y [expr {$sum_y / $count}]
      set buffer_name [lindex [dict get $gates $seed] 1]
      set source [$block findNet $tap_name]
      set driver [$source getFirstOutput]
      if {$driver ne "NULL" && [[$driver getInst] findITerm A] ne "NULL" && [[[$driver getInst] findITerm A] getNet] ne "NULL"} {
        set source [[[$driver getInst] findITerm A] getNet]
      }
      set feed [build_gate_feed $source $tap_x $tap_y $center_x $center_y $buffer_name]

      # a last buffer among the gates, since the chain's own last stage stands up to 60 um short of them
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::gate_feed_buffer] ${buffer_name}_end]
      $buffer setLocation $center_x $center_y
      $buffer setPlacementStatus PLACED
      set end [odb::dbNet_create $block ${buffer_name}_end_net]
      $end setSigType CLOCK
      [$buffer findITerm A] connect $feed
      [$buffer findITerm Y] connect $end
      foreach clock_pin $pins {
        $clock_pin connect $end
      }
      incr shared $count
      dict set chains $buffer_name [lmap member $cluster {lindex $member 0}]
      puts [format "clock: %d gates share the feed %s from %s" $count $buffer_name [$source getName]]
    }
  }
  puts "clock: $shared gates on [dict size $chains] shared feeds"
  return $chains
}

# A shared chain ends in a buffer of its own, so it is started one stage up the tree, from the net above the tap
# that its gates were estimated on. Each pass then measures a chain's registers against their clock's mean and moves
# the chain's first buffer to the tap within 25 um whose arrival, with the wire, makes up the difference. The moves
# also shift the loads of the taps, so each chain ends on the tap that measured best.
proc retune_shared_feeds {gates chains} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set best [dict create]
  set passes 5
  for {set pass 0} {$pass < $passes} {incr pass} {
    lassign [gate_register_sums $gates] sums counts
    set lates [dict create]
    dict for {chain members} $chains {
      set late [members_late $members $gates $sums $counts]
      if {$late eq ""} {
        continue
      }
      dict set lates $chain $late
      set tap [[[$block findInst $chain] findITerm A] getNet]
      if {![dict exists $best $chain] || abs($late) < [lindex [dict get $best $chain] 1]} {
        dict set best $chain [list [$tap getName] [expr {abs($late)}]]
      }
    }
    if {$pass == $passes - 1} {
      break
    }

    set buffers [ungated_buffers]
    set taps [dict create]
    set moved 0
    dict for {chain late} $lates {
      if {abs($late) <= $::gate_window} {
        continue
      }
      set root [lindex [dict get $gates [lindex [dict get $chains $chain] 0]] 0]
      set input [[$block findInst $chain] findITerm A]
      set now [pin_arrival [get_pins $chain/A] $root]
      if {$now eq ""} {
        continue
      }
      set wanted [expr {$now - $late}]
      lassign [$input getAvgXY] found x y
      if {![dict exists $taps $root]} {
        dict set taps $root [tree_taps $root $root $buffers]
      }
      set choice NULL
      set choice_cost [expr {abs($late)}]
      foreach tap [dict get $taps $root] {
        lassign $tap net tap_x tap_y arrival
        set distance [expr {(abs($tap_x - $x) + abs($tap_y - $y)) / double($dbu)}]
        if {$distance > $::feed_retune_reach || [llength [$net getITerms]] > $::clock_net_fanout} {
          continue
        }
        set cost [expr {abs($arrival + $::gate_wire_delay * $distance - $wanted) + 0.1 * $distance}]
        if {$cost < $choice_cost} {
          set choice $net
          set choice_cost $cost
        }
      }
      if {$choice eq "NULL" || $choice eq [$input getNet]} {
        continue
      }
      $input disconnect
      $input connect $choice
      incr moved
      puts [format "clock: pass %d, shared feed %s %.1f ps late, from %s" $pass $chain $late [$choice getName]]
    }
    estimate_parasitics -placement
    if {!$moved} {
      break
    }
  }

  set restored 0
  dict for {chain record} $best {
    lassign $record tap_name error
    set input [[$block findInst $chain] findITerm A]
    set tap [$block findNet $tap_name]
    if {$tap ne "NULL" && [[$input getNet] getName] ne $tap_name} {
      $input disconnect
      $input connect $tap
      incr restored
    }
  }
  estimate_parasitics -placement
  puts "clock: [dict size $best] shared feeds tuned, $restored back on the tap that measured best"
}

# the chain of feed buffers above a gate's clock pin
proc remove_gate_feed {clock_pin buffer_name} {
  set net [$clock_pin getNet]
  $clock_pin disconnect
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst_name [[$driver getInst] getName]
    if {$inst_name ne $buffer_name && ![string match ${buffer_name}_* $inst_name]} {
      break
    }
    set inst [$driver getInst]
    set input [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $input
  }
}

# clock buffers that the port register moves left without a load
proc remove_idle_clock_buffers {} {
  set block [ord::get_db_block]
  set removed 0
  for {set round 0} {$round < 8} {incr round} {
    set idle {}
    foreach inst [$block getInsts] {
      if {![string match BUF* [[$inst getMaster] getName]]} {
        continue
      }
      set output [[$inst findITerm Y] getNet]
      if {$output eq "NULL" || [$output getSigType] ne "CLOCK" || [llength [$output getBTerms]]} {
        continue
      }
      if {[llength [$output getITerms]] == 1} {
        lappend idle $inst
      }
    }
    foreach inst $idle {
      set output [[$inst findITerm Y] getNet]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
      incr removed
    }
    if {![llength $idle]} {
      break
    }
  }
  puts "clock: $removed idle clock buffers removed"
  estimate_parasitics -placement
}

# The builder's obstruction-aware mode moved some trunk buffers out of the macro columns by up to 110 um from their
# loads, whose slew then reached 150 ps at the typical corner. Without it, buffers over a macro are legalized to the
# nearest row.
proc build_clock_trees {} {
  detach_macro_clocks
  set tree_nets [plan_clock_gates]
  set roots {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend roots [get_full_name $source]
    }
  }

  # With the list, the builder makes a tree only below the nets named. The names are passed as one string,
  # since the builder splits it at spaces.
  clock_tree_synthesis \
    -clk_nets [join [concat $roots $tree_nets]] \
    -buf_list $::clock_buffers \
    -root_buf $::clock_root_buffer \
    -sink_clustering_enable \
    -macro_clustering_size $::gate_cluster_size \
    -macro_clustering_max_diameter $::gate_cluster_diameter \
    -dont_use_dummy_load \
    -repair_clock_nets \
    -apply_ndr none \
    -no_obstruction_aware
  set_propagated_clock [all_clocks]
  size_tree_gates $tree_nets
  repair_long_clock_wires
  delay_entry_gates clk $tree_nets
  hang_tree_gates $tree_nets
  set ::macro_corrections [dict create]
  set ::macro_best [dict create]
  tune_macro_clocks [dict keys $::macro_clock_nets]
  repair_long_clock_wires
  balance_axi_clock
  remove_idle_clock_buffers
  split_slow_clock_nets
  size_tree_gates $tree_nets

  # the edits since moved the taps, so the macros are measured again and those outside the window hung again, and
  # the registers are aligned last, on the finished tree
  set ::macro_best [dict create]
  tune_macro_clocks [macro_misses [dict keys $::macro_clock_nets]]
  pad_early_gates $::tree_gates $::shared_chains
  align_registers
  remove_idle_clock_buffers
  split_slow_clock_nets
  size_tree_gates $tree_nets
}
