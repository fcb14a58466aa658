# Scan is added on the database: scan_replace crashes on this kit, and SDFHx1 has only QN, so every chain inverts at
# each stage. The flops of the reset synchronizers (DFFASRHQNx1, asynchronous clear) are not swapped and stay off the
# chains. Chain 15 holds the axi_clk flops and chains 0 to 14 the clk flops, as the shift constraints assume.

proc mwt_scan_swap {} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set scan_enable [[$block findBTerm scan_en] getNet]
  set swapped 0

  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match DFFASRHQN* $master] || [string match SDFH* $master]} {
      continue
    }
    if {![regexp {^DFFHQN(x[123])_ASAP7_75t_(L|SL|R)$} $master -> size vt]} {
      if {[regexp {^(DFF|SDF|DHL|DLL)} $master]} {
        error "scan: $master at [$inst getName] has no scan twin"
      }
      continue
    }

    # twin in place of the flop, same name
    set name [$inst getName]
    set twin [odb::dbInst_create $block [$db findMaster SDFH${size}_ASAP7_75t_$vt] ${name}_twin]
    $twin setOrient [$inst getOrient]
    $twin setLocation {*}[$inst getLocation]
    $twin setPlacementStatus [$inst getPlacementStatus]
    foreach pin {D CLK QN} {
      set net [[$inst findITerm $pin] getNet]
      if {$net ne "NULL"} {
        [$inst findITerm $pin] disconnect
        [$twin findITerm $pin] connect $net
      }
    }
    [$twin findITerm SE] connect $scan_enable
    odb::dbInst_destroy $inst
    $twin rename $name
    incr swapped
  }
  utl::report "scan: $swapped flops swapped for their scan twins"
}

# the port that clocks a flop, through clock gates and the tree's buffers
proc mwt_scan_clock {iterm} {
  set inverted 0
  while {1} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      error "scan: [[$iterm getInst] getName] has no clock"
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        if {$inverted} {
          error "scan: [[$iterm getInst] getName] is clocked by an inverted [$bterm getName]"
        }
        return [$bterm getName]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      error "scan: clock net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    switch -glob [[$inst getMaster] getName] {
      ICG* {
        set iterm [$inst findITerm CLK]
      }
      BUF* - HB* {
        set iterm [$inst findITerm A]
      }
      INV* - CKINV* {
        set iterm [$inst findITerm A]
        set inverted [expr {!$inverted}]
      }
      default {
        error "scan: clock net [$net getName] is driven by [[$inst getMaster] getName]"
      }
    }
  }
}

