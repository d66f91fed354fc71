#!/usr/bin/env python3
import argparse
import math
import re
import sys

# shapes that must lose no voxel after the change
TARGETS = ("16x16 ground", "16x16 x-z wall", "16x16 y-z wall", "8x8x4 box")


def read(path):
    shapes = {}
    tiles = {}
    done = False
    with open(path) as file:
        for line in file:
            line = line.strip()
            shape = re.fullmatch(r"shape (.+) worst (\d+) mean ([0-9.]+) offsets (\d+)", line)
            tile = re.fullmatch(r"random (\d+) (\d+)", line)
            if shape:
                shapes[shape.group(1)] = (int(shape.group(2)), float(shape.group(3)), int(shape.group(4)))
            elif tile:
                tiles[int(tile.group(1))] = int(tile.group(2))
            elif line == "drop_count done":
                done = True
    if not done or not shapes or not tiles:
        sys.exit(f"FAIL hash_count: {path} is incomplete")
    return shapes, tiles


parser = argparse.ArgumentParser()
parser.add_argument("before")
parser.add_argument("after")
parser.add_argument("--rst", help="write the table as reStructuredText")
args = parser.parse_args()

before, before_tiles = read(args.before)
after, after_tiles = read(args.after)
if before.keys() != after.keys() or before_tiles.keys() != after_tiles.keys():
    sys.exit("FAIL hash_count: the two counts cover different shapes or tiles")

failures = []
rows = []
for name in before:
    old_worst, old_mean, count = before[name]
    new_worst, new_mean, _ = after[name]
    rows.append((name, old_worst, old_mean, new_worst, new_mean, count))
    print(f"hash_count {name}: worst {old_worst} -> {new_worst}, mean {old_mean:.2f} -> {new_mean:.2f} over {count} offsets")
    if name in TARGETS and new_worst:
        failures.append(f"{name} loses up to {new_worst} voxels")
    if new_worst > old_worst:
        failures.append(f"{name} is worse than before ({old_worst} -> {new_worst})")

# paired difference over the same random tiles
differences = [after_tiles[tile] - before_tiles[tile] for tile in before_tiles]
count = len(differences)
mean_before = sum(before_tiles.values()) / count
mean_after = sum(after_tiles.values()) / count
mean = sum(differences) / count
spread = math.sqrt(sum((value - mean) ** 2 for value in differences) / (count - 1))
error = spread / math.sqrt(count)
print(f"hash_count random tiles: mean {mean_before:.3f} -> {mean_after:.3f}, difference {mean:+.3f}, "
      f"standard error {error:.3f}, worst {max(before_tiles.values())} -> {max(after_tiles.values())}, {count} tiles")
if mean > 2 * error:
    failures.append(f"random tiles lose {mean:+.3f} voxels more, above two standard errors ({2 * error:.3f})")

if args.rst:
    with open(args.rst, "w") as out:
        out.write(".. list-table::\n   :header-rows: 1\n   :widths: 40 15 15 15 15\n\n")
        out.write("   * - Shape\n     - Worst, 1.0\n     - Mean, 1.0\n     - Worst, 1.1\n     - Mean, 1.1\n")
        for name, old_worst, old_mean, new_worst, new_mean, _ in rows:
            out.write(f"   * - {name}\n     - {old_worst}\n     - {old_mean:.2f}\n     - {new_worst}\n     - {new_mean:.2f}\n")
        out.write(f"   * - {count} random tiles of 256 voxels\n     - {max(before_tiles.values())}\n"
                  f"     - {mean_before:.3f}\n     - {max(after_tiles.values())}\n     - {mean_after:.3f}\n")

for failure in failures:
    print(f"FAIL hash_count: {failure}")
if failures:
    sys.exit(1)
print("hash_count passed")
