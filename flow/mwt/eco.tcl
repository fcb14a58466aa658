# timing and electrical ECO on the routed block: repair against extracted parasitics, then route only what changed
source flow/scripts/open.tcl
source flow/scripts/backend.tcl
source flow/scripts/reroute.tcl

set eco_dir $::env(BUILD_DIR)/eco
file mkdir $eco_dir
set routed_spef $eco_dir/routed.spef

proc extract_to {spef} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::tech_platform/rcx_patterns.rules
  write_spef $spef
}

proc read_both {spef} {
  foreach corner {ss ff} {
    read_spef -corner $corner $spef
  }
}

# extraction of the routed database, run in a child session of this script
if {[info exists ::env(ECO_EXTRACT_ONLY)]} {
  read_db $::env(BUILD_DIR)/5_route.odb
  extract_to $routed_spef
  exit
}

# the whole design routed in a child session of this script, from the database that the ECO placed (see the
# detailed route below), then fill, the stage's database and its extraction
if {[info exists ::env(ECO_FULL_ROUTE)]} {
  read_db $eco_dir/placed.odb
  set_routing_layers -signal $::min_routing_layer-$::max_routing_layer \
    -clock $::min_clock_routing_layer-$::max_routing_layer
  set_thread_count $::env(ROUTE_THREADS)
  route_all_nets eco [stage_report eco_drc.rpt]
  filler_placement $::fill_cells
  check_placement -verbose
  write_stage $::env(BUILD_DIR)/5_2_eco.odb
  extract_to $eco_dir/eco.spef
  exit
}

# extract_parasitics rewrites every wire and drops the router's patches, so this session never extracts before it
# has written its database. The routed database is extracted by a child session instead.
set openroad [expr {[info exists ::env(ECO_OPENROAD)] ? $::env(ECO_OPENROAD) : "openroad"}]
file delete $routed_spef
exec env ECO_EXTRACT_ONLY=1 $openroad -exit -no_init -threads $::env(NUM_CORES) [info script] >@ stdout 2>@ stderr
if {![file exists $routed_spef]} {
  error "eco: the extraction of 5_route.odb wrote no $routed_spef"
}

# the extraction is read ahead of the SDC, whose port budgets count from the register nearest the mean clock
# arrival as timed then (open_stage)
set ::clock_tree_built 1
open_stage $::env(BUILD_DIR)/5_route.odb $routed_spef
set_propagated_clock [all_clocks]
set_routing_layers -signal $::min_routing_layer-$::max_routing_layer \
  -clock $::min_clock_routing_layer-$::max_routing_layer
set report [stage_report eco.txt]
file delete $report
set block [ord::get_db_block]

# slew, capacitance and fanout at the slow corner, from report_check_types. Returns per limit the number of pins
# over it, the worst pin and the pins within the margin (in percent) of it. A line that does not parse is an error.
set limit_margin 5
proc clock_pin {name} {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    return 0
  }
  set net [[ord::get_db_block] findNet [get_full_name [get_nets -of_objects $pin]]]
  return [expr {$net ne "NULL" && [$net getSigType] eq "CLOCK"}]
}

proc read_limits {text margin} {
  set result [dict create]
  set kind ""
  foreach line [split $text \n] {
    if {[regexp {^\s*$|^-+$|^\s*Pin\s+Limit} $line]} {
      continue
    }
    if {[regexp {^max (slew|capacitance|fanout)$} [string trim $line] -> kind]} {
      dict set result $kind [dict create over 0 worst "" worst_value 0 limit 0 near {}]
      continue
    }
    # the fanout report leaves the slack column blank at -1
    if {$kind eq "" || ![regexp {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)? ?\((VIOLATED|MET)\)$} \
      [string trim $line] -> pin limit value slack status]} {
      error "eco: cannot read the limit report line '$line'"
    }
    # The fanout limit of the flow's constraints is meant for signal nets. The clock trees have their own
    # clustering, and repair leaves clock nets alone, so their fanout is not counted.
    if {$kind eq "fanout" && [clock_pin $pin]} {
      continue
    }
    if {[dict get $result $kind worst] eq ""} {
      dict set result $kind worst $pin
      dict set result $kind worst_value $value
      dict set result $kind limit $limit
    }
    if {$status eq "VIOLATED"} {
      dict set result $kind over [expr {[dict get $result $kind over] + 1}]
    }
    if {$value > $limit * (1 - $margin / 100.0)} {
      dict with result $kind {
        lappend near $pin
      }
    }
  }
  foreach kind {slew capacitance} {
    if {![dict exists $result $kind]} {
      error "eco: report_check_types gave no max $kind section"
    }
  }
  return $result
}

