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
  if cmp -s "$layout" "$work/$name.def"; then
    echo "FAIL $name: the damage did not apply"
    failed=1
  elif check "$work/$name.def" > "$work/$name.log" 2>&1; then
    echo "FAIL $name: the check passed a damaged layout"
    failed=1
  elif ! grep -q -- "$pattern" "$work/$name.log"; then
    echo "FAIL $name: the check stopped without naming the fault ($pattern)"
    tail -5 "$work/$name.log"
    failed=1
  else
    echo "ok   $name: $(grep -m1 -- "$pattern" "$work/$name.log")"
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
expect_failure missing 'FAIL spares: NOR2x1_ASAP7_75t_R: '

# a spare moved into the weight keep-out, and one moved 15 um east
perl -pe 's/(- spare_13_INVx2_0 \S+ (?:\+ SOURCE \w+ )?\+ PLACED \( )\d+ \d+/${1}40000 50000/' "$layout" > "$work/keepout.def"
expect_failure keepout 'FAIL spares: spare_13_INVx2_0: overlaps keepout:weights'
perl -pe 's/(- spare_15_NAND2x1_0 \S+ (?:\+ SOURCE \w+ )?\+ PLACED \( )(\d+)/$1 . ($2 + 15000)/e' "$layout" > "$work/moved.def"
expect_failure moved 'FAIL spares: spare_15_NAND2x1_0: at .* more than 10.0 um from island 15'

# a spare output given a load of the base, and a tie given one
perl -pe 'if (!$done && /^\s*- (\S+) \( PIN csr_rdata\[4\] \)/) { s/\( PIN/( spare_20_XOR2x1_0 Y ) ( PIN/; $done = 1 }' \
  "$layout" > "$work/loaded.def"
expect_failure loaded 'FAIL spares: spare_20_XOR2x1_0/Y: drives'
perl -pe 's/^(\s*- spare_03_TIELOx1_0_net )/$1( PIN csr_rdata[4] ) /' "$layout" > "$work/tie.def"
expect_failure tie 'FAIL spares: spare_03_TIELOx1_0/L: drives PIN/csr_rdata\[4\]'

# a spare input taken off its tie
perl -pe 's/ \( spare_07_AOI21x1_0 A1 \)//' "$layout" > "$work/untied.def"
expect_failure untied 'FAIL spares: spare_07_AOI21x1_0/A1: on None, not tied'

# a spare flop clocked from its island's tie, and one whose output reaches
# a second scan input
perl -pe 's/ \( spare_10_SDFHx1_0 CLK \)//; s/^(\s*- spare_10_TIELOx1_2_net )/$1( spare_10_SDFHx1_0 CLK ) /' \
  "$layout" > "$work/clock.def"
expect_failure clock 'FAIL spares: spare_10_SDFHx1_0/CLK: on spare_10_TIELOx1_2_net, not a tree net of clk'
perl -pe 's/^(\s*- spare_21_SDFHx1_0_qn )/$1( spare_21_SDFHx1_1 SI ) /' "$layout" > "$work/chain.def"
expect_failure chain 'FAIL spares: spare_21_SDFHx1_0/QN: reaches 2 scan inputs, not one'

# a spare flop's output reaching the next scan input through one inverter,
# a spare of another island
perl -pe 's/ \( spare_13_INVx2_0 A \)//; s/^(\s*- spare_21_SDFHx1_0_qn \( spare_21_SDFHx1_0 QN \)) \( (\S+) SI \)/$1 ( spare_13_INVx2_0 A ) ;\n    - damage_inverted ( spare_13_INVx2_0 Y ) ( $2 SI )/' \
  "$layout" > "$work/inverted.def"
expect_failure inverted 'FAIL spares: spare_21_SDFHx1_0/QN: drives .*/SI through an odd count of inverters'

# a spare flop's scan enable behind one inverter, a spare of another island
perl -pe 's/ \( spare_13_INVx2_0 A \)//; s/ \( spare_10_SDFHx1_0 SE \)/ ( spare_13_INVx2_0 A )/; s/^(\s*- spare_21_SDFHx1_0_qn )/    - damage_enable ( spare_13_INVx2_0 Y ) ( spare_10_SDFHx1_0 SE ) ;\n$1/' \
  "$layout" > "$work/enable.def"
expect_failure enable 'FAIL spares: spare_10_SDFHx1_0/SE: on damage_enable, not the scan enable'

exit $failed
