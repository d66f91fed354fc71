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

# regions of the compact floorplan: x1 y1 x2 y2 in um
REGIONS = [
    ("band_west", 1.62, 1.08, 100.0, 21.76),
    ("band_east", 100.0, 1.08, 191.16, 21.76),
    ("lanes", 44.87, 21.76, 101.3, 82.24),
    ("north_west", 44.87, 82.24, 53.03, 127.44),
    ("north", 53.03, 82.24, 191.16, 127.44),
]

# the crossing band's hot spot in release 1.3's global route: the middle
# (M3 167% at 69.8 and 106.3 um) and the east end, where the router's demand
# stayed above the adjusted capacity over the band's whole height
HOT_SPOTS = [
    ("band_middle", 60.0, 1.08, 145.0, 21.76),
    ("band_east_end", 174.0, 1.08, 191.16, 21.76),
]
HALO = 2.0
FRONT = 6.0
KEEPOUT = 10.0


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    cells = []
    for match in re.finditer(r"-\s+(\S+)\s+(\S+)\s+\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", components):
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


def inside(box, x, y):
    return box[0] <= x <= box[2] and box[1] <= y <= box[3]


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
    args = parser.parse_args()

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
    forbidden += [("hot " + name, *box) for name, *box in HOT_SPOTS]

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
    for name, *_ in REGIONS:
        allowed = [point for point in by_region[name] if not any(inside(box[1:], *point) for box in forbidden)]
        if counts[name] == 0:
            continue
        for x, y in kmeans(allowed, counts[name]):
            # the centre goes to the nearest allowed cell
            x, y = min(allowed, key=lambda point: (point[0] - x) ** 2 + (point[1] - y) ** 2)
            islands.append((name, x, y))

    reach = 0.0
    for point in logic:
        reach = max(reach, min(abs(point[0] - x) + abs(point[1] - y) for _, x, y in islands))

    with open(args.output, "w") as out:
        out.write("# generated by scripts/spare_islands.py from release 1.3's routed DEF\n")
        out.write(f"prefix {PREFIX}\n")
        for master, count in MIX:
            out.write(f"cell {master} {count}\n")
        for name, *box in REGIONS:
            out.write("region {} {:.2f} {:.2f} {:.2f} {:.2f} {}\n".format(name, *box, len(by_region[name])))
        for name, *box in forbidden:
            out.write("forbidden {} {:.3f} {:.3f} {:.3f} {:.3f}\n".format(name.replace(" ", ":"), *box))
        for index, (name, x, y) in enumerate(islands):
            out.write(f"island {index:02d} {name} {x:.2f} {y:.2f}\n")
        out.write(f"reach {reach:.1f}\n")
    per_island = sum(count for _, count in MIX)
    print(f"spare_islands: {len(islands)} islands of {per_island} cells, {len(islands) * per_island} spares, "
          f"{len(logic)} logic cells, farthest {reach:.1f} um from an island")
    for name in counts:
        print(f"spare_islands: {name} {len(by_region[name])} cells, {counts[name]} islands")


if __name__ == "__main__":
    main()
