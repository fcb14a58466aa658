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

  file mkdir [file dirname $report]
  set file [open $report w]
  puts $file [format "%-6s %-7s %-8s %-40s %s" chain length clock first last]
  puts $file [join $lines \n]
  close $file
  utl::report "scan: $flop_total flops in $chain_count chains, rows of $band dbu"

  if {$netlist ne ""} {
    write_verilog $netlist
  }
}

# a tie or buffer left without loads goes, with whatever fed only it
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
    if {[$net getBTermCount] == 0 && $driver ne "NULL" && [$net getITermCount] == 1} {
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
  default {
    error "scan: unknown step $::scan_step"
  }
}
