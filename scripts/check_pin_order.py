#!/usr/bin/env python3
import argparse
import sys

EDGES = ("north", "south", "west", "east")

# each edge of a built pin order file must hold the reference's ports in the
# reference's order and on its layers; positions may differ
parser = argparse.ArgumentParser()
parser.add_argument("built")
parser.add_argument("reference")
args = parser.parse_args()


def fail(message):
    print(f"FAIL pin_order: {message}")
    sys.exit(1)


def read(path):
    edges = {edge: [] for edge in EDGES}
    try:
        with open(path) as file:
            lines = file.read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    for number, line in enumerate(lines, 1):
        fields = line.split()
        try:
            edge, order, name, layer, along = fields
            order = int(order)
            along = float(along)
        except ValueError:
            fail(f"{path}:{number}: unparsed line '{line}'")
        if edge not in edges:
            fail(f"{path}:{number}: no edge '{edge}'")
        edges[edge].append((order, along, name, layer))
    if not any(edges.values()):
        fail(f"{path} holds no pin")
    for edge, pins in edges.items():
        pins.sort()
        if [pin[0] for pin in pins] != list(range(len(pins))):
            fail(f"{path}: the order numbers of the {edge} edge do not run from 0 without a gap")
        if any(a[1] >= b[1] for a, b in zip(pins, pins[1:])):
            fail(f"{path}: the {edge} edge's order numbers do not follow the pin positions")
    return edges


built = read(args.built)
reference = read(args.reference)
faults = []
for edge in EDGES:
    have = [(name, layer) for _, _, name, layer in built[edge]]
    want = [(name, layer) for _, _, name, layer in reference[edge]]
    if len(have) != len(want):
        faults.append(f"{edge}: {len(have)} pins, the reference has {len(want)}")
    for index, (got, expected) in enumerate(zip(have, want)):
        if got[0] != expected[0]:
            faults.append(f"{edge} pin {index}: {got[0]}, the reference has {expected[0]}")
        elif got[1] != expected[1]:
            faults.append(f"{edge} pin {index}: {got[0]} on {got[1]}, the reference has {expected[1]}")
for fault in faults[:10]:
    print(f"FAIL pin_order: {fault}")
if faults:
    print(f"FAIL pin_order: {len(faults)} differences from {args.reference}")
    sys.exit(1)
counts = ", ".join(f"{edge} {len(built[edge])}" for edge in EDGES)
print(f"ok   pin_order: {args.built} keeps the order and layers of {args.reference} ({counts})")
