#!/bin/sh
# Each bench must fail on a copy of the RTL with one known fault, and pass on the RTL itself.
# Usage: tests/unit/return/selftest.sh
set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
out=${RETURN_BUILD:-$root/build/rtlr/return}/selftest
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
  if RTL=$copy RETURN_BUILD=$copy sh "$here/run.sh" "$bench" > "$copy/run.log" 2>&1; then
    echo "FAIL selftest $name: $bench passes on the broken copy"
    status=1
  elif grep -q "compile" "$copy/run.log"; then
    echo "FAIL selftest $name: the broken copy does not build, see $copy/run.log"
    status=1
  else
    echo "ok $name: $bench fails on the broken copy"
  fi
}

broken no_forwarding mwt_owt.v tb_return \
  "wire        cleared3 = m3_valid & (m3_slot == m2_slot) & (m3_port == m2_port);" \
  "wire        cleared3 = 1'b0;"
broken no_forwarding_two mwt_owt.v tb_return \
  "wire        cleared4 = m4_valid & (m4_slot == m2_slot) & (m4_port == m2_port);" \
  "wire        cleared4 = 1'b0;"
broken no_generation mwt_owt.v tb_return \
  "wire [10:0] m1_distance = {m1_gen, m1_slot} - reclaim_ptr;" \
  "wire [10:0] m1_distance = {reclaim_ptr[10], m1_slot} - reclaim_ptr;"
broken retired_acks_count mwt_owt.v tb_return \
  "(m2_walk | ~(|(port_retired & port_bit)))" \
  "1'b1"
broken skid_overflow mwt_owt.v tb_return \
  "rack_ready[i] <= ~count_next[1] & ~init_busy;" \
  "rack_ready[i] <= ~init_busy;"
broken retired_at_commit_lost mwt_owt.v tb_return \
  "wire [2:0] head_rejected = rejected[head] | record[head][70:68];" \
  "wire [2:0] head_rejected = rejected[head];"
broken completion_before_set mwt_completion.v tb_return \
  "wire        parent_go = parent_valid & ~set_valid & ~spare_valid;" \
  "wire        parent_go = parent_valid & ~spare_valid;"
broken no_stall_flag mwt_owt.v tb_return \
  "owt_stalled <= age > {1'b0, age_limit};" \
  "owt_stalled <= 1'b0;"
broken partial_event mwt_completion.v tb_return \
  "ev_partial <= cpl_valid & cpl_ready & (cpl_status == 3'd1 | cpl_status == 3'd2);" \
  "ev_partial <= cpl_valid & cpl_ready & (cpl_status == 3'd1);"
broken queue_flush_ignored mwt_replica_queue.v tb_queue \
  "assign room = ~full | flush;" \
  "assign room = ~full;"

if sh "$here/run.sh" > "$out/clean.log" 2>&1; then
  echo "ok clean: every bench passes on rtl/"
else
  echo "FAIL selftest: a bench fails on rtl/, see $out/clean.log"
  status=1
fi

exit $status