proc limit_checks {margin} {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -max_fanout -max_count 2000 -scenes ss
  return [read_limits [sta::redirect_string_end] $margin]
}

proc limit_summary {checks} {
  set lines {}
  foreach kind {slew capacitance fanout} {
    if {![dict exists $checks $kind]} {
      lappend lines "  $kind: no limit applies"
      continue
    }
    dict with checks $kind {
      lappend lines [format "  %s: %d over the limit, worst %s %s against %s" $kind $over $worst $worst_value $limit]
    }
  }
  return [join $lines \n]
}

proc limit_misses {checks} {
  set total 0
  dict for {kind values} $checks {
    incr total [dict get $values over]
  }
  return $total
}

proc append_report {file text} {
  set channel [open $file a]
  puts $channel $text
  close $channel
  puts $text
}

stage_timing "routed" $report
set checks_before [limit_checks $limit_margin]
append_report $report "limits at ss, routed\n[limit_summary $checks_before]"
set setup [expr {[sta::worst_slack_scene ss max] * 1e12}]
set hold [expr {min([sta::worst_slack_scene ss min], [sta::worst_slack_scene ff min]) * 1e12}]
set misses [limit_misses $checks_before]
set near 0
foreach kind {slew capacitance} {
  incr near [llength [dict get $checks_before $kind near]]
}

# A pin within the margin of its limit is mended too, because extraction after this stage can still move it by a
# few percent. Hold is mended up to the stage's margin for the same reason.
if {$setup >= 0 && $hold >= $::env(ECO_HOLD_MARGIN) && $misses == 0 && $near == 0} {
  append_report $report "eco: nothing to mend, setup $setup ps, hold $hold ps, no limit missed or within $limit_margin% of it"
  file copy -force $::env(BUILD_DIR)/5_route.odb $::env(BUILD_DIR)/5_2_eco.odb.tmp
  file rename -force $::env(BUILD_DIR)/5_2_eco.odb.tmp $::env(BUILD_DIR)/5_2_eco.odb
  exit
}
puts "eco: setup $setup ps, hold $hold ps, $misses limit misses, $near pins within $limit_margin% of a limit"

# endpoints under the hold margin on the extracted wires, each with the pins and cells of its worst path
proc path_cells {path} {
  set cells {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set name [get_full_name $pin]
    set master ""
    if {[string first / $name] >= 0} {
      set master [get_property [get_cells -of_objects $pin] ref_name]
    }
    lappend cells $name $master
  }
  return $cells
}

proc hold_misses {margin {with_cells 0}} {
  set result [dict create]
  foreach scene {ss ff} {
    foreach path [find_timing_paths -path_delay min -scenes $scene -group_path_count 1000 -endpoint_path_count 1 \
      -slack_max $margin] {
      set pin [get_property $path endpoint]
      set slack [get_property $path slack]
      if {[dict exists $result $pin] && $slack >= [lindex [dict get $result $pin] 1]} {
        continue
      }
      set cells [expr {$with_cells ? [path_cells $path] : {}}]
      dict set result $pin [list $scene $slack [get_full_name [get_property $path startpoint]] $cells]
    }
  }
  return $result
}
set extracted_misses [hold_misses $::env(ECO_HOLD_MARGIN) 1]

