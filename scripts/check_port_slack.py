#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

LINE = re.compile(r"^(\S+)\s+(-?[0-9.]+)\s+(\S+) -> (\S+)$")


def main():
    parser = argparse.ArgumentParser(description="port path slack by class against the margin each class needs")
    parser.add_argument("report", type=Path)
    parser.add_argument("--margin", action="append", default=[], metavar="CLASS=PS", required=True)
    args = parser.parse_args()

    margins = {}
    for item in args.margin:
        name, _, value = item.partition("=")
        margins[name] = float(value)

    try:
        text = args.report.read_text()
    except OSError as error:
        print(f"FAIL port_slack: {error}")
        return 1
    found = {}
    for number, line in enumerate(text.splitlines(), 1):
        if line.startswith("#"):
            continue
        match = LINE.match(line)
        if not match:
            print(f"FAIL port_slack: {args.report}:{number}: cannot read '{line}'")
            return 1
        name, slack, start, end = match.groups()
        found[name] = (float(slack), start, end)

    failures = 0
    for name, margin in margins.items():
        if name not in found:
            print(f"FAIL port_slack.{name}: not in {args.report}")
            failures += 1
            continue
        slack, start, end = found[name]
        verdict = "PASS" if slack >= margin else "FAIL"
        failures += verdict == "FAIL"
        print(f"{verdict} port_slack.{name}: {slack:+.1f} ps against a margin of {margin:.1f} ps ({start} -> {end})")
    if failures:
        print(f"FAIL port_slack: {failures} of {len(margins)} classes short")
        return 1
    print(f"PASS port_slack: {len(margins)} classes with their margins")
    return 0


if __name__ == "__main__":
    sys.exit(main())
