# macro columns from west to east: port band, pair A, channel 1, pair B, channel 2, pair C, port band
# (Jhansi-MWT specification, Memories). Pins face outward from each back-to-back pair: R0 puts the
# pins west, MY puts them east.

proc banks {unit master count} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match "${unit}\[./\]*" [$inst getName]]} {
      lappend names [$inst getName]
    }
  }
  if {[llength $names] != $count} {
    error "floorplan: $count $master under $unit expected, [llength $names] found"
  }
  return [lsort -dictionary $names]
}

# Stacked macros stand two M4 tracks apart: abutted, the lowest pin of the upper one breaks M4 spacing to the lower
# one's shapes.
set stack_gap 0.096

proc macro_size {name} {
  set master [[[ord::get_db_block] findInst $name] getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

proc on_grid {value grid} {
  return [expr {round($value / $grid) * $grid}]
}

# one column: banks from the north edge down and from the south edge up, or one stack centred
proc place_column {names x orient arrangement} {
  global core_ly core_uy
  set count [llength $names]
  lassign [macro_size [lindex $names 0]] width height
  set span [expr {$core_uy - $core_ly}]
  if {$arrangement eq "middle"} {
    set gap [expr {($span - $count * $height) / 2}]
    set y [on_grid [expr {$core_ly + $gap}] 0.048]
    set locations {}
    foreach name $names {
      lappend locations $y
      set y [expr {$y + $height + $::stack_gap}]
    }
  } else {
    # Each macro's y stays on the 0.048 um M4 track pitch, or its pins miss the tracks (DRT-0418). The register
    # file is 28 um tall, off that pitch, so stacked ones stand up to 0.143 um apart, too little for a row.
    set north [expr {($count + 1) / 2}]
    set locations {}
    set top $core_uy
    for {set index 0} {$index < $north} {incr index} {
      set y [expr {floor(($top - $height) / 0.048 + 1e-6) * 0.048}]
      lappend locations $y
      set top [expr {$y - $::stack_gap}]
    }
    set lowest $y
    set south {}
    set y $core_ly
    for {set index 0} {$index < $count - $north} {incr index} {
      set y [expr {ceil($y / 0.048 - 1e-6) * 0.048}]
      set south [linsert $south 0 $y]
      set y [expr {$y + $height + $::stack_gap}]
    }
    set locations [concat $locations $south]
    set gap [expr {$lowest - $y}]
  }
  if {$gap < $::env(MACRO_GAP_MIN) - 1e-6} {
    error "floorplan: column at x $x leaves a vertical gap of $gap um"
  }
  foreach name $names y $locations {
    place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
    [[ord::get_db_block] findInst $name] setPlacementStatus FIRM
  }
  return [expr {$x + $width}]
}

set map_banks [banks u_map fakeram_256x64 2]
set bitmap_banks [banks u_bitmap fakeram_256x64 8]
set owt_banks [banks u_owt fakeram_256x128 4]
set queue_banks [concat [banks u_queue0 fakeregfile_64x64 2] [banks u_queue1 fakeregfile_64x64 2] \
  [banks u_queue2 fakeregfile_64x64 2]]

# widths: the channels share what the bands and pairs leave
lassign [macro_size [lindex $map_banks 0]] ram_width
lassign [macro_size [lindex $queue_banks 0]] regfile_width
set band $::env(PORT_BAND)
lassign $::env(CHANNEL_SHARES) share1 share2
set channels [expr {$core_ux - $core_lx - 2 * $band - 5 * $ram_width - $regfile_width}]
set channel1 [expr {$channels * $share1 / ($share1 + $share2)}]
if {$channel1 < 20 || $channels - $channel1 < 20} {
  error "floorplan: channels of [format %.1f $channel1] and [format %.1f [expr {$channels - $channel1}]] um are too narrow"
}

# pair A: maps at mid-height facing the west band, bitmap banks 0 to 3 facing channel 1
set x [on_grid [expr {$core_lx + $band}] 0.048]
set x [place_column $map_banks $x R0 middle]
set x [place_column [lrange $bitmap_banks 0 3] $x MY split]

# pair B: bitmap banks 4 to 7 facing channel 1, table banks 0 and 1 facing channel 2
set x [on_grid [expr {$x + $channel1}] 0.048]
set x [place_column [lrange $bitmap_banks 4 7] $x R0 split]
set x [place_column [lrange $owt_banks 0 1] $x MY split]

# pair C from the east band: table banks 2 and 3 facing channel 2, queue regfiles facing east
set x [expr {floor(($core_ux - $band - $regfile_width - $ram_width) / 0.048) * 0.048}]
set x [place_column [lrange $owt_banks 2 3] $x R0 split]
place_column $queue_banks $x MY split

set channel [open [stage_report macros.txt] w]
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts $channel [format "%-40s %-18s %-3s %9.3f %9.3f %9.3f %9.3f" [$inst getName] [[$inst getMaster] getName] \
      [$inst getOrient] [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
      [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
  }
}
close $channel