# flops in a serpentine by rows of the given height
proc mwt_scan_order {flops band} {
  set keyed {}
  foreach flop $flops {
    lassign [$flop getLocation] x y
    set row [expr {$y / $band}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $flop]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

# Flops that share a clock net (one clock gate's, or the ungated clock) follow each other, groups in a serpentine
# of their centres. A shift path between two flops of one group sees little clock skew, so it needs no hold buffer.
proc mwt_scan_order_grouped {flops band} {
  set groups [dict create]
  foreach flop $flops {
    dict lappend groups [[[$flop findITerm CLK] getNet] getName] $flop
  }
  set keyed {}
  dict for {name members} $groups {
    set sum_x 0.0
    set sum_y 0.0
    foreach flop $members {
      lassign [$flop getLocation] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set x [expr {int($sum_x / [llength $members])}]
    set y [expr {int($sum_y / [llength $members])}]
    set row [expr {$y / $band}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $members]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered {*}[mwt_scan_order [lindex $item 2] $band]
  }
  return $ordered
}

proc mwt_scan_stitch {report {netlist ""}} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set chain_count [llength [lsearch -all -glob [lmap bterm [$block getBTerms] {$bterm getName}] {scan_in*}]]
  if {$chain_count != 16} {
    error "scan: expected 16 scan_in ports, found $chain_count"
  }

  # flops by clock
  set domains [dict create clk {} axi_clk {}]
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    set clock [mwt_scan_clock [$inst findITerm CLK]]
    if {![dict exists $domains $clock]} {
      error "scan: [$inst getName] is clocked by $clock"
    }
    dict lappend domains $clock $inst
  }
  if {![llength [dict get $domains axi_clk]]} {
    error "scan: no axi_clk flop for chain 15"
  }

  # rows about twice the mean flop spacing
  set core [$block getCoreArea]
  set flop_total [expr {[llength [dict get $domains clk]] + [llength [dict get $domains axi_clk]]}]
  set band [expr {max(1, int(2 * sqrt(double([$core dx]) * [$core dy] / $flop_total)))}]

  # chains 0 to 14 cut from the clk serpentine, chain 15 the axi_clk one
  set clk_flops [mwt_scan_order_grouped [dict get $domains clk] $band]
  set clk_chains [expr {$chain_count - 1}]
  set chains {}
  set start 0
  for {set chain 0} {$chain < $clk_chains} {incr chain} {
    set end [expr {($chain + 1) * [llength $clk_flops] / $clk_chains}]
    lappend chains [list clk [lrange $clk_flops $start [expr {$end - 1}]]]
    set start $end
  }
  lappend chains [list axi_clk [mwt_scan_order_grouped [dict get $domains axi_clk] $band]]

  set buffer [$db findMaster BUFx2_ASAP7_75t_L]
  set lines {}
  set chain 0
  foreach entry $chains {
    lassign $entry clock flops
    if {![llength $flops]} {
      error "scan: chain $chain is empty"
    }

    # scan_in through its own buffer, then each flop's QN into the next SI
    set in_port [$block findBTerm "scan_in\[$chain\]"]
    set in_net [$in_port getNet]
    if {$in_net eq "NULL"} {
      set in_net [odb::dbNet_create $block "scan_in_port_$chain"]
      $in_port connect $in_net
    }
    set previous [odb::dbNet_create $block "scan_in_buffered_$chain"]
    set in_buffer [odb::dbInst_create $block $buffer "scan_in_buffer_$chain"]
    $in_buffer setLocation {*}[[lindex $flops 0] getLocation]
    $in_buffer setPlacementStatus PLACED
    [$in_buffer findITerm A] connect $in_net
    [$in_buffer findITerm Y] connect $previous
    foreach flop $flops {
      [$flop findITerm SI] connect $previous
      set output [$flop findITerm QN]
      set previous [$output getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "[$flop getName]_scan_qn"]
        $output connect $previous
      }
    }

    # scan_out loses its tie-low and takes a buffer from the last flop
    set port [$block findBTerm "scan_out\[$chain\]"]
    set port_net [$port getNet]
    if {[$port_net getITermCount] <= 1 && [$port_net getBTermCount] == 1} {
      set driver [$port_net getFirstOutput]
      if {$driver ne "NULL"} {
        set tied [$driver getInst]
        $driver disconnect
        mwt_scan_drop $tied
      }
    } else {
      $port disconnect
      set port_net [odb::dbNet_create $block "scan_out_port_$chain"]
      $port connect $port_net
    }
    set last [lindex $flops end]
    set out_buffer [odb::dbInst_create $block $buffer "scan_out_buffer_$chain"]
    $out_buffer setLocation {*}[$last getLocation]
    $out_buffer setPlacementStatus PLACED
    [$out_buffer findITerm A] connect $previous
    [$out_buffer findITerm Y] connect $port_net

    set first_name [string map {\\ ""} [[lindex $flops 0] getName]]
    set last_name [string map {\\ ""} [$last getName]]
    lappend lines [format "%-6d %-7d %-8s %-40s %s" $chain [llength $flops] $clock $first_name $last_name]
    incr chain
  }

  mwt_scan_report $report $lines $netlist
  utl::report "scan: $flop_total flops in $chain_count chains, rows of $band dbu"
}

proc mwt_scan_report {report lines netlist} {
  file mkdir [file dirname $report]
  set file [open $report w]
  puts $file [format "%-6s %-7s %-8s %-40s %s" chain length clock first last]
  puts $file [join $lines \n]
  close $file
  if {$netlist ne ""} {
    write_verilog $netlist
  }
}

