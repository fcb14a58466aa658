# placed design and flow settings against the floorplan and scan targets of the specification
source $::env(TECH_TCL)

# targets (Jhansi-MWT specification, Size, Floorplan and Scan)
set target_utilization 52
set placed_utilization_max 60
set aspect_limits {0.95 1.05}
set band_min 25.0
set channel_min 20.0
set gap_min 14.0
set chain_count 16
set axi_chain 15
set pin_sides {
  wr_* west
  rdesc* east
  rack* east
  cpl_* south
  rsy_* south
  s_axi_* north
  clk north
  axi_clk north
}
set pin_channels {
  rsy_* 1
  cpl_* 2
  s_axi_* 1
  clk 1
  axi_clk 1
}
set synchronizer_first {*u_sync.stage\[0\]}
set signal_top_layer M7
set supply_layers {M8 M9}

set failures 0
set checks 0

proc failure {message} {
  puts "FAIL: $message"
  incr ::failures
}

proc verdict {name before} {
  incr ::checks
  if {$::failures == $before} {
    puts "ok: $name"
  }
}

if {![file readable $::env(PLACED_ODB)]} {
  puts "FAIL: missing $::env(PLACED_ODB)"
  exit 1
}
read_db $::env(PLACED_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set die [$block getDieArea]

proc um {value} {
  return [expr {$value / $::dbu}]
}

set macros {}
set cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
}

# the flow's floorplan settings
set before $failures
if {$::env(CORE_UTILIZATION) != $target_utilization} {
  failure "CORE_UTILIZATION is $::env(CORE_UTILIZATION), the target is $target_utilization %"
}
if {$::env(CORE_ASPECT_RATIO) < [lindex $aspect_limits 0] || $::env(CORE_ASPECT_RATIO) > [lindex $aspect_limits 1]} {
  failure "CORE_ASPECT_RATIO is $::env(CORE_ASPECT_RATIO), outside $aspect_limits"
}
if {$::env(PORT_BAND) < $band_min} {
  failure "PORT_BAND is $::env(PORT_BAND) um, the bands are at least $band_min um"
}
if {$::env(MACRO_GAP_MIN) < $gap_min} {
  failure "MACRO_GAP_MIN is $::env(MACRO_GAP_MIN) um, a vertical gap is zero or at least $gap_min um"
}
verdict settings $before

# utilization of the placed design
set before $failures
set area 0.0
foreach inst [concat $macros $cells] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER}} {
    continue
  }
  set area [expr {$area + [$master getWidth] * double([$master getHeight])}]
}
set core_area [expr {[$core dx] * double([$core dy])}]
set utilization [expr {100.0 * $area / $core_area}]
puts [format "utilization: %.1f %% of a %.1f x %.1f um core (setting %s %%, placed at most %s %%)" $utilization \
  [um [$core dx]] [um [$core dy]] $::env(CORE_UTILIZATION) $placed_utilization_max]
if {$utilization > $placed_utilization_max || $utilization < $target_utilization} {
  failure [format "placed utilization %.1f %% outside %s to %s %%" $utilization $target_utilization \
    $placed_utilization_max]
}
verdict utilization $before

# outline near square
set before $failures
foreach {name box} [list core $core die $die] {
  set aspect [expr {double([$box dx]) / [$box dy]}]
  puts [format "outline: %s aspect %.3f" $name $aspect]
  if {$aspect < [lindex $aspect_limits 0] || $aspect > [lindex $aspect_limits 1]} {
    failure [format "%s aspect %.3f outside %s to %s" $name $aspect {*}$aspect_limits]
  }
}
verdict outline $before

# macro orientation, and the signal pins on the edge that faces away from the pair
set before $failures
foreach inst $macros {
  set orient [$inst getOrient]
  if {$orient ni {R0 MY}} {
    failure "macro [$inst getName] has orientation $orient, R0 or MY only"
  }
}
verdict orientation $before

proc pin_side {inst} {
  set box [$inst getBBox]
  set middle [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set west 0
  set east 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    foreach shape [$iterm getGeometries] {
      set shape [lindex $shape end]
      if {[$shape xMax] <= $middle} {
        incr west
      } elseif {[$shape xMin] >= $middle} {
        incr east
      }
    }
  }
  if {$west && !$east} {
    return west
  } elseif {$east && !$west} {
    return east
  }
  return mixed
}

