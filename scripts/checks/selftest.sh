#!/bin/sh
# every own check on a bad input made from the final layout; each must fail, and say so in its last line
set -u
work=$SELFTEST_DIR
mkdir -p "$work"
final=$FINAL
python=${PYTHON:-python3}
openroad=${OPENROAD:-openroad}
status=0

# NAME PATTERN COMMAND...: the command must exit non-zero, end on a FAIL line, and print the pattern
expect_failure() {
  name=$1
  pattern=$2
  shift 2
  "$@" > "$work/$name.log" 2>&1
  code=$?
  last=$(grep -E '^(PASS|FAIL)' "$work/$name.log" | tail -1)
  case "$last" in
    FAIL*)
      if [ $code -ne 0 ] && grep -q -- "$pattern" "$work/$name.log"; then
        echo "selftest $name: fails on the bad input, as it must: $last"
        return
      fi
      ;;
  esac
  echo "FAIL: selftest $name does not fail with '$pattern' on the bad input (exit $code, log $work/$name.log)"
  status=1
}

# scan: one flop's scan input tied low in the middle of a chain
$python - "$final.v" "$work/cut_chain.v" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
flops = [match for match in re.finditer(r"^\s*SDFH\w+\s+(\\\S+|\S+)\s*\((.*?)\);", text, re.S | re.M)]
if not flops:
    sys.exit("selftest: no scan flop in the netlist")
flop = flops[len(flops) // 2]
body = re.sub(r"\.SI\((\\\S+\s|[^()\s]+)\s*\)", ".SI(1'b0)", flop.group(0), count=1)
open(sys.argv[2], "w").write(text[:flop.start()] + body + text[flop.end():])
print(f"selftest: SI of {flop.group(1)} tied low")
PY
expect_failure scan_chains 'breaks after' $python tests/scan/run_scan.py --netlist "$work/cut_chain.v" \
  --kit "$PLATFORM_DIR/verilog/stdcell" --work "$work/scan_chains"

# scan: a spare flop taken by a fix, its scan input untied, but left off the chains
$python - "$final.v" "$work/spare_off_chain.v" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
spare = re.search(r"^\s*SDFH\w+\s+(spare_\S+)\s*\((.*?)\);", text, re.M | re.S)
logic = re.findall(r"^\s*NAND2\w+\s+(?!spare_)\S+\s*\([^;]*?\.Y\(([^)\s]+)\)", text, re.M | re.S)
if not spare or not logic:
    sys.exit("selftest: no free spare flop or no logic net in the netlist")
body = re.sub(r"\.SI\([^)]*\)", f".SI({logic[0]})", spare.group(2))
open(sys.argv[2], "w").write(text[:spare.start(2)] + body + text[spare.end(2):])
print(f"selftest: SI of {spare.group(1)} moved to {logic[0]}")
PY
expect_failure scan_chains 'on no chain' $python tests/scan/run_scan.py --netlist "$work/spare_off_chain.v" \
  --kit "$PLATFORM_DIR/verilog/stdcell" --work "$work/scan_spare"

# reset: wr_credit left undriven
$python - "$final.v" "$work/floating.v" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
text, count = re.subn(r"\.(\w+)\(wr_credit\)", r".\1(selftest_open)", text, count=1)
if not count:
    sys.exit("selftest: no driver of wr_credit found")
open(sys.argv[2], "w").write(text)
PY
expect_failure netlist_reset 'UNKNOWN wr_credit' $python scripts/checks/netlist_sim.py --netlist "$work/floating.v" \
  --bench tests/cases/netlist_reset_tb.v --kit "$PLATFORM_DIR/verilog/stdcell" --work "$work/netlist_reset" \
  --cycles 60

# SLVT share: every LVT cell turned SLVT
sed 's/_ASAP7_75t_L /_ASAP7_75t_SL /' "$final.v" > "$work/slvt.v"
expect_failure slvt_share 'SLVT share' $python scripts/checks/slvt_share.py --limit 28 "$work/slvt.v"

# outline: a core twice as wide as high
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
$openroad -exit -no_init "$work/wide.tcl" > "$work/wide.log" 2>&1
expect_failure outline 'core aspect' env CHECK_ODB="$work/wide.odb" $openroad -exit -no_init scripts/checks/outline.tcl

# clock slew: a clock-path transition limit of 5 ps, which no tree meets
{ cat "$FUNC_SDC"; echo "set_max_transition -clock_path 5 [all_clocks]"; } > "$work/tight.sdc"
expect_failure clock_slew 'clock pins over 5' $python scripts/checks/clock_slew.py --odb "$final.odb" \
  --spef-prefix "${final}_" --sdc func="$work/tight.sdc" --corners ss --work "$work/clock_slew"

# RC correlation: wire capacitance half as large again at global route, and a WNS 200 ps off
awk '/^#/ {print; next} {printf "%s %s %.4f %s\n", $1, $2, $3 * 1.5, $4}' "$REPORT_DIR/grt_net_caps.txt" \
  > "$work/grt_net_caps.txt"
awk '$1 == "wns_ss_ps" {printf "%s %.1f\n", $1, $2 + 200; next} {print}' "$REPORT_DIR/grt_wns.txt" > "$work/grt_wns.txt"
expect_failure rc_correlation 'capacitance mean absolute error' env GRT_CAPS="$work/grt_net_caps.txt" \
  GRT_WNS="$work/grt_wns.txt" CHECK_ODB="$final.odb" CHECK_SPEF="${final}_ss.spef" CHECK_SDC="$FLOW_SDC" \
  $openroad -exit -no_init scripts/checks/rc_correlation.tcl

# stage margins: the final slacks of a good run, with one endpoint that met its target left 100 ps short of it
if [ -s "$CHECK_DIR/stage_margins/final_endpoint_slacks.txt" ]; then
  awk 'NR == FNR && /target_ps/ {target = $NF; next} NR == FNR && !/^#/ && $2 >= target && !chosen {chosen = $1}
    NR == FNR {next} $1 == chosen {printf "%s %.2f\n", $1, target - 100; next} {print}' \
    "$REPORT_DIR/cts_endpoint_slacks.txt" "$CHECK_DIR/stage_margins/final_endpoint_slacks.txt" \
    > "$work/final_endpoint_slacks.txt"
  expect_failure stage_margins 'miss the target' $python scripts/checks/stage_margins.py --limit 23.5 \
    --cts "$REPORT_DIR/cts_endpoint_slacks.txt" --final "$work/final_endpoint_slacks.txt" --work "$work/stage_margins"
else
  echo "FAIL: selftest stage_margins needs the final slacks of a run of check-stage-margins"
  status=1
fi

# shift hold: a scan register whose clock pin is cut off its tree
cat > "$work/unclock.tcl" <<'TCL'
read_db $::env(FINAL).odb
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    puts "selftest: [$inst getName]/CLK disconnected"
    [$inst findITerm CLK] disconnect
    break
  }
}
write_db $::env(SELFTEST_DIR)/unclocked.odb
TCL
$openroad -exit -no_init "$work/unclock.tcl" > "$work/unclock.log" 2>&1
expect_failure shift_hold 'scan registers unclocked' $python scripts/checks/shift_hold.py --odb "$work/unclocked.odb" \
  --spef-prefix "${final}_" --sdc "$SHIFT_SDC" --corners ff --work "$work/shift_hold"

