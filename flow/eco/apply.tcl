# metal-only ECO: the plan's cells are made of free spare cells of the frozen routed database, and only the nets whose
# connections change are routed again
source flow/scripts/open.tcl
source flow/scripts/backend.tcl
source flow/scripts/reroute.tcl
package require json

set ::clock_tree_built 1
open_stage $::env(ECO_BASE_ODB)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

set channel [open $::env(ECO_PLAN)]
set plan [json::json2dict [read $channel]]
close $channel
set report_lines {}
proc note {line} {
  lappend ::report_lines $line
  puts "eco: $line"
}

# places in dbu
proc inst_centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc net_points {net} {
  set points {}
  foreach iterm [$net getITerms] {
    lappend points [inst_centre [$iterm getInst]]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return $points
}

proc centroid {points} {
  if {![llength $points]} {
    error "eco: centroid of no points"
  }
  set x 0.0
  set y 0.0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc tied {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} {
    return 0
  }
  string match TIE* [[[[$net getFirstOutput] getInst] getMaster] getName]
}

# free spares: placed cells named as spares whose data inputs are all tied and whose outputs are open
proc free_spares {} {
  set spares [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match spare_* [$inst getName]] || [string match TIE* [[$inst getMaster] getName]]} {
      continue
    }
    set free 1
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} || [$iterm isClocked]} {
        continue
      }
      if {[$iterm isOutputSignal]} {
        set free [expr {$free && [$iterm getNet] eq "NULL"}]
      } elseif {![tied $iterm]} {
        set free 0
      }
    }
    if {$free} {
      dict lappend spares [[$inst getMaster] getName] $inst
    }
  }
  return $spares
}

proc take_spare {master target} {
  set best ""
  set best_distance 0
  foreach inst [dict get $::spares $master] {
    set distance [distance [inst_centre $inst] $target]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "eco: no free spare $master left"
  }
  dict set ::spares $master [lsearch -all -inline -not -exact [dict get $::spares $master] $best]
  return $best
}

# every net whose connections change is recorded, with what it had before
set touched [dict create]
proc touch {net} {
  if {$net ne "NULL" && ![dict exists $::touched [$net getName]]} {
    dict set ::touched [$net getName] [llength [$net getITerms]]
  }
}

proc plan_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    lappend ::new_nets $name
  }
  return $net
}

# Spares and their tie nets are don't-touch so that repair leaves them alone: the mark is lifted for the edit and
# put back after it.
proc reconnect {iterm net} {
  set inst [$iterm getInst]
  set old [$iterm getNet]
  set marked {}
  foreach object [list $inst $old $net] {
    if {$object ne "NULL" && [$object isDoNotTouch]} {
      $object setDoNotTouch 0
      lappend marked $object
    }
  }
  touch $old
  touch $net
  $iterm disconnect
  $iterm connect $net
  foreach object $marked {
    $object setDoNotTouch 1
  }
}

set spares [free_spares]
set before [dict map {master insts} $spares {llength $insts}]
note "free spares before: [join [lmap {master count} $before {format {%s %d} $master $count}] {, }]"

# The changed nets get guides up to ECO_TOP_LAYER only, so that the masks above it are held. The detailed router
# takes the base's layer range again before it runs, since it stops on the untouched nets' guides above a lower top
# layer (DRT-0155). The incremental global route follows every connection made from here on.
set_routing_layers -signal $::min_routing_layer-$::env(ECO_TOP_LAYER) \
  -clock $::min_clock_routing_layer-$::env(ECO_TOP_LAYER)
global_route -start_incremental
set new_nets {}

# anchor: the base pins that the plan reads and the registers that it changes
set anchor_points {}
foreach name [dict get $plan base_nets] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco: the plan reads $name, which the database does not hold"
  }
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    lappend anchor_points [inst_centre [$driver getInst]]
  }
}
foreach change [dict get $plan changed] {
  set inst [$block findInst [dict get $change register]]
  if {$inst eq "NULL"} {
    error "eco: no register [dict get $change register] in the database"
  }
  lappend anchor_points [inst_centre $inst]
}
set anchor [centroid $anchor_points]

# new register on the spare flop nearest the anchor
set register [dict get $plan register]
set flop [take_spare [dict get $register master] $anchor]
set spare_name [$flop getName]
set flop_place [inst_centre $flop]
# The spare keeps its name. A renamed instance reads as one cell removed and one added in the frozen comparison,
# whose goal is none, and the equivalence check pairs the register with the RTL's by function.
note "register [dict get $register name] on spare $spare_name"
lappend used [list [$flop getName] $spare_name [[$flop getMaster] getName] {*}$flop_place]

# clock: the spare's own leaf of the ungated clk tree
set clock_net [[$flop findITerm CLK] getNet]
set leaf_driver [$clock_net getFirstOutput]
note "register clock leaf [$clock_net getName], driven by [[$leaf_driver getInst] getName],\
  [format %.1f [expr {[distance $flop_place [inst_centre [$leaf_driver getInst]]] / double($dbu)}]] um away"

