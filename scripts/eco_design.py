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
args = parser.parse_args()
folders = ("tb/",) if args.bench_only else PATCHED

with open(args.design) as file:
    design = json.load(file)
design["files"] = [moved(path, args.source, folders) for path in design["files"]]
design["bench"]["files"] = [moved(path, args.source, folders) for path in design["bench"]["files"]]
design["spec"] = moved(design["spec"], args.source, folders)
design["model"] = moved(design["model"], args.source, folders)
with open(args.output, "w") as file:
    json.dump(design, file, indent=1)
    file.write("\n")