# net one level up the clock tree: the input of the buffer, inverter or clock gate that drives this one
proc mwt_scan_parent {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return NULL
  }
  set inst [$driver getInst]
  switch -glob [[$inst getMaster] getName] {
    ICG* {
      set input [$inst findITerm CLK]
    }
    BUF* - HB* - INV* - CKINV* {
      set input [$inst findITerm A]
    }
    default {
      return NULL
    }
  }
  return [$input getNet]
}

# clock arrival of every register at the slow corner, by instance name
proc mwt_scan_arrivals {} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set arrivals [dict create]
  foreach pin [sta::all_registers -clock_pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    dict for {clock corners} [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1] {
      if {[dict exists $corners ss]} {
        dict set arrivals [$inst getName] [dict get $corners ss]
      }
    }
  }
  return $arrivals
}

# flops of one leaf, each followed by the nearest one left
proc mwt_scan_walk {flops x y} {
  set left $flops
  set ordered {}
  while {[llength $left]} {
    set best 0
    set best_distance 1e18
    set index 0
    foreach flop $left {
      lassign [$flop getLocation] flop_x flop_y
      set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
      if {$distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set flop [lindex $left $best]
    set left [lreplace $left $best $best]
    lappend ordered $flop
    lassign [$flop getLocation] x y
  }
  return $ordered
}

# Flops follow the clock tree: those of one leaf together, leaves in a depth-first walk of the tree, so that a hop
# mostly joins two leaves of one buffer. Siblings are taken latest first, so such a hop is launched by the later
# leaf and its skew adds to the shift path's hold slack.
proc mwt_scan_tree_order {flops arrivals} {
  set leaves [dict create]
  foreach flop $flops {
    dict lappend leaves [[$flop findITerm CLK] getNet] $flop
  }

  # tree above the leaves, and each subtree's mean arrival
  set children [dict create]
  set sums [dict create]
  set counts [dict create]
  set roots {}
  dict for {leaf members} $leaves {
    set sum 0.0
    foreach flop $members {
      set sum [expr {$sum + [dict get $arrivals [$flop getName]]}]
    }
    set net $leaf
    for {set depth 0} {$depth < 64} {incr depth} {
      dict incr counts $net [llength $members]
      dict set sums $net [expr {[dict exists $sums $net] ? [dict get $sums $net] + $sum : $sum}]
      set parent [mwt_scan_parent $net]
      if {$parent eq "NULL"} {
        break
      }
      dict set children $parent $net 1
      set net $parent
    }
    if {$net ni $roots} {
      lappend roots $net
    }
  }

  set ordered {}
  set stack [lreverse $roots]
  lassign [[lindex $flops 0] getLocation] x y
  while {[llength $stack]} {
    set net [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    if {[dict exists $leaves $net]} {
      foreach flop [mwt_scan_walk [dict get $leaves $net] $x $y] {
        lappend ordered $flop
      }
      lassign [[lindex $ordered end] getLocation] x y
    }
    if {[dict exists $children $net]} {
      set keyed {}
      foreach child [dict keys [dict get $children $net]] {
        lappend keyed [list [expr {[dict get $sums $child] / [dict get $counts $child]}] $child]
      }
      # latest on top of the stack
      foreach item [lsort -real -index 0 $keyed] {
        lappend stack [lindex $item 1]
      }
    }
  }
  if {[llength $ordered] != [llength $flops]} {
    error "scan: tree walk reached [llength $ordered] of [llength $flops] flops"
  }
  return $ordered
}

proc mwt_scan_tied {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} {
    return 0
  }
  return [string match TIE* [[[[$net getFirstOutput] getInst] getMaster] getName]]
}

# The port delays of scan_in and scan_out count from the register nearest the clock's mean arrival, so a chain that
# starts on a late leaf or ends on an early one has the block's worst hold at its port (release-1.2: scan_in[12],
# first flop 39.9 ps after the mean). Each chain starts instead at the leaf boundary whose first flop is earliest,
# among those that leave a last flop at or after the mean. The walk's own start counts as a boundary, and the one
# hop that the rotation adds is between two leaves like any other.
proc mwt_scan_rotate {chains domains arrivals} {
  set means [dict create]
  foreach {clock flops} $domains {
    set sum 0.0
    foreach flop $flops {
      set sum [expr {$sum + [dict get $arrivals [$flop getName]]}]
    }
    dict set means $clock [expr {[llength $flops] ? $sum / [llength $flops] : 0.0}]
  }
  set rotated {}
  set moved 0
  foreach entry $chains {
    lassign $entry clock flops
    set mean [dict get $means $clock]
    set best 0
    set best_arrival ""
    for {set index 0} {$index < [llength $flops]} {incr index} {
      set flop [lindex $flops $index]
      set previous [lindex $flops [expr {$index - 1}]]
      if {$index > 0 && [[$flop findITerm CLK] getNet] eq [[$previous findITerm CLK] getNet]} {
        continue
      }
      set first [dict get $arrivals [$flop getName]]
      set last [dict get $arrivals [[lindex $flops [expr {$index ? $index - 1 : [llength $flops] - 1}]] getName]]
      if {$last < $mean} {
        continue
      }
      if {$best_arrival eq "" || $first < $best_arrival} {
        set best $index
        set best_arrival $first
      }
    }
    if {$best > 0} {
      set flops [concat [lrange $flops $best end] [lrange $flops 0 [expr {$best - 1}]]]
      incr moved
    }
    lappend rotated [list $clock $flops]
  }
  utl::report "scan: $moved chains start at an earlier leaf"
  return $rotated
}

# Hops between leaves get no cell of their own: the walk makes most of them sibling hops from the later leaf, and
# hold repair buffers the rest, so no lock-up latch or delay cell (both on the don't-use list) joins the chains.
proc mwt_scan_reorder {report {netlist ""}} {
  set block [ord::get_db_block]
  set chain_count 16
  set domains [dict create clk {} axi_clk {}]
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    # spare flops, whose scan pins are tied, stay off the chains
    if {[mwt_scan_tied [$inst findITerm SE]] || [mwt_scan_tied [$inst findITerm SI]]} {
      continue
    }
    set clock [mwt_scan_clock [$inst findITerm CLK]]
    if {![dict exists $domains $clock]} {
      error "scan: [$inst getName] is clocked by $clock"
    }
    dict lappend domains $clock $inst
  }
  set arrivals [mwt_scan_arrivals]
  foreach {clock flops} $domains {
    foreach flop $flops {
      if {![dict exists $arrivals [$flop getName]]} {
        error "scan: no clock arrival at [$flop getName]"
      }
    }
  }

  # chains 0 to 14 cut from the clk walk, chain 15 the axi_clk one
  set clk_flops [mwt_scan_tree_order [dict get $domains clk] $arrivals]
  set clk_chains [expr {$chain_count - 1}]
  set chains {}
  set start 0
  for {set chain 0} {$chain < $clk_chains} {incr chain} {
    set end [expr {($chain + 1) * [llength $clk_flops] / $clk_chains}]
    lappend chains [list clk [lrange $clk_flops $start [expr {$end - 1}]]]
    set start $end
  }
  lappend chains [list axi_clk [mwt_scan_tree_order [dict get $domains axi_clk] $arrivals]]
  set chains [mwt_scan_rotate $chains $domains $arrivals]

  # a synchronizer's first stage never ends a chain
  set fixed {}
  foreach entry $chains {
    lassign $entry clock flops
    if {[llength $flops] > 1 && [regexp {\.stage(_reg)?\[0\]$} [[lindex $flops end] getName]]} {
      set flops [concat [lrange $flops 0 end-2] [lindex $flops end] [lindex $flops end-1]]
    }
    lappend fixed [list $clock $flops]
  }
  set chains $fixed

  # old links off, with the nets that fed them
  set old_nets {}
  foreach {clock flops} $domains {
    foreach flop $flops {
      set si [$flop findITerm SI]
      if {[$si getNet] ne "NULL"} {
        lappend old_nets [[$si getNet] getName]
        $si disconnect
      }
    }
  }
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    foreach name [list scan_in_buffer_$chain scan_out_buffer_$chain] {
      if {[$block findInst $name] eq "NULL"} {
        error "scan: no $name from the stitch step"
      }
    }
    set input [[$block findInst scan_out_buffer_$chain] findITerm A]
    if {[$input getNet] ne "NULL"} {
      lappend old_nets [[$input getNet] getName]
      $input disconnect
    }
  }

  set lines {}
  set chain 0
  foreach entry $chains {
    lassign $entry clock flops
    if {![llength $flops]} {
      error "scan: chain $chain is empty"
    }

    # port buffers move next to their new ends and are legalized below
    set in_buffer [$block findInst scan_in_buffer_$chain]
    set out_buffer [$block findInst scan_out_buffer_$chain]
    $in_buffer setLocation {*}[[lindex $flops 0] getLocation]
    $out_buffer setLocation {*}[[lindex $flops end] getLocation]
    $in_buffer setPlacementStatus PLACED
    $out_buffer setPlacementStatus PLACED

    set previous [[$in_buffer findITerm Y] getNet]
    foreach flop $flops {
      [$flop findITerm SI] connect $previous
      set output [$flop findITerm QN]
      set previous [$output getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "[$flop getName]_scan_qn"]
        $output connect $previous
      }
    }
    [$out_buffer findITerm A] connect $previous

    set first_name [string map {\\ ""} [[lindex $flops 0] getName]]
    set last_name [string map {\\ ""} [[lindex $flops end] getName]]
    lappend lines [format "%-6d %-7d %-8s %-40s %s" $chain [llength $flops] $clock $first_name $last_name]
    incr chain
  }

  # buffers that fed only old links
  set dropped [llength [$block getInsts]]
  foreach name [lsort -unique $old_nets] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getBTermCount] || [$net getITermCount] != 1} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} {
      mwt_scan_drop [$driver getInst]
    }
  }
  set dropped [expr {$dropped - [llength [$block getInsts]]}]
  detailed_placement

  mwt_scan_report $report $lines $netlist
  set hops 0
  foreach entry $chains {
    set flops [lindex $entry 1]
    for {set index 1} {$index < [llength $flops]} {incr index} {
      if {[[[lindex $flops $index] findITerm CLK] getNet] ne [[[lindex $flops $index-1] findITerm CLK] getNet]} {
        incr hops
      }
    }
  }
  utl::report "scan: chains reordered by clock leaf, $hops hops between leaves, $dropped buffers of old links removed"
}

