# clock trees of mwt: LVT buffers, trunks estimated on M5, macros hung on the register tree ahead of their registers
# (Jhansi-MWT specification, Clock trees)

set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_delay_buffer BUFx2_ASAP7_75t_L
set macro_clock_pins {clk wclk rclk}
set macro_lead_target 40.0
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

proc register_clock_net {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    return NULL
  }
  return [[$inst findITerm CLK] getNet]
}

# the nearest net to a register's clock on the macro's own ungated tree: up through buffers, and through a clock
# gate to its input, because the macro itself is never gated
proc ungated_net {net root} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    if {[leaf_root $net] eq $root} {
      return $net
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return NULL
    }
    set inst [$driver getInst]
    switch -glob [[$inst getMaster] getName] {
      BUF* {
        set net [[$inst findITerm A] getNet]
      }
      ICG* {
        set net [[$inst findITerm CLK] getNet]
      }
      default {
        return NULL
      }
    }
  }
  return NULL
}

# the leaf buffer output on the ungated tree nearest to a macro
proc nearest_leaf {inst root} {
  set block [ord::get_db_block]
  set x [[$inst getBBox] xCenter]
  set y [[$inst getBBox] yCenter]
  set best NULL
  set best_distance 1e18
  foreach cell [$block getInsts] {
    if {![string match clkbuf_leaf_* [$cell getName]]} {
      continue
    }
    set net [[$cell findITerm Y] getNet]
    if {$net eq "NULL" || [leaf_root $net] ne $root} {
      continue
    }
    set box [$cell getBBox]
    set distance [expr {abs([$box xCenter] - $x) + abs([$box yCenter] - $y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  return $best
}

# the ungated net that clocks most of the macro's input registers, or else the nearest leaf
proc macro_leaf {name root registers} {
  set block [ord::get_db_block]
  set votes [dict create]
  set nets [dict create]
  foreach register $registers {
    set net [ungated_net [register_clock_net $register] $root]
    if {$net ne "NULL"} {
      dict incr votes [$net getName]
      dict set nets [$net getName] $net
    }
  }
  if {![dict size $votes]} {
    return [nearest_leaf [$block findInst $name] $root]
  }
  set best [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
  return [dict get $nets $best]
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

proc iterm_location {iterm} {
  set box [[$iterm getInst] getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {[$box xCenter] / double($dbu)}] [expr {[$box yCenter] / double($dbu)}]]
}

proc attach_macro_clocks {} {
  set block [ord::get_db_block]
  dict for {name record} $::macro_clock_nets {
    lassign $record root registers
    set leaf [macro_leaf $name $root $registers]
    set inst [$block findInst $name]
    foreach pin $::macro_clock_pins {
      set iterm [$inst findITerm $pin]
      if {$iterm ne "NULL"} {
        $iterm connect $leaf
      }
    }
    puts "clock: $name on [$leaf getName]"
  }
}

# A macro is clocked ahead of its input registers, because its inputs need 50 ps of hold and the 218 ps clock to
# output of its read keeps the other side's hold with room to spare. Each macro climbs the tree from its registers'
# leaf, one buffer at a time, until it leads them by the target at the slow corner.
proc lead_macro_clocks {} {
  set block [ord::get_db_block]
  set climbing [dict keys $::macro_clock_nets]
  for {set level 0} {$level < 8 && [llength $climbing]} {incr level} {
    estimate_parasitics -placement
    set next {}
    foreach name $climbing {
      set offsets [macro_offsets $name]
      if {![dict exists $offsets ss] || [dict get $offsets ss] <= -$::macro_lead_target} {
        continue
      }
      set inst [$block findInst $name]
      set iterms [macro_clock_iterms $inst]
      set driver [[[lindex $iterms 0] getNet] getFirstOutput]
      if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
        continue
      }
      set parent [[[$driver getInst] findITerm A] getNet]
      foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $parent
      }
      lappend next $name
    }
    set climbing $next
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
    set location [list [expr {[$box xCenter] / double($dbu)}] [expr {[$box yCenter] / double($dbu)}]]
    set cell [expr {$gap > 40.0 ? $::clock_root_buffer : $::clock_delay_buffer}]
    set loads {}
    foreach iterm [[$port getNet] getITerms] {
      lappend loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
    insert_buffer -buffer_cell $cell -net [get_nets [[$port getNet] getName]] -load_pins $loads -location $location
  }
}

proc build_clock_trees {} {
  detach_macro_clocks
  clock_tree_synthesis \
    -buf_list $::clock_buffers \
    -root_buf $::clock_root_buffer \
    -sink_clustering_enable \
    -repair_clock_nets \
    -apply_ndr none
  set_propagated_clock [all_clocks]
  attach_macro_clocks
  lead_macro_clocks
  balance_axi_clock
}
