#!/bin/sh
# RTL=<dir> or MODELS=<dir> run the benches on another copy of the sources
set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
rtl=${RTL:-$root/rtl}
models=${MODELS:-$root/tb/models}
out=${OUT:-$root/build/rtlw/front}
mkdir -p "$out"

status=0

run() {
  name=$1
  shift
  if ! iverilog -g2012 -Wall -o "$out/$name.vvp" "$here/$name.v" "$@" > "$out/$name.build.log" 2>&1; then
    echo "FAIL $name: build, see $out/$name.build.log"
    status=1
    return
  fi
  timeout 600 vvp -n "$out/$name.vvp" > "$out/$name.log" 2>&1
  code=$?
  if [ $code -ne 0 ]; then
    echo "FAIL $name: vvp exit $code, see $out/$name.log"
    status=1
  elif grep -q "^FAIL" "$out/$name.log" || ! grep -q "^PASS $name" "$out/$name.log"; then
    grep "^FAIL" "$out/$name.log" | head -5
    echo "FAIL $name, see $out/$name.log"
    status=1
  else
    grep "^PASS" "$out/$name.log"
  fi
}

run models_tb "$rtl/mwt_sram_256x64.v" "$rtl/mwt_regfile_64x64.v" "$rtl/mwt_clock_gate.v" \
  "$rtl/mwt_sync.v" "$rtl/mwt_reset_sync.v" "$models/fakeram_256x64.v" "$models/fakeregfile_64x64.v" \
  "$models/asap7_cells.v"
run ingress_tb "$rtl/mwt_ingress.v" "$rtl/mwt_clock_gate.v" "$models/asap7_cells.v"
run map_tb "$rtl/mwt_map.v" "$rtl/mwt_sram_256x64.v" "$rtl/mwt_clock_gate.v" "$models/fakeram_256x64.v" \
  "$models/asap7_cells.v"
run csr_tb "$rtl/mwt_csr.v" "$rtl/mwt_map.v" "$rtl/mwt_sram_256x64.v" "$rtl/mwt_clock_gate.v" "$rtl/mwt_sync.v" \
  "$models/fakeram_256x64.v" "$models/asap7_cells.v"
run csr_reset_tb "$rtl/mwt_csr.v" "$rtl/mwt_clock_gate.v" "$rtl/mwt_sync.v" "$models/asap7_cells.v"

exit $status
