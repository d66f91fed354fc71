#!/usr/bin/env python3
import argparse
import collections
import re
import sys

FREE_PINS = {"CLK", "SE", "SI"}
BUFFERS = re.compile(r"^(BUF|HB)")
INVERTERS = re.compile(r"^(INV|CKINV)")
MAX_TIE_LOADS = 16


def read_plan(path):
    plan = {"mix": {"full": [], "mini": []}, "lite": None, "regions": {}, "forbidden": [], "islands": {}}
    for line in open(path):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "prefix":
            plan["prefix"] = words[1]
        elif words[0] == "cell":
            plan["mix"]["full"].append((words[1], int(words[2])))
        elif words[0] == "mini":
            plan["mix"]["mini"].append((words[1], int(words[2])))
        elif words[0] == "lite":
            plan["lite"] = (words[1], int(words[2]), words[3:])
        elif words[0] == "region":
            plan["regions"][words[1]] = [float(word) for word in words[2:6]]
        elif words[0] == "forbidden":
            plan["forbidden"].append((words[1], [float(word) for word in words[2:6]]))
        elif words[0] == "island":
            plan["islands"][words[1]] = (words[2], float(words[3]), float(words[4]), words[5])
    if "prefix" not in plan or not plan["mix"]["full"] or not plan["islands"]:
        raise SystemExit(f"FAIL spares: plan {path} has no prefix, mix or islands")
    return plan


