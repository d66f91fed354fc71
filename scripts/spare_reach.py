#!/usr/bin/env python3
import argparse
import re

from spare_islands import PREFIX, read_def, read_lef_sizes, sram_pin_points

parser = argparse.ArgumentParser()
parser.add_argument("def_file", help="a layout with the spare cells of the plan")
parser.add_argument("plan", help="flow/spare_plan.txt")
parser.add_argument("--sram-lef", action="append", default=[])
args = parser.parse_args()

islands = []
for line in open(args.plan):
    fields = line.split()
    if fields and fields[0] == "island":
        islands.append((float(fields[3]), float(fields[4])))
if not islands:
    raise SystemExit(f"FAIL spare_reach: no islands in {args.plan}")

cells = read_def(args.def_file)
sizes, pins = read_lef_sizes(args.sram_lef)
macros = [cell for cell in cells if cell[1] in pins]
if len(macros) != 9:
    raise SystemExit(f"FAIL spare_reach: {len(macros)} SRAMs in {args.def_file}, 9 expected")
spares = [cell for cell in cells if cell[0].startswith(PREFIX)]
if not spares:
    raise SystemExit(f"FAIL spare_reach: no spare cells in {args.def_file}")


def distance(point):
    return min(abs(point[0] - x) + abs(point[1] - y) for x, y in islands)


# the plan's measure: every base cell but taps, fill, decaps, ties, spares and
# the clock tree
skip = re.compile(r"^(TAPCELL|FILLER|DECAP|TIE)|^BUFx(12f|16f|24)")
logic = [(cell[2] + 0.1, cell[3] + 0.13) for cell in cells
         if cell[1] not in pins and not skip.match(cell[1])
         and not cell[0].startswith(("clkbuf", "clkload", "cts", PREFIX))]
distances = sorted(distance(point) for point in logic)
sram_pins = sram_pin_points(macros, sizes, pins)

print(f"spare_reach logic_cells {len(logic)}")
print(f"spare_reach farthest_um {distances[-1]:.1f}")
print(f"spare_reach within_99pct_um {distances[int(0.99 * (len(distances) - 1))]:.1f}")
print(f"spare_reach beyond_25um {sum(1 for value in distances if value > 25.0)}")
print(f"spare_reach sram_pins_um {max(distance(point) for point in sram_pins):.1f}")
