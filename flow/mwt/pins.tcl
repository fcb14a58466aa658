# pins by interface (Jhansi-MWT interface manual): write ingress west, replica ports east, completion
# and resync south, register slave, clocks, resets and scan north

# channels are the gaps between macro column groups, west to east, in microns
proc macro_channels {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set spans {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend spans [list [$box xMin] [$box xMax]]
    }
  }
  set groups {}
  foreach span [lsort -integer -index 0 $spans] {
    lassign $span low high
    if {[llength $groups] && $low <= [lindex $groups end 1]} {
      lset groups end 1 [expr {max($high, [lindex $groups end 1])}]
    } else {
      lappend groups [list $low $high]
    }
  }
  set channels {}
  for {set index 1} {$index < [llength $groups]} {incr index} {
    lappend channels [list [expr {[lindex $groups [expr {$index - 1}] 1] / double($dbu)}] \
      [expr {[lindex $groups $index 0] / double($dbu)}]]
  }
  return $channels
}

proc ports_matching {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  return $names
}

proc edge_span {edge span {inset 1.0}} {
  lassign $span low high
  return "$edge:[format %.3f [expr {$low + $inset}]]-[format %.3f [expr {$high - $inset}]]"
}

proc place_block_pins {args} {
  set channels [macro_channels]
  if {[llength $channels] != 2} {
    error "pins: two macro channels expected, found $channels"
  }
  lassign $channels channel1 channel2
  lassign $channel1 low high
  set middle [expr {($low + $high) / 2}]
  set clock_span [list [expr {$middle - 2}] [expr {$middle + 2}]]

  clear_io_pin_constraints
  set_io_pin_constraint -region left:* -pin_names [ports_matching {wr_*}]
  set_io_pin_constraint -region right:* -pin_names [ports_matching {rdesc* rack*}]
  set_io_pin_constraint -region [edge_span bottom $channel1] -pin_names [ports_matching {rsy_*}]
  set_io_pin_constraint -region [edge_span bottom $channel2] -pin_names [ports_matching {cpl_*}]
  set_io_pin_constraint -region [edge_span top $clock_span 0] -pin_names [ports_matching {clk axi_clk}]
  set_io_pin_constraint -region [edge_span top $channel1] -pin_names [ports_matching {s_axi_* rst_n axi_rst_n}]
  set_io_pin_constraint -region [edge_span top $channel2] -pin_names [ports_matching {scan_*}]

  place_pins -hor_layers $::env(PIN_LAYER_HORIZONTAL) -ver_layers $::env(PIN_LAYER_VERTICAL) \
    -min_distance 2 -min_distance_in_tracks {*}$args
}
