#!/usr/bin/env python3
import argparse
import bisect
import collections
import re
import sys

TOKEN = re.compile(r'/\*.*?\*/|"(?:[^"\\]|\\.)*"|\\\n|[{}();:,]|[^\s{}();:,"]+', re.S)
INSERTION = re.compile(r"^final (\w+): clk mean insertion (-?[\d.]+) ps .*lite_clk mean (-?[\d.]+) ps", re.M)
# ports of their own; the others are grouped by their interface prefix
SINGLE_PORTS = {"rst_n", "lite_rst_n", "isp_in", "isp_out", "scan_en", "scan_in", "scan_out"}
DELAY_TABLES = {"cell_rise", "cell_fall", "rise_constraint", "fall_constraint"}


class Group:
    def __init__(self, kind, names):
        self.kind = kind
        self.names = names
        self.attributes = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def parse_liberty(text):
    tokens = [token for token in TOKEN.findall(text) if not token.startswith("/*") and token != "\\\n"]

    def find(token, start):
        try:
            return tokens.index(token, start)
        except ValueError:
            raise ValueError(f"the file ends before '{token}'") from None

    root = Group("root", [])
    stack = [root]
    position = 0
    while position < len(tokens):
        token = tokens[position]
        if token == "}":
            if len(stack) == 1:
                raise ValueError("a closing brace without a group")
            stack.pop()
            position += 1
            continue
        position += 1
        if position >= len(tokens):
            raise ValueError(f"the file ends after '{token}'")
        if tokens[position] == ":":
            end = find(";", position)
            stack[-1].attributes[token] = " ".join(word.strip('"') for word in tokens[position + 1:end])
            position = end + 1
        elif tokens[position] == "(":
            end = find(")", position)
            arguments = [word.strip('"') for word in tokens[position + 1:end] if word != ","]
            position = end + 1
            if position < len(tokens) and tokens[position] == "{":
                group = Group(token, arguments)
                stack[-1].groups.append(group)
                stack.append(group)
                position += 1
            else:
                stack[-1].attributes[token] = arguments
                if position < len(tokens) and tokens[position] == ";":
                    position += 1
        else:
            raise ValueError(f"cannot read '{tokens[position]}' after '{token}'")
    if len(stack) != 1:
        raise ValueError("the file ends inside a group")
    return root


def numbers(rows):
    return [[float(word) for word in row.split(",") if word.strip()] for row in rows]


def interpolate(axis, values, point):
    if len(axis) == 1:
        return values[0]
    index = max(1, min(len(axis) - 1, bisect.bisect_left(axis, point)))
    low, high = axis[index - 1], axis[index]
    return values[index - 1] + (values[index] - values[index - 1]) * (point - low) / (high - low)


class Library:
    def __init__(self, path, transition_ps, load_ff):
        with open(path) as handle:
            libraries = parse_liberty(handle.read()).children("library")
        if len(libraries) != 1:
            raise ValueError(f"{path} holds {len(libraries)} libraries")
        self.library = libraries[0]
        self.templates = {group.names[0]: group for group in self.library.children("lu_table_template")}
        self.point = {"related_pin_transition": transition_ps, "constrained_pin_transition": transition_ps,
                      "input_net_transition": transition_ps, "total_output_net_capacitance": load_ff}
        units = (self.library.attributes.get("time_unit"), self.library.attributes.get("capacitive_load_unit"))
        if units != ("1ps", ["1", "fF"]):
            raise ValueError(f"{path} is not in ps and fF: {units}")

    def lookup(self, table):
        values = numbers(table.attributes["values"])
        if not table.names or table.names[0] == "scalar":
            return values[0][0]
        template = self.templates[table.names[0]]
        axes = []
        for number in ("1", "2"):
            if f"index_{number}" in template.attributes:
                axis = numbers(template.attributes[f"index_{number}"])[0]
                axes.append((axis, self.point[template.attributes[f"variable_{number}"]]))
        if len(axes) == 1:
            return interpolate(axes[0][0], values[0], axes[0][1])
        row = [interpolate(axes[1][0], line, axes[1][1]) for line in values]
        return interpolate(axes[0][0], row, axes[0][1])

    def pins(self):
        cells = self.library.children("cell")
        if len(cells) != 1:
            raise ValueError(f"the library holds {len(cells)} cells")
        for group in cells[0].groups:
            if group.kind == "pin":
                yield group
            elif group.kind == "bus":
                yield from group.children("pin")


