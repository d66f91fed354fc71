#!/bin/bash
set -u
def=${1:?usage: test_check_floorplan.sh FLOORPLAN.def}
work=$(mktemp -d "${TMPDIR:-/tmp}/check_floorplan.XXXXXX")
trap 'rm -rf "$work"' EXIT
failed=0

run_check() {
  CHECK_DEF=$1 SETTINGS_DIR=$2 CHECK_STAGE=floorplan \
    openroad -no_splash -exit scripts/check_floorplan.tcl > "$3" 2>&1
}

expect_failure() {
  local name=$1 pattern=$2 log=$3 status=$4
  if [ "$status" -eq 0 ]; then
    echo "FAIL $name: the check passed a damaged floorplan"
    failed=1
  elif ! grep -q "$pattern" "$log"; then
    echo "FAIL $name: the check stopped without naming the fault ($pattern)"
    tail -5 "$log"
    failed=1
  else
    echo "ok   $name: $(grep -m1 "$pattern" "$log")"
  fi
}

# undamaged
run_check "$def" flow/settings "$work/clean.log"
if [ $? -ne 0 ]; then
  echo "FAIL undamaged floorplan does not pass"
  grep FAIL "$work/clean.log" | head -5
  failed=1
else
  echo "ok   undamaged floorplan passes"
fi

# a crossing input pin moved to the north edge
python3 - "$def" "$work/moved_pin.def" <<'PYTHON'
import re
import sys
text = open(sys.argv[1]).read()
die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
top = int(die.group(4))
pin = re.compile(r"(- isp_in\[0\] .*?\+ (?:PLACED|FIXED) \( )(-?\d+) (-?\d+)( \) \w+ ;)", re.S)
moved, count = pin.subn(lambda m: f"{m.group(1)}100000 {top}{m.group(4)}", text, count=1)
if count != 1:
    sys.exit("isp_in[0] has no placed pin in the DEF")
open(sys.argv[2], "w").write(moved)
PYTHON
if [ $? -ne 0 ]; then
  echo "FAIL could not damage the DEF"
  exit 1
fi
run_check "$work/moved_pin.def" flow/settings "$work/moved_pin.log"
expect_failure "pin on the wrong edge" "FAIL pins: isp_in\[0\]" "$work/moved_pin.log" $?

# the hash row moved west against the weight keep-out, as in the first
# compact plan
python3 - "$def" "$work/hash_west.def" <<'PYTHON'
import re
import sys
text = open(sys.argv[1]).read()
macro = re.compile(r"(- u_core\.u_hash\.u_h0\.u_macro fakeram7_256x34 \+ FIXED \( )(-?\d+)( -?\d+ \))")
moved, count = macro.subn(lambda m: f"{m.group(1)}40000{m.group(3)}", text, count=1)
if count != 1:
    sys.exit("H0 is not fixed in the DEF")
open(sys.argv[2], "w").write(moved)
PYTHON
if [ $? -ne 0 ]; then
  echo "FAIL could not damage the DEF"
  exit 1
fi
run_check "$work/hash_west.def" flow/settings "$work/hash_west.log"
expect_failure "hash row against the weight keep-out" "FAIL macros: the pin channel of u_core.u_mlp.u_weights.u_wb.u_macro is blocked by u_core.u_hash.u_h0.u_macro" "$work/hash_west.log" $?

# signal routing allowed above M7
cp -r flow/settings "$work/settings"
sed -i 's/^set signal_layers .*/set signal_layers M1-M8/' "$work/settings/floorplan.tcl"
if ! grep -q "^set signal_layers M1-M8" "$work/settings/floorplan.tcl"; then
  echo "FAIL could not damage the settings"
  exit 1
fi
run_check "$def" "$work/settings" "$work/layers.log"
expect_failure "routing layers" "FAIL routing" "$work/layers.log" $?

exit $failed
