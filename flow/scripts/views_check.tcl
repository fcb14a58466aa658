set check $::env(CHECK_STEP)
set top $::env(TOP)
set findings {}

proc finding {text} {
  lappend ::findings $text
  if {[llength $::findings] <= 20} {
    puts "views check $::check: $text"
  }
}

proc finish_check {what} {
  if {[llength $::findings]} {
    puts "views check $::check: FAIL, [llength $::findings] findings in $what"
    exit 1
  }
  puts "views check $::check: PASS $what"
  exit 0
}

# warnings and errors the timer printed while a command ran
proc run_logged {script {echo 1}} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $script} message]
  set log [sta::redirect_string_end]
  if {$echo} {
    puts -nonewline $log
  }
  if {$failed} {
    finding "error: $message"
  }
  return $log
}

# port declarations of the block in a netlist, as {direction range name}
proc port_declarations {netlist} {
  set channel [open $netlist]
  set declarations {}
  set inside 0
  while {[gets $channel line] >= 0} {
    if {[regexp "^\\s*module\\s+$::top\\M" $line]} {
      set inside 1
      continue
    }
    if {!$inside} continue
    if {[regexp {^\s*(input|output|inout)\s+(\[\d+:\d+\])?\s*(\S+);} $line -> direction range name]} {
      lappend declarations [list $direction $range $name]
    } elseif {[regexp {^\s*(wire|endmodule)\M} $line]} {
      break
    }
  }
  close $channel
  return $declarations
}

# port bits, as {name direction}
proc netlist_ports {declarations} {
  set ports {}
  foreach declaration $declarations {
    lassign $declaration direction range name
    if {![regexp {\[(\d+):(\d+)\]} $range -> msb lsb]} {
      lappend ports [list $name $direction]
      continue
    }
    set step [expr {$msb >= $lsb ? -1 : 1}]
    for {set bit $msb} {$bit != $lsb + $step} {incr bit $step} {
      lappend ports [list "$name\[$bit\]" $direction]
    }
  }
  return $ports
}

# a top of one instance of the block, its ports named as the block's
proc write_wrapper {declarations file} {
  set names [lmap declaration $declarations { lindex $declaration 2 }]
  set channel [open $file w]
  puts $channel "module $::top\_wrapper ([join $names {, }]);"
  foreach declaration $declarations {
    lassign $declaration direction range name
    puts $channel "  $direction $range $name;"
  }
  set connections [lmap name $names { format "    .%s(%s)" $name $name }]
  puts $channel "  $::top u_$::top (\n[join $connections ,\n]);"
  puts $channel "endmodule"
  close $channel
}

# LEF abstract and one corner's Liberty, linked under a one-instance top (openroad)
if {$check eq "lib"} {
  source $::env(TECH_TCL)
  set lef $::env(CHECK_LEF)
  set lib $::env(CHECK_LIB)
  set wrapper $::env(CHECK_WRAPPER)
  set declarations [port_declarations $::env(CHECK_NETLIST)]
  set netlist_bits [netlist_ports $declarations]
  if {![llength $netlist_bits]} {
    finding "no ports of $top in $::env(CHECK_NETLIST)"
    finish_check $lef
  }
  write_wrapper $declarations $wrapper

  set log [run_logged {
    read_lef $::tech_lef
    read_lef $lef
    read_liberty $lib
    read_verilog $wrapper
    link_design $::top\_wrapper
  }]
  foreach line [split $log \n] {
    if {[regexp {WARNING|ERROR|Warning|Error} $line]} {
      finding "read-back: $line"
    }
  }
  if {[llength $findings]} {
    finish_check "$lef and $lib"
  }

  set master [[ord::get_db] findMaster $top]
  if {$master eq "NULL"} {
    finding "no macro $top in $lef"
    finish_check "$lef and $lib"
  }
  set lef_pins {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    dict set lef_pins [$mterm getName] [string tolower [$mterm getIoType]]
  }
  set supplies [expr {[llength [$master getMTerms]] - [dict size $lef_pins]}]
  if {$supplies < 2} {
    finding "$supplies supply pins in the abstract"
  }

  set instance [get_cells u_$top]
  set liberty_cell [get_property $instance liberty_cell]
  if {$liberty_cell eq ""} {
    finding "u_$top is not linked to a Liberty cell"
    finish_check "$lef and $lib"
  }
  foreach entry $netlist_bits {
    lassign $entry name direction
    if {![dict exists $lef_pins $name]} {
      finding "port $name of the netlist has no pin in $lef"
    } elseif {[dict get $lef_pins $name] ne $direction} {
      finding "pin $name is [dict get $lef_pins $name] in $lef, $direction in the netlist"
    }
    set pin [get_pins -quiet u_$top/$name]
    if {$pin eq "" || [get_property $pin lib_pin_name] eq ""} {
      finding "port $name of the netlist has no pin in $lib"
    } elseif {[get_property $pin direction] ne $direction} {
      finding "pin $name is [get_property $pin direction] in $lib, $direction in the netlist"
    }
  }
  if {[dict size $lef_pins] != [llength $netlist_bits]} {
    finding "[dict size $lef_pins] signal pins in $lef, [llength $netlist_bits] ports in the netlist"
  }
  puts "views check lib: [llength $netlist_bits] ports, [dict size $lef_pins] signal and $supplies supply pins in the abstract"
  finish_check "$lef and $lib"
}

