#!/usr/bin/env python3
"""Summarize the global route that confirms the spine height.

Reads the router's log (its final congestion table), the route guides, the
placed DEF (die, clusters and banks) and the congestion report, and prints
the spine's height, the overflow, and the nets that cross the middle of the
spine on each layer. Exits 1 if any input is missing or unreadable.
"""

import argparse
import re
import sys
from collections import Counter


def fail(message):
    print(f"spine_report: {message}", file=sys.stderr)
    sys.exit(1)


def read_table(path):
    rows = {}
    total = None
    in_table = False
    with open(path) as handle:
        for line in handle:
            if "Final congestion report" in line:
                in_table = True
                rows = {}
                continue
            if not in_table:
                continue
            fields = line.split()
            if len(fields) >= 9 and re.fullmatch(r"M\d+", fields[0]):
                rows[fields[0]] = (int(fields[1]), int(fields[2]), fields[3], int(fields[8]))
            elif fields and fields[0] == "Total" and len(fields) >= 9:
                total = (int(fields[1]), int(fields[2]), fields[3], int(fields[8]))
                in_table = False
    if total is None:
        fail(f"no final congestion table in {path}")
    return rows, total


def read_def(path):
    units = None
    die = None
    macros = []
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if match:
        units = int(match.group(1))
    match = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if match:
        die = tuple(int(value) for value in match.groups())
    if units is None or die is None:
        fail(f"no units or die area in {path}")
    for match in re.finditer(r"- (\S+) (kvpu_cluster|fakeram_256x128) .*?\+ (?:FIXED|PLACED|FIRM) \( (-?\d+) (-?\d+) \) (\w+)",
                             text):
        macros.append((match.group(1), match.group(2), int(match.group(3)), int(match.group(4)), match.group(5)))
    return units, die, macros


def read_guides(path, middle, low, high):
    crossing = Counter()
    nets = set()
    name = None
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            if len(fields) == 1 and fields[0] not in "()":
                name = fields[0]
                seen = set()
            elif len(fields) == 5 and name is not None:
                x1, y1, x2, y2 = (int(value) for value in fields[:4])
                layer = fields[4]
                if x1 < middle < x2 and low <= y1 and y2 <= high and layer not in seen:
                    seen.add(layer)
                    crossing[layer] += 1
                    nets.add(name)
    return crossing, len(nets)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--log", required=True)
    parser.add_argument("--guides", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--congestion", required=True)
    args = parser.parse_args()

    rows, total = read_table(args.log)
    units, die, macros = read_def(args.def_path)
    clusters = [macro for macro in macros if macro[1] == "kvpu_cluster"]
    if len(clusters) != 4:
        fail(f"{len(clusters)} placed clusters in {args.def_path}")
    # north row mirrored (FS) against the die's top edge, south row (N) on its floor
    north_bottom = min(y for _, _, _, y, orient in clusters if orient == "FS")
    south_floor = max(y for _, _, _, y, orient in clusters if orient == "N")
    cluster_h = die[3] - north_bottom
    spine_low = south_floor + cluster_h
    spine_high = north_bottom
    middle = (die[0] + die[2]) // 2
    crossing, crossing_nets = read_guides(args.guides, middle, spine_low, spine_high)

    spine_overflow = 0
    edges = 0
    with open(args.congestion) as handle:
        text = handle.read()
    for match in re.finditer(r"congestion:(\d+)\s+bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", text):
        y1 = float(match.group(3)) * units
        y2 = float(match.group(5)) * units
        edges += 1
        if spine_low <= y1 and y2 <= spine_high:
            spine_overflow += int(match.group(1))

    um = lambda value: value / units
    print(f"die               {um(die[2] - die[0]):.3f} x {um(die[3] - die[1]):.3f} um")
    print(f"spine             {um(spine_low):.3f} to {um(spine_high):.3f} um, {um(spine_high - spine_low):.3f} um high")
    print(f"overflow          {total[3]} total, {spine_overflow} in the spine, {edges} congested gcell edges")
    print(f"usage             {total[2]} of {total[0]} tracks")
    print("layer  resource   demand  usage   overflow  nets_crossing_middle")
    for layer, (resource, demand, usage, overflow) in rows.items():
        print(f"{layer:<6} {resource:>8} {demand:>8}  {usage:>7} {overflow:>7}  {crossing.get(layer, 0):>8}")
    print(f"nets crossing the middle of the spine: {crossing_nets}")


if __name__ == "__main__":
    main()
