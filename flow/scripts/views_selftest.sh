#!/bin/sh
# Every read-back check of make views on bad inputs. A case passes only when its check fails and names the fault.
cases=tests/cases/views
work=$VIEW_WORK/selftest
rm -rf "$work"
mkdir -p "$work"
accepted=0

expect_reject() {
  name=$1
  pattern=$2
  shift 2
  if env "$@" > "$work/$name.log" 2>&1; then
    echo "views-selftest: $name accepted a bad input, log in $work/$name.log"
    accepted=$((accepted + 1))
  elif grep -q -E "$pattern" "$work/$name.log"; then
    echo "views-selftest: $name rejected: $(grep -E "$pattern" "$work/$name.log" | head -1)"
  else
    echo "views-selftest: $name failed without naming the fault, log in $work/$name.log"
    accepted=$((accepted + 1))
  fi
}

# one pin taken out of the abstract
awk '/^  PIN wr_valid$/ { skip = 1 } !skip { print } /^  END wr_valid$/ { skip = 0 }' \
  "$VIEW_DIR/$TOP.lef" > "$work/one_pin_less.lef"
if cmp -s "$work/one_pin_less.lef" "$VIEW_DIR/$TOP.lef"; then
  echo "views-selftest: no pin wr_valid in $VIEW_DIR/$TOP.lef to take out"
  exit 1
fi
$PYTHON_EXE $cases/small_gds.py "$work/small.gds" || exit 1

lib_check="CHECK_STEP=lib CHECK_NETLIST=$VIEW_DIR/$TOP.v CHECK_WRAPPER=$work/wrapper.v"
expect_reject lib_truncated 'unterminated|FAIL' $lib_check CHECK_LEF="$VIEW_DIR/$TOP.lef" CHECK_LIB=$cases/truncated.lib \
  $OPENROAD flow/scripts/views_check.tcl
expect_reject lef_missing_pins 'has no pin in .*missing_pin.lef' $lib_check CHECK_LEF=$cases/missing_pin.lef \
  CHECK_LIB="$VIEW_DIR/${TOP}_ss.lib" $OPENROAD flow/scripts/views_check.tcl
expect_reject lef_one_pin_less 'port wr_valid of the netlist has no pin in .*one_pin_less.lef' $lib_check \
  CHECK_LEF="$work/one_pin_less.lef" CHECK_LIB="$VIEW_DIR/${TOP}_ss.lib" $OPENROAD flow/scripts/views_check.tcl
expect_reject sdc_missing_port "port 'rack3_valid' not found" CHECK_STEP=sdc CHECK_SDC=$cases/missing_port.sdc \
  CHECK_CORNER=ss CHECK_NETLIST="$VIEW_DIR/$TOP.v" $STA flow/scripts/views_check.tcl
expect_reject spef_stray_net 'net wr_valid_stray not found' CHECK_STEP=spef CHECK_SPEF=$cases/stray_net.spef \
  CHECK_CORNER=ss CHECK_NETLIST="$VIEW_DIR/$TOP.v" $STA flow/scripts/views_check.tcl
expect_reject gds_small 'bounding box differs from the die' $PYTHON_EXE flow/scripts/views_gds.py --gds "$work/small.gds" \
  --lef "$VIEW_DIR/$TOP.lef" --top "$TOP"
expect_reject sdc_no_reason 'no reason in' VIEW_STEP=sdc VIEW_MODE=selftest VIEW_SDC=$cases/no_reason.sdc VIEW_DIR="$work" \
  $OPENROAD flow/scripts/views.tcl

# derate offsets: a port left out, a table that does not parse, an output left out of the model's slacks
grep -v -F "	wr_desc[117]	" "$VIEW_WORK/ports_derate_ss.tsv" > "$work/one_port_less.tsv"
sed '0,/values("-/s//values("x-/' "$VIEW_WORK/${TOP}_ss_raw.lib" > "$work/bad_value.lib"
grep -v -F "	rsy_copy_data[16]	" "$VIEW_WORK/ports_model_raw_ss.tsv" > "$work/one_output_less.tsv"
if cmp -s "$work/one_port_less.tsv" "$VIEW_WORK/ports_derate_ss.tsv" || cmp -s "$work/bad_value.lib" "$VIEW_WORK/${TOP}_ss_raw.lib" \
    || cmp -s "$work/one_output_less.tsv" "$VIEW_WORK/ports_model_raw_ss.tsv"; then
  echo "views-selftest: no wr_desc[117] offset, no negative table value or no rsy_copy_data[16] slack to spoil"
  exit 1
