#!/usr/bin/env python3
import argparse
import math
import re

PREFIX = "spare_"
ISLANDS = 28

# one island's cells: logic in RVT like most of the base, scan flops of the
# design's own type, ties enough to keep each at 16 inputs or fewer
MIX = [
    ("INVx1_ASAP7_75t_R", 2),
    ("INVx2_ASAP7_75t_R", 1),
    ("BUFx2_ASAP7_75t_R", 1),
    ("BUFx4_ASAP7_75t_R", 1),
    ("HB1xp67_ASAP7_75t_R", 1),
    ("NAND2x1_ASAP7_75t_R", 1),
    ("NOR2x1_ASAP7_75t_R", 1),
    ("NAND3x1_ASAP7_75t_R", 1),
    ("NOR3x1_ASAP7_75t_R", 1),
    ("AOI21x1_ASAP7_75t_R", 1),
    ("OAI21x1_ASAP7_75t_R", 1),
    ("AOI22x1_ASAP7_75t_R", 1),
    ("OAI22x1_ASAP7_75t_R", 1),
    ("AOI211x1_ASAP7_75t_R", 1),
    ("OAI211xp5_ASAP7_75t_R", 1),
    ("XOR2x1_ASAP7_75t_R", 1),
    ("XNOR2x1_ASAP7_75t_R", 1),
    ("SDFHx1_ASAP7_75t_L", 2),
    ("TIELOx1_ASAP7_75t_R", 3),
    ("TIEHIx1_ASAP7_75t_R", 1),
]

# small islands of hold and setup buffers and a few gates where the main
# islands leave logic farther than MINI_REACH (Manhattan)
MINI_MIX = [
    ("INVx1_ASAP7_75t_R", 2),
    ("BUFx2_ASAP7_75t_R", 1),
    ("HB1xp67_ASAP7_75t_R", 2),
    ("NAND2x1_ASAP7_75t_R", 1),
    ("NOR2x1_ASAP7_75t_R", 1),
    ("AOI21x1_ASAP7_75t_R", 1),
    ("TIELOx1_ASAP7_75t_R", 1),
]
MINI_REACH = 25.0
MINI_MAX = 16

# control registers run on lite_clk, so the north's islands also hold a
# flop for that clock, stitched into its chain
LITE = ("SDFHx1_ASAP7_75t_L", 1, ("north", "north_west"))

# regions of the compact floorplan: x1 y1 x2 y2 in um
REGIONS = [
    ("band_west", 1.62, 1.08, 100.0, 21.76),
    ("band_east", 100.0, 1.08, 191.16, 21.76),
    ("lanes", 44.87, 21.76, 101.3, 82.24),
    ("north_west", 44.87, 82.24, 53.03, 127.44),
    ("north", 53.03, 82.24, 191.16, 127.44),
]

# the crossing band's hot spot in release 1.3's global route: every 10 um
# stretch of the band in which more than 10% of the gcells exceed the
# adjusted capacity; an island's centre also keeps to a spot where at most
# 10% of the gcells within 3 um do
BAND = (1.08, 21.76)
BAND_STEP = 10.0
HOT_SHARE = 0.10
LOCAL_REACH = 3.0
LOCAL_SHARE = 0.10

# an island's cells spread about this far from its centre, so the centre
# keeps this clear of every forbidden box and inside its region
MARGIN = (2.5, 2.5)
HALO = 2.0
FRONT = 6.0
KEEPOUT = 10.0


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    cells = []
    for match in re.finditer(r"-\s+(\S+)\s+(\S+)\s+(?:\+\s+SOURCE\s+\w+\s+)?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", components):
        name, master, x, y, orient = match.groups()
        cells.append((name.replace("\\", ""), master, int(x) / units, int(y) / units, orient))
    return cells


def read_lef_sizes(paths):
    sizes = {}
    pins = {}
    for path in paths:
        macro = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "SIZE" and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "USE" and pin and words[1].rstrip(";") != "SIGNAL":
                pin = None
            elif words[0] == "RECT" and pin and macro:
                box = [float(word) for word in words[1:5]]
                pins.setdefault(macro, []).append(box)
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return sizes, pins


def pin_front(cell, size, boxes):
    _, _, x, y, orient = cell
    width, height = size
    xs = [(box[0] + box[2]) / 2 for box in boxes]
    ys = [(box[1] + box[3]) / 2 for box in boxes]
    west = sum(xs) / len(xs) < width / 2
    if orient in ("MY", "FN"):
        west = not west
    y1, y2 = y + min(ys), y + max(ys)
    if west:
        return (x - FRONT, y1, x, y2)
    return (x + width, y1, x + width + FRONT, y2)


