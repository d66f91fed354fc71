#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

FIGURES = ("lanes", "cycles_per_point", "latency_min", "latency_max", "crossing_latency")
RUN = "run.test=workload,seed=1"
# the sign-off run simulates each netlist from three random states and from all ones
STARTS = ("seed1", "seed2", "seed3", "ones")
FIGURE = re.compile(r"^FIGURE (\w+) (-?\d+)$")
PERIOD = re.compile(r"^clock period (\S+) ns$")


def read_log(path, period=None):
    if not path.is_file():
        raise ValueError(f"no log {path}")
    figures = {}
    passed = False
    periods = []
    for line in path.read_text(errors="replace").splitlines():
        line = line.strip()
        if line == "BENCH PASS":
            passed = True
        match = PERIOD.match(line)
        if match:
            periods.append(float(match.group(1)))
        if not line.startswith("FIGURE"):
            continue
        match = FIGURE.match(line)
        if not match:
            raise ValueError(f"{path}: unreadable line '{line}'")
        name, value = match.group(1), int(match.group(2))
        if figures.get(name, value) != value:
            raise ValueError(f"{path}: {name} is given as {figures[name]} and as {value}")
        figures[name] = value
    if not passed:
        raise ValueError(f"{path}: the run did not end with BENCH PASS")
    if period is not None and (len(periods) != 1 or abs(periods[0] - period) > 5e-5):
        found = ", ".join(f"{value:g}" for value in periods) or "none"
        raise ValueError(f"{path}: clock period {found} ns, not {period:g} ns")
    missing = [name for name in FIGURES if name not in figures]
    if missing:
        raise ValueError(f"{path}: no FIGURE line for {', '.join(missing)}")
    return {name: figures[name] for name in FIGURES}


def read_netlist(folder, period):
    figures = None
    for start in STARTS:
        these = read_log(folder / f"{RUN}.{start}.log", period)
        if figures is None:
            figures = these
        elif these != figures:
            odd = [name for name in FIGURES if these[name] != figures[name]]
            raise ValueError(f"{folder}: the start from {start} gives other figures ({', '.join(odd)})")
    return figures


def main():
    parser = argparse.ArgumentParser(description="figures of the workload run on the RTL and on both netlists")
    parser.add_argument("run", type=Path, help="output folder of a sign-off run")
    parser.add_argument("--period", type=float, help="clock period in ns that every run must have printed")
    args = parser.parse_args()

    try:
        columns = {
            "rtl": read_log(args.run / "bench" / f"{RUN}.log", args.period),
            "synth": read_netlist(args.run / "gatesim" / "synth", args.period),
            "final": read_netlist(args.run / "gatesim" / "final", args.period),
        }
    except (OSError, ValueError) as fault:
        print(f"FAIL bench figures: {fault}")
        sys.exit(1)

    print(f"workload run of {args.run}, netlists from {', '.join(STARTS)}")
    if args.period is not None:
        print(f"clock period {args.period:g} ns in every run")
    print(f"{'figure':<18}" + "".join(f"{name:>8}" for name in columns))
    for figure in FIGURES:
        print(f"{figure:<18}" + "".join(f"{column[figure]:>8}" for column in columns.values()))

    odd = [f"{figure} on the {name} netlist" for name in ("synth", "final") for figure in FIGURES
           if columns[name][figure] != columns["rtl"][figure]]
    if odd:
        print(f"FAIL bench figures: differ from the RTL: {', '.join(odd)}")
        sys.exit(1)


if __name__ == "__main__":
    main()
