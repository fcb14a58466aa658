# procs shared by the stages after placement and by the sign-off checks

proc ps {seconds} {
  return [format %.1f [expr {$seconds * 1e12}]]
}

proc stage_timing {title file} {
  set channel [open $file a]
  puts $channel "$title"
  foreach scene {ss ff} {
    set setup [sta::worst_slack_scene $scene max]
    set hold [sta::worst_slack_scene $scene min]
    set setup_tns [sta::total_negative_slack_scene_cmd $scene max]
    set hold_tns [sta::total_negative_slack_scene_cmd $scene min]
    set line [format "  %s setup wns %8s ps tns %10s ps  hold wns %8s ps tns %10s ps" $scene \
      [ps $setup] [ps $setup_tns] [ps $hold] [ps $hold_tns]]
    puts $channel $line
    puts "$title:$line"
  }
  close $channel
  report_checks -scenes ss -path_delay max -group_path_count 3 -format full_clock_expanded \
    -fields {slew cap fanout} >> $file
  report_checks -scenes ff -path_delay min -group_path_count 3 -format full_clock_expanded \
    -fields {slew cap fanout} >> $file
}

# Hold repair with the delay cells freed for it alone (hold_cells of the technology view); every other repair
# keeps the session's dont_use list.
proc repair_hold {margin} {
  set cells [get_lib_cells $::hold_cells]
  if {![llength $cells]} {
    error "repair_hold: no cell matches $::hold_cells"
  }
  unset_dont_use $cells
  set failed [catch {repair_timing -hold -hold_margin $margin -verbose} message options]
  set_dont_use $cells
  if {$failed} {
    return -options $options $message
  }
}

# setup slack of every constrained endpoint, in ps, for the stage-margin check
proc write_endpoint_slacks {file} {
  set channel [open $file w]
  set count 0
  foreach pin [sta::endpoints] {
    set slack [get_property $pin slack_max]
    if {$slack eq "" || abs($slack) > 1e6} {
      continue
    }
    puts $channel [format "%s %.2f" [get_full_name $pin] $slack]
    incr count
  }
  close $channel
  return $count
}

# clock network: every pin from the clock ports through buffers, inverters and clock gates to the sinks
proc clock_tree_pins {} {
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
  set found {}
  set seen [dict create]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend found "[$inst getName]/[[$iterm getMTerm] getName]"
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
  return [lsort -unique $found]
}

# register clock pins in the tree, macros aside, with the latency of each at each scene (ps)
proc sink_latencies {} {
  sta::worst_slack_cmd max
  set result {}
  foreach pin [sta::all_registers -clock_pins] {
    if {[[[$pin instance] cell] name] in $::macro_names} {
      continue
    }
    set vertex [lindex [$pin vertices] 0]
    dict for {clock corners} [::clock_arrival::at_vertex $vertex rise 1] {
      dict for {corner time} $corners {
        dict lappend result $clock,$corner [expr {$time * 1e12}]
      }
    }
  }
  return $result
}

proc latency_summary {file} {
  set channel [open $file a]
  puts $channel [format "%-8s %-6s %7s %8s %8s %8s %8s" clock scene sinks min mean max spread]
  dict for {key values} [sink_latencies] {
    lassign [split $key ,] clock corner
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set line [format "%-8s %-6s %7d %8.1f %8.1f %8.1f %8.1f" $clock $corner [llength $values] $low $mean $high \
      [expr {$high - $low}]]
    puts $channel $line
    puts "latency: $line"
  }
  close $channel
}

# routed length (um) and wire capacitance (fF) of the longest signal nets; lengths from the global route,
# or from the detailed route once wires exist
# a net's terminals (instance pins and ports, sorted) as a CRC-32, so that a later stage can tell a net that kept its
# name but was rebuilt, say by a hold buffer put in front of one of its loads
proc net_signature {db_net} {
  set pins {}
  foreach iterm [$db_net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$db_net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [zlib crc32 [join [lsort $pins] " "]]
}

proc write_net_caps {file count scene} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set rows {}
  foreach net [get_nets *] {
    set db_net [sta::sta_to_db_net $net]
    if {[$db_net getSigType] ni {SIGNAL CLOCK} || [$db_net isSpecial]} {
      continue
    }
    if {[$db_net getWire] ne "NULL"} {
      set lengths [drt::route_layer_lengths [$db_net getWire]]
    } else {
      set lengths [grt::route_layer_lengths $db_net]
    }
    set length [tcl::mathop::+ 0 {*}$lengths]
    if {$length > 0} {
      lappend rows [list $net [expr {$length / double($dbu)}]]
    }
  }
  set channel [open $file w]
  puts $channel "# net length_um wire_cap_ff terminals_crc32 at $scene"
  foreach row [lrange [lsort -real -decreasing -index 1 $rows] 0 [expr {$count - 1}]] {
    lassign $row net length
    set cap [$net wire_capacitance [sta::find_scene $scene] max]
    puts $channel [format "%s %.3f %.4f %s" [get_full_name $net] $length [expr {$cap * 1e15}] \
      [net_signature [sta::sta_to_db_net $net]]]
  }
  close $channel
  return [llength $rows]
}

# registers on port paths, through buffers and inverters only, with their clock arrival less the clock's mean (ps);
# scan_en is held in both sign-off modes and left out
proc port_register_offsets {} {
  set block [ord::get_db_block]
  set means [dict create]
  dict for {key values} [sink_latencies] {
    dict set means $key [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  }
  set offsets {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [$bterm getName] in {clk axi_clk scan_en}} {
      continue
    }
    set registers {}
    set queue [list $net]
    set seen [dict create]
    while {[llength $queue]} {
      set queue [lassign $queue current]
      if {[dict exists $seen [$current getName]]} {
        continue
      }
      dict set seen [$current getName] 1
      foreach iterm [$current getITerms] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set input [expr {[$bterm getIoType] eq "INPUT"}]
        if {$input != [$iterm isInputSignal]} {
          continue
        }
        if {[regexp {^(BUF|INV|HB)} $master]} {
          set next [[$inst findITerm [expr {$input ? "Y" : "A"}]] getNet]
          if {$next ne "NULL"} {
            lappend queue $next
          }
        } elseif {[$inst findITerm CLK] ne "NULL" && ![string match ICG* $master]} {
          lappend registers $inst
        }
      }
    }
    foreach inst $registers {
      set pin [get_pins -quiet [$inst getName]/CLK]
      if {$pin eq ""} {
        continue
      }
      dict for {clock corners} [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1] {
        dict for {corner time} $corners {
          if {[dict exists $means $clock,$corner]} {
            lappend offsets [list [$bterm getName] [$inst getName] $clock $corner \
              [expr {$time * 1e12 - [dict get $means $clock,$corner]}]]
          }
        }
      }
    }
  }
  return $offsets
}

proc port_register_summary {file limit} {
  set offsets [port_register_offsets]
  set channel [open $file a]
  set outside 0
  foreach row $offsets {
    if {abs([lindex $row 4]) > $limit} {
      incr outside
    }
  }
  set line [format "port registers: %d clock pins, %d more than %.0f ps from their clock's mean" \
    [llength $offsets] $outside $limit]
  puts $channel $line
  set ranked [lmap row $offsets {linsert $row end [expr {abs([lindex $row 4])}]}]
  foreach row [lrange [lsort -real -decreasing -index 5 $ranked] 0 9] {
    puts $channel [format "  %-24s %-40s %-8s %-3s %7.1f" {*}[lrange $row 0 4]]
  }
  close $channel
  puts $line
}
