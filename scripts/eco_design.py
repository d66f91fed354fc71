#!/usr/bin/env python3
import argparse
import json
import os

PATCHED = ("rtl/", "model/", "tb/", "doc/")


def moved(path, source, folders):
    if path.startswith(folders):
        return os.path.join(source, path)
    return path


parser = argparse.ArgumentParser()
parser.add_argument("design", help="design.json of the patched copy")
parser.add_argument("source", help="the copy's folder, relative to the project root")
parser.add_argument("output")
parser.add_argument("--bench-only", action="store_true",
                    help="take only the testbench from the copy, and the RTL and model of the checkout")
parser.add_argument("--clock", action="append", default=[], metavar="PORT=NS",
                    help="a speed grade's period for a clock port, as period and target")
parser.add_argument("--rtl-from", metavar="FOLDER",
                    help="take the RTL from this folder and the rest from the copy")
args = parser.parse_args()
folders = ("tb/",) if args.bench_only else PATCHED

with open(args.design) as file:
    design = json.load(file)
design["files"] = [moved(path, args.source, folders) for path in design["files"]]
if args.rtl_from:
    design["files"] = [os.path.join(args.rtl_from, os.path.relpath(path, args.source))
                       if path.startswith(os.path.join(args.source, "rtl/")) else path
                       for path in design["files"]]
design["bench"]["files"] = [moved(path, args.source, folders) for path in design["bench"]["files"]]
for clock in args.clock:
    port, _, period = clock.partition("=")
    found = [entry for entry in design["clocks"] if entry["port"] == port]
    if len(found) != 1 or not period:
        parser.error(f"--clock {clock}: no clock port {port} in {args.design}, or no period")
    found[0]["period_ns"] = float(period)
    found[0]["target_ns"] = float(period)
design["spec"] = moved(design["spec"], args.source, folders)
design["model"] = moved(design["model"], args.source, folders)
with open(args.output, "w") as file:
    json.dump(design, file, indent=1)
    file.write("\n")
