#!/bin/bash
set -u
reference=${1:?usage: test_pin_order.sh REFERENCE.pins}
work=$(mktemp -d "${TMPDIR:-/tmp}/pin_order.XXXXXX")
trap 'rm -rf "$work"' EXIT
failed=0

expect_failure() {
  local name=$1 pattern=$2
  if python3 scripts/check_pin_order.py "$work/$name.pins" "$reference" > "$work/$name.log" 2>&1; then
    echo "FAIL $name: the check passed a damaged pin order"
    failed=1
  elif ! grep -q "$pattern" "$work/$name.log"; then
    echo "FAIL $name: the check stopped without naming the fault ($pattern)"
    cat "$work/$name.log"
    failed=1
  else
    echo "ok   $name: $(grep -m1 "$pattern" "$work/$name.log")"
  fi
}

# the reference itself, moved along its edges, passes
awk '{ printf "%s %s %s %s %.3f\n", $1, $2, $3, $4, $5 + 9.6 }' "$reference" > "$work/moved.pins"
if ! python3 scripts/check_pin_order.py "$work/moved.pins" "$reference"; then
  echo "FAIL moved: the check fails the reference's order at other positions"
  failed=1
fi

# two neighbours on the north edge swapped
awk '$1 == "north" && $2 == 1 { keep = $3; next }
  $1 == "north" && $2 == 2 { print $1, 1, $3, $4, $5 - 0.048; print $1, 2, keep, $4, $5; next }
  { print }' "$reference" > "$work/swapped.pins"
expect_failure swapped "north pin 1: pt_tdata\[2\], the reference has pt_tdata\[1\]"

# one west pin on another layer
awk '$1 == "west" && $2 == 5 { $4 = "M6" } { print }' "$reference" > "$work/layer.pins"
expect_failure layer "west pin 5: .* on M6, the reference has M4"

# a pin missing, and a line that does not parse
awk '$3 == "vox_tlast" { gone = 1; next } $1 == "south" && gone { $2 = $2 - 1 } { print }' "$reference" > "$work/missing.pins"
expect_failure missing "south: 132 pins, the reference has 133"
sed '3s/ [0-9.]*$/ 6O.780/' "$reference" > "$work/unparsed.pins"
expect_failure unparsed "unparsed line"

exit $failed
