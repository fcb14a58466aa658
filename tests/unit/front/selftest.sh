#!/bin/sh
# each broken copy of the sources must make run.sh fail
set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
out=${OUT:-$root/build/rtlw/selftest/front}
rm -rf "$out"
mkdir -p "$out"

status=0

mutant() {
  name=$1
  file=$2
  from=$3
  to=$4
  dir=$out/$name
  mkdir -p "$dir"
  cp -r "$root/rtl" "$dir/rtl"
  if ! grep -qF -- "$from" "$dir/rtl/$file"; then
    echo "FAIL selftest $name: pattern not found in $file"
    status=1
    return
  fi
  python3 -c "import sys; p, a, b = sys.argv[1:]; s = open(p).read(); open(p, 'w').write(s.replace(a, b, 1))" \
    "$dir/rtl/$file" "$from" "$to"
  if RTL=$dir/rtl OUT=$dir/run sh "$here/run.sh" > "$dir/run.log" 2>&1; then
    echo "FAIL selftest $name: the benches pass on the broken copy"
    status=1
  else
    echo "caught $name: $(grep '^FAIL' "$dir/run.log" | head -1)"
  fi
}

mutant credits_seven mwt_ingress.v "owed <= 4'd8;" "owed <= 4'd7;"
mutant pop_when_empty mwt_ingress.v "wire pop = ~empty & ing_ready;" "wire pop = ing_ready;"
mutant late_link mwt_ingress.v "wire accepted = arrived & link_was_up;" "wire accepted = arrived & link_up;"
mutant skid_overflow mwt_map.v "(held < 3'd3)" "(held < 3'd4)"
mutant control_over_lookup mwt_map.v "~walking & ~lookup_start;" "~walking;"
mutant short_walk mwt_map.v "walk_addr != 8'd255" "walk_addr != 8'd254"
mutant stale_hold mwt_map.v "wire hold_skid1 = (skid_count == 2'd2)" "wire hold_skid1 = 1'b0"
mutant drain_missed mwt_csr.v "((drained | reclaim_ptr == cmd_alloc) & ~ovl_volume_windows)" "((reclaim_ptr == cmd_alloc) & ~ovl_volume_windows)"
mutant invalidate_no_wait mwt_csr.v "if (~map_holds_volume & ~ovl_holds_volume)" "if (~ovl_holds_volume)"
mutant no_abandon mwt_csr.v "wire req_abandon = req & ~ack & core_busy;" "wire req_abandon = 1'b0;"
mutant walk_not_busy mwt_csr.v "wire core_busy = core_down | init_busy;" "wire core_busy = core_down;"
mutant busy_not_refused mwt_csr.v "(command_busy | ~(new_map_op | new_port_op))" "(~(new_map_op | new_port_op))"
mutant core_reset_unsynchronized mwt_csr.v "wire core_busy = core_down | init_busy;" "wire core_busy = rst | init_busy;"
mutant write_gate_on_reset mwt_csr.v ".enable      (w_take)," ".enable      (w_take | axi_rst),"
mutant unprepared_write mwt_csr.v "wire        prepared_ok = (stored_prepared == 2'd2)" "wire        prepared_ok = 1'b1 | (stored_prepared == 2'd2)"
mutant age_strobe mwt_csr.v "if (write_age & strobe[2])" "if (write_age)"
mutant unmapped_holds mwt_map.v "wire hold_output = o_valid & o_word[0] &" "wire hold_output = o_valid &"
mutant write_mask mwt_regfile_64x64.v ".wmask_in  ({64{1'b1}})" ".wmask_in  ({32'd0, {32{1'b1}}})"

if [ $status -eq 0 ]; then
  echo "PASS front selftest"
fi
exit $status
