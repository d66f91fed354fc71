#!/bin/bash
set -u
layout=${1:?usage: test_check_spares.sh LAYOUT.def WORK}
work=${2:?usage: test_check_spares.sh LAYOUT.def WORK}
mkdir -p "$work"
failed=0
lefs=()
for vt in R L SL; do
  lefs+=(--lef "$PLATFORM_DIR/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef")
done

check() {
  python3 scripts/check_spares.py "$1" flow/spare_plan.txt "${lefs[@]}"
}

expect_failure() {
  local name=$1 pattern=$2
  if check "$work/$name.def" > "$work/$name.log" 2>&1; then
    echo "FAIL $name: the check passed a damaged layout"
    failed=1
  elif ! grep -q "$pattern" "$work/$name.log"; then
    echo "FAIL $name: the check stopped without naming the fault ($pattern)"
    tail -5 "$work/$name.log"
    failed=1
  else
    echo "ok   $name: $(grep -m1 "$pattern" "$work/$name.log")"
  fi
}

# the layout itself passes
if ! check "$layout" > "$work/layout.log" 2>&1; then
  echo "FAIL layout: the check fails the undamaged layout"
  tail -5 "$work/layout.log"
  exit 1
fi

# a spare left out
grep -v -- '- spare_05_NOR2x1_0 ' "$layout" > "$work/missing.def"
expect_failure missing 'FAIL spares: NOR2x1_ASAP7_75t_R: 27 spares, 28 planned'

# a spare moved into the weight keep-out
perl -pe 's/(- spare_13_INVx2_0 \S+ \+ PLACED \( )\d+ \d+/${1}40000 50000/' "$layout" > "$work/keepout.def"
expect_failure keepout 'FAIL spares: spare_13_INVx2_0: overlaps keepout:weights'

# a spare output given a load of the base
perl -pe 'if (!$done && /^\s*- (\S+) \( PIN csr_rdata\[4\] \)/) { s/\( PIN/( spare_20_XOR2x1_0 Y ) ( PIN/; $done = 1 }' \
  "$layout" > "$work/loaded.def"
expect_failure loaded 'FAIL spares: spare_20_XOR2x1_0/Y: drives'

# a spare input taken off its tie
perl -pe 's/ \( spare_07_AOI21x1_0 A1 \)//' "$layout" > "$work/untied.def"
expect_failure untied 'FAIL spares: spare_07_AOI21x1_0/A1: on None, not tied'

exit $failed
