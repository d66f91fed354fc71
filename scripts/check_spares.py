#!/usr/bin/env python3
import argparse
import collections
import re
import sys

FREE_PINS = {"CLK", "SE", "SI"}
BUFFERS = re.compile(r"^(BUF|HB)")


def read_plan(path):
    plan = {"mix": [], "regions": {}, "forbidden": [], "islands": {}}
    for line in open(path):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "prefix":
            plan["prefix"] = words[1]
        elif words[0] == "cell":
            plan["mix"].append((words[1], int(words[2])))
        elif words[0] == "region":
            plan["regions"][words[1]] = [float(word) for word in words[2:6]]
        elif words[0] == "forbidden":
            plan["forbidden"].append((words[1], [float(word) for word in words[2:6]]))
        elif words[0] == "island":
            plan["islands"][words[1]] = (words[2], float(words[3]), float(words[4]))
    if "prefix" not in plan or not plan["mix"] or not plan["islands"]:
        raise SystemExit(f"FAIL spares: plan {path} has no prefix, mix or islands")
    return plan


def read_lef(paths):
    sizes = {}
    directions = {}
    for path in paths:
        macro = pin = None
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
            elif words[0] == "DIRECTION" and pin:
                directions[(macro, pin)] = words[1].rstrip(";")
            elif words[0] == "USE" and pin and words[1].rstrip(";") in ("POWER", "GROUND"):
                directions[(macro, pin)] = "SUPPLY"
    return sizes, directions


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    components = {}
    start = text.index("\nCOMPONENTS")
    for match in re.finditer(r"^\s*-\s+(\S+)\s+(\S+)(.*?);", text[start:text.index("END COMPONENTS")], re.M | re.S):
        name, master, rest = match.groups()
        place = re.search(r"\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", rest)
        location = (int(place.group(1)) / units, int(place.group(2)) / units) if place else None
        components[name.replace("\\", "")] = (master, location)
    nets = {}
    uses = {}
    section = text[text.index("\nNETS"):text.index("END NETS")]
    for statement in section.split(";")[:-1]:
        match = re.match(r"\s*-\s+(\S+)(.*)", statement, re.S)
        if not match:
            continue
        name, rest = match.groups()
        head = rest.split(" + ")[0]
        pins = [(inst.replace("\\", ""), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
        nets[name.replace("\\", "")] = pins
        use = re.search(r"\+\s+USE\s+(\w+)", rest)
        uses[name.replace("\\", "")] = use.group(1) if use else "SIGNAL"
    return components, nets, uses


def overlaps(box, other):
    return box[0] < other[2] and other[0] < box[2] and box[1] < other[3] and other[1] < box[3]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("plan")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--used", help="the ECO's report, whose 'used' lines name the spares it connected")
    parser.add_argument("--reach", type=float, default=10.0, help="um from the island's centre")
    args = parser.parse_args()

    plan = read_plan(args.plan)
    sizes, directions = read_lef(args.lef)
    components, nets, uses = read_def(args.def_file)
    prefix = plan["prefix"]
    failures = []

    used = set()
    if args.used:
        for line in open(args.used):
            words = line.split()
            if len(words) >= 2 and words[0] == "used":
                used.add(words[1])
        if not used:
            failures.append(f"report {args.used} names no used spare")

    spares = {name: value for name, value in components.items() if name.startswith(prefix)}
    for name in used - set(spares):
        failures.append(f"{name}: used by the ECO and missing")

    # counts by type and by region
    wanted = collections.Counter()
    wanted_region = collections.Counter()
    for island, (region, _, _) in plan["islands"].items():
        for master, count in plan["mix"]:
            wanted[master] += count
            wanted_region[region] += count
    found = collections.Counter(master for master, _ in spares.values())
    for master in sorted(set(wanted) | set(found)):
        if found[master] != wanted[master]:
            failures.append(f"{master}: {found[master]} spares, {wanted[master]} planned")

    found_region = collections.Counter()
    island_of = {}
    for name, (master, location) in sorted(spares.items()):
        match = re.match(re.escape(prefix) + r"(\d+)_", name)
        if not match or match.group(1) not in plan["islands"]:
            failures.append(f"{name}: no island of the plan")
            continue
        island_of[name] = match.group(1)
        region, x, y = plan["islands"][match.group(1)]
        if location is None:
            failures.append(f"{name}: not placed")
            continue
        if master not in sizes:
            failures.append(f"{name}: no LEF size for {master}")
            continue
        width, height = sizes[master]
        box = (location[0], location[1], location[0] + width, location[1] + height)
        centre = (location[0] + width / 2, location[1] + height / 2)
        if max(abs(centre[0] - x), abs(centre[1] - y)) > args.reach:
            failures.append(f"{name}: at ({centre[0]:.2f}, {centre[1]:.2f}), more than {args.reach} um from island {match.group(1)}")
        bounds = plan["regions"][region]
        if not (bounds[0] <= centre[0] <= bounds[2] and bounds[1] <= centre[1] <= bounds[3]):
            failures.append(f"{name}: at ({centre[0]:.2f}, {centre[1]:.2f}), outside region {region}")
        else:
            found_region[region] += 1
        for label, forbidden in plan["forbidden"]:
            if overlaps(box, forbidden):
                failures.append(f"{name}: overlaps {label}")
    for region in plan["regions"]:
        if found_region[region] != wanted_region[region]:
            failures.append(f"region {region}: {found_region[region]} spares, {wanted_region[region]} planned")

    # connections of every unused spare
    pins_of = collections.defaultdict(dict)
    for net, pins in nets.items():
        for inst, pin in pins:
            if inst in spares:
                pins_of[inst][pin] = net
    drivers = {}
    for net, pins in nets.items():
        for inst, pin in pins:
            if inst == "PIN":
                continue
            master = components.get(inst, (None,))[0]
            if directions.get((master, pin)) == "OUTPUT":
                drivers[net] = (inst, pin)
        if any(inst == "PIN" for inst, _ in pins) and net not in drivers:
            drivers[net] = ("PIN", [pin for inst, pin in pins if inst == "PIN"][0])

    def from_port(net, port):
        for _ in range(32):
            if drivers.get(net) == ("PIN", port) or net == port:
                return True
            driver = drivers.get(net)
            if not driver or driver[0] == "PIN" or not BUFFERS.match(components[driver[0]][0]):
                return False
            net = next((other for other, pins in nets.items() if (driver[0], "A") in pins), None)
            if net is None:
                return False
        return False

    ties = {name for name, (master, _) in spares.items() if master.startswith("TIE")}
    for name, (master, _) in sorted(spares.items()):
        if name in used:
            continue
        mterms = [pin for (cell, pin), direction in directions.items() if cell == master and direction != "SUPPLY"]
        if not mterms:
            failures.append(f"{name}: no pins of {master} in the LEF")
            continue
        for pin in mterms:
            direction = directions[(master, pin)]
            net = pins_of[name].get(pin)
            if direction == "INPUT":
                if pin == "CLK":
                    if net is None or (net != "clk" and uses.get(net) != "CLOCK" and not net.startswith("clk")):
                        failures.append(f"{name}/CLK: on {net}, not a clock net")
                elif pin == "SE":
                    if net is None or not from_port(net, "scan_en"):
                        failures.append(f"{name}/SE: on {net}, not the scan enable")
                elif pin == "SI":
                    if net is None:
                        failures.append(f"{name}/SI: open")
                else:
                    driver = drivers.get(net)
                    if driver is None or driver[0] not in ties:
                        failures.append(f"{name}/{pin}: on {net}, not tied by a spare tie")
            elif direction == "OUTPUT" and net is not None:
                loads = [(inst, other) for inst, other in nets[net] if (inst, other) != (name, pin)]
                if master.startswith("TIE"):
                    bad = [f"{inst}/{other}" for inst, other in loads
                           if inst not in spares or inst in used or other in FREE_PINS]
                elif master.startswith("SDF"):
                    bad = [f"{inst}/{other}" for inst, other in loads
                           if not (inst == "PIN" and other.startswith("scan_out")) and other != "SI"]
                else:
                    bad = [f"{inst}/{other}" for inst, other in loads]
                if bad:
                    failures.append(f"{name}/{pin}: drives {', '.join(bad[:3])}")

    left = collections.Counter(master for name, (master, _) in spares.items() if name not in used)
    for master, _ in plan["mix"]:
        print(f"spares {master}: {left[master]} left of {found[master]}")
    print(f"spares: {len(spares)} cells, {len(used)} used, {len(spares) - len(used)} left, "
          f"{len(set(island_of.values()))} islands")
    for failure in failures:
        print(f"FAIL spares: {failure}")
    if failures:
        sys.exit(1)
    print("spares: plan met")


if __name__ == "__main__":
    main()