def read_grid(path):
    with open(path) as file:
        _, size, columns, rows = file.readline().split()
        usage = [[float(value) for value in line.split()] for line in file]
    if len(usage) != int(rows) or any(len(row) != int(columns) for row in usage):
        raise SystemExit(f"FAIL spare_islands: {path} is not a grid of {columns} x {rows}")
    return float(size), usage


def over_share(grid, x1, y1, x2, y2):
    size, usage = grid
    cells = [usage[row][column]
             for row in range(max(0, int(y1 / size)), min(len(usage), int(y2 / size) + 1))
             for column in range(max(0, int(x1 / size)), min(len(usage[0]), int(x2 / size) + 1))]
    return sum(1 for value in cells if value > 1.0) / max(1, len(cells))


def near(box, x, y):
    return box[0] - MARGIN[0] <= x <= box[2] + MARGIN[0] and box[1] - MARGIN[1] <= y <= box[3] + MARGIN[1]


def inside(box, x, y):
    return box[0] <= x <= box[2] and box[1] <= y <= box[3]


def sram_pin_points(macros, sizes, pins):
    points = []
    for cell in macros:
        for box in pins[cell[1]]:
            x, y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
            if cell[4] in ("MY", "FN"):
                x = sizes[cell[1]][0] - x
            points.append((cell[2] + x, cell[3] + y))
    return points


