# Detailed route of the nets whose wires were destroyed. The router can stop with DRT-1231 (a pin without an access
# point) on a net that was not touched, or end with violations. The nets named then lose their wires and are routed
# again. Each cause has three routes of its own, because in trial-1.3d two DRT-1231 stops took the routes that the
# violations then needed, and violations left after the third route that ends with them are an error. A caller that
# sets ::route_max_stops takes fewer routes after stops. Returns the nets routed.
proc violation_nets {words} {
  set block [ord::get_db_block]
  set nets {}
  foreach word $words {
    set net [$block findNet $word]
    if {$net eq "NULL" && [regexp {^(.+)/([^/]+)$} $word -> inst_name term_name]} {
      set inst [$block findInst $inst_name]
      if {$inst ne "NULL" && [$inst findITerm $term_name] ne "NULL"} {
        set net [[$inst findITerm $term_name] getNet]
      }
    }
    if {$net ne "NULL" && ![$net isSpecial] && [$net getName] ni $nets} {
      lappend nets [$net getName]
    }
  }
  return $nets
}

proc route_open_nets {tag reroute drc_report args} {
  set block [ord::get_db_block]
  set stops 0
  set attempt 0
  while {1} {
    utl::teeStringBegin
    set failed [catch {
      detailed_route \
        -output_drc $drc_report \
        -droute_end_iter 64 \
        -verbose 1 {*}$args
    } message]
    set log [utl::teeStringEnd]

    if {$failed} {
      incr stops
      set text [join [regexp -all -inline -line {^.*DRT-1231.*$} "$log\n$message"] \n]
      set blocked [violation_nets [regexp -all -inline {[^\s,;()]+} $text]]
      set max_stops [expr {[info exists ::route_max_stops] ? $::route_max_stops : 3}]
      if {$stops >= $max_stops || ![llength $blocked]} {
        error "$tag: detailed_route failed: $message"
      }
      set cause "DRT-1231"
    } else {
      set violations [drt::detailed_route_num_drvs]
      if {$violations == 0} {
        return $reroute
      }
      incr attempt
      set channel [open $drc_report]
      set text [read $channel]
      close $channel
      set blocked [violation_nets [lmap {- name} [regexp -all -inline {net:([^\s,]+)} $text] {set name}]]
      if {$attempt >= 3 || ![llength $blocked]} {
        error "$tag: $violations router violations remain after $attempt detailed routes (report $drc_report)"
      }
      set cause "$violations router violations"
    }

    foreach name $blocked {
      set net [$block findNet $name]
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      if {$name ni $reroute} {
        lappend reroute $name
      }
    }
    puts "$tag: $cause on [llength $blocked] nets, routing them again: [lrange $blocked 0 9]"
  }
}

# layer, count and end boxes of each net's guides, to find nets whose guides an incremental route rewrote
proc guide_signatures {} {
  set result [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set guides [$net getGuides]
    set ends {}
    foreach guide [list [lindex $guides 0] [lindex $guides end]] {
      if {$guide ne ""} {
        set box [$guide getBox]
        lappend ends [[$guide getLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      }
    }
    dict set result [$net getName] [list [llength $guides] $ends]
  }
  return $result
}

proc boxes_touch {a b} {
  expr {[$a xMin] <= [$b xMax] && [$b xMin] <= [$a xMax] && [$a yMin] <= [$b yMax] && [$b yMin] <= [$a yMax]}
}

proc unguided_nets {names} {
  set block [ord::get_db_block]
  set unguided {}
  foreach name $names {
    set net [$block findNet $name]
    set boxes [lmap guide [$net getGuides] {$guide getBox}]
    set pin_boxes [lmap iterm [$net getITerms] {$iterm getBBox}]
    foreach bterm [$net getBTerms] {
      lappend pin_boxes [$bterm getBBox]
    }
    if {[llength $pin_boxes] < 2} {
      continue
    }
    foreach pin_box $pin_boxes {
      set covered 0
      foreach box $boxes {
        if {[boxes_touch $box $pin_box]} {
          set covered 1
          break
        }
      }
      if {!$covered} {
        lappend unguided $name
        break
      }
    }
  }
  return $unguided
}

# The whole design routed again: every signal and clock wire is destroyed and all nets are routed, as the route
# stage routes them, with route_open_nets's handling of stops and violations. The ECO runs it in a session of its
# own (flow/mwt/eco.tcl). Returns the nets routed.
proc route_all_nets {tag drc_report} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    lappend nets [$net getName]
  }
  puts "$tag: every wire destroyed, [llength $nets] nets to route"
  return [route_open_nets $tag $nets $drc_report]
}
