#!/usr/bin/env python3
import argparse
import collections
import re
import sys

import numpy as np

from shrink_png import write

# demand of the router's guides against the tracks of each gcell, as a
# picture of the die and a short table; a guide that runs along its layer's
# direction over two gcells or more counts once on each gcell that it covers,
# and guides of one gcell, which give pin and via access, are left out
DIRECTIONS = {"M2": "H", "M3": "V", "M4": "H", "M5": "V", "M6": "H", "M7": "V"}

parser = argparse.ArgumentParser()
parser.add_argument("guides")
parser.add_argument("def_file")
parser.add_argument("picture")
parser.add_argument("--lef", nargs="+", default=[], help="LEFs that give the SRAMs' sizes")
parser.add_argument("--adjustment", type=float, default=0.25, help="share of each layer's tracks that the router keeps free")
parser.add_argument("--scale", type=int, default=4, help="pixels a gcell")
parser.add_argument("--grid", help="writes the worst layer's usage of each gcell, south row first")
args = parser.parse_args()


def fail(message):
    print(f"FAIL congestion_map: {message}")
    sys.exit(1)


try:
    layout = open(args.def_file).read()
    guide_text = open(args.guides).read()
except OSError as error:
    fail(str(error))

found = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", layout, re.M)
die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", layout, re.M)
if not found or not die:
    fail(f"no units or die area in {args.def_file}")
dbu = int(found.group(1))
die_x, die_y = int(die.group(3)), int(die.group(4))

tracks = collections.defaultdict(list)
for axis, start, count, step, layer in re.findall(r"^TRACKS ([XY]) (-?\d+) DO (\d+) STEP (\d+) LAYER (\S+) ;", layout, re.M):
    if layer in DIRECTIONS and (axis == "Y") == (DIRECTIONS[layer] == "H"):
        tracks[layer].append((int(start), int(count), int(step)))
missing = [layer for layer in DIRECTIONS if layer not in tracks]
if missing:
    fail(f"no tracks for {', '.join(missing)} in {args.def_file}")

rectangles = []
for number, line in enumerate(guide_text.splitlines(), 1):
    fields = line.split()
    if len(fields) == 5 and fields[4] in DIRECTIONS:
        try:
            rectangles.append((*map(int, fields[:4]), fields[4]))
        except ValueError:
            fail(f"{args.guides}:{number}: unparsed guide '{line}'")
if not rectangles:
    fail(f"no guide on M2 to M7 in {args.guides}")

# the gcell is the narrow side of the guides
widths = collections.Counter(min(x2 - x1, y2 - y1) for x1, y1, x2, y2, _ in rectangles)
gcell = widths.most_common(1)[0][0]
columns = -(-die_x // gcell)
rows = -(-die_y // gcell)

demand = {layer: np.zeros((rows, columns)) for layer in DIRECTIONS}
for x1, y1, x2, y2, layer in rectangles:
    if (x2 - x1 if DIRECTIONS[layer] == "H" else y2 - y1) < 2 * gcell:
        continue
    demand[layer][max(0, y1 // gcell):min(rows, -(-y2 // gcell)), max(0, x1 // gcell):min(columns, -(-x2 // gcell))] += 1

capacity = {}
for layer, patterns in tracks.items():
    size = rows if DIRECTIONS[layer] == "H" else columns
    per_cell = np.zeros(size)
    for start, count, step in patterns:
        positions = start + step * np.arange(count)
        np.add.at(per_cell, np.minimum(positions // gcell, size - 1), 1)
    per_cell *= 1 - args.adjustment
    capacity[layer] = per_cell[:, None] if DIRECTIONS[layer] == "H" else per_cell[None, :]

# gcells whose centre lies outside the rows' span hold only pin stubs at the
# die edge, on a fraction of a gcell's tracks
spans = [(int(x), int(y), int(count) * int(step)) for x, y, count, step in
         re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0 ;", layout, re.M)]
if not spans:
    fail(f"no rows in {args.def_file}")
heights = sorted({y for _, y, _ in spans})
row_height = min(b - a for a, b in zip(heights, heights[1:])) if len(heights) > 1 else gcell
core = (min(x for x, _, _ in spans), heights[0], max(x + width for x, _, width in spans), heights[-1] + row_height)
centres_x = (np.arange(columns) + 0.5) * gcell
centres_y = (np.arange(rows) + 0.5) * gcell
inside = ((centres_y[:, None] >= core[1]) & (centres_y[:, None] <= core[3]) &
          (centres_x[None, :] >= core[0]) & (centres_x[None, :] <= core[2]))

usage = {layer: np.where(inside, demand[layer] / np.maximum(capacity[layer], 1), 0) for layer in DIRECTIONS}
worst = np.max(np.stack(list(usage.values())), axis=0)

print(f"congestion_map: {len(rectangles)} guides, gcell {gcell / dbu:.3f} um, {columns} x {rows} gcells")
for layer in DIRECTIONS:
    share = usage[layer]
    total = demand[layer][inside].sum() / np.broadcast_to(capacity[layer], share.shape)[inside].sum()
    print(f"congestion_map {layer}: mean {100 * total:.1f}%, gcells over 80% {100 * np.mean(share[inside] > 0.8):.2f}%, "
          f"over 100% {100 * np.mean(share[inside] > 1.0):.2f}%, peak {100 * share.max():.0f}%")
hot = np.argsort(worst, axis=None)[::-1][:5]
for index in hot:
    row, column = divmod(int(index), columns)
    layer = max(DIRECTIONS, key=lambda name: usage[name][row, column])
    print(f"congestion_map hot: ({(column + 0.5) * gcell / dbu:.1f}, {(row + 0.5) * gcell / dbu:.1f}) um, "
          f"{100 * worst[row, column]:.0f}% on {layer}")

if args.grid:
    with open(args.grid, "w") as out:
        out.write(f"gcell {gcell / dbu:.4f} {columns} {rows}\n")
        for row in range(rows):
            out.write(" ".join(f"{value:.2f}" for value in worst[row]) + "\n")

# blue under 50%, green to 70, yellow to 85, orange to 100, red beyond
colours = np.array([[40, 60, 160], [40, 160, 70], [230, 210, 40], [240, 140, 30], [210, 30, 30]], dtype=np.uint8)
bands = np.digitize(worst, [0.5, 0.7, 0.85, 1.0])
image = colours[bands][::-1]
image = np.repeat(np.repeat(image, args.scale, axis=0), args.scale, axis=1)

# SRAM outlines in white
sizes = {}
for path in args.lef:
    try:
        text = open(path).read()
    except OSError as error:
        fail(str(error))
    for name, width, height in re.findall(r"^MACRO (\S+).*?^\s*SIZE ([\d.]+) BY ([\d.]+) ;", text, re.M | re.S):
        sizes[name] = (float(width), float(height))
pixel = gcell / dbu / args.scale
for name, master, x, y, orient in re.findall(r"^\s*- (\S+) (fakeram\S*) .*?\+ (?:FIXED|FIRM|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", layout, re.M):
    if master not in sizes:
        fail(f"no size for {master}: give its LEF")
    width, height = sizes[master]
    left, bottom = int(x) / dbu, int(y) / dbu
    x1, x2 = int(left / pixel), int((left + width) / pixel)
    y1, y2 = image.shape[0] - 1 - int((bottom + height) / pixel), image.shape[0] - 1 - int(bottom / pixel)
    image[y1:y2 + 1, [x1, min(x2, image.shape[1] - 1)]] = 255
    image[[y1, y2], x1:x2 + 1] = 255
write(args.picture, image)
