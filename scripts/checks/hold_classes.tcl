# hold buffers by the pins that their buffer chain ends on
proc hold_fail {message} {
  puts "FAIL: $message"
  exit 1
}

set odb $::env(CHECK_ODB)
if {![file readable $odb]} {
  hold_fail "missing $odb"
}
read_db $odb
set block [ord::get_db_block]
if {$block eq "NULL"} {
  hold_fail "no block in $odb"
}

# repair_timing -hold names its buffers holdN
set pattern {^hold[0-9]+$}

# end pins of a net, followed through buffers of any origin
proc hold_ends {net} {
  set ends {}
  set queue [list $net]
  set seen [dict create]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend ends port
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock]} {
        lappend ends macro
        continue
      }
      if {[regexp {^(BUF|HB)} [$master getName]]} {
        set output [$inst findITerm Y]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
        continue
      }
      lappend ends [expr {[[$iterm getMTerm] getName] eq "SI" ? "si" : "data"}]
    }
  }
  return [lsort -unique $ends]
}

set classes [dict create si_only 0 si_and_data 0 macro 0 data 0]
set total 0
set open {}
foreach inst [$block getInsts] {
  if {![regexp $pattern [$inst getName]]} {
    continue
  }
  incr total
  set output [$inst findITerm Y]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    lappend open [$inst getName]
    continue
  }
  set ends [hold_ends [$output getNet]]
  if {![llength $ends]} {
    lappend open [$inst getName]
    continue
  }
  set scan [expr {"si" in $ends}]
  if {$scan && [llength $ends] == 1} {
    dict incr classes si_only
  } elseif {$scan} {
    dict incr classes si_and_data
  } elseif {"macro" in $ends} {
    dict incr classes macro
  } else {
    dict incr classes data
  }
}

if {!$total} {
  hold_fail "no instance of $odb matches $pattern"
}
if {[llength $open]} {
  hold_fail "[llength $open] hold buffers drive no pin, such as [lindex $open 0]"
}
puts [format "RESULT %s hold_buffers %d shift %d si_only %d si_and_data %d macro %d data %d" [file tail $odb] \
  $total [expr {[dict get $classes si_only] + [dict get $classes si_and_data]}] [dict get $classes si_only] \
  [dict get $classes si_and_data] [dict get $classes macro] [dict get $classes data]]
