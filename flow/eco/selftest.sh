#!/bin/sh
# The ECO scripts on the small cases of tests/cases/eco: a plan found and proven, a routed base changed in metal,
# and every bad input rejected with its fault named. Any step that cannot run fails the self-test.
set -f
cases=tests/cases/eco
work=$ECO_SELFTEST_DIR
limit=600
rm -rf "$work"
mkdir -p "$work"
failures=0

fail() {
  echo "eco-selftest: FAIL $1"
  failures=$((failures + 1))
}

# a good case: exit 0 and the line that shows the result
expect_pass() {
  name=$1
  pattern=$2
  shift 2
  if ! timeout $limit env "$@" > "$work/$name.log" 2>&1; then
    fail "$name ended with an error, log in $work/$name.log"
    tail -5 "$work/$name.log"
    return 1
  elif ! grep -q -E "$pattern" "$work/$name.log"; then
    fail "$name gave no '$pattern', log in $work/$name.log"
    return 1
  fi
  echo "eco-selftest: $name passed: $(grep -E "$pattern" "$work/$name.log" | tail -1)"
}

# a bad input: an error that names the fault
expect_reject() {
  name=$1
  pattern=$2
  shift 2
  if timeout $limit env "$@" > "$work/$name.log" 2>&1; then
    fail "$name accepted a bad input, log in $work/$name.log"
  elif grep -q -E "$pattern" "$work/$name.log"; then
    echo "eco-selftest: $name rejected: $(grep -E "$pattern" "$work/$name.log" | head -1)"
  else
    fail "$name failed without naming the fault, log in $work/$name.log"
    tail -5 "$work/$name.log"
  fi
}

# every line of a list must stand in a report
expect_lines() {
  name=$1
  report=$2
  shift 2
  if ! test -s "$report"; then
    fail "$name wrote no $report"
    return 1
  fi
  for line in "$@"; do
    grep -q -x -F -e "$line" "$report" || fail "$name: no line '$line' in $report"
  done
}

# tools and cases
for tool in "$PYTHON" "$OPENROAD" yosys timeout; do
  command -v "$tool" > /dev/null || { echo "eco-selftest: FAIL, no $tool on the path"; exit 1; }
done
for file in base.v patched.v case.sdc base.def changed.def; do
  test -s "$cases/$file" || { echo "eco-selftest: FAIL, $cases/$file is missing"; exit 1; }
done

# technology set-up of the kit, for the Liberty and the layout
if ! $PYTHON flow/tech/make_tech.py --platform "$PLATFORM_DIR" --out "$work/tech" > "$work/tech.log" 2>&1; then
  tail -5 "$work/tech.log"
  echo "eco-selftest: FAIL, no technology set-up, log in $work/tech.log"
  exit 1
