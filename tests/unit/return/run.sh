#!/bin/sh
# Unit testbenches of the outstanding-write table, completion and replica queue, run with Verilator.
# Usage: tests/unit/return/run.sh [bench ...]   (default: every bench)
# RTL=<dir> runs the benches on another copy of the sources.
set -u
root=$(cd "$(dirname "$0")/../../.." && pwd)
rtl=${RTL:-$root/rtl}
out=${RETURN_BUILD:-$root/build/rtlr/return}
jobs=${RETURN_JOBS:-2}
mkdir -p "$out"

models="$root/tb/models/asap7_cells.v $root/tb/models/fakeram_256x128.v $root/tb/models/fakeregfile_64x64.v"

sources() {
  case $1 in
    tb_return) echo "$rtl/mwt_fanout.v $rtl/mwt_replica_queue.v $rtl/mwt_owt.v $rtl/mwt_completion.v \
                     $rtl/mwt_clock_gate.v $rtl/mwt_sram_256x128.v $rtl/mwt_regfile_64x64.v" ;;
    tb_queue)  echo "$rtl/mwt_replica_queue.v $rtl/mwt_clock_gate.v $rtl/mwt_regfile_64x64.v" ;;
  esac
}

benches=${*:-"tb_return tb_queue"}
status=0
for bench in $benches; do
  log=$out/$bench.log
  rm -rf "$out/obj_$bench"
  if ! verilator --binary --timing -j "$jobs" -Wno-fatal -Wno-lint -Wno-style --top-module "$bench" \
      -Mdir "$out/obj_$bench" "$root/tests/unit/return/$bench.sv" $(sources "$bench") $models > "$log" 2>&1; then
    echo "FAIL $bench: compile, see $log"
    status=1
    continue
  fi
  timeout 600 "$out/obj_$bench/V$bench" >> "$log" 2>&1
  code=$?
  if [ $code -ne 0 ]; then
    echo "FAIL $bench: exit $code, see $log"
    grep "FAIL\|ERROR" "$log" | head -5
    status=1
  elif grep -q "^PASS $bench" "$log" && ! grep -q "^FAIL\|^ERROR" "$log"; then
    grep "^FIGURE\|^PASS" "$log"
    sed -n "s/.*walltime \([0-9.]*\) s.*/$bench: simulation \1 s/p" "$log"
  else
    echo "FAIL $bench, see $log"
    grep "FAIL\|ERROR" "$log" | head -5
    status=1
  fi
done
exit $status