# one mode's SDC on the final netlist with the cells' Liberty (sta)
if {$check eq "sdc"} {
  set sdc $::env(CHECK_SDC)
  set corner $::env(CHECK_CORNER)
  source $::env(TECH_TCL)
  suppress_msg 1212
  foreach lib $::libs($corner) {
    read_liberty $lib
  }
  read_verilog $::env(CHECK_NETLIST)
  link_design $top
  set log [run_logged { read_sdc $sdc }]
  foreach line [split $log \n] {
    if {[regexp {Warning|Error|WARNING|ERROR} $line]} {
      finding "read-back: $line"
    }
  }
  set clocks [llength [all_clocks]]
  if {$clocks < 1} {
    finding "no clock defined"
  }
  puts "views check sdc: $clocks clocks"
  finish_check $sdc
}

# netlist and one corner's SPEF (sta). A driver without parasitics passes only when nothing loads it: unread input
# ports, unused macro outputs, the trees' dummy loads and clock buffers left without sinks.
if {$check eq "spef"} {
  set spef $::env(CHECK_SPEF)
  set corner $::env(CHECK_CORNER)
  source $::env(TECH_TCL)
  suppress_msg 1212
  foreach lib $::libs($corner) {
    read_liberty $lib
  }
  read_verilog $::env(CHECK_NETLIST)
  link_design $top
  set log [run_logged { read_spef $spef }]
  set warnings [regexp -all -line {Warning|WARNING|Error|ERROR} $log]
  if {$warnings} {
    finding "read_spef: $warnings warnings or errors"
  }
  set log [run_logged { report_parasitic_annotation -report_unannotated } 0]
  if {![regexp {Found (\d+) unannotated drivers} $log -> unannotated] ||
      ![regexp {Found (\d+) partially unannotated drivers} $log -> partial]} {
    finding "no annotation summary from report_parasitic_annotation"
  } else {
    set loaded 0
    foreach line [split $log \n] {
      set name [string trim $line]
      if {$name eq "" || [string match "Found *" $name]} continue
      if {[get_pins -quiet $name] ne ""} {
        set net [get_nets -quiet -of_objects [get_pins $name]]
      } elseif {[get_ports -quiet $name] ne ""} {
        set net [get_nets -quiet $name]
      } else {
        finding "unannotated driver $name not found"
        continue
      }
      if {$net ni {"" NULL} && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] +
          [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]} {
        incr loaded
        finding "unannotated driver $name has loads"
      }
    }
    puts "views check spef: $unannotated unannotated and $partial partially annotated drivers, $loaded of them with loads"
  }
  finish_check $spef
}

error "views check: unknown step $check"