def interface(port):
    base = port.split("[")[0]
    return base if base in SINGLE_PORTS else base.split("_")[0] + "_*"


def main():
    parser = argparse.ArgumentParser(description="port timing and clock insertion of a block's Liberty view")
    parser.add_argument("lib", help="Liberty view of one corner")
    parser.add_argument("--insertion", help="flow log with the mean clock insertion of each corner")
    parser.add_argument("--transition", type=float, default=20.0, help="clock and data transition, ps")
    parser.add_argument("--load", type=float, default=10.0, help="output load, fF")
    args = parser.parse_args()

    try:
        library = Library(args.lib, args.transition, args.load)
        corner = library.library.names[0].rsplit("_", 1)[-1]
        mean = {}
        if args.insertion:
            with open(args.insertion) as handle:
                found = {match[0]: match for match in INSERTION.findall(handle.read())}
            if corner not in found:
                raise ValueError(f"{args.insertion} gives no mean insertion at {corner}")
            mean = {"clk": float(found[corner][1]), "lite_clk": float(found[corner][2])}

        tree = collections.defaultdict(dict)
        ports = collections.defaultdict(lambda: collections.defaultdict(list))
        for pin in library.pins():
            name = pin.names[0]
            for timing in pin.children("timing"):
                kind = timing.attributes.get("timing_type")
                tables = [library.lookup(table) for table in timing.groups if table.kind in DELAY_TABLES]
                if kind in ("min_clock_tree_path", "max_clock_tree_path"):
                    tree[name][kind] = library.lookup(timing.children("cell_rise")[0])
                elif kind in ("setup_rising", "hold_rising", "rising_edge"):
                    key = (interface(name), pin.attributes["direction"], timing.attributes["related_pin"])
                    ports[key][kind] += tables
    except (OSError, ValueError, KeyError, IndexError) as fault:
        print(f"FAIL view figures: {args.lib}: {fault}")
        sys.exit(1)

    missing = [clock for clock in ("clk", "lite_clk") if len(tree[clock]) != 2]
    if missing or not ports:
        print(f"FAIL view figures: {args.lib} has no clock tree paths for {', '.join(missing) or 'no port'}")
        sys.exit(1)
    wanted = {"input": ("setup_rising", "hold_rising"), "output": ("rising_edge",)}
    partial = [f"{name} ({direction}, {clock})" for (name, direction, clock), figures in ports.items()
               if not all(figures[kind] for kind in wanted.get(direction, ("",)))]
    if partial:
        print(f"FAIL view figures: {args.lib} lacks arcs of {', '.join(sorted(partial))}")
        sys.exit(1)

    print(f"view {args.lib} ({corner}), transitions {args.transition:g} ps, load {args.load:g} fF, times in ps")
    for clock in ("clk", "lite_clk"):
        line = f"clock {clock} tree {tree[clock]['min_clock_tree_path']:.1f} to {tree[clock]['max_clock_tree_path']:.1f}"
        print(line + (f", mean insertion {mean[clock]:.1f}" if mean else ""))
    print(f"{'ports':<12}{'dir':<8}{'clock':<10}{'setup':>8}{'hold':>8}{'out_min':>9}{'out_max':>9}{'hold_margin':>13}")
    for (name, direction, clock), figures in sorted(ports.items()):
        setup = max(figures["setup_rising"], default=None)
        hold = max(figures["hold_rising"], default=None)
        early = min(figures["rising_edge"], default=None)
        late = max(figures["rising_edge"], default=None)
        margin = None
        if mean and hold is not None:
            margin = mean[clock] - hold
        elif mean and early is not None:
            margin = early - mean[clock]
        cells = "".join(f"{'' if value is None else f'{value:.1f}':>{width}}"
                        for value, width in ((setup, 8), (hold, 8), (early, 9), (late, 9), (margin, 13)))
        print(f"{name:<12}{direction:<8}{clock:<10}{cells}")


if __name__ == "__main__":
    main()
