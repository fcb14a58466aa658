#!/bin/sh
# every own check on a bad input made from the final layout; each must fail, and say why
set -u
work=$SELFTEST_DIR
mkdir -p "$work"
final=$BUILD_DIR/6_final
status=0

expect_failure() {
  name=$1
  shift
  "$@" > "$work/$name.log" 2>&1
  code=$?
  if [ $code -ne 0 ] && grep -q '^FAIL' "$work/$name.log"; then
    echo "selftest $name: failed on the bad input, as it must: $(grep -m1 '^FAIL' "$work/$name.log")"
  else
    echo "selftest $name: NOT FAILED on the bad input (exit $code, log $work/$name.log)"
    status=1
  fi
}

# wire capacitance half as large again at global route, and a WNS 200 ps off
awk '/^#/ {print; next} {printf "%s %s %.4f\n", $1, $2, $3 * 1.5}' "$REPORT_DIR/grt_net_caps.txt" > "$work/grt_net_caps.txt"
awk '$1 == "wns_ss_ps" {printf "%s %.1f\n", $1, $2 + 200; next} {print}' "$REPORT_DIR/grt_wns.txt" > "$work/grt_wns.txt"
expect_failure rc_correlation env GRT_CAPS="$work/grt_net_caps.txt" GRT_WNS="$work/grt_wns.txt" \
  openroad -exit -no_init scripts/checks/rc_correlation.tcl

# one endpoint that met its target 100 ps worse at the end
awk -v target="$CTS_SETUP_MARGIN" 'NR == FNR && $2 >= target && !chosen {chosen = $1} NR == FNR {next}
  $1 == chosen {printf "%s %.2f\n", $1, target - 100; next} {print}' \
  "$REPORT_DIR/cts_endpoint_slacks.txt" "$CHECK_DIR/final_endpoint_slacks.txt" > "$work/final_endpoint_slacks.txt"
expect_failure stage_margins python3 scripts/checks/stage_margins.py --target "$CTS_SETUP_MARGIN" --limit 23.5 \
  "$REPORT_DIR/cts_endpoint_slacks.txt" "$work/final_endpoint_slacks.txt"

# every LVT cell turned SLVT
sed 's/_ASAP7_75t_L /_ASAP7_75t_SL /' "$final.v" > "$work/slvt.v"
expect_failure slvt_share python3 scripts/checks/slvt_share.py --limit 28 "$work/slvt.v"

# a core twice as wide as high
cat > "$work/wide.tcl" <<'TCL'
source $::env(TECH_TCL)
read_lef $::tech_lef
read_lef [lindex $::sc_lefs 0]
set channel [open $::env(SELFTEST_DIR)/wide.v w]
puts $channel "module wide (); endmodule"
close $channel
read_verilog $::env(SELFTEST_DIR)/wide.v
link_design wide
initialize_floorplan -die_area {0 0 104.32 52.16} -core_area {2.16 2.16 102.16 50} -site $::site
write_db $::env(SELFTEST_DIR)/wide.odb
TCL
openroad -exit -no_init "$work/wide.tcl" > "$work/wide.log" 2>&1
expect_failure outline env CHECK_ODB="$work/wide.odb" openroad -exit -no_init scripts/checks/outline.tcl

# a clock-path transition limit of 5 ps, which no tree meets
{ cat "$FUNC_SDC"; echo "set_max_transition -clock_path 5 [all_clocks]"; } > "$work/tight.sdc"
expect_failure clock_slew python3 scripts/checks/clock_slew.py --odb "$final.odb" --spef-prefix "${final}_" \
  --sdc func="$work/tight.sdc" --corners ss --work "$work/clock_slew"

# a scan register whose clock pin is cut off its tree
cat > "$work/unclock.tcl" <<'TCL'
read_db $::env(BUILD_DIR)/6_final.odb
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    puts "selftest: [$inst getName]/CLK disconnected"
    [$inst findITerm CLK] disconnect
    break
  }
}
write_db $::env(SELFTEST_DIR)/unclocked.odb
TCL
openroad -exit -no_init "$work/unclock.tcl" > "$work/unclock.log" 2>&1
expect_failure shift_hold python3 scripts/checks/shift_hold.py --odb "$work/unclocked.odb" --spef-prefix "${final}_" \
  --sdc "$SHIFT_SDC" --corners ff --work "$work/shift_hold"

# wr_credit left floating
python3 - "$final.v" "$work/floating.v" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
text, count = re.subn(r"\.(\w+)\(wr_credit\)", r".\1(selftest_floating)", text, count=1)
if not count:
    text, count = re.subn(r"assign wr_credit = [^;]+;", "assign wr_credit = selftest_floating;", text, count=1)
if not count:
    sys.exit("selftest: no driver of wr_credit found")
open(sys.argv[2], "w").write(text.replace(");\n", ");\n wire selftest_floating;\n", 1))
PY
expect_failure netlist_sim python3 scripts/checks/netlist_sim.py --netlist "$work/floating.v" --top "$TOP" \
  --bench tests/cases/netlist_reset_tb.v --models "$PLATFORM_DIR/verilog/stdcell" \
  --macros "$(ls tb/models/fake*.v | tr '\n' ' ')" --work "$work/netlist_sim" --cycles 60

# the fit refuses a geometry file with no nets
head -1 "$CHECK_DIR/net_geometry.csv" > "$work/net_geometry.csv" 2>/dev/null || echo "net" > "$work/net_geometry.csv"
python3 flow/tech/rc_fit.py --out "$work/rc_fit.tcl" "$work/net_geometry.csv" > "$work/rc_fit.log" 2>&1
if [ $? -ne 0 ]; then
  echo "selftest rc_fit: refused the empty geometry, as it must: $(tail -1 "$work/rc_fit.log")"
else
  echo "selftest rc_fit: NOT FAILED on an empty geometry"
  status=1
fi

exit $status