# threshold swap of drivers near a limit
# The SLVT twin has the same footprint and pins, so its nets keep their wires. It is done before the incremental
# global route starts, so that the router does not give these nets new guides. Clock drivers are left alone, since
# a faster one would shift the tree's latency.
proc driver_of {pin_name} {
  set pin [get_pins -quiet [string map {[ \\[ ] \\]} $pin_name]]
  if {$pin eq ""} {
    error "eco: no pin $pin_name"
  }
  if {[get_property $pin direction] eq "output"} {
    return $pin
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} {
    return ""
  }
  foreach other [get_pins -quiet -of_objects $net] {
    if {[get_property $other direction] eq "output"} {
      return $other
    }
  }
  return ""
}

proc usable {master_name} {
  foreach pattern $::dont_use {
    if {[string match $pattern $master_name]} {
      return 0
    }
  }
  return 1
}

set swapped {}
foreach kind {slew capacitance} {
  foreach pin_name [dict get $checks_before $kind near] {
    set driver [driver_of $pin_name]
    if {$driver eq ""} {
      continue
    }
    set cell [get_cells -quiet -of_objects $driver]
    set net [sta::sta_to_db_net [get_nets -of_objects $driver]]
    if {$cell eq "" || [$net getSigType] eq "CLOCK"} {
      continue
    }
    set inst [sta::sta_to_db_inst $cell]
    set master [[$inst getMaster] getName]
    if {![regsub {_ASAP7_75t_(L|R)$} $master {_ASAP7_75t_SL} faster] || ![usable $faster]} {
      continue
    }
    set twin [[ord::get_db] findMaster $faster]
    if {$twin eq "NULL" || [$inst getName] in [dict keys $swapped]} {
      continue
    }
    if {![$inst swapMaster $twin]} {
      error "eco: swapMaster of [$inst getName] to $faster failed"
    }
    dict set swapped [$inst getName] "$master $faster"
  }
}
dict for {name masters} $swapped {
  puts "eco: $name from [lindex $masters 0] to [lindex $masters 1]"
}

# every net's pins, the cells on them and its guides, to find what the repair touched
proc net_signatures {} {
  set result [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
        [$inst getLocation] [$inst getOrient]]
    }
    foreach bterm [$net getBTerms] {
      lappend pins [$bterm getName]
    }
    dict set result [$net getName] [lsort $pins]
  }
  return $result
}

set masters_before [dict create]
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}
set pins_before [net_signatures]
set guides_before [guide_signatures]

# repair inside an incremental global route
# The global router holds no routes in memory after read_db, so the incremental route sees only the nets it
# reroutes and none of the congestion of the others. repair_design goes first, since after hold buffers it stopped
# on a global route it could not build (RSZ-0074). The nets it rebuilds lose their extracted parasitics (EST-0027),
# so hold repair after it can add buffers that the extracted wires would not need.
remove_fillers
global_route -start_incremental
repair_design -slew_margin $limit_margin -cap_margin $limit_margin -verbose
repair_timing -setup -setup_margin 0 -verbose
repair_hold $::env(ECO_HOLD_MARGIN)

# last hold round at the load pins
# repair_timing -hold can leave endpoints under its margin, with RSZ-0064 or without any warning. A net that the
# repair has touched is timed on estimated wires from then on, even with its pins unchanged, and the estimate can
# exceed the extracted load (6.0 against 4.1 fF on a flop output). That lifts the path over the margin until the
# extraction after routing puts it back. An endpoint whose worst path still has the same pins and cells is therefore
# judged by its slack on the extracted wires.
# Each endpoint under the margin at ss or ff gets one delay cell in front of its load pin. The setup room at ss
# covers the cell's delay there (about 30 ps) and leaves the floor as margin.
set hold_cell BUFx2_ASAP7_75t_R
set hold_setup_room 80
set hold_setup_floor 30

