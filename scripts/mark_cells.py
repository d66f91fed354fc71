#!/usr/bin/env python3
import argparse
import fnmatch
import re

import numpy as np

from shrink_png import read, write

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="layout", required=True)
parser.add_argument("--cells", required=True, help="instance name pattern")
parser.add_argument("--used", help="an ECO report: only the cells on its 'used' lines are marked")
parser.add_argument("--colour", default="255,0,255", help="R,G,B")
parser.add_argument("--half", type=int, default=3, help="half the side of the square, in pixels")
parser.add_argument("image")
parser.add_argument("output")
args = parser.parse_args()

text = open(args.layout).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [int(value) for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
named = None
if args.used:
    named = {line.split()[1] for line in open(args.used) if line.startswith("used ")}
marked = []
for name, x, y in re.findall(r"^\s*- (\S+) \S+ .*?\( (-?\d+) (-?\d+) \)", components, re.M):
    if fnmatch.fnmatchcase(name, args.cells) and (named is None or name in named):
        marked.append((int(x), int(y)))
if not marked:
    raise SystemExit(f"mark_cells: no instance matches {args.cells}")

# a square of a few pixels on each cell, in magenta, over the routing; the
# picture is written with a palette, as shrink_png.py writes it
image = read(args.image)
height, width, _ = image.shape
scale_x = width / (die[2] - die[0])
scale_y = height / (die[3] - die[1])
half = args.half
colour = tuple(int(value) for value in args.colour.split(","))
for x, y in marked:
    column = int((x - die[0]) * scale_x)
    row = height - 1 - int((y - die[1]) * scale_y)
    image[max(0, row - half):row + half + 1, max(0, column - half):column + half + 1] = colour
write(args.output, image)
print(f"mark_cells: {len(marked)} cells of {args.cells} marked")