# columns: macros that share an x extent, west to east
set columns {}
foreach inst [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $macros] {
  set box [$inst getBBox]
  if {[llength $columns] && [$box xMin] < [lindex $columns end 1]} {
    lset columns end 1 [expr {max([$box xMax], [lindex $columns end 1])}]
    lset columns end 2 [concat [lindex $columns end 2] [list $inst]]
  } else {
    lappend columns [list [$box xMin] [$box xMax] [list $inst]]
  }
}

# columns pair off back to back; bands and channels lie between pairs
set before $failures
set pairs {}
set index 0
while {$index < [llength $columns]} {
  set west [lindex $columns $index]
  set east [lindex $columns [expr {$index + 1}]]
  if {$east eq "" || [lindex $east 0] != [lindex $west 1]} {
    failure [format "macro column at x %.3f um has no back-to-back partner" [um [lindex $west 0]]]
    lappend pairs [list [lindex $west 0] [lindex $west 1]]
    incr index
    continue
  }
  foreach column [list $west $east] side {west east} {
    foreach inst [lindex $column 2] {
      set found [pin_side $inst]
      if {$found ne $side} {
        failure "macro [$inst getName] has its pins $found, $side expected (outward from its pair)"
      }
    }
  }
  lappend pairs [list [lindex $west 0] [lindex $east 1]]
  incr index 2
}
set spans [list [um [$core xMin]]]
foreach pair $pairs {
  lappend spans [um [lindex $pair 0]] [um [lindex $pair 1]]
}
lappend spans [um [$core xMax]]
set widths {}
set channels {}
foreach {low high} $spans {
  lappend widths [expr {$high - $low}]
  lappend channels [list $low $high]
}
puts "columns: [llength $columns] in [llength $pairs] pairs, gaps west to east [lmap width $widths {format %.2f $width}] um"
if {[llength $pairs] != 3} {
  failure "[llength $pairs] macro pairs, 3 planned"
}
set position -1
foreach width $widths {
  incr position
  set first [expr {$position == 0}]
  set last [expr {$position == [llength $widths] - 1}]
  set limit [expr {$first || $last ? $band_min : $channel_min}]
  set kind [expr {$first || $last ? "port band" : "channel"}]
  if {$width < $limit - 0.05} {
    failure [format "%s %d is %.2f um wide, at least %.1f um" $kind $position $width $limit]
  }
}
verdict "macro pairs, bands and channels" $before

# vertical gaps within a column and to the core edges. A gap lower than one row holds no row, so it counts as
# zero; stacked macros need one of a few nm to keep their pins on the track grid.
set before $failures
set row_height [um [[[lindex [$block getRows] 0] getSite] getHeight]]
foreach column $columns {
  set edges [list [$core yMin]]
  foreach inst [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} [lindex $column 2]] {
    lappend edges [[$inst getBBox] yMin] [[$inst getBBox] yMax]
  }
  lappend edges [$core yMax]
  foreach {low high} $edges {
    set gap [um [expr {$high - $low}]]
    if {$gap < -0.001 || ($gap > $row_height - 0.001 && $gap < $gap_min)} {
      failure [format "vertical gap of %.3f um at x %.3f um, y %.3f um: zero or at least %.1f um" $gap \
        [um [lindex $column 0]] [um $low] $gap_min]
    }
  }
}
verdict "vertical gaps" $before

# keep-outs: no standard cell within the flow's halo of a macro
set before $failures
set halo [expr {round($::env(MACRO_HALO) * $dbu)}]
if {$halo < 1} {
  failure "MACRO_HALO is $::env(MACRO_HALO) um"
}
set inside 0
foreach inst $cells {
  if {[$inst getPlacementStatus] eq "NONE"} {
    continue
  }
  set box [$inst getBBox]
  foreach macro $macros {
    set keep [$macro getBBox]
    if {[$box xMin] < [$keep xMax] + $halo && [$box xMax] > [$keep xMin] - $halo &&
        [$box yMin] < [$keep yMax] + $halo && [$box yMax] > [$keep yMin] - $halo} {
      if {$inside < 5} {
        puts "  [$inst getName] ([[$inst getMaster] getName]) within $::env(MACRO_HALO) um of [$macro getName]"
      }
      incr inside
      break
    }
  }
}
if {$inside} {
  failure "$inside cells inside the $::env(MACRO_HALO) um keep-out around the macros"
}
verdict keep-outs $before

