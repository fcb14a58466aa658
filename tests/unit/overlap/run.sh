#!/bin/sh
# RTL=<dir> runs the bench on another copy of the sources, WINDOWS="16 32 48" picks the sizes
set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
rtl=${RTL:-$root/rtl}
models=${MODELS:-$root/tb/models}
out=${OUT:-$root/build/rtlw/overlap}
sizes=${WINDOWS:-"32 16 48"}
seed=${SEED:-1}

status=0
for size in $sizes; do
  dir=$out/w$size
  rm -rf "$dir"
  mkdir -p "$dir"
  if ! verilator --binary --timing -j 2 -Wno-fatal -Wno-DECLFILENAME --top-module overlap_tb -GWINDOWS=$size \
      --Mdir "$dir/obj" -o overlap_tb "$here/overlap_tb.sv" "$rtl/mwt_overlap.v" "$rtl/mwt_clock_gate.v" \
      "$models/asap7_cells.v" > "$dir/build.log" 2>&1; then
    echo "FAIL overlap_tb WINDOWS=$size: build, see $dir/build.log"
    status=1
    continue
  fi
  timeout 300 "$dir/obj/overlap_tb" +seed=$seed > "$dir/run.log" 2>&1
  code=$?
  if [ $code -ne 0 ]; then
    echo "FAIL overlap_tb WINDOWS=$size: exit $code, see $dir/run.log"
    status=1
  elif grep -q "^FAIL" "$dir/run.log" || ! grep -q "^PASS overlap_tb" "$dir/run.log"; then
    grep "^FAIL" "$dir/run.log" | head -10
    echo "FAIL overlap_tb WINDOWS=$size, see $dir/run.log"
    status=1
  else
    grep "^PASS" "$dir/run.log"
  fi
done
exit $status
