#!/usr/bin/env python3
import argparse
import re
import sys

# worst slack and end count of each path class, from the endpoint slacks
# that a sign-off timing run leaves in its sta.tsv
CLASSES = [
    ("SRAM reads into registers", lambda start, end: "u_macro/" in start),
    ("Into SRAM inputs", lambda start, end: "u_macro/" in end),
    ("isp_in into the crossing's first stage", lambda start, end: start.startswith("isp_in")),
    ("Crossing, first to second stage", lambda start, end: "u_crossing.stage1" in start and "u_crossing.stage2" in end),
    ("Crossing's second stage to isp_out", lambda start, end: end.startswith("isp_out")),
    ("Input ports into registers", lambda start, end: "/" not in start),
    ("Registers to output ports", lambda start, end: "/" not in end),
    ("Between lite_clk and clk", lambda start, end: start.startswith("u_csr.") != end.startswith("u_csr.")),
    ("Requantizer", lambda start, end: ".u_requant." in end),
    ("Lane 8 x 8 multiply, into product_q", lambda start, end: ".u_lanes." in end and ".product_q" in end),
    ("Lane accumulate, into acc_q", lambda start, end: ".u_lanes." in end and ".acc_q" in end),
    ("Lane operands and controls", lambda start, end: ".u_lanes." in end),
    ("Quantizer", lambda start, end: "u_core.u_quant." in end),
    ("Hash digit sum, into digit_sum_q", lambda start, end: "digit_sum_q" in end),
    ("Hash", lambda start, end: "u_core.u_hash." in end),
    ("Active-site list", lambda start, end: "u_core.u_sites." in end),
    ("Max-pool", lambda start, end: ".u_pool." in end),
    ("Weight port", lambda start, end: ".u_weights." in end),
    ("Drain", lambda start, end: "u_core.u_drain." in end),
    ("Input", lambda start, end: "u_core.u_input." in end),
    ("Control registers", lambda start, end: end.startswith("u_csr.")),
    ("Other", lambda start, end: True),
]

parser = argparse.ArgumentParser()
parser.add_argument("table", help="sta.tsv of one mode and corner")
parser.add_argument("--check", choices=("setup", "hold"), default="setup")
parser.add_argument("--rst", action="store_true", help="print an RST list-table body")
args = parser.parse_args()

kinds = {"setup": ("setup", "output setup"), "hold": ("hold", "output hold")}[args.check]
worst = {}
count = {}
ends = 0
try:
    with open(args.table) as file:
        for number, line in enumerate(file, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack":
                continue
            if len(fields) != 7:
                sys.exit(f"FAIL slack_classes: {args.table}:{number}: unparsed slack line")
            _, _, kind, _, slack, end, start = fields
            if kind not in kinds:
                continue
            try:
                slack = float(slack) * 1000
            except ValueError:
                sys.exit(f"FAIL slack_classes: {args.table}:{number}: slack '{slack}' is not a number")
            name = next(name for name, test in CLASSES if test(start, end))
            ends += 1
            count[name] = count.get(name, 0) + 1
            if name not in worst or slack < worst[name][0]:
                worst[name] = (slack, start, end)
except OSError as error:
    sys.exit(f"FAIL slack_classes: cannot read {args.table}: {error}")
if not ends:
    sys.exit(f"FAIL slack_classes: no {args.check} slack in {args.table}")

for name, _ in CLASSES:
    if name not in worst:
        continue
    slack, start, end = worst[name]
    if args.rst:
        print(f"   * - {name}\n     - {count[name]}\n     - {slack:+.1f}")
    else:
        print(f"{slack:+8.1f} ps {count[name]:6d} ends  {name}: {start} -> {end}")
