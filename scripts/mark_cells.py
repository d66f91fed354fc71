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
parser.add_argument("--first", nargs=3, metavar=("PATTERN", "R,G,B", "HALF"),
                    help="cells marked before the others, as a background group")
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
places = [(name, int(x), int(y)) for name, x, y in re.findall(r"^\s*- (\S+) \S+ .*?\( (-?\d+) (-?\d+) \)", components, re.M)]
marked = [(x, y) for name, x, y in places if fnmatch.fnmatchcase(name, args.cells) and (named is None or name in named)]
if not marked:
    raise SystemExit(f"mark_cells: no instance matches {args.cells}")
groups = []
if args.first:
    first = [(x, y) for name, x, y in places if fnmatch.fnmatchcase(name, args.first[0])]
    if not first:
        raise SystemExit(f"mark_cells: no instance matches {args.first[0]}")
    groups.append((first, args.first[1], int(args.first[2])))
groups.append((marked, args.colour, args.half))

# a square of a few pixels on each cell, in magenta, over the routing; the
# picture is written with a palette, as shrink_png.py writes it
image = read(args.image)
height, width, _ = image.shape
scale_x = width / (die[2] - die[0])
scale_y = height / (die[3] - die[1])
for cells, colour, half in groups:
    colour = tuple(int(value) for value in colour.split(","))
    for x, y in cells:
        column = int((x - die[0]) * scale_x)
        row = height - 1 - int((y - die[1]) * scale_y)
        image[max(0, row - half):row + half + 1, max(0, column - half):column + half + 1] = colour
write(args.output, image)
print(f"mark_cells: {len(marked)} cells of {args.cells} marked")
