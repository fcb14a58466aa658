# worst setup and hold slack at the enable pins of the macro clock gates, at one corner on the extracted layout
# The gates are the ICG instances whose gated clock reaches a macro clock pin, directly or through buffers. Each
# enable must be a timed endpoint for both checks; a gate with no path to its enable, or a layout with no such
# gate, fails.
source scripts/checks/common.tcl

foreach variable {CHECK_ODB CHECK_CORNER CHECK_SDC CHECK_SPEF} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    check_fail "$variable is not set"
  }
}
set corner $::env(CHECK_CORNER)
if {[catch {load_layout $corner $::env(CHECK_ODB) $::env(CHECK_SDC) $::env(CHECK_SPEF)} message]} {
  check_fail "cannot load $::env(CHECK_ODB) at $corner: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  check_fail "no block in $::env(CHECK_ODB)"
}

# macro clock pins reached from a net, through buffers and inverters
proc macro_loads {net} {
  set found {}
  set queue [list $net]
  set seen [dict create]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock]} {
        lappend found "[$inst getName]/[[$iterm getMTerm] getName]"
      } elseif {[regexp {^(BUF|INV|HB)} [$master getName]]} {
        set output [$inst findITerm Y]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    }
  }
  return $found
}

proc slack_ps {pin kind} {
  set paths [find_timing_paths -to $pin -path_delay $kind -scenes $::corner]
  if {![llength $paths]} {
    return ""
  }
  # in the session's time unit, ps with the kit's Liberty
  set slack [get_property [lindex $paths 0] slack]
  if {$slack eq "" || abs($slack) > 1e6} {
    return ""
  }
  return $slack
}

set rows {}
set untimed {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set gclk [$inst findITerm GCLK]
  if {$gclk eq "NULL" || [$gclk getNet] eq "NULL"} {
    continue
  }
  set loads [macro_loads [$gclk getNet]]
  if {![llength $loads]} {
    continue
  }
  set pin [get_pins -quiet [$inst getName]/ENA]
  if {$pin eq ""} {
    check_fail "[$inst getName] has no ENA pin"
  }
  set setup [slack_ps $pin max]
  set hold [slack_ps $pin min]
  if {$setup eq "" || $hold eq ""} {
    lappend untimed [$inst getName]
    continue
  }
  lappend rows [list [$inst getName] $setup $hold [lsort -unique [lmap load $loads {lindex [split $load /] 0}]]]
}

if {![llength $rows] && ![llength $untimed]} {
  check_fail "no clock gate of $::env(CHECK_ODB) drives a macro clock pin"
}
if {[llength $untimed]} {
  check_fail "[llength $untimed] macro clock gate enables without a timed setup and hold path, such as [lindex $untimed 0]"
}

set channel [open $::env(CHECK_OUT) w]
puts $channel "# written by scripts/checks/gate_enables.tcl at $corner: gate setup_ps hold_ps macros"
foreach row [lsort -real -index 1 $rows] {
  lassign $row name setup hold macros
  puts $channel [format "%s %.1f %.1f %s" $name $setup $hold [join $macros ,]]
}
close $channel

set worst_setup [lindex [lsort -real -index 1 $rows] 0]
set worst_hold [lindex [lsort -real -index 2 $rows] 0]
puts [format "RESULT %s gate_enables %d worst_setup_ps %.1f at %s worst_hold_ps %.1f at %s" $corner [llength $rows] \
  [lindex $worst_setup 1] [lindex $worst_setup 0] [lindex $worst_hold 2] [lindex $worst_hold 0]]
if {[lindex $worst_setup 1] < 0 || [lindex $worst_hold 2] < 0} {
  check_fail "a macro clock gate enable misses setup or hold at $corner"
}
puts "PASS: gate enables at $corner, [llength $rows] macro clock gates timed for setup and hold"
