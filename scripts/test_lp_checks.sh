#!/bin/bash
# usage: scripts/test_lp_checks.sh WORK, with WORK a folder under build/
set -u
work=${1:?usage: $0 WORK}
source=build/lp/src
status=0

test -f $source/applied || { echo "FAIL lp_checks: no patched copy in $source, run make lp-source"; exit 1; }

# copy, damage, describe and run one case; the description keeps only the
# bench run that must fail, since the sign-off command has no filter of its own
negative() {
  local name=$1 patch=$2 plusargs=$3 says=$4
  local copy=$work/$name
  local run="run/$(echo "$plusargs" | sed 's/^+//; s/ +/,/g')"
  local out=build/signoff/$(basename $work)-$name

  rm -rf $copy
  mkdir -p $copy
  cp -r $source/rtl $source/model $source/tb $source/doc $source/design.json $copy/
  patch -p1 -s -d $copy --no-backup-if-mismatch < $patch || { echo "FAIL lp_checks: $patch does not apply"; return 1; }

  python3 scripts/eco_design.py $copy/design.json $copy $work/$name.json || return 1
  python3 - "$work/$name.json" "$plusargs" <<'EOF' || return 1
import json
import sys

path, plusargs = sys.argv[1:]
with open(path) as file:
    design = json.load(file)
if plusargs not in design["bench"]["plusargs"]:
    sys.exit(f"FAIL lp_checks: no bench run '{plusargs}' in {path}")
design["bench"]["plusargs"] = [plusargs]
with open(path, "w") as file:
    json.dump(design, file, indent=1)
    file.write("\n")
EOF

  echo "$name: $patch, $run"
  signoff run signoff/vfe_lp.toml -j 4 --only bench -D lp_design=$work/$name.json --out $out > $work/$name.log 2>&1
  tail -1 $work/$name.log
  python3 scripts/expect_failed.py $out/report.json bench "$run" --says "$says"
}

mkdir -p $work

# drops flag one cycle past its bound
negative late_drops tests/lp/late_drops.patch "+test=drops +seed=12" "u_core.drops_set:" || status=1

# pool load one cycle after the read of the feature memories
negative stale_read tests/lp/stale_read.patch "+test=workload +seed=1" "old_bytes_use:" || status=1

if [ $status -ne 0 ]; then
  echo "FAIL lp_checks: a damaged copy did not fail for its own check"
  exit 1
fi
echo "lp_checks: both damaged copies failed at their assertions"
