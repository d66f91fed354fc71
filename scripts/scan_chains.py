#!/usr/bin/env python3
import argparse
import re
import sys

from netlist import Netlist

REPEATER = re.compile(r"^(BUF|HB\d|INV|CKINV)")
INVERTER = re.compile(r"^(INV|CKINV)")
SCAN_FLOP = re.compile(r"^SDF")


def scan_ports(netlist, net):
    ports = list(netlist.ports_on.get(net, []))
    if net in netlist.ports:
        ports.append(net)
    return [port for port in ports if port.startswith("scan_out[")]


# scan inputs and scan outputs behind the repeaters on a net, each with the
# number of inverters passed on its way
def next_elements(netlist, net, parity, seen):
    found = [("port", port, parity) for port in scan_ports(netlist, net)]
    for instance, pin in netlist.pins_on.get(net, []):
        master = netlist.instances[instance][0]
        if REPEATER.match(master) and pin == "A":
            output = netlist.net(instance, "Y")
            if output is None or output in seen:
                continue
            seen.add(output)
            inverted = parity ^ bool(INVERTER.match(master))
            found += next_elements(netlist, output, inverted, seen)
        elif SCAN_FLOP.match(master) and pin == "SI":
            found.append(("flop", instance, parity))
    return found


def trace(netlist, index):
    start = f"scan_in[{index}]"
    net = netlist.resolve(start)
    parity = 0
    flops = []
    visited = set()
    while True:
        elements = next_elements(netlist, net, parity, {net})
        if len(elements) != 1:
            names = ", ".join(name for _, name, _ in elements) or "nothing"
            raise ValueError(f"chain {index}: after {len(flops)} flops the scan path reaches {names}")
        kind, name, parity = elements[0]
        if kind == "port":
            if name != f"scan_out[{index}]":
                raise ValueError(f"chain {index} ends at {name}")
            return flops, parity
        if name in visited:
            raise ValueError(f"chain {index} loops at {name}")
        visited.add(name)
        flops.append(name)
        net = netlist.net(name, "QN")
        if net is None:
            raise ValueError(f"chain {index}: {name} has no QN net")
        parity ^= 1


def main():
    parser = argparse.ArgumentParser(description="find scan chain lengths and polarities in a netlist")
    parser.add_argument("netlist")
    parser.add_argument("--plusargs", required=True, help="file for the bench's chain arguments")
    args = parser.parse_args()

    netlist = Netlist(args.netlist)
    chains = sorted(int(port[8:-1]) for port, direction in netlist.ports.items()
                    if direction == "input" and port.startswith("scan_in["))
    if not chains or chains != list(range(len(chains))):
        sys.exit(f"error: scan inputs {chains} are not numbered from 0")

    flops_total = sum(1 for master, _ in netlist.instances.values() if SCAN_FLOP.match(master))
    lines = [f"+chains={len(chains)}"]
    on_chain = 0
    for index in chains:
        try:
            flops, parity = trace(netlist, index)
        except ValueError as fault:
            sys.exit(f"error: {fault}")
        on_chain += len(flops)
        clock = netlist.net(flops[0], "CLK") if flops else "-"
        print(f"chain {index} length {len(flops)} inverting {parity} first {flops[0] if flops else '-'} clock_net {clock}")
        lines += [f"+chain_length_{index}={len(flops)}", f"+chain_invert_{index}={parity}"]

    with open(args.plusargs, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"scan_chains {len(chains)}")
    print(f"scan_flops_on_chains {on_chain} of {flops_total}")


if __name__ == "__main__":
    main()
