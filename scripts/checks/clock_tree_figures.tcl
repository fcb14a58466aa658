foreach variable {TECH_TCL CHECK_ODB CHECK_CORNER CHECK_OUT FLOW_SDC} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    puts "FAIL: $variable is not set"
    exit 1
  }
}
if {![file readable $::env(TECH_TCL)]} {
  puts "FAIL: missing $::env(TECH_TCL)"
  exit 1
}
source scripts/checks/common.tcl
source flow/mwt/clock_report.tcl

set corner $::env(CHECK_CORNER)
if {$corner ni {ss tt ff}} {
  check_fail "unknown corner $corner"
}
set out $::env(CHECK_OUT)
if {$corner eq "tt"} {
  if {![info exists ::env(CHECK_ACTIVITY)] || $::env(CHECK_ACTIVITY) eq ""} {
    check_fail "CHECK_ACTIVITY is not set, and clock power at tt needs the workload activity"
  }
  need_file $::env(CHECK_ACTIVITY)
}
if {![file isdirectory [file dirname $out]] || ![file writable [file dirname $out]]} {
  check_fail "cannot write $out"
}
file delete $out

# a failure after the report is begun is written into it too, so that a partial report is never read as whole
proc figures_fail {message} {
  if {[file exists $::out]} {
    set channel [open $::out a]
    puts $channel "FAIL: $message"
    close $channel
  }
  check_fail $message
}

# layout with placement estimates, clock wires on M5 as the flow's RC set-up has them
load_layout $corner $::env(CHECK_ODB) $::env(FLOW_SDC)
if {[catch {clock_tree_cells} cells]} {
  figures_fail $cells
}
set buffers 0
set gates {}
foreach cell $cells {
  set inst [lindex $cell 0]
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  } elseif {[$inst findITerm Y] ne "NULL" && [[$inst findITerm Y] getNet] ne "NULL"} {
    incr buffers
  }
}
if {!$buffers} {
  figures_fail "no clock tree in $::env(CHECK_ODB): no buffer or inverter drives a clock net"
}

# tree table and insertion delay
write_clock_tree_table $out
latency_summary $out

set worst 0.0
set worst_pin ""
foreach name [clock_tree_pins] {
  set slew [get_property [get_pins $name] slew_max]
  if {$slew > $worst} {
    set worst $slew
    set worst_pin $name
  }
}
if {$worst_pin eq ""} {
  figures_fail "no slew on any clock pin at $corner"
}
set channel [open $out a]
puts $channel [format "clock slew at %s: %.1f ps at %s" $corner $worst $worst_pin]
close $channel
puts [format "clock slew at %s: %.1f ps at %s" $corner $worst $worst_pin]

if {$corner eq "ss"} {
  port_register_summary $out 30
}

if {$corner ne "tt"} {
  puts "PASS: clock tree figures at $corner, $buffers clock buffers, report $out"
  exit 0
}

# The activity file is evaluated in an interpreter of its own with stub object queries, so that only its table of
# values is kept. Its own closing loop would set the register and gate pins by name and would miss every tree
# buffer, which the synthesis netlist of the workload simulation does not contain.
set reader [interp create]
$reader eval {
  namespace eval ::so {}
  proc get_pins {args} { return {} }
  proc get_ports {args} { return {} }
}
if {[catch {$reader eval [list source $::env(CHECK_ACTIVITY)]} message]} {
  figures_fail "cannot read $::env(CHECK_ACTIVITY): $message"
}
array set activity [$reader eval {array get ::so::activity}]
interp delete $reader
if {![array size activity]} {
  figures_fail "no activity value in $::env(CHECK_ACTIVITY)"
}

# clock ports
foreach port {clk axi_clk} {
  if {![info exists activity($port)]} {
    figures_fail "no activity for the clock port $port"
  }
  sta::set_power_input_port_activity [get_ports $port] {*}$activity($port)
}

# clock gates, each pin from the workload
set missing {}
set gate_pins 0
foreach inst $gates {
  set name [string map {\\ {}} [$inst getName]]
  foreach pin {CLK ENA SE GCLK} {
    if {[info exists activity($name.$pin)]} {
      sta::set_power_pin_activity [get_pins [$inst getName]/$pin] {*}$activity($name.$pin)
      incr gate_pins
    } else {
      lappend missing $name.$pin
    }
  }
}
if {[llength $missing]} {
  figures_fail "[llength $missing] clock gate pins without an activity value, first [lrange $missing 0 4]"
}

# Tree buffers are not in the workload netlist. Each takes the value at the top of its chain of buffers, which is
# a clock port or the output of a clock gate.
set buffer_pins 0
foreach cell $cells {
  set inst [lindex $cell 0]
  if {[string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set input [$inst findITerm A]
  if {$input eq "NULL" || [$input getNet] eq "NULL"} {
    continue
  }
  set net [$input getNet]
  set key ""
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      set ports [$net getBTerms]
      if {[llength $ports]} {
        set key [[lindex $ports 0] getName]
      }
      break
    }
    set top [$driver getInst]
    if {[string match ICG* [[$top getMaster] getName]]} {
      set key [string map {\\ {}} [$top getName]].GCLK
      break
    }
    set upper [$top findITerm A]
    if {$upper eq "NULL" || [$upper getNet] eq "NULL"} {
      break
    }
    set net [$upper getNet]
  }
  if {$key eq "" || ![info exists activity($key)]} {
    figures_fail "no activity for the clock buffer [$inst getName], whose chain ends at '$key'"
  }
  sta::set_power_pin_activity [get_pins [$inst getName]/A] {*}$activity($key)
  incr buffer_pins
  set output [$inst findITerm Y]
  if {$output ne "NULL" && [$output getNet] ne "NULL"} {
    sta::set_power_pin_activity [get_pins [$inst getName]/Y] {*}$activity($key)
    incr buffer_pins
  }
}
puts "activity: $gate_pins clock gate pins and $buffer_pins buffer pins set, from $::env(CHECK_ACTIVITY)"

# clock power
sta::redirect_string_begin
report_power -corner tt
set report [sta::redirect_string_end]
set clock_line [lsearch -inline -regexp [split $report \n] {^Clock\s}]
if {[llength $clock_line] != 6 || ![string is double [lindex $clock_line 4]]} {
  figures_fail "no Clock group in report_power"
}
set channel [open $out a]
foreach line [split $report \n] {
  if {[regexp {^(Group|\s+Power|-+$)} $line] || $line eq $clock_line} {
    puts $channel $line
  }
}
puts $channel [format "clock power at tt: %.2f mW" [expr {[lindex $clock_line 4] * 1e3}]]
close $channel
puts [format "clock power at tt: %.2f mW" [expr {[lindex $clock_line 4] * 1e3}]]
puts "PASS: clock tree figures at $corner, $buffers clock buffers, report $out"
