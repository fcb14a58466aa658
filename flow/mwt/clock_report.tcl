# clock network cells from each clock port down: {inst level fanout} with the level counted in cells from the port
proc clock_tree_cells {} {
  set block [ord::get_db_block]
  set queue {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      set net [$block findNet [get_full_name $source]]
      if {$net ne "NULL"} {
        lappend queue [list $net 0]
      }
    }
  }
  if {![llength $queue]} {
    error "clock report: no clock net found"
  }
  set seen [dict create]
  set cells {}
  while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry net level
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] || ![regexp {^(BUF|INV|ICG|HB)} [[$inst getMaster] getName]]} {
        continue
      }
      set output NULL
      foreach candidate [$inst getITerms] {
        if {[$candidate isOutputSignal]} {
          set output [$candidate getNet]
        }
      }
      set fanout 0
      if {$output ne "NULL"} {
        foreach load [$output getITerms] {
          if {[$load isInputSignal]} {
            incr fanout
          }
        }
        incr fanout [llength [$output getBTerms]]
        lappend queue [list $output [expr {$level + 1}]]
      }
      lappend cells [list $inst [expr {$level + 1}] $fanout]
    }
  }
  return $cells
}

proc fanout_bin {fanout} {
  foreach {low high label} {0 0 0 1 1 1 2 3 2-3 4 7 4-7 8 15 8-15 16 31 16-31} {
    if {$fanout >= $low && $fanout <= $high} {
      return $label
    }
  }
  return 32+
}

# what a cell's output drives: registers only, or other clock cells too
proc drives_clock_cells {inst} {
  foreach candidate [$inst getITerms] {
    if {![$candidate isOutputSignal] || [$candidate getNet] eq "NULL"} {
      continue
    }
    foreach load [[$candidate getNet] getITerms] {
      if {[$load isInputSignal] && [regexp {^(BUF|INV|ICG|HB)} [[[$load getInst] getMaster] getName]]} {
        return 1
      }
    }
  }
  return 0
}

proc write_clock_tree_table {file} {
  set cells [clock_tree_cells]
  set levels [dict create]
  set fanouts [dict create]
  set gates [dict create]
  set dummies 0
  set buffers 0
  set below_gate 0
  set single_trunk 0
  set wide 0
  foreach cell $cells {
    lassign $cell inst level fanout
    if {$fanout > 20} {
      incr wide
    }
    set master [[$inst getMaster] getName]
    regsub {_ASAP7_75t_.*} $master {} short
    set output [$inst findITerm Y]
    if {[string match ICG* $master]} {
      dict lappend gates $short $fanout
      continue
    }
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
      incr dummies
      continue
    }
    incr buffers
    dict incr levels "$level $short"
    dict incr fanouts "[fanout_bin $fanout] $short"
    set driver [[[$inst findITerm A] getNet] getFirstOutput]
    if {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
      incr below_gate
    }
    if {$fanout == 1 && [drives_clock_cells $inst]} {
      incr single_trunk
    }
  }

  set channel [open $file a]
  puts $channel "clock tree: $buffers buffers and inverters, $dummies dummy loads, [llength [dict keys $gates]] gate sizes"
  puts $channel "  $below_gate buffers driven by a clock gate, $single_trunk buffers with one load that is a clock cell"
  puts $channel "  $wide clock nets with more than 20 sinks"
  puts $channel [format "  %-6s %-12s %6s" level cell count]
  foreach key [lsort -dictionary [dict keys $levels]] {
    puts $channel [format "  %-6s %-12s %6d" {*}$key [dict get $levels $key]]
  }
  puts $channel [format "  %-6s %-12s %6s" fanout cell count]
  foreach key [lsort -dictionary [dict keys $fanouts]] {
    puts $channel [format "  %-6s %-12s %6d" {*}$key [dict get $fanouts $key]]
  }
  puts $channel [format "  %-12s %6s %6s %6s %6s" gate count min mean max]
  dict for {short values} $gates {
    puts $channel [format "  %-12s %6d %6d %6.1f %6d" $short [llength $values] [tcl::mathfunc::min {*}$values] \
      [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}] [tcl::mathfunc::max {*}$values]]
  }
  close $channel
  puts "clock tree: $buffers buffers, $dummies dummy loads, $below_gate under clock gates, $single_trunk single-load trunk buffers, $wide nets over 20 sinks"
}
