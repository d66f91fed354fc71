#!/usr/bin/env python3
import argparse
import json
import os

PATCHED = ("rtl/", "model/", "tb/", "doc/")


def moved(path, source):
    if path.startswith(PATCHED):
        return os.path.join(source, path)
    return path


parser = argparse.ArgumentParser()
parser.add_argument("design", help="design.json of the patched copy")
parser.add_argument("source", help="the copy's folder, relative to the project root")
parser.add_argument("output")
args = parser.parse_args()

with open(args.design) as file:
    design = json.load(file)
design["files"] = [moved(path, args.source) for path in design["files"]]
design["bench"]["files"] = [moved(path, args.source) for path in design["bench"]["files"]]
design["spec"] = moved(design["spec"], args.source)
design["model"] = moved(design["model"], args.source)
with open(args.output, "w") as file:
    json.dump(design, file, indent=1)
    file.write("\n")
