#!/bin/sh
# Unit testbenches of the bitmap and scanner, run with Icarus.
# Usage: tests/unit/resync/run.sh [bench ...]   (default: every bench)
# RTL=<dir> runs the benches on another copy of the sources.
set -u
root=$(cd "$(dirname "$0")/../../.." && pwd)
rtl=${RTL:-$root/rtl}
out=${RESYNC_BUILD:-$root/build/rtlr/resync}
mkdir -p "$out"

common="$rtl/mwt_clock_gate.v $root/tb/models/asap7_cells.v $rtl/mwt_sram_256x64.v $root/tb/models/fakeram_256x64.v"

sources() {
  case $1 in
    bitmap_tb)  echo "$rtl/mwt_bitmap.v" ;;
    scanner_tb) echo "$rtl/mwt_scanner.v $rtl/mwt_bitmap.v" ;;
  esac
}

benches=${*:-"bitmap_tb scanner_tb"}
status=0
for bench in $benches; do
  log=$out/$bench.log
  if ! iverilog -g2012 -o "$out/$bench.vvp" -s "$bench" "$root/tests/unit/resync/$bench.v" $(sources "$bench") $common > "$log" 2>&1; then
    echo "FAIL $bench: compile, see $log"
    status=1
    continue
  fi
  timeout 600 vvp -n "$out/$bench.vvp" >> "$log" 2>&1
  code=$?
  if [ $code -ne 0 ]; then
    echo "FAIL $bench: exit $code, see $log"
    status=1
  elif grep -q "^PASS $bench" "$log" && ! grep -q "^FAIL" "$log"; then
    grep "^PASS" "$log"
  else
    echo "FAIL $bench, see $log"
    grep "FAIL" "$log" | head -5
    status=1
  fi
done
exit $status
