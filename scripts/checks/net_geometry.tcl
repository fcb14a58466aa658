# routed length per layer, vias per cut layer and extracted R and C of every signal net, for the RC fit
source scripts/checks/common.tcl

load_layout tt $::env(CHECK_ODB) $::env(FUNC_SDC) $::env(CHECK_SPEF)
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
puts $channel "net,pins,res_ohm,cap_ff,[join [lmap column $columns {lindex $column 1}] ,]"
set count 0
foreach net [get_nets *] {
  set db_net [sta::sta_to_db_net $net]
  if {[$db_net getSigType] ne "SIGNAL" || [$db_net getWire] eq "NULL"} {
    continue
  }
  set lengths [drt::route_layer_lengths [$db_net getWire]]
  set values {}
  foreach column $columns {
    lassign $column number name routing
    set value [lindex $lengths $number]
    lappend values [expr {$routing ? $value / $dbu : $value}]
  }
  set pins [llength [$db_net getITerms]]
  incr pins [llength [$db_net getBTerms]]
  set res [rsz::sum_parasitic_network_resist $net]
  set cap [expr {[$net wire_capacitance $scene max] * 1e15}]
  puts $channel "[get_full_name $net],$pins,$res,$cap,[join $values ,]"
  incr count
}
close $channel
puts "net geometry: $count nets"
if {$count == 0} {
  check_fail "no routed signal net"
}
