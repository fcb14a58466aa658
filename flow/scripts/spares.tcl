# spare cells for metal-only fixes, named spare_<cluster>_<kind>_<n>

set spare_kit {
  inv  INVx2_ASAP7_75t_L   2 lo
  nand NAND2x1_ASAP7_75t_L 2 hi
  nor  NOR2x1_ASAP7_75t_L  2 lo
  ao   AO22x1_ASAP7_75t_L  2 lo
  flop SDFHx1_ASAP7_75t_L  1 lo
}
set spare_grid 6
set spare_units {
  ovl u_overlap    8
  cmp u_completion 4
  scn u_scanner    4
}

# the standard cell nearest a point, so that a cluster never lands on a macro
proc mwt_spare_anchor {cells x y} {
  set best ""
  set best_distance 0
  foreach cell $cells {
    lassign $cell cell_x cell_y
    set distance [expr {abs($cell_x - $x) + abs($cell_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best [list $cell_x $cell_y]
      set best_distance $distance
    }
  }
  return $best
}

# k-means on cell locations, seeded along the sorted list
proc mwt_spare_centres {points count} {
  set points [lsort -integer -index 0 $points]
  set centres {}
  for {set index 0} {$index < $count} {incr index} {
    lappend centres [lindex $points [expr {($index * 2 + 1) * [llength $points] / (2 * $count)}]]
  }
  for {set pass 0} {$pass < 12} {incr pass} {
    set sums [lrepeat $count {0 0 0}]
    foreach point $points {
      lassign $point x y
      set nearest 0
      set nearest_distance -1
      set index 0
      foreach centre $centres {
        lassign $centre centre_x centre_y
        set distance [expr {hypot($x - $centre_x, $y - $centre_y)}]
        if {$nearest_distance < 0 || $distance < $nearest_distance} {
          set nearest $index
          set nearest_distance $distance
        }
        incr index
      }
      lassign [lindex $sums $nearest] sum_x sum_y members
      lset sums $nearest [list [expr {$sum_x + $x}] [expr {$sum_y + $y}] [incr members]]
    }
    set moved {}
    foreach sum $sums centre $centres {
      lassign $sum sum_x sum_y members
      if {$members == 0} {
        lappend moved $centre
      } else {
        lappend moved [list [expr {$sum_x / $members}] [expr {$sum_y / $members}]]
      }
    }
    set centres $moved
  }
  return $centres
}

proc mwt_spares_create {} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set core [$block getCoreArea]

  # sample of placed standard cells, and the cells of each unit
  set cells {}
  set unit_cells [dict create]
  set index 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$inst isPlaced] || [string match TAPCELL* [$master getName]]} {
      continue
    }
    set location [$inst getLocation]
    if {[incr index] % 8 == 0} {
      lappend cells $location
    }
    foreach {key prefix count} $::spare_units {
      if {[string match $prefix.* [$inst getName]]} {
        dict lappend unit_cells $key $location
      }
    }
  }

  # grid clusters, one per grid cell that holds standard cells near its centre
  set clusters {}
  set step_x [expr {[$core dx] / $::spare_grid}]
  set step_y [expr {[$core dy] / $::spare_grid}]
  for {set row 0} {$row < $::spare_grid} {incr row} {
    for {set column 0} {$column < $::spare_grid} {incr column} {
      set x [expr {[$core xMin] + ($column + 0.5) * $step_x}]
      set y [expr {[$core yMin] + ($row + 0.5) * $step_y}]
      lassign [mwt_spare_anchor $cells $x $y] anchor_x anchor_y
      if {abs($anchor_x - $x) < $step_x / 2 && abs($anchor_y - $y) < $step_y / 2} {
        lappend clusters [list g${row}${column} $anchor_x $anchor_y]
      }
    }
  }

  # unit clusters
  foreach {key prefix count} $::spare_units {
    if {![dict exists $unit_cells $key]} {
      error "spares: no cell of $prefix"
    }
    set index 0
    foreach centre [mwt_spare_centres [dict get $unit_cells $key] $count] {
      lassign [mwt_spare_anchor [dict get $unit_cells $key] {*}$centre] anchor_x anchor_y
      lappend clusters [list $key$index $anchor_x $anchor_y]
      incr index
    }
  }

  # Spare flops are clocked by clk and left to the tree builder. A flop with a tied clock would be an unclocked
  # register, which stops check_constraints in the placement and tree stages.
  set clock [[$block findBTerm clk] getNet]
  set total 0
  set created {}
  set tie_nets {}
  foreach cluster $clusters {
    lassign $cluster name x y
    set ties [dict create]
    foreach {level master pin} {lo TIELOx1_ASAP7_75t_L L hi TIEHIx1_ASAP7_75t_L H} {
      set tie [odb::dbInst_create $block [$db findMaster $master] spare_${name}_tie${level}_0]
      set net [odb::dbNet_create $block spare_${name}_$level]
      [$tie findITerm $pin] connect $net
      $tie setLocation [expr {int($x)}] [expr {int($y)}]
      $tie setPlacementStatus PLACED
      lappend created $tie
      incr total
      dict set ties $level $net
    }
    foreach {kind master count level} $::spare_kit {
      for {set index 0} {$index < $count} {incr index} {
        set inst [odb::dbInst_create $block [$db findMaster $master] spare_${name}_${kind}_$index]
        foreach iterm [$inst getITerms] {
          if {[$iterm isClocked]} {
            $iterm connect $clock
          } elseif {[$iterm isInputSignal]} {
            $iterm connect [dict get $ties $level]
          }
        }
        $inst setLocation [expr {int($x)}] [expr {int($y)}]
        $inst setPlacementStatus PLACED
        # a dont_touch flop stops the tree builder (ODB-0370)
        if {$kind ne "flop"} {
          lappend created $inst
        }
        incr total
      }
    }
    lappend tie_nets {*}[dict values $ties]
  }

  # global_connect skips dont_touch cells, so the supplies go on first
  global_connect
  foreach inst $created {
    $inst setDoNotTouch 1
  }
  foreach net $tie_nets {
    $net setDoNotTouch 1
  }
  utl::report "spares: $total cells, ties included, in [llength $clusters] clusters"
  set ::spare_total $total
}

# names, masters and legal locations, with a count that must still hold and supplies on every spare
proc mwt_spares_report {file} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set lines {}
  set count 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^spare_([a-z]+[0-9]+)_([a-z]+)_[0-9]+$} $name -> cluster kind]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        error "spares: $name has no supply on [[$iterm getMTerm] getName]"
      }
    }
    lassign [$inst getLocation] x y
    lappend lines [format "%-24s %-22s %9.3f %9.3f %s" $name [[$inst getMaster] getName] \
      [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $cluster]
    incr count
  }
  if {[info exists ::spare_total] && $count != $::spare_total} {
    error "spares: $count of $::spare_total spare cells left"
  }
  set channel [open $file w]
  puts $channel [format "%-24s %-22s %9s %9s %s" name master x_um y_um cluster]
  puts $channel [join [lsort $lines] \n]
  close $channel
  utl::report "spares: $count cells listed in $file"
}

switch -- $::spare_step {
  create {
    mwt_spares_create
  }
  report {
    mwt_spares_report [file join $::env(REPORT_DIR) spare_cells.txt]
  }
  default {
    error "spares: unknown step $::spare_step"
  }
}
