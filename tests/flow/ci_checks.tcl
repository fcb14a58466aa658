# the flow's constraints, macros and supplies on the placed database
source $::env(TECH_TCL)

set failures 0

proc failure {message} {
  puts "FAIL: $message"
  incr ::failures
}

foreach path [list $::env(PLACED_ODB) $::env(CHECK_SDC)] {
  if {![file readable $path]} {
    puts "FAIL: missing $path"
    exit 1
  }
}
define_corners ss
foreach lib $::libs(ss) {
  read_liberty -corner ss $lib
}
read_db $::env(PLACED_ODB)
set block [ord::get_db_block]

# The SDC is read between two markers, so that the shell can find the warnings of names that match nothing.
puts "SDC BEGIN $::env(CHECK_SDC)"
read_sdc $::env(CHECK_SDC)
puts "SDC END"

# unconstrained endpoints, as check_setup reports them
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set report [split [string trim [sta::redirect_string_end]] \n]
set unconstrained 0
if {[llength $report] && [lindex $report 0] ne ""} {
  if {![regexp {^Warning: There (is|are) (\d+) unconstrained endpoints?\.$} [lindex $report 0] -> verb unconstrained]} {
    failure "unparsed check_setup line: [lindex $report 0]"
  }
}
puts "endpoints: [llength [sta::endpoints]], unconstrained $unconstrained"
foreach line [lrange $report 1 10] {
  puts "  unconstrained [string trim $line]"
}
if {$unconstrained} {
  failure "$unconstrained unconstrained endpoints"
}

# macros: fixed, inside the core, apart from each other
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
puts "macros: [llength $macros]"
if {![llength $macros]} {
  failure "no macro in the placed design"
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    failure "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] ||
      [$box yMax] > [$core yMax]} {
    failure "macro $name lies outside the core"
  }
}
foreach first $macros {
  set a [$first getBBox]
  foreach second $macros {
    if {[$first getName] >= [$second getName]} {
      continue
    }
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      failure "macros [$first getName] and [$second getName] overlap"
    }
  }
}

# supplies: every supply pin of every instance on a net of its kind, and each supply net a block pin
set supply_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    lappend supply_nets $net
    if {![llength [$net getBTerms]]} {
      failure "supply net [$net getName] has no block pin"
    }
    if {![llength [$net getSWires]]} {
      failure "supply net [$net getName] has no grid"
    }
  }
}
if {[llength $supply_nets] < 2} {
  failure "[llength $supply_nets] supply nets, a power and a ground net expected"
}
set open_pins 0
set checked 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [[$iterm getMTerm] getSigType]
    if {$kind ni {POWER GROUND}} {
      continue
    }
    incr checked
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $kind} {
      if {$open_pins < 10} {
        puts "  supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $kind net"
      }
      incr open_pins
    }
  }
}
puts "supply pins: $checked, unconnected $open_pins"
if {$open_pins} {
  failure "$open_pins supply pins are not on a supply net of their kind"
}

puts "RESULT failures $failures"