proc setup_slack {pin} {
  set paths [find_timing_paths -to $pin -path_delay max -scenes ss]
  if {![llength $paths]} {
    return ""
  }
  return [get_property [lindex $paths 0] slack]
}

set hold_targets [hold_misses $::env(ECO_HOLD_MARGIN)]
dict for {pin miss} $extracted_misses {
  lassign $miss scene hold start cells
  set paths [find_timing_paths -to $pin -path_delay min -scenes $scene]
  if {![llength $paths] || [path_cells [lindex $paths 0]] ne $cells} {
    continue
  }
  if {![dict exists $hold_targets $pin] || $hold < [lindex [dict get $hold_targets $pin] 1]} {
    dict set hold_targets $pin [list $scene $hold $start]
  }
}

set hold_fixes {}
set hold_skipped {}
dict for {pin miss} $hold_targets {
  lassign $miss scene hold start
  set name [get_full_name $pin]
  set setup [setup_slack $pin]
  if {[get_property $pin direction] ne "input" || [get_cells -quiet -of_objects $pin] eq ""} {
    lappend hold_skipped "$name $scene hold $hold ps, not a cell input"
    continue
  }
  if {$setup eq "" || $setup < $hold_setup_room} {
    lappend hold_skipped "$name $scene hold $hold ps, setup at ss $setup ps"
    continue
  }
  # insert_buffer adds a running number to the base names
  set cell [get_full_name [insert_buffer -buffer_cell $hold_cell -load_pins $pin -buffer_name eco_hold_ \
    -net_name eco_hold_net_]]
  if {![string match eco_hold_* $cell] || [$block findInst $cell] eq "NULL"} {
    error "eco: insert_buffer at $name gave no cell eco_hold_*"
  }

  # The cell is taken out again when its delay leaves the path's setup slack under the floor.
  set setup_after [setup_slack $pin]
  if {$setup_after eq "" || $setup_after < $hold_setup_floor} {
    remove_buffers $cell
    lappend hold_skipped "$name $scene hold $hold ps, setup at ss $setup_after ps with the cell"
    continue
  }
  lappend hold_fixes [format "%s %s at %s, %s hold %.1f ps, setup at ss %.1f to %.1f ps, from %s" \
    $cell $hold_cell $name $scene $hold $setup $setup_after $start]
}
foreach line $hold_fixes {
  puts "eco: $line"
}
foreach line $hold_skipped {
  puts "eco: hold left at $line"
}