# A tie or buffer left without loads goes, with the buffers and ties that fed only it. A flop that fed only it
# stays, since its output is a chain link once more.
proc mwt_scan_drop {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getITermCount] + [[$iterm getNet] getBTermCount] > 1} {
      return
    }
  }
  set inputs {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm isSpecial] || [$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isInputSignal]} {
      lappend inputs $net
    }
  }
  set outputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend outputs [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  foreach net $outputs {
    if {[$net getITermCount] + [$net getBTermCount] == 0} {
      odb::dbNet_destroy $net
    }
  }
  foreach net $inputs {
    set driver [$net getFirstOutput]
    if {[$net getBTermCount] == 0 && $driver ne "NULL" && [$net getITermCount] == 1 &&
        [regexp {^(BUF|HB|TIE)} [[[$driver getInst] getMaster] getName]]} {
      mwt_scan_drop [$driver getInst]
    }
  }
}

switch -- $::scan_step {
  swap {
    mwt_scan_swap
  }
  stitch {
    mwt_scan_stitch [file join $::env(REPORT_DIR) scan_chains.txt] [file join $::env(BUILD_DIR) scan.v]
  }
  reorder {
    mwt_scan_reorder [file join $::env(REPORT_DIR) scan_chains.txt] [file join $::env(BUILD_DIR) scan.v]
  }
  default {
    error "scan: unknown step $::scan_step"
  }
}
