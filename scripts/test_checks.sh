#!/bin/bash
set -u
work=$CHECKS_DIR/negative
rm -rf "$work"
mkdir -p "$work"
passed=0
failed=0

run_check() {
  $MAKE --no-print-directory -f "$CHECKS_MK" CHECKS_DIR="$CHECKS_DIR" "$@"
}

damage() {
  if ! python3 scripts/damage.py "$@"; then
    echo "FAIL could not damage $2"
    failed=$((failed + 1))
    return 1
  fi
}

expect_failure() {
  local name=$1 pattern=$2 log=$work/$1.log
  shift 2
  if run_check "$@" > "$log" 2>&1; then
    echo "FAIL $name: the check passed a damaged input"
    failed=$((failed + 1))
  elif ! grep -Eq "$pattern" "$log"; then
    echo "FAIL $name: the check stopped without naming the fault ($pattern)"
    tail -5 "$log"
    failed=$((failed + 1))
  else
    echo "ok   $name: $(grep -Em1 "$pattern" "$log")"
    passed=$((passed + 1))
  fi
}

# scan: a clock gate held shut, a flop that captures, a cut chain
for kind in scan-gate scan-flop; do
  damage $kind "$SCAN_NETLIST" "$work/$kind.v" &&
    expect_failure $kind '^scan_shift_mismatches [1-9]' check-scan SCAN_NETLIST="$work/$kind.v" SCAN_WORK="$work/$kind"
done
damage scan-cut "$SCAN_NETLIST" "$work/scan-cut.v" &&
  expect_failure scan-cut '^error: chain [0-9]+: after [0-9]+ flops the scan path reaches nothing' \
    check-scan SCAN_NETLIST="$work/scan-cut.v" SCAN_WORK="$work/scan-cut"

# four-state: a held-address flag of the control registers without reset
mkdir -p "$work/rtl"
cp $RTL_FILES "$work/rtl/"
rtl_copy=$(for file in $RTL_FILES; do printf '%s ' "$work/rtl/$(basename "$file")"; done)
damage drop-line rtl/vfe_csr.sv "$work/rtl/vfe_csr.sv" --line "aw_held_q <= 1'b0;" &&
  expect_failure xstate-reset '^xstate_unknown_samples [1-9]' check-xstate XSTATE_RTL="$rtl_copy" XSTATE_WORK="$work/xstate-reset"

# four-state on gates: the reset cut out of the data path of a held-address flag
damage cut-reset "$XSTATE_NETLIST" "$work/cut-reset.v" &&
  expect_failure xstate-netlist '^xstate: csr_awready unknown in cycle [0-9]+' \
    check-xstate-netlist XSTATE_NETLIST="$work/cut-reset.v" XSTATE_NETLIST_WORK="$work/xstate-netlist"

# vt: every RVT cell made SLVT, one flop made SLVT
damage slvt "$VT_LAYOUT" "$work/slvt.def" &&
  expect_failure slvt '^FAIL SLVT share' check-vt VT_LAYOUT="$work/slvt.def"
damage slvt-flop "$VT_LAYOUT" "$work/slvt-flop.def" &&
  expect_failure slvt-flop '^FAIL 1 flops, latches or clock gates are not LVT' check-vt VT_LAYOUT="$work/slvt-flop.def"

# fanout: the loads of one clone moved back onto its register
damage merge-clone "$FANOUT_LAYOUT" "$work/merge-clone.def" &&
  expect_failure merge-clone '^FAIL fanout: .* drives [0-9]+ loads' check-fanout FANOUT_LAYOUT="$work/merge-clone.def" FANOUT_WORK="$work/merge-clone"

echo "negative tests: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