# the plan's cells, each on the free spare of its kind nearest its inputs and the anchor
set placed [dict create]
foreach cell [dict get $plan cells] {
  set points [list $anchor $flop_place]
  dict for {pin name} [dict get $cell inputs] {
    if {[dict exists $placed $name]} {
      lappend points [dict get $placed $name]
    } elseif {[set net [$block findNet $name]] ne "NULL" && [$net getFirstOutput] ne "NULL"} {
      lappend points [inst_centre [[$net getFirstOutput] getInst]]
    }
  }
  set inst [take_spare [dict get $cell master] [centroid $points]]
  dict for {pin name} [dict get $cell inputs] {
    reconnect [$inst findITerm $pin] [plan_net $name]
  }
  dict for {pin name} [dict get $cell outputs] {
    reconnect [$inst findITerm $pin] [plan_net $name]
    dict set placed $name [inst_centre $inst]
  }
  lappend used [list [$inst getName] [$inst getName] [[$inst getMaster] getName] {*}[inst_centre $inst]]
}

# register data and output
reconnect [$flop findITerm D] [plan_net [dict get $register D]]
reconnect [$flop findITerm QN] [plan_net [dict get $register QN]]

# changed registers take their new data net
foreach change [dict get $plan changed] {
  set inst [$block findInst [dict get $change register]]
  reconnect [$inst findITerm [dict get $change pin]] [plan_net [dict get $change net]]
}

# scan: after the chain flop of clk nearest the new register, preferring one on the same leaf
set best ""
set best_key {}
foreach inst [$block getInsts] {
  if {$inst eq $flop || ![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set si [$inst findITerm SI]
  set se [$inst findITerm SE]
  if {[$si getNet] eq "NULL" || [$se getNet] eq "NULL" || [tied $si] || [tied $se]} {
    continue
  }
  set key [list [expr {[[$inst findITerm CLK] getNet] ne $clock_net}] [distance [inst_centre $inst] $flop_place]]
  if {$best eq "" || [lindex $key 0] < [lindex $best_key 0] ||
      ([lindex $key 0] == [lindex $best_key 0] && [lindex $key 1] < [lindex $best_key 1])} {
    set best $inst
    set best_key $key
  }
}
if {$best eq ""} {
  error "eco: no scan chain flop found"
}
set chain_in [[$best findITerm SI] getNet]
reconnect [$flop findITerm SE] [[$best findITerm SE] getNet]
reconnect [$flop findITerm SI] $chain_in
reconnect [$best findITerm SI] [[$flop findITerm QN] getNet]
note "scan: [dict get $register name] stitched ahead of [$best getName] (same leaf [expr {![lindex $best_key 0]}],\
  [format %.1f [expr {[lindex $best_key 1] / double($dbu)}]] um), fed by [$chain_in getName]"

# only the touched nets lose their wires
set reroute [lsort [dict keys $touched]]
foreach name $reroute {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set guides_before [guide_signatures]
global_route -end_incremental -congestion_report_file [stage_report metal_eco_congestion.rpt]
set regrouted {}
dict for {name guides} [guide_signatures] {
  if {$name ni $reroute && (![dict exists $guides_before $name] || [dict get $guides_before $name] ne $guides)} {
    lappend regrouted $name
  }
}
if {[llength $regrouted]} {
  error "eco: the global route changed the guides of [llength $regrouted] untouched nets: [lrange $regrouted 0 9]"
}
set unguided [unguided_nets $reroute]
if {[llength $unguided]} {
  error "eco: [llength $unguided] nets have a pin outside their guides: [lrange $unguided 0 9]"
}

set_routing_layers -signal $::min_routing_layer-$::max_routing_layer \
  -clock $::min_clock_routing_layer-$::max_routing_layer
set_thread_count $::env(ROUTE_THREADS)
set routed [route_open_nets eco $reroute [stage_report metal_eco_drc.rpt]]
check_placement -verbose
write_stage $::env(ECO_DIR)/5_2_eco.odb

# record
set after [dict map {master insts} $spares {llength $insts}]
note "free spares after: [join [lmap {master count} $after {format {%s %d} $master $count}] {, }]"
note "spares used [llength $used]"
foreach entry $used {
  lassign $entry name spare master x y
  note [format "  %-32s %-22s %-24s %9.3f %9.3f" $name $master $spare [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
note "new nets [llength $new_nets]: $new_nets"
note "nets connected [llength $reroute], routed [llength $routed]"
foreach name $routed {
  set net [$block findNet $name]
  set pins_before [expr {[dict exists $touched $name] ? [dict get $touched $name] : "-"}]
  note [format "  %-48s pins %s to %d" $name $pins_before [llength [$net getITerms]]]
}
note "router violations [drt::detailed_route_num_drvs]"
set channel [open [file join $::env(ECO_DIR) metal_eco.txt] w]
puts $channel [join $report_lines \n]
close $channel

# pins of the change, for the timing record
set pins [list register to "[$flop getName]/D" register from "[$flop getName]/CLK" \
  scan to "[$flop getName]/SI" scan to "[$best getName]/SI"]
foreach change [dict get $plan changed] {
  lappend pins changed to "[dict get $change register]/[dict get $change pin]"
}
set channel [open [file join $::env(ECO_DIR) change_pins.txt] w]
puts $channel $pins
close $channel
