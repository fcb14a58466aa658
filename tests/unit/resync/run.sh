#!/bin/sh
# Unit testbenches of the bitmap, scanner and register block, run with Icarus.
# Usage: tests/unit/resync/run.sh [bench ...]   (default: every bench)
set -u
root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${RESYNC_BUILD:-$root/build/resync}
mkdir -p "$out"
cd "$root"

common="rtl/mwt_clock_gate.v tb/models/asap7_cells.v rtl/mwt_sram_256x64.v tb/models/fakeram_256x64.v"

sources() {
  case $1 in
    bitmap_tb)  echo "rtl/mwt_bitmap.v" ;;
    scanner_tb) echo "rtl/mwt_scanner.v rtl/mwt_bitmap.v" ;;
    csr_tb)     echo "rtl/mwt_csr.v" ;;
  esac
}

benches=${*:-"bitmap_tb scanner_tb csr_tb"}
status=0
for bench in $benches; do
  log=$out/$bench.log
  if ! iverilog -g2012 -o "$out/$bench.vvp" -s "$bench" tests/unit/resync/$bench.v $(sources "$bench") $common > "$log" 2>&1; then
    echo "FAIL $bench: compile, see $log"
    status=1
    continue
  fi
  timeout 600 vvp -n "$out/$bench.vvp" >> "$log" 2>&1
  if grep -q "^PASS $bench" "$log" && ! grep -q "^FAIL" "$log"; then
    grep "^PASS" "$log"
  else
    echo "FAIL $bench, see $log"
    grep "FAIL" "$log" | head -5
    status=1
  fi
done
exit $status
