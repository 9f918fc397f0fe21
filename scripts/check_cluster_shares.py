#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

DELAY = re.compile(r"^set_(input|output)_delay (\S+) .*-max .*\[get_ports \{([^}]+)\}\]$")


class Undecided(Exception):
    pass


def read_budgets(path):
    budgets = {}
    for line in path.read_text().splitlines():
        match = DELAY.match(line)
        if match:
            direction, delay, port = match.groups()
            budgets[port] = (direction, float(delay))
    if not budgets:
        raise Undecided(f"{path}: no max port delay")
    return budgets


def read_shares(path):
    period = None
    rows = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip():
            continue
        match = re.match(r"^# period (\S+)$", line)
        if match:
            period = float(match.group(1))
            continue
        if line.startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) != 5:
            raise Undecided(f"{path}:{number}: cannot read '{line}'")
        group, direction, pin, share, slack = fields
        rows.append((group, direction, pin, float(share), float(slack)))
    if period is None:
        raise Undecided(f"{path}: no period line")
    if not rows:
        raise Undecided(f"{path}: no pin")
    return period, rows


def main():
    parser = argparse.ArgumentParser(description="the top's share of the period at each cluster pin "
                                                 "against the cluster's own budget for that port")
    parser.add_argument("--shares", type=Path, required=True, help="per-pin table of the share report")
    parser.add_argument("--sdc", type=Path, required=True, help="the cluster's hand-off SDC")
    parser.add_argument("--report", type=Path)
    args = parser.parse_args()

    try:
        budgets = read_budgets(args.sdc)
        period, rows = read_shares(args.shares)
    except (OSError, ValueError, Undecided) as error:
        print(f"FAIL cluster_shares: {error}")
        return 1

    groups = {}
    failures = []
    for group, direction, pin, share, slack in rows:
        port = pin.split("/", 1)[1]
        if port not in budgets:
            failures.append(f"FAIL shares.{group}: {pin} has no budget in {args.sdc.name}")
            continue
        budget_direction, budget = budgets[port]
        if budget_direction != direction:
            failures.append(f"FAIL shares.{group}: {pin} is an {direction}, the SDC budgets an {budget_direction}")
            continue
        entry = groups.setdefault(group, {"pins": 0, "worst": None, "over": 0})
        entry["pins"] += 1
        margin = budget - share
        if entry["worst"] is None or margin < entry["worst"][0]:
            entry["worst"] = (margin, pin, share, budget)
        if share > budget:
            entry["over"] += 1

    lines = [f"period {period:.1f} ps",
             f"{'group':28} {'pins':>5} {'share':>7} {'budget':>7} {'margin_ps':>9}  worst pin"]
    for group in sorted(groups):
        entry = groups[group]
        margin, pin, share, budget = entry["worst"]
        lines.append(f"{group:28} {entry['pins']:5d} {100 * share / period:6.1f}% {100 * budget / period:6.1f}% "
                     f"{margin:9.1f}  {pin}")
        if entry["over"]:
            failures.append(f"FAIL shares.{group}: {entry['over']} of {entry['pins']} pins over budget, "
                            f"worst {pin} at {100 * share / period:.1f}% against {100 * budget / period:.1f}%")
    text = "\n".join(lines + failures) + "\n"
    if args.report:
        args.report.write_text(text)
    print(text, end="")
    if failures:
        print(f"FAIL cluster_shares: {len(failures)} failures")
        return 1
    print(f"PASS cluster_shares: every one of {len(rows)} pins within its budget")
    return 0


if __name__ == "__main__":
    sys.exit(main())
