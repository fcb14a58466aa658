#!/bin/sh
# each broken copy of mwt_overlap.v must make run.sh fail; one window count keeps it short
set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
out=${OUT:-$root/build/rtlw/selftest/overlap}
rm -rf "$out"
mkdir -p "$out"

status=0

mutant() {
  name=$1
  from=$2
  to=$3
  dir=$out/$name
  mkdir -p "$dir"
  cp -r "$root/rtl" "$dir/rtl"
  if ! grep -qF -- "$from" "$dir/rtl/mwt_overlap.v"; then
    echo "FAIL selftest $name: pattern not found"
    status=1
    return
  fi
  python3 -c "import sys; p, a, b = sys.argv[1:]; s = open(p).read(); open(p, 'w').write(s.replace(a, b, 1))" \
    "$dir/rtl/mwt_overlap.v" "$from" "$to"
  if RTL=$dir/rtl OUT=$dir/run WINDOWS=16 sh "$here/run.sh" > "$dir/run.log" 2>&1; then
    echo "FAIL selftest $name: the bench passes on the broken copy"
    status=1
  else
    echo "caught $name: $(grep '^FAIL' "$dir/run.log" | head -1)"
  fi
}

mutant new_window_misses_compare "dec_hit <= cmp_hit | open_select & {WINDOWS{open_cmp}};" "dec_hit <= cmp_hit;"
mutant new_window_misses_decision "dec_hit <= dec_hit_kept | open_select & {WINDOWS{open_dec}};" "dec_hit <= dec_hit_kept;"
mutant open_over_held "free_seen & ~|win_same_region & ~|held_opens;" "free_seen & ~|win_same_region;"
mutant saved_before_commit "saved <= alloc_next;" "saved <= alloc_q;"
mutant held_out_of_order "held_first[j] = held_clear[j] & ~|(held_older[j] & held_clear);" "held_first[j] = held_clear[j];"
mutant close_keeps_hits "assign dec_hit_kept = dec_hit & ~win_close_hit;" "assign dec_hit_kept = dec_hit;"
mutant second_region_ignored "cmp_span2 & (win_region[i*17 +: 8] == cmp_next)" "1'b0"
mutant clear_ignores_wait "held_clear[j] <= ~|dec_hit_kept & ~(open_ok & open_dec) & ~|(dec_wait & ~held_leave);" "held_clear[j] <= ~|dec_hit_kept & ~(open_ok & open_dec);"
mutant second_region_of_held "held_next[j] <= dec_next;" "held_next[j] <= dec_start;"
mutant unmapped_holds "cmp_valid & cmp_entry[0] & (cmp_volume == chk_volume)" "cmp_valid & (cmp_volume == chk_volume)"
mutant end_carry_lost "cmp_range = cmp_beyond | cmp_carry_range;" "cmp_range = cmp_beyond;"

if [ $status -eq 0 ]; then
  echo "PASS overlap selftest"
fi
exit $status
