#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

# the kit ships RVT models only, and its LVT and SLVT cells have the same functions
MODULE = re.compile(r"^(\s*module\s+\w+?)_ASAP7_75t_R\b", re.M)
THRESHOLDS = ("R", "L", "SL")


def main():
    parser = argparse.ArgumentParser(description="write the kit's cell models for every threshold voltage")
    parser.add_argument("model_dir", help="the kit's Verilog cell models")
    parser.add_argument("output")
    args = parser.parse_args()

    sources = sorted(pathlib.Path(args.model_dir).glob("asap7sc7p5t_*_RVT_*.v"))
    stubs = pathlib.Path(args.model_dir) / "empty.v"
    if not sources or not stubs.exists():
        sys.exit(f"error: no cell models in {args.model_dir}")

    texts = [source.read_text() for source in sources] + [stubs.read_text()]
    modules = 0
    with open(args.output, "w") as handle:
        for vt in THRESHOLDS:
            for text in texts:
                renamed, count = MODULE.subn(rf"\1_ASAP7_75t_{vt}", text)
                handle.write(renamed + "\n")
                modules += count
    print(f"cell_models {modules}")


if __name__ == "__main__":
    main()