# block pins by interface: edge, and the channel for pins between columns
proc pin_box {bterm} {
  set boxes {}
  foreach pin [$bterm getBPins] {
    foreach shape [$pin getBoxes] {
      lappend boxes $shape
    }
  }
  return $boxes
}

set before $failures
set matched 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  set boxes [pin_box $bterm]
  if {![llength $boxes]} {
    failure "pin $name is not placed"
    continue
  }
  set shape [lindex $boxes 0]
  set edge ""
  if {[$shape xMin] <= [$die xMin]} {
    set edge west
  } elseif {[$shape xMax] >= [$die xMax]} {
    set edge east
  } elseif {[$shape yMin] <= [$die yMin]} {
    set edge south
  } elseif {[$shape yMax] >= [$die yMax]} {
    set edge north
  }
  foreach {pattern side} $pin_sides {
    if {[string match $pattern $name]} {
      incr matched
      if {$edge ne $side} {
        failure "pin $name is on the [expr {$edge eq "" ? "inside" : $edge}] edge, $side expected"
      }
      break
    }
  }
  foreach {pattern number} $pin_channels {
    if {[string match $pattern $name]} {
      lassign [lindex $channels $number] low high
      set x [um [expr {([$shape xMin] + [$shape xMax]) / 2}]]
      if {$x < $low || $x > $high} {
        failure [format "pin %s at x %.2f um is outside channel %d (%.2f to %.2f um)" $name $x $number $low $high]
      }
      break
    }
  }
}
puts "pins: $matched placed by interface"
if {!$matched} {
  failure "no pin matches an interface prefix"
}
verdict "pin sides" $before

# routing layers: signals and their pins up to M7, supply pins and mesh on M8 and M9
set before $failures
set top [$tech findLayer $signal_top_layer]
if {[$tech findLayer $::max_routing_layer] eq "NULL" ||
    [[$tech findLayer $::max_routing_layer] getRoutingLevel] > [$top getRoutingLevel]} {
  failure "the flow routes signals up to $::max_routing_layer, above $signal_top_layer"
}
if {[lsort $::power_layers] ne [lsort $supply_layers]} {
  failure "the flow's supply pin layers are $::power_layers, $supply_layers planned"
}
foreach bterm [$block getBTerms] {
  set supply [expr {[[$bterm getNet] getSigType] in {POWER GROUND}}]
  foreach pin [$bterm getBPins] {
    foreach shape [$pin getBoxes] {
      set layer [[$shape getTechLayer] getName]
      if {$supply && $layer ni $supply_layers} {
        failure "supply pin [$bterm getName] on $layer, $supply_layers planned"
      } elseif {!$supply && [[$shape getTechLayer] getRoutingLevel] > [$top getRoutingLevel]} {
        failure "signal pin [$bterm getName] on $layer, above $signal_top_layer"
      }
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    set layers {}
    foreach swire [$net getSWires] {
      foreach shape [$swire getWires] {
        if {![$shape isVia]} {
          lappend layers [[$shape getTechLayer] getName]
        }
      }
    }
    foreach layer $supply_layers {
      if {$layer ni $layers} {
        failure "supply net [$net getName] has no mesh on $layer"
      }
    }
  } elseif {[llength [$net getSWires]]} {
    failure "signal net [$net getName] has special wires"
  }
}
verdict "routing layers" $before

# scan chains: from each scan_in through the SI pins to scan_out, across buffers
proc through_buffers {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB)} $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend loads {*}[through_buffers [$output getNet]]
        }
      }
    } else {
      lappend loads $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend loads $bterm
    }
  }
  return $loads
}

# clock port of a flop, through the buffers, inverters and clock gates ahead of it
proc clock_port {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return none
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return none
    }
    set inst [$driver getInst]
    switch -regexp -- [[$inst getMaster] getName] {
      {^ICG} {
        set iterm [$inst findITerm CLK]
      }
      {^(BUF|HB|INV|CKINV)} {
        set iterm [$inst findITerm A]
      }
      default {
        return "[[$inst getMaster] getName]"
      }
    }
  }
  return none
}

