# length per layer and vias per cut layer of every signal and clock net, for the RC fit. GEOMETRY=routed reads the
# detailed route of a final layout with its extracted R and C; GEOMETRY=global reads the global route of
# 5_1_grt.odb with the estimate that the global-route stage gives it, and writes its gcell usage to CHECK_ROUTES.
source scripts/checks/common.tcl
source flow/scripts/global_estimate.tcl

set geometry $::env(GEOMETRY)
if {$geometry ni {routed global}} {
  check_fail "GEOMETRY is $geometry, not routed or global"
}
if {$geometry eq "routed"} {
  load_layout tt $::env(CHECK_ODB) $::env(FUNC_SDC) $::env(CHECK_SPEF)
} else {
  load_layout tt $::env(CHECK_ODB) $::env(FUNC_SDC)
  estimate_global_route tt $::env(CHECK_OUT).estimate
  write_route_usage $::env(CHECK_ROUTES)
}

set tech [ord::get_db_tech]
set dbu [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
set columns {}
foreach layer [$tech getLayers] {
  set name [$layer getName]
  if {[regexp {^(M[1-7]|V[1-6])$} $name]} {
    lappend columns [list [$layer getNumber] $name [expr {[$layer getRoutingLevel] > 0}]]
  }
}

set scene [sta::find_scene tt]
set channel [open $::env(CHECK_OUT) w]
if {$geometry eq "routed"} {
  puts $channel "net,pins,res_ohm,cap_ff,[join [lmap column $columns {lindex $column 1}] ,]"
} else {
  puts $channel "net,pins,estimate_ff,[join [lmap column $columns {lindex $column 1}] ,]"
}
set count 0
foreach net [get_nets *] {
  set db_net [sta::sta_to_db_net $net]
  if {[$db_net getSigType] ni {SIGNAL CLOCK} || [$db_net isSpecial]} {
    continue
  }
  if {$geometry eq "routed"} {
    if {[$db_net getWire] eq "NULL"} {
      continue
    }
    set lengths [drt::route_layer_lengths [$db_net getWire]]
  } else {
    set lengths [grt::route_layer_lengths $db_net]
  }
  set values {}
  foreach column $columns {
    lassign $column number name routing
    set value [lindex $lengths $number]
    lappend values [expr {$routing ? $value / $dbu : $value}]
  }
  if {[tcl::mathop::+ {*}$values] == 0} {
    continue
  }
  set pins [llength [$db_net getITerms]]
  incr pins [llength [$db_net getBTerms]]
  set cap [expr {[$net wire_capacitance $scene max] * 1e15}]
  if {$geometry eq "routed"} {
    set res [rsz::sum_parasitic_network_resist $net]
    puts $channel "[get_full_name $net],$pins,$res,$cap,[join $values ,]"
  } else {
    puts $channel "[get_full_name $net],$pins,$cap,[join $values ,]"
  }
  incr count
}
close $channel
puts "net geometry: $count nets, $geometry route"
if {$count == 0} {
  check_fail "no signal net with a $geometry route"
}
