#!/usr/bin/env python3
import argparse
import glob
import gzip
import re
import sys

# registers whose outputs the change reads; a flop has QN alone, so each is
# a variable whose complement is on the QN net
REGISTERS = {
    "probe": r"u_core\.u_hash\.probe_drop\$",
    "voxel": r"u_core\.u_hash\.voxel_drop\$",
    "valid5": r"u_core\.u_quant\.valid5_q\$",
    "in_range": r"u_core\.u_quant\.in_range\$",
    "rst_q": r"u_core\.rst_q\$",
    "valid_q": r"u_core\.u_input\.valid_q\$",
    "header_q": r"u_core\.u_input\.header_q\$",
}
STATE = r"u_core\.u_input\.state_q\[(\d+)\]\$"
WORD = r"u_csr\.ar_word_q\[(\d+)\]\$"
READ_DATA = r"u_csr\.csr_rdata\[(\d+)\]\$"
ADDR_STATUS = 1


def read_liberty(paths, cells):
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        text = opener(path, "rt").read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            if name not in cells or name in functions:
                continue
            end = text.find("\n  cell (", match.end())
            body = text[match.end():end if end > 0 else len(text)]
            pins = {}
            for pin in re.finditer(r"pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)\n    \}", body, re.S):
                direction = re.search(r"direction\s*:\s*(\w+)", pin.group(2))
                function = re.search(r"function\s*:\s*\"([^\"]*)\"", pin.group(2))
                pins[pin.group(1)] = (direction.group(1) if direction else None, function.group(1) if function else None)
            sequential = bool(re.search(r"\b(ff|latch|statetable)\s*\(", body))
            functions[name] = (pins, sequential)
    return functions


def parse_function(text):
    tokens = re.findall(r"\w+|[!()*&+|^']", text)
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        position[0] += 1
        return tokens[position[0] - 1]

    def expression():
        node = term()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, term())
        return node

    def term():
        node = xor()
        while peek() in ("*", "&") or (peek() not in (None, ")", "+", "|", "^") and peek() != "'"):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, xor())
        return node

    def xor():
        node = unary()
        while peek() == "^":
            take()
            node = ("xor", node, unary())
        return node

    def unary():
        if peek() == "!":
            take()
            return ("not", unary())
        if peek() == "(":
            take()
            node = expression()
            take()
        else:
            node = ("pin", take())
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    return expression()


def evaluate(node, values, mask):
    kind = node[0]
    if kind == "pin":
        if node[1] in ("1",):
            return mask
        if node[1] in ("0",):
            return 0
        return values[node[1]]
    if kind == "not":
        return mask ^ evaluate(node[1], values, mask)
    left = evaluate(node[1], values, mask)
    right = evaluate(node[2], values, mask)
    return left & right if kind == "and" else left | right if kind == "or" else left ^ right


