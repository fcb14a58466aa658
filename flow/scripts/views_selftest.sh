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

if [ $accepted -ne 0 ]; then
  echo "views-selftest: FAIL, $accepted bad inputs not rejected"
  exit 1
fi
echo "views-selftest: PASS, every bad input rejected"
