#!/bin/bash
set -u
work=$1
rm -rf "$work"
mkdir -p "$work"
passed=0
failed=0
run=run.test=workload,seed=1

write_log() {
  mkdir -p "$(dirname "$1")"
  printf '%s\n' 'clock period 0.9375 ns' 'run workload seed 1' 'FIGURE lanes 32' 'FIGURE cycles_per_point 80' \
    'FIGURE crossing_latency 2' 'FIGURE latency_min 106' 'FIGURE latency_max 106' 'BENCH PASS' > "$1"
}

# a sign-off run folder with the logs that the script reads
make_run() {
  rm -rf "$1"
  write_log "$1/bench/$run.log"
  for netlist in synth final; do
    for start in seed1 seed2 seed3 ones; do
      write_log "$1/gatesim/$netlist/$run.$start.log"
    done
  done
}

expect() {
  local name=$1 outcome=$2 pattern=$3 folder=$work/$1 log=$work/$1.out
  shift 3
  python3 scripts/bench_figures.py "$@" "$folder" > "$log" 2>&1
  local status=$?
  if [ "$outcome" = pass ] && [ $status -eq 0 ] && grep -Eq "$pattern" "$log"; then
    echo "ok   $name: passed"
    passed=$((passed + 1))
  elif [ "$outcome" = fail ] && [ $status -ne 0 ] && grep -Eq "$pattern" "$log"; then
    echo "ok   $name: $(grep -Em1 "$pattern" "$log")"
    passed=$((passed + 1))
  else
    echo "FAIL $name: exit $status, expected to $outcome with '$pattern'"
    tail -3 "$log"
    failed=$((failed + 1))
  fi
}

make_run "$work/clean"
expect clean pass '^latency_max +106 +106 +106$'

make_run "$work/line-missing"
sed -i '/latency_max/d' "$work/line-missing/gatesim/final/$run.seed2.log"
expect line-missing fail 'no FIGURE line for latency_max'

make_run "$work/log-missing"
rm "$work/log-missing/gatesim/synth/$run.ones.log"
expect log-missing fail 'no log .*synth/.*ones.log'

make_run "$work/start-differs"
sed -i 's/latency_min 106/latency_min 107/' "$work/start-differs/gatesim/final/$run.seed3.log"
expect start-differs fail 'start from seed3 gives other figures \(latency_min\)'

make_run "$work/netlist-differs"
for start in seed1 seed2 seed3 ones; do
  sed -i 's/cycles_per_point 80/cycles_per_point 81/' "$work/netlist-differs/gatesim/final/$run.$start.log"
done
expect netlist-differs fail 'differ from the RTL: cycles_per_point on the final netlist'

make_run "$work/bench-failed"
sed -i 's/BENCH PASS/BENCH FAIL/' "$work/bench-failed/bench/$run.log"
expect bench-failed fail 'did not end with BENCH PASS'

make_run "$work/unreadable"
sed -i 's/FIGURE lanes 32/FIGURE lanes thirty-two/' "$work/unreadable/gatesim/synth/$run.seed1.log"
expect unreadable fail "unreadable line 'FIGURE lanes thirty-two'"

make_run "$work/period"
expect period pass '^clock period 0.9375 ns in every run$' --period 0.9375

make_run "$work/period-differs"
sed -i 's/clock period 0.9375 ns/clock period 0.8333 ns/' "$work/period-differs/gatesim/final/$run.ones.log"
expect period-differs fail 'final/.*ones.log: clock period 0.8333 ns, not 0.9375 ns' --period 0.9375

echo "bench figures: $passed passed, $failed failed"
[ $failed -eq 0 ]
