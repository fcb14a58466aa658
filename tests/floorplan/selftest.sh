#!/bin/sh
# check_floorplan.tcl on a damaged copy of the placed design and on settings off target; each item must fail
set -u
work=$SELFTEST_DIR
mkdir -p "$work"
openroad=${OPENROAD:-openroad}

cat > "$work/damage.tcl" <<'TCL'
source $::env(TECH_TCL)
read_db $::env(PLACED_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc move {inst dx dy {orient ""}} {
  set status [$inst getPlacementStatus]
  $inst setPlacementStatus PLACED
  lassign [$inst getLocation] x y
  if {$orient ne ""} {
    $inst setOrient $orient
  }
  $inst setLocation [expr {$x + $dx}] [expr {$y + $dy}]
  $inst setPlacementStatus $status
}

# the next scan flop after a net, across buffers
proc next_flop {net} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal]} {
      continue
    }
    if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "SI"} {
      return $inst
    }
    if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      set found [next_flop [[$inst findITerm Y] getNet]]
      if {$found ne ""} {
        return $found
      }
    }
  }
  return ""
}

proc chain_flops {chain count} {
  set net [[[ord::get_db_block] findBTerm "scan_in\[$chain\]"] getNet]
  set flops {}
  while {[llength $flops] < $count} {
    set flop [next_flop $net]
    if {$flop eq ""} {
      error "selftest: chain $chain ends after [llength $flops] flops"
    }
    lappend flops $flop
    set net [[$flop findITerm QN] getNet]
  }
  return $flops
}

# macros: one turned upside down, one facing its partner, one moved 5 um down its column
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [$inst getName]
  }
}
set macros [lsort $macros]
move [$block findInst [lindex $macros end]] 0 0 R180
foreach name $macros {
  set inst [$block findInst $name]
  if {[$inst getOrient] eq "MY" && $name ne [lindex $macros end]} {
    move $inst 0 0 R0
    puts "selftest: $name turned to R0"
    break
  }
}
set map [$block findInst [lindex [lsearch -all -inline $macros u_map*] 0]]
move $map 0 [expr {-5 * $dbu}]

# a cell against a macro
set macro_box [[$block findInst [lindex $macros 0]] getBBox]
foreach inst [$block getInsts] {
  if {[string match BUF* [[$inst getMaster] getName]]} {
    $inst setLocation [$macro_box xMax] [$macro_box yMin]
    puts "selftest: [$inst getName] against [lindex $macros 0]"
    break
  }
}

# a write ingress pin moved to the east edge
set die [$block getDieArea]
foreach bterm [$block getBTerms] {
  if {[string match wr_* [$bterm getName]]} {
    set pin [lindex [$bterm getBPins] 0]
    set box [lindex [$pin getBoxes] 0]
    set layer [$box getTechLayer]
    set width [$box getDX]
    set height [$box getDY]
    set y [$box yMin]
    odb::dbBox_destroy $box
    odb::dbBox_create $pin $layer [expr {[$die xMax] - $width}] $y [$die xMax] [expr {$y + $height}]
    puts "selftest: [$bterm getName] on the east edge"
    break
  }
}

# chain 0 takes an axi_clk flop's clock, chain 3 is cut, chain 1 skips ten flops, chain 2 ends on a
# synchronizer's name, and a synchronizer stage loses its name
set axi_net [[$block findBTerm axi_clk] getNet]
set flop [lindex [chain_flops 0 5] 4]
[$flop findITerm CLK] disconnect
[$flop findITerm CLK] connect $axi_net
set flop [lindex [chain_flops 3 20] 19]
[$flop findITerm SI] disconnect
set flops [chain_flops 1 30]
set source [[[lindex $flops 10] findITerm SI] getNet]
[[lindex $flops 10] findITerm SI] disconnect
[[lindex $flops 20] findITerm SI] disconnect
[[lindex $flops 20] findITerm SI] connect $source
set net [[$block findBTerm {scan_out[2]}] getNet]
while {1} {
  set driver [[$net getFirstOutput] getInst]
  if {[string match SDF* [[$driver getMaster] getName]]} {
    break
  }
  set net [[$driver findITerm A] getNet]
}
$driver rename {u_selftest.u_sync.stage[0]}
foreach inst [$block getInsts] {
  if {[string match DFFASRHQN* [[$inst getMaster] getName]]} {
    puts "selftest: [$inst getName] renamed"
    $inst rename selftest_stray_flop
    break
  }
}

# a spare flop joins chain 5
set spare ""
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && [string match SDF* [[$inst getMaster] getName]]} {
    set spare $inst
    break
  }
}
if {$spare eq ""} {
  error "selftest: no spare flop in the placed design"
}
set flop [lindex [chain_flops 5 10] 9]
set source [[$flop findITerm SI] getNet]
[$flop findITerm SI] disconnect
[[$spare findITerm SI] getNet] setDoNotTouch 0
[$spare findITerm SI] disconnect
[$spare findITerm SI] connect $source
set spare_out [odb::dbNet_create $block selftest_spare_out]
[$spare findITerm QN] connect $spare_out
[$flop findITerm SI] connect $spare_out
puts "selftest: [$spare getName] on chain 5"

write_db $::env(DAMAGED_ODB)
TCL

cat > "$work/tech.tcl" <<TCL
source $TECH_TCL
set max_routing_layer M8
set power_layers {M7 M9}
TCL

DAMAGED_ODB="$work/damaged.odb" $openroad -exit -no_init "$work/damage.tcl" > "$work/damage.log" 2>&1 \
  || { tail -5 "$work/damage.log"; echo "FAIL: selftest could not damage the placed design"; exit 1; }
PLACED_ODB="$work/damaged.odb" TECH_TCL="$work/tech.tcl" CORE_UTILIZATION=45 CORE_ASPECT_RATIO=1.5 \
  PORT_BAND=20 MACRO_GAP_MIN=10 $openroad -exit -no_init tests/floorplan/check_floorplan.tcl > "$work/damaged.log" 2>&1
code=$?

status=0
for expected in 'CORE_UTILIZATION is' 'CORE_ASPECT_RATIO is' 'PORT_BAND is' 'MACRO_GAP_MIN is' \
  'orientation R180' 'pins west, east expected' 'vertical gap of' \
  'keep-out around the macros' 'on the east edge, west expected' 'routes signals up to M8' \
  'supply pin layers' 'is clocked by' 'breaks after' 'on no chain' 'differ in length' \
  'synchronizer first stage' 'neither a scan flop' 'spare flop'; do
  if grep -q "^FAIL: .*$expected" "$work/damaged.log"; then
    echo "selftest: fails with '$expected', as it must"
  else
    echo "FAIL: selftest: no failure with '$expected' (log $work/damaged.log)"
    status=1
  fi
done
if [ $code -eq 0 ] || ! grep -q '^FAIL: floorplan' "$work/damaged.log"; then
  echo "FAIL: selftest: the damaged design passed (exit $code)"
  status=1
fi
[ $status -eq 0 ] && echo "PASS: floorplan selftest" || echo "FAIL: floorplan selftest"
exit $status