fi
libs=$(set +f; ls "$work"/tech/lib/ss/*.lib 2> /dev/null)
[ -n "$libs" ] || { echo "eco-selftest: FAIL, no SS Liberty in $work/tech/lib/ss"; exit 1; }

# plan: found, checked and proven on the good case
plan="$PYTHON flow/eco/plan.py --patched $cases/patched.v --liberty $libs --patterns 262144 --check-patterns 131072"
expect="u_status.sticky u_status.rdata[0]"
expect_pass plan_good 'self-check and proof pass' $plan --base $cases/base.v --expect $expect \
  --out "$work/plan.json" --report "$work/plan.txt" --work "$work/plan_work"
test -s "$work/plan.json" || fail "plan_good wrote no $work/plan.json"

# plan: a swapped pin, a register left out of the expected list, a base with too few spares
grep -v -E 'spare_g00_(nand|nor|ao)_' $cases/base.v > "$work/few_spares.v"
cmp -s "$work/few_spares.v" $cases/base.v && fail "no NAND2, NOR2 or AO22 spare to take out of $cases/base.v"
expect_reject plan_swap 'self-check: next state of .* differs' $plan --base $cases/base.v --expect $expect \
  --out "$work/swap.json" --plant-swap
expect_reject plan_expect 'are not the expected' $plan --base $cases/base.v --expect 'u_status.rdata[0]' \
  --out "$work/expect.json"
expect_reject plan_spares 'no alternative fits the free spares' $plan --base "$work/few_spares.v" --expect $expect \
  --out "$work/spares.json"

# DEF comparison: no difference for a DEF against itself, every difference of the changed one
expect_pass compare_equal 'nets rerouted 0,' $PYTHON flow/eco/compare.py $cases/base.def $cases/base.def \
  --out "$work/compare_equal.txt"
expect_lines compare_equal "$work/compare_equal.txt" "cells added 0" "cells removed 0" "cells resized 0" \
  "cells moved 0" "nets reconnected 0" "nets rerouted 0, of them not reconnected 0" "special nets changed 0" "  none"
expect_pass compare_changed 'nets rerouted 3,' $PYTHON flow/eco/compare.py $cases/base.def $cases/changed.def \
  --out "$work/compare_changed.txt"
expect_lines compare_changed "$work/compare_changed.txt" "cells added 0" "cells moved 1 u2" "nets reconnected 2" \
  "  eco_net_1" "  n1" "nets rerouted 3, of them not reconnected 1" "  y" \
  "  M2            1      3" "  M3            1      2" "  M4            1      1" \
  "  VIA23         0      2" "  VIA34         1      1"
sed '/^NETS/,/^END NETS/d' $cases/changed.def > "$work/no_nets.def"
expect_reject compare_no_nets 'no NETS section' $PYTHON flow/eco/compare.py $cases/base.def "$work/no_nets.def" \
  --out "$work/compare_no_nets.txt"

# apply: the plan wired on a routed base, no cell added, moved or resized, nothing routed above the top layer
layout="TECH_TCL=$work/tech/tech.tcl FLOW_SDC=$cases/case.sdc ROUTE_THREADS=2 REPORT_DIR=$work/reports"
mkdir -p "$work/reports" "$work/eco"
expect_pass layout 'placed and routed' $layout CASE_NETLIST=$cases/base.v CASE_TOP=eco_case \
  CASE_ODB="$work/base.odb" $OPENROAD -exit -no_init -threads 2 flow/eco/selftest_layout.tcl
apply="$layout ECO_BASE_ODB=$work/base.odb ECO_TOP_LAYER=M5"
expect_pass apply 'eco: router violations 0' $apply ECO_PLAN="$work/plan.json" ECO_DIR="$work/eco" \
  $OPENROAD -exit -no_init -threads 2 flow/eco/apply.tcl
echo "read_db $work/eco/5_2_eco.odb; write_def $work/eco/5_2_eco.def" > "$work/write_def.tcl"
timeout $limit $OPENROAD -exit -no_init "$work/write_def.tcl" > "$work/write_def.log" 2>&1 \
  && test -s "$work/eco/5_2_eco.def" || fail "no DEF of the changed layout, log in $work/write_def.log"
expect_pass compare_apply 'nets rerouted' $PYTHON flow/eco/compare.py "$work/base.def" "$work/eco/5_2_eco.def" \
  --out "$work/compare_apply.txt"
connected=$(sed -n 's/^eco: nets connected \([0-9]*\), routed.*/\1/p' "$work/apply.log")
expect_lines compare_apply "$work/compare_apply.txt" "cells added 0" "cells removed 0" "cells resized 0" \
  "cells moved 0" "nets reconnected ${connected:-unknown}" \
  "nets rerouted ${connected:-unknown}, of them not reconnected 0" "special nets changed 0"
if grep -q -E '^  (M[6-9]|VIA[5-9]|V[5-9])' "$work/compare_apply.txt"; then
  fail "compare_apply: shapes changed above M5 in $work/compare_apply.txt"
fi

# apply: a plan that needs more AO22 spares than the layout holds
$PYTHON -c 'import json, sys
plan = json.load(open(sys.argv[1]))
extra = [dict(cell, name=cell["name"] + "_extra", outputs={pin: net + "_extra" for pin, net in cell["outputs"].items()})
         for cell in plan["cells"] if cell["master"].startswith("AO22")]
plan["cells"] += extra * 2
json.dump(plan, open(sys.argv[2], "w"), indent=2)' "$work/plan.json" "$work/plan_extra.json" \
  || fail "no plan with extra cells written"
mkdir -p "$work/eco_extra"
expect_reject apply_spares 'no free spare AO22x1_ASAP7_75t_L left' $apply ECO_PLAN="$work/plan_extra.json" \
  ECO_DIR="$work/eco_extra" $OPENROAD -exit -no_init -threads 2 flow/eco/apply.tcl

if [ $failures -ne 0 ]; then
  echo "eco-selftest: FAIL, $failures failures"
  exit 1
fi
echo "eco-selftest: PASS, plan found and proven, change applied in metal, every bad input rejected"