# Existing cells stay locked while the new and resized ones are legalized, so that only their nets move.
set added {}
set resized {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters_before $name]} {
    lappend added $name
  } elseif {[dict get $masters_before $name] ne [[$inst getMaster] getName]} {
    lappend resized $name
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
# New cells keep a site of padding from their neighbours, as the tree stage's legalization gives every cell. Without
# it the new cells of trial-1.3d abutted locked cells at the core edges, and 25 shorts on their pins' wires stayed
# through three routes.
if {[llength $added]} {
  set_placement_padding -instances [get_cells $added] -left $::env(PLACE_PAD) -right $::env(PLACE_PAD)
}
set removed 0
dict for {name master} $masters_before {
  if {[$block findInst $name] eq "NULL" && ![string match FILLER* $master] && ![string match DECAP* $master]} {
    incr removed
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
  }
}

# nets to route again: new nets, nets whose pins changed, and nets of added, resized or moved cells
set pins_after [net_signatures]
set reroute {}
dict for {name pins} $pins_after {
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
    lappend reroute $name
  }
}
foreach name $reroute {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_report_file [stage_report eco_congestion.rpt]

# A net whose guides the global router rewrote loses its old wire as well, since that wire may leave the new
# guides. Every net to be routed must then have guides over each of its pins.
set guides_after [guide_signatures]
set regrouted 0
dict for {name guides} $guides_after {
  if {$name in $reroute} {
    continue
  }
  if {![dict exists $guides_before $name] || [dict get $guides_before $name] ne $guides} {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    lappend reroute $name
    incr regrouted
  }
}

set unguided [unguided_nets $reroute]
if {[llength $unguided]} {
  error "eco: [llength $unguided] nets have a pin outside their guides: [lrange $unguided 0 9]"
}
puts "eco: [llength $added] cells added, [llength $resized] resized, [dict size $swapped] swapped,\
  $removed removed; [llength $reroute] nets to route again ($regrouted for new guides alone)"

# Detailed route of the open nets. In trial-1.4b the first route stopped on a pin without an access point
# (DRT-1231), on a net that the ECO had not touched, with 92 violations made; the routes after it in the same
# session, of the nets named (trial-1.4b) and then of the whole design from no wire (release-1.4b's first ECO), all
# ended with the same 92, while a route of the whole design in a new session from the same placed database ended
# with none. The router keeps its own copy of
# the design between routes of one session. So the incremental route here takes no second route after a stop, and
# when it fails, by a stop or by violations left after three routes of the nets named, a child session routes the
# whole design from the placed database, as the route stage routes it, fills it, writes the stage's database and
# extracts it.
set_thread_count $::env(ROUTE_THREADS)
set routed 0
set full_route 0
if {[llength $reroute]} {
  write_db $eco_dir/placed.odb
  set ::route_max_stops 1
  if {[catch {set reroute [route_open_nets eco $reroute [stage_report eco_drc.rpt]]} message]} {
    puts "eco: the incremental route failed ($message); a child session routes the whole design again"
    if {[file exists [stage_report eco_drc.rpt]]} {
      file rename -force [stage_report eco_drc.rpt] [stage_report eco_drc_incremental.rpt]
    }
    file delete $eco_dir/eco.spef
    exec env ECO_FULL_ROUTE=1 $openroad -exit -no_init -threads $::env(NUM_CORES) [info script] >@ stdout 2>@ stderr
    if {![file exists $eco_dir/eco.spef]} {
      error "eco: the child session's route of the whole design wrote no $eco_dir/eco.spef"
    }
    set full_route 1
  }
  set routed 1
}
if {$full_route} {
  # the child session ended without a violation, or it would have stopped with an error
  set violations 0
} else {
  set violations [expr {$routed ? [drt::detailed_route_num_drvs] : 0}]
  filler_placement $::fill_cells
  check_placement -verbose
  write_stage $::env(BUILD_DIR)/5_2_eco.odb
  # figures after the ECO, from a new extraction of the written database
  extract_to $eco_dir/eco.spef
}
read_both $eco_dir/eco.spef
stage_timing "after the ECO" $report
set checks_after [limit_checks $limit_margin]
append_report $report "limits at ss, after the ECO\n[limit_summary $checks_after]"
set lines [list "cells added [llength $added], resized [llength $resized], swapped to SLVT [dict size $swapped],\
  removed $removed"]
lappend lines "  added: [lrange $added 0 19]"
lappend lines "  resized: [lrange $resized 0 19]"
lappend lines "hold cells at load pins [llength $hold_fixes], endpoints left under the margin [llength $hold_skipped]"
foreach line $hold_fixes {
  lappend lines "  $line"
}
foreach line $hold_skipped {
  lappend lines "  left: $line"
}
dict for {name masters} $swapped {
  lappend lines "  swapped: $name [lindex $masters 0] to [lindex $masters 1] (wires kept)"
}
lappend lines [expr {$full_route ? "the incremental route failed, and a child session routed every net again" : \
  "the incremental route passed"}]
lappend lines "nets routed again [llength $reroute], $regrouted of them for new guides alone"
lappend lines "  nets: [lrange [lsort $reroute] 0 29]"
lappend lines [expr {$routed ? "router violations $violations" : "router not run, no net to route"}]
append_report $report [join $lines \n]
