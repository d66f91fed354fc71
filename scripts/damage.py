#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

from netlist import Netlist

STATEMENT = re.compile(r"^ (\S+) (\\\S+|\S+)\s+\((.*?)\);", re.M | re.S)


def instance_statements(text, master_pattern):
    return [match for match in STATEMENT.finditer(text) if re.match(master_pattern, match.group(1))]


def tie_pin(text, match, pin):
    statement = match.group(0)
    changed, count = re.subn(rf"\.{pin}\([^()]*\)", f".{pin}(1'b0)", statement)
    if count != 1:
        raise ValueError(f"{match.group(2)} has no single pin {pin}")
    return text[:match.start()] + changed + text[match.end():], match.group(2)


# a clock gate whose test enable is tied low stops its flops in shift
def scan_gate(text):
    gates = instance_statements(text, r"ICG")
    if not gates:
        raise ValueError("no clock gate in the netlist")
    return tie_pin(text, gates[len(gates) // 2], "SE")


# a scan flop whose scan enable is tied low captures its data input
def scan_flop(text):
    flops = instance_statements(text, r"SDF")
    if not flops:
        raise ValueError("no scan flop in the netlist")
    return tie_pin(text, flops[len(flops) // 2], "SE")


# a scan input tied low cuts its chain
def scan_cut(text):
    flops = instance_statements(text, r"SDF")
    if not flops:
        raise ValueError("no scan flop in the netlist")
    return tie_pin(text, flops[len(flops) // 3], "SI")


# every RVT cell of a DEF or netlist becomes SLVT
def slvt(text):
    changed, count = re.subn(r"(\b\w+?)_ASAP7_75t_R\b", r"\1_ASAP7_75t_SL", text)
    if count == 0:
        raise ValueError("no RVT cell")
    return changed, f"{count} RVT cells"


# one scan flop of a DEF or netlist becomes SLVT
def slvt_flop(text):
    changed, count = re.subn(r"\bSDFHx1_ASAP7_75t_L\b", "SDFHx1_ASAP7_75t_SL", text, count=1)
    if count == 0:
        raise ValueError("no SDFHx1 LVT flop")
    return changed, "one SDFHx1 flop"


# the loads of one broadcast clone go back to the register it was cloned from
def merge_clone(text):
    nets = re.search(r"^NETS \d+ ;\n(.*?)^END NETS", text, re.M | re.S)
    if not nets:
        raise ValueError("no NETS section")
    statements = re.findall(r"^\s*- .*?;\n", nets.group(1), re.M | re.S)
    connection = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
    driven_by = {}
    for statement in statements:
        connections, _ = split_net(statement)
        for inst, pin in connection.findall(connections):
            if pin == "QN":
                driven_by[inst] = statement
    clones = sorted(name for name in driven_by if re.search(r"bcast_act_q.*_clone1$", name))
    if not clones:
        raise ValueError("no clone of a broadcast register")
    clone = clones[0]
    register = clone[:-len("_clone1")]
    if register not in driven_by:
        raise ValueError(f"no QN net of {register}")

    clone_connections, clone_rest = split_net(driven_by[clone])
    moved = [f"( {inst} {pin} )" for inst, pin in connection.findall(clone_connections) if inst != clone]
    if not moved:
        raise ValueError(f"{clone} drives nothing")
    name = clone_connections.split()[1]
    register_connections, register_rest = split_net(driven_by[register])
    body = nets.group(1)
    body = body.replace(driven_by[clone], f"    - {name} ( {clone} QN ){clone_rest} ;\n")
    body = body.replace(driven_by[register], f"{register_connections}\n      {' '.join(moved)}{register_rest} ;\n")
    return text[:nets.start(1)] + body + text[nets.end(1):], f"{len(moved)} loads of {clone} onto {register}"


def split_net(statement):
    connections, plus, rest = statement.rstrip().rstrip(";").rstrip().partition(" +")
    return connections, plus + rest


# a control register of the RTL loses its reset value
def drop_line(text, line):
    lines = text.splitlines(keepends=True)
    found = [index for index, entry in enumerate(lines) if entry.strip() == line]
    if len(found) != 1:
        raise ValueError(f"'{line}' occurs {len(found)} times")
    del lines[found[0]]
    return "".join(lines), line


# the reset term cut out of the data path of one control register, which then
# keeps its start value: the reset pins of the gates nearest to its D input,
# seen through buffers and inverters, are tied to the reset's inactive level
CUT_REGISTER = r"\\u_csr\.aw_held_q\$"
CUT_RESET = "lite_rst_n"
OUTPUT_PINS = {"Y", "QN", "Q", "SN", "CON", "GCLK", "H", "L"}
REPEATER = re.compile(r"^(BUF|HB\d|INV|CKINV)")
INVERTER = re.compile(r"^(INV|CKINV)")
FLOP = re.compile(r"^(DFF|SDF|ICG|fakeram)")


def cut_reset(text, netlist):
    drivers = {}
    for name, (master, pins) in netlist.instances.items():
        for pin, nets in pins.items():
            if pin in OUTPUT_PINS:
                for net in nets:
                    drivers[netlist.resolve(net)] = name
    registers = [name for name in netlist.instances if re.match(CUT_REGISTER, name)]
    if len(registers) != 1:
        raise ValueError(f"{len(registers)} registers match {CUT_REGISTER}")
    register = registers[0]

    # level of the reset net behind a pin, 1 or 0 for the port through an even
    # or odd number of inverters, None for any other net
    def reset_parity(net):
        inversions = 0
        for _ in range(64):
            if net == CUT_RESET or CUT_RESET in netlist.ports_on.get(net, []):
                return inversions % 2
            driver = drivers.get(net)
            if driver is None or not REPEATER.match(netlist.instances[driver][0]):
                return None
            if INVERTER.match(netlist.instances[driver][0]):
                inversions += 1
            net = netlist.net(driver, "A")
        return None

    # the gates nearest to D that read the reset, at most four levels back
    ties = []
    level = [netlist.net(register, "D")]
    seen = set()
    for _ in range(4):
        following = []
        for net in level:
            gate = drivers.get(net)
            if gate is None or gate in seen or FLOP.match(netlist.instances[gate][0]):
                continue
            seen.add(gate)
            for pin, nets in netlist.instances[gate][1].items():
                if pin in OUTPUT_PINS or len(nets) != 1:
                    continue
                source = netlist.resolve(nets[0])
                parity = reset_parity(source)
                if parity is None:
                    following.append(source)
                else:
                    ties.append((gate, pin, "1'b0" if parity else "1'b1"))
        if ties:
            break
        level = following
    if not ties:
        raise ValueError(f"no {CUT_RESET} in the data path of {register}")

    for gate, pin, value in ties:
        statement = re.compile(rf"^\s*\S+\s+{re.escape(gate)}\s*\(.*?\);", re.M | re.S)
        match = statement.search(text)
        if not match:
            raise ValueError(f"no statement of {gate}")
        changed, count = re.subn(rf"\.{pin}\([^()]*\)", f".{pin}({value})", match.group(0))
        if count != 1:
            raise ValueError(f"{gate} has no single pin {pin}")
        text = text[:match.start()] + changed + text[match.end():]
    cut = ", ".join(f"{gate} {pin}" for gate, pin, _ in ties)
    return text, f"{CUT_RESET} cut at {cut} before {register}"


def main():
    parser = argparse.ArgumentParser(description="write a damaged copy of a netlist, DEF or RTL file")
    parser.add_argument("kind", choices=["scan-gate", "scan-flop", "scan-cut", "slvt", "slvt-flop", "merge-clone", "drop-line", "cut-reset"])
    parser.add_argument("source")
    parser.add_argument("output")
    parser.add_argument("--line", help="for drop-line: the exact line to remove")
    args = parser.parse_args()

    try:
        text = pathlib.Path(args.source).read_text()
        if args.kind == "drop-line":
            if not args.line:
                raise ValueError("drop-line needs --line")
            damaged, what = drop_line(text, args.line)
        elif args.kind == "cut-reset":
            damaged, what = cut_reset(text, Netlist(args.source))
        else:
            damage = {"scan-gate": scan_gate, "scan-flop": scan_flop, "scan-cut": scan_cut,
                      "slvt": slvt, "slvt-flop": slvt_flop, "merge-clone": merge_clone}[args.kind]
            damaged, what = damage(text)
    except (OSError, ValueError) as fault:
        sys.exit(f"error: cannot damage {args.source}: {fault}")
    pathlib.Path(args.output).write_text(damaged)
    print(f"damaged {args.kind}: {what}")


if __name__ == "__main__":
    main()
