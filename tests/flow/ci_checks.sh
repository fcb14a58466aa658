#!/bin/sh
# the flow's constraints, macros and supplies on the placed database, then the same on a damaged copy,
# which must fail on each
set -u
work=$CHECK_DIR
mkdir -p "$work"
openroad=${OPENROAD:-openroad}

# one session; FAIL lines of the Tcl, plus every warning or error met while the SDC is read
run_checks() {
  log=$1
  CHECK_SDC=$2 PLACED_ODB=$3 $openroad -exit -no_init -threads 2 tests/flow/ci_checks.tcl > "$log" 2>&1
  code=$?
  awk '
    /^SDC BEGIN/ { inside = 1; next }
    /^SDC END/ { inside = 0; ended = 1; next }
    inside && /(WARNING|ERROR|Error|Warning)/ { print "FAIL: while reading the SDC: " $0 }
    /^FAIL: / || /^RESULT / || /^[a-z ]+: / || /^  / { print }
    END { if (!ended) print "FAIL: the SDC was not read to its end" }
  ' "$log"
  grep -q '^RESULT failures ' "$log" || { echo "FAIL: the session ended early (exit $code, log $log)"; return 1; }
  [ $code -eq 0 ] || { echo "FAIL: openroad exit $code"; return 1; }
  ! grep -q '^FAIL' "$log" || return 1
  awk '/^SDC BEGIN/,/^SDC END/' "$log" | grep -qE 'WARNING|ERROR|Error|Warning' && return 1
  return 0
}

status=0
echo "flow checks on $PLACED_ODB with $FLOW_SDC"
run_checks "$work/placed.log" "$FLOW_SDC" "$PLACED_ODB" > "$work/placed.txt"
good=$?
grep -v '^  supply pin\|^  unconstrained' "$work/placed.txt" | head -40
[ $good -eq 0 ] || status=1

# damaged copy: a constraint on a port that does not exist, a clock gate that passes no clock, a macro moved onto
# its neighbour and one out of the core, a cell's supply pin left open, the ground net without pins and grid
cat > "$work/damaged.sdc" <<SDC
source $FLOW_SDC
set_output_delay 100 -clock clk [get_ports no_such_port]
set_disable_timing [lindex [get_cells -filter {ref_name =~ ICG*} *] 0]
SDC
cat > "$work/damage.tcl" <<'TCL'
source $::env(TECH_TCL)
read_db $::env(PLACED_ODB)
set block [ord::get_db_block]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
# the first macro onto its neighbour, the last out of the core
set sorted [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $macros]
foreach inst [list [lindex $sorted 0] [lindex $sorted end]] shift {-1000 -3000} {
  lassign [$inst getLocation] x y
  set status [$inst getPlacementStatus]
  $inst setPlacementStatus PLACED
  $inst setLocation $x [expr {$y + $shift}]
  $inst setPlacementStatus $status
  puts "damage: [$inst getName] moved by $shift dbu"
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && [string match *_ASAP7_75t_* [[$inst getMaster] getName]]} {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] eq "POWER"} {
        $iterm disconnect
        puts "damage: [$inst getName]/[[$iterm getMTerm] getName] open"
        break
      }
    }
    break
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] eq "GROUND"} {
    foreach bterm [$net getBTerms] {
      odb::dbBTerm_destroy $bterm
    }
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
    puts "damage: [$net getName] without pins and grid"
    break
  }
}
write_db $::env(DAMAGED_ODB)
TCL
DAMAGED_ODB="$work/damaged.odb" $openroad -exit -no_init "$work/damage.tcl" > "$work/damage.log" 2>&1 \
  || { echo "FAIL: could not write the damaged copy (log $work/damage.log)"; exit 1; }
run_checks "$work/damaged.log" "$work/damaged.sdc" "$work/damaged.odb" > "$work/damaged.txt"
bad=$?
for expected in 'while reading the SDC.*no_such_port' 'unconstrained endpoints' 'outside the core' \
  'overlap' 'not on a supply net' 'has no block pin' 'has no grid'; do
  if grep -q "^FAIL: .*$expected" "$work/damaged.txt"; then
    echo "selftest: damaged copy fails with '$expected', as it must"
  else
    echo "FAIL: selftest: the damaged copy does not fail with '$expected' (log $work/damaged.log)"
    status=1
  fi
done
[ $bad -ne 0 ] || { echo "FAIL: selftest: the damaged copy passed"; status=1; }

# the global-route stage's occupancy estimate on its hand-made case and on two bad inputs
${PYTHON:-python3} tests/flow/route_occupancy_test.py || status=1

if [ $status -eq 0 ]; then
  echo "PASS: flow checks"
else
  echo "FAIL: flow checks"
fi
exit $status