def island_cells(plan, island):
    region, _, _, kind = plan["islands"][island]
    cells = [(master, count, False) for master, count in plan["mix"][kind]]
    lite = plan["lite"]
    if lite and kind == "full" and region in lite[2]:
        cells.append((lite[0], lite[1], True))
    return cells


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
    section = text[text.index("\nNETS"):text.index("END NETS")]
    for statement in section.split(";")[:-1]:
        match = re.match(r"\s*-\s+(\S+)(.*)", statement, re.S)
        if not match:
            continue
        name, rest = match.groups()
        head = rest.split(" + ")[0]
        pins = [(inst.replace("\\", ""), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
        nets[name.replace("\\", "")] = pins
    return components, nets


def overlaps(box, other):
    return box[0] < other[2] and other[0] < box[2] and box[1] < other[3] and other[1] < box[3]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("plan")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--used", help="the ECO's report, whose 'used' lines name the spares it connected")
    parser.add_argument("--base", help="the layout before the ECO, in which the used spares stood at the same places")
    parser.add_argument("--reach", type=float, default=10.0, help="um from the island's centre")
    args = parser.parse_args()

    plan = read_plan(args.plan)
    sizes, directions = read_lef(args.lef)
    components, nets = read_def(args.def_file)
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
        if not args.base:
            failures.append("the used spares need the base layout (--base)")
    spares = {name: value for name, value in components.items() if name.startswith(prefix)}
    for name in sorted(used - set(spares)):
        failures.append(f"{name}: used by the ECO and missing")
    if args.base:
        base, _ = read_def(args.base)
        for name in sorted(used):
            if name in spares and base.get(name) != spares[name]:
                failures.append(f"{name}: {spares[name]} after the ECO, {base.get(name)} before")

    # counts by type, island and region
    wanted = collections.Counter()
    wanted_region = collections.Counter()
    wanted_island = collections.Counter()
    lite_names = set()
    for island, (region, _, _, _) in plan["islands"].items():
        for master, count, lite in island_cells(plan, island):
            wanted[master] += count
            wanted_region[region] += count
            wanted_island[(island, master)] += count
    found = collections.Counter(master for master, _ in spares.values())
    for master in sorted(set(wanted) | set(found)):
        if found[master] != wanted[master]:
            failures.append(f"{master}: {found[master]} spares, {wanted[master]} planned")

    found_region = collections.Counter()
    found_island = collections.Counter()
    island_of = {}
    for name, (master, location) in sorted(spares.items()):
        match = re.match(re.escape(prefix) + r"(\d+)_(lite_)?", name)
        if not match or match.group(1) not in plan["islands"]:
            failures.append(f"{name}: no island of the plan")
            continue
        island = match.group(1)
        island_of[name] = island
        found_island[(island, master)] += 1
        if match.group(2):
            lite_names.add(name)
        region, x, y, _ = plan["islands"][island]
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
            failures.append(f"{name}: at ({centre[0]:.2f}, {centre[1]:.2f}), more than {args.reach} um from island {island}")
        bounds = plan["regions"][region]
        if bounds[0] <= centre[0] <= bounds[2] and bounds[1] <= centre[1] <= bounds[3]:
            found_region[region] += 1
        else:
            failures.append(f"{name}: at ({centre[0]:.2f}, {centre[1]:.2f}), outside region {region}")
        for label, forbidden in plan["forbidden"]:
            if overlaps(box, forbidden):
                failures.append(f"{name}: overlaps {label}")
    for region in plan["regions"]:
        if found_region[region] != wanted_region[region]:
            failures.append(f"region {region}: {found_region[region]} spares, {wanted_region[region]} planned")
    for key in sorted(set(wanted_island) | set(found_island)):
        if found_island[key] != wanted_island[key]:
            failures.append(f"island {key[0]}: {found_island[key]} {key[1]}, {wanted_island[key]} planned")

    # every pin of every instance, and each net's driver
    pins_of = collections.defaultdict(dict)
    drivers = {}
    for net, pins in nets.items():
        for inst, pin in pins:
            pins_of[inst][pin] = net
            if inst == "PIN":
                continue
            if directions.get((components.get(inst, (None,))[0], pin)) == "OUTPUT":
                drivers[net] = (inst, pin)
        if net not in drivers and any(inst == "PIN" for inst, _ in pins):
            drivers[net] = ("PIN", next(pin for inst, pin in pins if inst == "PIN"))

    # the input port that reaches a net through buffers alone
    # repair may buffer a long net with a pair of inverters, so the port
    # counts only behind an even count of them
    def port_behind(net):
        inverted = False
        for _ in range(64):
            driver = drivers.get(net)
            if not driver:
                return None
            if driver[0] == "PIN":
                return None if inverted else driver[1]
            master = components[driver[0]][0]
            if not (BUFFERS.match(master) or INVERTERS.match(master)) or "A" not in pins_of[driver[0]]:
                return None
            inverted ^= bool(INVERTERS.match(master))
            net = pins_of[driver[0]]["A"]
        return None

    # scan inputs reached from a flop's output through the shift path's
    # buffers, and every other load; repair may buffer a long hop with a
    # pair of inverters, so an even count of them passes
    def scan_loads(net, source, depth=0, inverted=False):
        inputs, others = [], []
        for inst, pin in nets[net]:
            if (inst, pin) == source:
                continue
            master = components.get(inst, ("",))[0]
            repeater = BUFFERS.match(master) or INVERTERS.match(master)
            if pin == "SI" and inverted:
                others.append(f"{inst}/SI through an odd count of inverters")
            elif pin == "SI":
                inputs.append(inst)
            elif depth < 8 and repeater and pin == "A" and "Y" in pins_of[inst]:
                more_inputs, more_others = scan_loads(pins_of[inst]["Y"], (inst, "Y"), depth + 1,
                                                      inverted != bool(INVERTERS.match(master)))
                inputs += more_inputs
                others += more_others
            else:
                others.append(f"{inst}/{pin}")
        return inputs, others

    # connections of every unused spare
    tie_loads = collections.Counter()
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
                    wanted_clock = "lite_clk" if name in lite_names else "clk"
                    port = port_behind(net) if net else None
                    if port != wanted_clock:
                        failures.append(f"{name}/CLK: on {net}, not a tree net of {wanted_clock}")
                elif pin == "SE":
                    if net is None or port_behind(net) != "scan_en":
                        failures.append(f"{name}/SE: on {net}, not the scan enable")
                elif pin == "SI":
                    if net is None:
                        failures.append(f"{name}/SI: open")
                else:
                    driver = drivers.get(net)
                    if (driver is None or driver[0] not in spares or not components[driver[0]][0].startswith("TIELO")
                            or island_of.get(driver[0]) != island_of.get(name)):
                        failures.append(f"{name}/{pin}: on {net}, not tied low by a tie of its island")
                    else:
                        tie_loads[driver[0]] += 1
            elif direction == "OUTPUT" and net is not None:
                loads = [(inst, other) for inst, other in nets[net] if (inst, other) != (name, pin)]
                if master.startswith("TIE"):
                    bad = [f"{inst}/{other}" for inst, other in loads
                           if inst not in spares or inst in used or other in FREE_PINS]
                elif master.startswith("SDF"):
                    inputs, bad = scan_loads(net, (name, pin))
                    if len(inputs) != 1:
                        failures.append(f"{name}/{pin}: reaches {len(inputs)} scan inputs, not one")
                else:
                    bad = [f"{inst}/{other}" for inst, other in loads]
                if bad:
                    failures.append(f"{name}/{pin}: drives {', '.join(bad[:3])}")
    for tie, count in sorted(tie_loads.items()):
        if count > MAX_TIE_LOADS:
            failures.append(f"{tie}: ties {count} inputs, more than {MAX_TIE_LOADS}")

    left = collections.Counter(master for name, (master, _) in spares.items() if name not in used)
    for master in sorted(found):
        print(f"spares {master}: {left[master]} left of {found[master]}")
    print(f"spares: {len(spares)} cells, {len(used)} used, {len(spares) - len(used)} left, "
          f"{len(set(island_of.values()))} islands, {len(lite_names)} lite_clk flops")
    for failure in failures:
        print(f"FAIL spares: {failure}")
    if failures:
        sys.exit(1)
    print("spares: plan met")


if __name__ == "__main__":
    main()