def kmeans(points, count):
    points.sort()
    centres = [points[int((index + 0.5) * len(points) / count)] for index in range(count)]
    for _ in range(50):
        groups = [[] for _ in centres]
        for point in points:
            best = min(range(count), key=lambda index: (point[0] - centres[index][0]) ** 2 + (point[1] - centres[index][1]) ** 2)
            groups[best].append(point)
        moved = [(sum(p[0] for p in group) / len(group), sum(p[1] for p in group) / len(group)) if group else centre
                 for group, centre in zip(groups, centres)]
        if moved == centres:
            break
        centres = moved
    return centres


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file", help="release 1.3's routed DEF")
    parser.add_argument("output")
    parser.add_argument("--sram-lef", action="append", default=[])
    parser.add_argument("--congestion", required=True, help="release 1.3's usage grid of the global route")
    args = parser.parse_args()
    grid = read_grid(args.congestion)

    cells = read_def(args.def_file)
    sizes, pins = read_lef_sizes(args.sram_lef)
    macros = [cell for cell in cells if cell[1] in pins]
    if len(macros) != 9:
        raise SystemExit(f"FAIL spare_islands: {len(macros)} SRAMs in {args.def_file}, 9 expected")

    forbidden = []
    for cell in macros:
        width, height = sizes[cell[1]]
        forbidden.append(("sram " + cell[0], cell[2] - HALO, cell[3] - HALO, cell[2] + width + HALO, cell[3] + height + HALO))
        forbidden.append(("front " + cell[0], *pin_front(cell, sizes[cell[1]], pins[cell[1]])))
    weights = [cell for cell in macros if ".u_weights." in cell[0]]
    east = max(cell[2] + sizes[cell[1]][0] for cell in weights)
    south = min(cell[3] for cell in weights) - HALO
    north = max(cell[3] + sizes[cell[1]][1] for cell in weights) + HALO
    forbidden.append(("keepout weights", east, south, east + KEEPOUT, north))
    stretches = []
    x = REGIONS[0][1]
    while x < REGIONS[1][3]:
        end = min(x + BAND_STEP, REGIONS[1][3])
        share = over_share(grid, x, BAND[0], end, BAND[1])
        if share > HOT_SHARE:
            if stretches and abs(stretches[-1][1] - x) < 1e-6:
                stretches[-1][1] = end
            else:
                stretches.append([x, end])
        x = end
    forbidden += [(f"hot band_{start:.0f}", start, BAND[0], end, BAND[1]) for start, end in stretches]

    # logic that a fix may touch: every cell of the base but taps, fill,
    # decaps, ties and the clock tree
    skip = re.compile(r"^(TAPCELL|FILLER|DECAP|TIE)|^BUFx(12f|16f|24)")
    logic = [(cell[2] + 0.1, cell[3] + 0.13) for cell in cells
             if cell[1] not in pins and not skip.match(cell[1]) and not cell[0].startswith(("clkbuf", "clkload", "cts"))]
    by_region = {name: [] for name, *_ in REGIONS}
    for point in logic:
        for name, *box in REGIONS:
            if inside(box, *point):
                by_region[name].append(point)
                break
    total = sum(len(points) for points in by_region.values())

    # islands by largest remainder, then placed by k-means on the cells of
    # each region that lie outside every forbidden box
    shares = {name: ISLANDS * len(points) / total for name, points in by_region.items()}
    counts = {name: int(share) for name, share in shares.items()}
    for name in sorted(shares, key=lambda name: shares[name] - counts[name], reverse=True)[:ISLANDS - sum(counts.values())]:
        counts[name] += 1

    islands = []
    allowed_all = []
    for name, *_ in REGIONS:
        bounds = dict((entry[0], entry[1:]) for entry in REGIONS)[name]
        allowed = [point for point in by_region[name]
                   if bounds[0] + MARGIN[0] <= point[0] <= bounds[2] - MARGIN[0]
                   and bounds[1] + MARGIN[1] <= point[1] <= bounds[3] - MARGIN[1]
                   and not any(near(box[1:], *point) for box in forbidden)
                   and over_share(grid, point[0] - LOCAL_REACH, point[1] - LOCAL_REACH,
                                  point[0] + LOCAL_REACH, point[1] + LOCAL_REACH) <= LOCAL_SHARE]
        if counts[name] == 0:
            continue
        if len(allowed) < counts[name]:
            raise SystemExit(f"FAIL spare_islands: {len(allowed)} allowed cells in {name} for {counts[name]} islands")
        allowed_all += [(name, *point) for point in allowed]
        for x, y in kmeans(allowed, counts[name]):
            # the centre goes to the nearest allowed cell
            x, y = min(allowed, key=lambda point: (point[0] - x) ** 2 + (point[1] - y) ** 2)
            islands.append((name, x, y, "full"))

    def distance(point):
        return min(abs(point[0] - x) + abs(point[1] - y) for _, x, y, _ in islands)

    # small islands, each at the allowed cell nearest to the farthest logic
    # logic that no allowed cell brings within reach is passed over
    passed = set()
    while sum(1 for island in islands if island[3] == "mini") < MINI_MAX:
        far = max((point for point in logic if point not in passed), key=distance)
        if distance(far) <= MINI_REACH:
            break
        name, x, y = min(allowed_all, key=lambda point: abs(point[1] - far[0]) + abs(point[2] - far[1]))
        if abs(x - far[0]) + abs(y - far[1]) >= distance(far):
            passed.add(far)
            continue
        islands.append((name, x, y, "mini"))

    distances = sorted(distance(point) for point in logic)
    reach = distances[-1]
    within = distances[int(0.99 * (len(distances) - 1))]
    sram_reach = max(distance(point) for point in sram_pin_points(macros, sizes, pins))

    with open(args.output, "w") as out:
        out.write("# generated by scripts/spare_islands.py from release 1.3's routed DEF\n")
        out.write(f"prefix {PREFIX}\n")
        for master, count in MIX:
            out.write(f"cell {master} {count}\n")
        for name, *box in REGIONS:
            out.write("region {} {:.2f} {:.2f} {:.2f} {:.2f} {}\n".format(name, *box, len(by_region[name])))
        for name, *box in forbidden:
            out.write("forbidden {} {:.3f} {:.3f} {:.3f} {:.3f}\n".format(name.replace(" ", ":"), *box))
        for master, count in MINI_MIX:
            out.write(f"mini {master} {count}\n")
        for index, (name, x, y, kind) in enumerate(islands):
            out.write(f"island {index:02d} {name} {x:.2f} {y:.2f} {kind}\n")
        out.write(f"lite {LITE[0]} {LITE[1]} {' '.join(LITE[2])}\n")
        out.write(f"reach {reach:.1f} {within:.1f} {sram_reach:.1f}\n")
    per_island = sum(count for _, count in MIX)
    minis = sum(1 for island in islands if island[3] == "mini")
    lites = sum(LITE[1] for island in islands if island[3] == "full" and island[0] in LITE[2])
    total = (len(islands) - minis) * per_island + minis * sum(count for _, count in MINI_MIX) + lites
    print(f"spare_islands: {len(islands) - minis} islands of {per_island} cells, {minis} small islands, "
          f"{lites} lite_clk flops, {total} spares, "
          f"{len(logic)} logic cells, farthest {reach:.1f} um from an island (99% within {within:.1f} um), "
          f"SRAM pins within {sram_reach:.1f} um")
    for name in counts:
        small = sum(1 for island in islands if island[3] == "mini" and island[0] == name)
        print(f"spare_islands: {name} {len(by_region[name])} cells, {counts[name]} islands, {small} small")


if __name__ == "__main__":
    main()
