#!/usr/bin/env python3
import argparse
import collections
import json
import re
import sys

from netlist import Netlist

STANDARD_CELL = re.compile(r"^(\w+?)_ASAP7_75t_(R|L|SL)$")
# taps, fillers and decaps carry no logic, and their number follows the free
# area, so they are left out of the share and listed apart
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")
# flops, latches and clock gates stay LVT, because the hold margins of the
# scan hops and the SRAM inputs rest on the LVT clock-to-QN
SEQUENTIAL = re.compile(r"^(SDF|DFF|DHL|DLL|ICG)")


def def_masters(path):
    masters = []
    declared = None
    inside = False
    with open(path) as handle:
        for line in handle:
            if not inside:
                match = re.match(r"^\s*COMPONENTS\s+(\d+)\s*;", line)
                if match:
                    declared = int(match.group(1))
                    inside = True
                continue
            if re.match(r"^\s*END\s+COMPONENTS", line):
                break
            match = COMPONENT.match(line)
            if match:
                masters.append(match.group(2))
    if declared is None:
        raise ValueError(f"no COMPONENTS section in {path}")
    if len(masters) != declared:
        raise ValueError(f"{path} declares {declared} components and lists {len(masters)}")
    return masters


def main():
    parser = argparse.ArgumentParser(description="share of SLVT cells among the standard cells of a layout or netlist")
    parser.add_argument("layout", help="DEF or gate-level Verilog")
    parser.add_argument("--design", default="design.json", help="names the macros")
    parser.add_argument("--max-pct", type=float, default=32.0)
    args = parser.parse_args()

    with open(args.design) as handle:
        macros = set(json.load(handle)["macros"] or [])
    try:
        if args.layout.endswith(".def"):
            masters = def_masters(args.layout)
        else:
            masters = [master for master, _ in Netlist(args.layout).instances.values()]
    except (OSError, ValueError) as fault:
        sys.exit(f"error: {fault}")

    by_vt = collections.Counter()
    sequential = collections.Counter()
    physical = collections.Counter()
    macro_count = 0
    unknown = collections.Counter()
    for master in masters:
        match = STANDARD_CELL.match(master)
        if master in macros:
            macro_count += 1
        elif not match:
            unknown[master] += 1
        elif PHYSICAL_ONLY.match(master):
            physical[match.group(2)] += 1
        else:
            by_vt[match.group(2)] += 1
            if SEQUENTIAL.match(master):
                sequential[match.group(2)] += 1
    if unknown:
        sys.exit(f"error: cells of unknown masters: {dict(unknown)}")
    total = sum(by_vt.values())
    if total == 0:
        sys.exit("error: no standard cells found")

    share = 100.0 * by_vt["SL"] / total
    share_all = 100.0 * (by_vt["SL"] + physical["SL"]) / (total + sum(physical.values()))
    print(f"cells {total} slvt {by_vt['SL']} lvt {by_vt['L']} rvt {by_vt['R']} macros {macro_count}")
    print(f"physical_only {sum(physical.values())} (not counted), share with them {share_all:.1f}%")
    print(f"slvt_share_pct {share:.1f}")
    print(f"sequential cells {sum(sequential.values())} lvt {sequential['L']} slvt {sequential['SL']} rvt {sequential['R']}")
    failed = False
    if share > args.max_pct:
        print(f"FAIL SLVT share {share:.1f}% is above {args.max_pct:g}%")
        failed = True
    if sequential["SL"] or sequential["R"]:
        print(f"FAIL {sequential['SL'] + sequential['R']} flops, latches or clock gates are not LVT")
        failed = True
    if failed:
        sys.exit(1)


if __name__ == "__main__":
    main()