# cell kinds: a placed NAND gate that no step of the flow makes
cat > "$work/stray.tcl" <<'TCL'
read_db $::env(FINAL).odb
set block [ord::get_db_block]
set stray [odb::dbInst_create $block [[ord::get_db] findMaster NAND2x1_ASAP7_75t_L] selftest_stray]
$stray setLocation [[$block getCoreArea] xMin] [[$block getCoreArea] yMin]
$stray setPlacementStatus PLACED
write_db $::env(SELFTEST_DIR)/stray.odb
TCL
$openroad -exit -no_init "$work/stray.tcl" > "$work/stray.log" 2>&1
expect_failure cell_kinds 'fit no kind: 1, selftest_stray' env CHECK_ODB="$work/stray.odb" \
  CHECK_BASE="$(dirname "$final")/2_floorplan.odb" $openroad -exit -no_init scripts/checks/cell_kinds.tcl

# clock tree figures: a workload activity with values for the clock ports and none for the clock gates
cat > "$work/ports_only.tcl" <<'TCL'
set "::so::activity(clk)" {1.70068e+09 0.5}
set "::so::activity(axi_clk)" {8.5034e+08 0.5}
TCL
expect_failure clock_tree_figures 'clock gate pins without an activity value' env CHECK_CORNER=tt \
  CHECK_ODB="$(dirname "$final")/4_cts.odb" CHECK_ACTIVITY="$work/ports_only.tcl" CHECK_OUT="$work/clock_tree_tt.txt" \
  $openroad -exit -no_init scripts/checks/clock_tree_figures.tcl

