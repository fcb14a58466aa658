#!/bin/sh
# Each bench must fail on a copy of the RTL with one known fault, and pass on the RTL itself.
# Usage: tests/unit/resync/selftest.sh
set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
out=${RESYNC_BUILD:-$root/build/rtlr/resync}/selftest
mkdir -p "$out"

status=0

# broken NAME FILE BENCH OLD NEW: copy rtl/, replace OLD (which must occur once) by NEW in FILE, expect BENCH to fail
broken() {
  name=$1
  file=$2
  bench=$3
  copy=$out/$name
  rm -rf "$copy"
  mkdir -p "$copy"
  cp "$root"/rtl/*.v "$copy/"
  if ! python3 - "$copy/$file" "$4" "$5" <<'EOF'
import sys
path, old, new = sys.argv[1:4]
text = open(path).read()
if text.count(old) != 1:
    sys.exit(1)
open(path, 'w').write(text.replace(old, new))
EOF
  then
    echo "FAIL selftest $name: the fault does not apply to $file"
    status=1
    return
  fi
  if RTL=$copy RESYNC_BUILD=$copy sh "$here/run.sh" "$bench" > "$copy/run.log" 2>&1; then
    echo "FAIL selftest $name: $bench passes on the broken copy"
    status=1
  elif grep -q "compile" "$copy/run.log"; then
    echo "FAIL selftest $name: the broken copy does not build, see $copy/run.log"
    status=1
  else
    echo "ok $name: $bench fails on the broken copy"
  fi
}

broken no_forwarding mwt_bitmap.v bitmap_tb \
  "s3_hit1 <= s3_write & (s3_word == s2_word);" \
  "s3_hit1 <= 1'b0;"
broken clear_wins mwt_bitmap.v bitmap_tb \
  "wire [63:0] merged = (old_word & ~clr_mask) | set_mask;" \
  "wire [63:0] merged = (old_word | set_mask) & ~clr_mask;"
broken early_set_done mwt_bitmap.v bitmap_tb \
  "set_done <= set_write_seen;" \
  "set_done <= s3_valid & s3_set & s3_set_last;"
broken idle_clear_mask mwt_bitmap.v bitmap_tb \
  "wire [63:0] clr_mask = {64{s3_clr}} & (64'd1 << s3_clr_bit);" \
  "wire [63:0] clr_mask = {63'd0, s3_clr} << s3_clr_bit;"
broken done_generation mwt_scanner.v scanner_tb \
  "wire             done_match = issued_table[select] & (select_gen == done_gen);" \
  "wire             done_match = issued_table[select];"
broken asks_when_full mwt_scanner.v scanner_tb \
  "wire               window_free = {25'd0, windows_used} != WINDOWS;" \
  "wire               window_free = 1'b1;"
broken retired_copy_counts mwt_scanner.v scanner_tb \
  "wire             done_good = done_match & ~done_status & ~tainted_table[select];" \
  "wire             done_good = done_match & ~done_status;"
broken close_before_clear mwt_scanner.v scanner_tb \
  "          if (clr_done) begin
            clr_valid <= 1'b0;" \
  "          if (1'b1) begin
            clr_valid <= 1'b0;"
broken copy_after_invalidate mwt_scanner.v scanner_tb \
  "            if (maps_rdata[0]) begin" \
  "            if (1'b1) begin"

if sh "$here/run.sh" > "$out/clean.log" 2>&1; then
  echo "ok clean: every bench passes on rtl/"
else
  echo "FAIL selftest: a bench fails on rtl/, see $out/clean.log"
  status=1
fi

exit $status