def read_netlist(path):
    text = open(path).read()
    instances = {}
    for cell, name, body in re.findall(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.M | re.S):
        if cell in ("module", "input", "output", "wire"):
            continue
        pins = {pin: net.strip().lstrip("\\").strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body)}
        instances[name.lstrip("\\")] = (cell, pins)
    return instances


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="release 1.4's routed netlist")
    parser.add_argument("output")
    parser.add_argument("--liberty", action="append", default=[])
    parser.add_argument("--depth", type=int, default=8)
    args = parser.parse_args()

    instances = read_netlist(args.netlist)
    libraries = [path for pattern in args.liberty for path in glob.glob(pattern)]
    functions = read_liberty(libraries, {cell for cell, _ in instances.values()})
    failures = []

    def find_register(pattern):
        found = [name for name in instances if re.match(pattern, name)]
        return found

    qn = {}
    for key, pattern in REGISTERS.items():
        found = find_register(pattern)
        if len(found) != 1:
            failures.append(f"register {key}: {len(found)} matches of {pattern}")
            continue
        qn[key] = instances[found[0]][1].get("QN")
    words = {int(re.match(WORD, name).group(1)): instances[name][1]["QN"] for name in find_register(WORD)}
    states = {int(re.match(STATE, name).group(1)): instances[name][1]["QN"] for name in find_register(STATE)}
    if len(words) != 10:
        failures.append(f"{len(words)} bits of ar_word_q, 10 expected")
    if not states:
        failures.append("no bit of the input's state_q")

    drivers = {}
    loads = {}
    for name, (cell, pins) in instances.items():
        if cell not in functions:
            continue
        for pin, net in pins.items():
            direction = functions[cell][0].get(pin, (None, None))[0]
            if direction == "output":
                drivers[net] = (name, pin)
            elif direction == "input":
                loads.setdefault(net, []).append((name, pin))

    # forward from the variables' nets through the combinational cells, each
    # net's function a truth table over every assignment of the variables
    def tables(variables, nets):
        count = len(variables)
        mask = (1 << (1 << count)) - 1
        patterns = []
        for index in range(count):
            pattern = 0
            for assignment in range(1 << count):
                if assignment >> index & 1:
                    pattern |= 1 << assignment
            patterns.append(pattern)
        known = {}
        for index, (net, inverted) in enumerate(nets):
            known[net] = mask ^ patterns[index] if inverted else patterns[index]
        frontier = list(known)
        for _ in range(args.depth):
            following = []
            for net in frontier:
                for name, _ in loads.get(net, []):
                    cell, pins = instances[name]
                    cell_pins, sequential = functions[cell]
                    if sequential:
                        continue
                    values = {}
                    for pin, (direction, _) in cell_pins.items():
                        if direction == "input":
                            if pins.get(pin) not in known:
                                break
                            values[pin] = known[pins[pin]]
                    else:
                        for pin, (direction, function) in cell_pins.items():
                            if direction == "output" and function and pins.get(pin) and pins[pin] not in known:
                                known[pins[pin]] = evaluate(parse_function(function), values, mask)
                                following.append(pins[pin])
            frontier = following
        return known, mask

    def target(count, rule):
        table = 0
        for assignment in range(1 << count):
            if rule([(assignment >> index) & 1 for index in range(count)]):
                table |= 1 << assignment
        return table

    def find(label, variables, nets, rule):
        known, mask = tables(variables, nets)
        wanted = target(len(variables), rule)
        direct = sorted(net for net, table in known.items() if table == wanted)
        inverse = sorted(net for net, table in known.items() if table == mask ^ wanted)
        return direct, inverse

    lines = []
    if not failures:
        # each event's true value, or its QN to be inverted by a spare
        for key in ("probe", "voxel", "valid5"):
            direct, _ = find(key, [key], [(qn[key], True)], lambda v: v[0])
            lines.append(f"net {key} {direct[0]}" if direct else f"invert {key} {qn[key]}")
        lines.append(f"net in_range_n {qn['in_range']}")

        # the counters' clear and the tally clear of the header handshake
        reset_nets = [(net, False) for net in ("rst_n",)] + [(qn["rst_q"], True)]
        direct, _ = find("clear", ["rst_n", "rst_q"], reset_nets, lambda v: (not v[0]) or (not v[1]))
        if direct:
            lines.append(f"net clear {direct[0]}")
        else:
            failures.append("no net for ~rst_n | ~rst_q")
        state_bits = sorted(states)
        variables = ["rst_q", "valid_q", "header_q"] + [f"state{bit}" for bit in state_bits]
        nets = [(qn["rst_q"], True), (qn["valid_q"], True), (qn["header_q"], True)] + [(states[bit], True) for bit in state_bits]
        # synthesis may recode the state, so every code of IDLE is tried,
        # the RTL's first
        for idle in [1] + [code for code in range(1 << len(state_bits)) if code != 1]:
            direct, _ = find("tally", variables, nets, lambda v: (not v[0]) or (
                v[1] and v[2] and sum(bit << index for index, bit in enumerate(v[3:])) == idle))
            if direct:
                lines.append(f"net tally_clear {direct[0]}")
                print(f"drops cone: tally clear with IDLE coded {idle}")
                break
        else:
            failures.append("no net for ~rst_q | tile_open")

        # the STATUS select of the read data, inverted
        direct, inverse = find("select", [f"word{bit}" for bit in range(10)], [(words[bit], True) for bit in range(10)],
                               lambda v: sum(bit << index for index, bit in enumerate(v)) == ADDR_STATUS)
        if inverse:
            lines.append(f"net select_n {inverse[0]}")
        else:
            failures.append("no net for the inverted STATUS select")

        # bit 4 of the read data: D is NOR2(value_n, clear of the slice)
        read_data = {int(re.match(READ_DATA, name).group(1)): name for name in find_register(READ_DATA)}
        if 4 not in read_data:
            failures.append("no register csr_rdata[4]")
        else:
            register = read_data[4]
            data = instances[register][1]["D"]
            driver = drivers.get(data)
            cell = instances[driver[0]][0] if driver else ""
            if not cell.startswith("NOR2"):
                failures.append(f"csr_rdata[4]/D driven by {cell or 'nothing'}, not a NOR2")
            else:
                pins = instances[driver[0]][1]
                shared = [pin for pin in ("A", "B") if sum(
                    1 for other in read_data.values()
                    if drivers.get(instances[other][1]["D"]) and pins[pin] in instances[drivers[instances[other][1]["D"]][0]][1].values()) > 1]
                if len(shared) != 1:
                    failures.append(f"csr_rdata[4]/D: {len(shared)} inputs of {driver[0]} shared with the other bits")
                else:
                    value = "B" if shared[0] == "A" else "A"
                    lines.append(f"pin rdata_gate {driver[0]} {value} {pins[value]}")
                    lines.append(f"register rdata {register}")

    with open(args.output, "w") as out:
        out.write("# generated by scripts/drops_cone.py from " + args.netlist + "\n")
        for line in lines:
            out.write(line + "\n")
    for line in lines:
        print("drops cone: " + line)
    for failure in failures:
        print("FAIL drops_cone: " + failure)
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