# hold classes: the capture register of a hold chain on a data pin with its clock pin cut off its tree
cat > "$work/unclock_capture.tcl" <<'TCL'
read_db $::env(FINAL).odb
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {![regexp {^hold[0-9]+$} [$inst getName]]} {
    continue
  }
  set driver [[[$inst findITerm A] getNet] getFirstOutput]
  set loads [[[$inst findITerm Y] getNet] getITerms]
  if {$driver eq "NULL" || [string match BUF* [[[$driver getInst] getMaster] getName]] || [llength $loads] != 2} {
    continue
  }
  set load NULL
  foreach iterm $loads {
    if {[$iterm isInputSignal]} {
      set load $iterm
    }
  }
  if {$load eq "NULL" || [[$load getMTerm] getName] ne "D" || [[$load getInst] findITerm CLK] eq "NULL"} {
    continue
  }
  set register [$load getInst]
  puts "selftest: [$register getName]/CLK disconnected, behind [$inst getName]"
  [$register findITerm CLK] disconnect
  break
}
write_db $::env(SELFTEST_DIR)/unclocked_capture.odb
TCL
$openroad -exit -no_init "$work/unclock_capture.tcl" > "$work/unclock_capture.log" 2>&1
expect_failure hold_classes 'hold chains with no class' env CHECK_ODB="$work/unclocked_capture.odb" CHECK_CORNER=ff \
  CHECK_SDC="$FLOW_SDC" CHECK_SPEF="${final}_ff.spef" $openroad -exit -no_init scripts/checks/hold_classes.tcl

# repair classes: a placed buffer that no stage of the flow made
cat > "$work/stray_buffer.tcl" <<'TCL'
read_db $::env(FINAL).odb
set block [ord::get_db_block]
set stray [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] selftest_stray_buffer]
$stray setLocation [[$block getCoreArea] xMin] [[$block getCoreArea] yMin]
$stray setPlacementStatus PLACED
write_db $::env(SELFTEST_DIR)/stray_buffer.odb
TCL
$openroad -exit -no_init "$work/stray_buffer.tcl" > "$work/stray_buffer.log" 2>&1
stages=$(dirname "$final")
expect_failure repair_classes 'no class: 1, selftest_stray_buffer' env CHECK_ODB="$work/stray_buffer.odb" \
  CHECK_BASE="$stages/2_floorplan.odb" CHECK_STAGES="$stages/3_place.odb $stages/4_cts.odb $stages/5_1_grt.odb \
  $stages/5_2_eco.odb" CHECK_LOGS="$stages/logs" $openroad -exit -no_init scripts/checks/repair_classes.tcl

# RC correlation: the terminals of every fifth net changed since global route, so a fifth cannot be compared
awk '/^#/ {print; next} {n++; printf "%s %s %s %s\n", $1, $2, $3, (n % 5 == 0 ? 0 : $4)}' "$REPORT_DIR/grt_net_caps.txt" \
  > "$work/grt_net_rebuilt.txt"
expect_failure rc_correlation_rebuilt 'nets could not be compared' env GRT_CAPS="$work/grt_net_rebuilt.txt" \
  GRT_WNS="$REPORT_DIR/grt_wns.txt" CHECK_ODB="$final.odb" CHECK_SDC="$FUNC_SDC" CHECK_SPEF="${final}_ss.spef" \
  $openroad -exit -no_init scripts/checks/rc_correlation.tcl

# macro duty: sign-off's activity without one macro clock pin
grep -v 'u_macro\.wclk)' "$SIGNOFF_OUT/activity/activity.tcl" > "$work/activity_no_wclk.tcl"
expect_failure macro_duty 'no activity on' $python scripts/checks/macro_duty.py --activity "$work/activity_no_wclk.tcl" \
  --instances "$SIGNOFF_OUT/power/instances.tsv" --out "$work/macro_duty.txt"

# gate enables: the functional constraints with every path to the macro clock gates' enables cut
{ cat "$FUNC_SDC"; echo "set_false_path -to [get_pins *_gate.u_icg/ENA]"; } > "$work/gates_cut.sdc"
expect_failure gate_enables 'without a timed setup and hold path' env CHECK_ODB="$final.odb" CHECK_CORNER=ss \
  CHECK_SDC="$work/gates_cut.sdc" CHECK_SPEF="${final}_ss.spef" CHECK_OUT="$work/gate_enables.txt" \
  $openroad -exit -no_init scripts/checks/gate_enables.tcl

if [ $status -eq 0 ]; then
  echo "PASS: checks selftest, every own check failed on its bad input"
else
  echo "FAIL: checks selftest"
fi
exit $status