fi
slacks="--flat-slacks $VIEW_WORK/ports_flat_ss.tsv --model-slacks $VIEW_WORK/ports_model_raw_ss.tsv"
expect_reject derate_port_missing 'no offset for pin wr_desc\[117\]' $PYTHON_EXE flow/scripts/views_derate.py \
  --lib "$VIEW_WORK/${TOP}_ss_raw.lib" --offsets "$work/one_port_less.tsv" $slacks --corner ss --out "$work/derate.lib"
expect_reject derate_bad_value 'cannot parse table values' $PYTHON_EXE flow/scripts/views_derate.py \
  --lib "$work/bad_value.lib" --offsets "$VIEW_WORK/ports_derate_ss.tsv" $slacks --corner ss --out "$work/derate.lib"
expect_reject derate_output_missing 'no setup slack for output rsy_copy_data\[16\]' $PYTHON_EXE flow/scripts/views_derate.py \
  --lib "$VIEW_WORK/${TOP}_ss_raw.lib" --offsets "$VIEW_WORK/ports_derate_ss.tsv" --flat-slacks "$VIEW_WORK/ports_flat_ss.tsv" \
  --model-slacks "$work/one_output_less.tsv" --corner ss --out "$work/derate.lib"

# port sessions: a reference pin latency 5 ps off, slacks before the offsets with a port left out
mkdir -p "$work/ports"
awk -F '\t' -v OFS='\t' '$1 == "latency" && !done { $4 += 5; done = 1 } { print }' "$VIEW_WORK/ports_flat_ss.tsv" \
  > "$work/ports/ports_flat_ss.tsv"
cp "$VIEW_WORK/ports_source_ss.tsv" "$work/ports/"
grep -v -F "	wr_desc[117]	" "$VIEW_WORK/ports_model_raw_ss.tsv" > "$work/ports/one_port_less.tsv"
ports="PORTS_CORNER=ss PORTS_SDC=$VIEW_DIR/${TOP}_func.sdc PORTS_WORK=$work/ports PORTS_NETLIST=$VIEW_DIR/$TOP.v \
  PORTS_SPEF=$VIEW_DIR/${TOP}_ss.spef PORTS_LIB=$VIEW_DIR/${TOP}_ss.lib PORTS_WRAPPER=$VIEW_WORK/${TOP}_wrapper.v"
expect_reject ports_before_short 'does not hold the ports of the model' PORTS_STEP=model \
  PORTS_BEFORE="$work/ports/one_port_less.tsv" $ports $STA flow/scripts/views_ports.tcl
expect_reject ports_derate_latency 'with the moved port delays, .* in the flat step' PORTS_STEP=derate $ports \
  $STA flow/scripts/views_ports.tcl

# the fast model as written, whose output hold arcs come from the late arrival, delivered as the corrected one
mkdir -p "$work/ports_ff"
cp "$VIEW_WORK/ports_flat_ff.tsv" "$VIEW_WORK/ports_source_ff.tsv" "$work/ports_ff/"
expect_reject ports_model_optimistic 'outputs read more hold slack in the ff model than in the flat block' PORTS_STEP=model \
  PORTS_CORNER=ff PORTS_SDC="$VIEW_DIR/${TOP}_func.sdc" PORTS_WORK="$work/ports_ff" PORTS_NETLIST="$VIEW_DIR/$TOP.v" \
  PORTS_SPEF="$VIEW_DIR/${TOP}_ff.spef" PORTS_LIB="$VIEW_WORK/${TOP}_ff_raw.lib" PORTS_WRAPPER="$VIEW_WORK/${TOP}_wrapper.v" \
  $STA flow/scripts/views_ports.tcl

if [ $accepted -ne 0 ]; then
  echo "views-selftest: FAIL, $accepted bad inputs not rejected"
  exit 1
fi
echo "views-selftest: PASS, every bad input rejected"