set before $failures
set scan_flops {}
set spare_flops {}
set other_flops {}
foreach inst $cells {
  set master [[$inst getMaster] getName]
  if {[string match SDF* $master] && [string match spare_* [$inst getName]]} {
    lappend spare_flops $inst
  } elseif {[string match SDF* $master]} {
    lappend scan_flops $inst
  } elseif {[regexp {^(DFF|DHL|DLL)} $master]} {
    lappend other_flops $inst
  }
}
puts "flops: [llength $scan_flops] scan, [llength $spare_flops] spare, [llength $other_flops] others"
foreach inst $other_flops {
  if {![string match {*u_sync.stage*} [$inst getName]]} {
    failure "flop [$inst getName] ([[$inst getMaster] getName]) is neither a scan flop nor a synchronizer stage"
  }
}
set on_chain [dict create]
set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set start [$block findBTerm "scan_in\[$chain\]"]
  if {$start eq "NULL" || [$start getNet] eq "NULL"} {
    failure "chain $chain has no scan_in port"
    continue
  }
  set net [$start getNet]
  set flops {}
  set clocks {}
  set ending ""
  while {1} {
    set loads [through_buffers $net]
    set next {}
    foreach load $loads {
      if {[string match *dbBTerm $load]} {
        if {[string match "scan_out*" [$load getName]]} {
          lappend next $load
        }
      } elseif {[[$load getMTerm] getName] eq "SI"} {
        lappend next $load
      }
    }
    if {[llength $next] != 1} {
      failure "chain $chain breaks after [llength $flops] flops: [llength $next] scan loads on net [$net getName]"
      break
    }
    set load [lindex $next 0]
    if {[string match *dbBTerm $load]} {
      set ending [$load getName]
      break
    }
    set flop [$load getInst]
    if {[dict exists $on_chain [$flop getName]]} {
      failure "chain $chain meets [$flop getName] a second time"
      break
    }
    dict set on_chain [$flop getName] $chain
    lappend flops $flop
    dict incr clocks [clock_port [$flop findITerm CLK]]
    set net [[$flop findITerm QN] getNet]
    if {$net eq "NULL"} {
      failure "chain $chain ends open at [$flop getName]"
      break
    }
  }
  if {$ending eq ""} {
    continue
  }
  if {$ending ne "scan_out\[$chain\]"} {
    failure "chain $chain ends on $ending"
  }
  set expected [expr {$chain == $axi_chain ? "axi_clk" : "clk"}]
  if {[dict keys $clocks] ne [list $expected]} {
    failure "chain $chain is clocked by [dict keys $clocks], $expected alone expected"
  }
  if {![llength $flops]} {
    failure "chain $chain is empty"
    continue
  }
  set last [string map {\\ ""} [[lindex $flops end] getName]]
  if {[string match $synchronizer_first $last]} {
    failure "chain $chain ends on the synchronizer first stage $last"
  }
  lappend lengths [llength $flops]
  puts [format "  chain %2d: %4d flops on %s, last %s" $chain [llength $flops] $expected $last]
}
# spare flops stay off the chains until a metal fix takes one
foreach inst $spare_flops {
  if {[dict exists $on_chain [$inst getName]]} {
    failure "spare flop [$inst getName] is on chain [dict get $on_chain [$inst getName]]"
  }
}
set missing [expr {[llength $scan_flops] - [dict size $on_chain]}]
if {$missing} {
  failure "$missing scan flops are on no chain"
}
set clk_lengths [lrange $lengths 0 end-1]
if {[llength $clk_lengths]} {
  set shortest [tcl::mathfunc::min {*}$clk_lengths]
  set longest [tcl::mathfunc::max {*}$clk_lengths]
  puts "chains: [llength $lengths] traced, clk chains $shortest to $longest flops"
  if {$longest > $shortest + 2} {
    failure "clk chains differ in length by [expr {$longest - $shortest}] flops"
  }
}
verdict "scan chains" $before

puts "RESULT $checks checks, $failures failures"
if {$failures} {
  puts "FAIL: floorplan"
  exit 1
}
puts "PASS: floorplan"
