#!/usr/bin/env python3
# Static IR drop of both levels per rail
import argparse
import json
import pathlib
import re
import sys

LIMIT_PCT = 3.0
RAILS = ("VDD", "VSS")
DROP = re.compile(r"^\s*([-+0-9.eE]+)\s*%.*?(?:,\s*([-+0-9.eE]+)\s*mV)?")


def fail(message):
    print(f"ir drop: {message}")
    print("ir drop: FAILED")
    sys.exit(1)


def drops(path):
    """{rail: (percent, millivolts, status)} from the ir check of one sign-off report."""
    if not pathlib.Path(path).is_file():
        fail(f"missing {path}")
    try:
        report = json.loads(pathlib.Path(path).read_text())
    except json.JSONDecodeError as error:
        fail(f"{path} is not JSON: {error}")
    check = report.get("checks", {}).get("ir")
    if not check:
        fail(f"{path} holds no ir check (not run: {'ir' in report.get('not_run', [])})")
    found = {}
    for item in check.get("items", []):
        name = item.get("name", "")
        if not name.startswith("drop/"):
            continue
        match = DROP.match(item.get("text", ""))
        if not match:
            fail(f"{path}: cannot read the drop of {name}: '{item.get('text', '')}' ({item.get('status')})")
        millivolts = float(match.group(2)) if match.group(2) else None
        found[name.split("/", 1)[1]] = (float(match.group(1)), millivolts, item.get("status"))
    return report.get("name", path), found


def main():
    parser = argparse.ArgumentParser(description="Adds the partition's and the top's static IR drop on each rail")
    parser.add_argument("partition_report", help="the partition's sign-off report.json")
    parser.add_argument("top_report", help="the top's sign-off report.json")
    args = parser.parse_args()

    # Read each level's drop per rail
    levels = [drops(args.partition_report), drops(args.top_report)]
    for (name, found), path in zip(levels, (args.partition_report, args.top_report)):
        print(f"ir drop: {name} from {path}: " + ", ".join(
            f"{rail} {percent:.3f}% ({status})" for rail, (percent, _, status) in sorted(found.items())))
        for rail in RAILS:
            if rail not in found:
                fail(f"{path} gives no drop for {rail}")
            if found[rail][2] == "error":
                fail(f"{path}: the drop of {rail} was not measured")

    # Add the levels on each rail
    passed = True
    for rail in RAILS:
        parts = [found[rail] for _, found in levels]
        total = sum(percent for percent, _, _ in parts)
        millivolts = [value for _, value, _ in parts]
        volts = f", {sum(millivolts):.2f} mV" if None not in millivolts else ""
        print(f"ir drop {rail}: partition {parts[0][0]:.3f}% + top {parts[1][0]:.3f}% = {total:.3f}%{volts} "
              f"(at most {LIMIT_PCT:g}%)")
        passed = passed and total <= LIMIT_PCT

    if not passed:
        print("ir drop: FAILED")
        sys.exit(1)
    print("ir drop: PASS")


if __name__ == "__main__":
    main()
