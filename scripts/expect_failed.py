#!/usr/bin/env python3
import argparse
import json
import sys

# items of a sign-off report that must have failed, for a negative case
parser = argparse.ArgumentParser()
parser.add_argument("report")
parser.add_argument("check")
parser.add_argument("items", nargs="+")
parser.add_argument("--says", default="", help="text that each failure must hold")
args = parser.parse_args()

try:
    with open(args.report) as file:
        report = json.load(file)
    found = {item["name"]: item for item in report["checks"][args.check]["items"]}
except (OSError, ValueError, KeyError) as error:
    sys.exit(f"FAIL expect_failed: cannot read {args.check} in {args.report}: {error}")
wrong = []
for name in args.items:
    item = found.get(name)
    status = item["status"] if item else "missing"
    print(f"{args.check} {name}: {status}, {item['text'] if item else ''}")
    if status != "fail" or args.says not in item["text"]:
        wrong.append(name)
if wrong:
    sys.exit(f"FAIL expect_failed: {', '.join(wrong)} did not fail as expected")
print(f"expect_failed: every listed {args.check} item failed")
