#!/usr/bin/env python3
"""Die and spine of kvpu_top from the cluster outline and the spine's wiring.

Prints DIE_AREA and CORE_AREA (um) for the flow, or the whole derivation with
--explain. The four clusters stand in two rows around a horizontal spine, so
the die is two cluster widths and one channel wide, and two cluster heights
and the spine high. The spine height is the smallest that carries the
east-west wires crossing the shared banks at the chosen track fill.
"""

import argparse
import math
import re
import sys

# grids of the kit (um)
SITE = 0.054
ROW = 0.270
M5_PITCH = 0.048
# cluster origins on the M5 track grid, so that their pins land on the top's tracks
ORIGIN_GRID = M5_PITCH

# east-west track pitches in the spine; M2 counts half because it carries the cell pins
HORIZONTAL = {"M2": (0.036, 0.5), "M4": (0.048, 1.0), "M6": (0.064, 1.0)}
# share of M6 taken by the spine's straps (VDD and VSS, 0.288 wide every 4.32)
M6_STRAP_SHARE = 2 * 0.288 / 4.32
# global-route adjustment of the platform
ROUTE_ADJUSTMENT = 0.25

# wires that cross the middle of the spine: each master's request and response
# (142 + 130) to the far banks, four clusters and the AXI4 port, and one
# operation bus (130) from the dispatcher to the west clusters
CROSSING_WIRES = 5 * (142 + 130) + 130
# crossing wires may fill half of the usable tracks; the rest is left to the
# crossbar's own nets, the cluster port fan-in and hold buffers
CROSSING_FILL = 0.5

CHANNEL_MAX = 10.0
BANK_HALO = 2.0


def lef_size(path, macro):
    text = open(path).read()
    match = re.search(r"MACRO\s+%s\b.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)" % re.escape(macro), text, re.S)
    if not match:
        sys.exit(f"outline: no SIZE for {macro} in {path}")
    return float(match.group(1)), float(match.group(2))


def crossing_capacity(spine, bank_height):
    free_band = max(0.0, spine - bank_height - 2 * BANK_HALO)
    tracks = 0.0
    for layer, (pitch, share) in HORIZONTAL.items():
        if layer == "M6":
            # M6 passes over the banks, which block M1 to M4 only
            tracks += spine / pitch * share * (1 - M6_STRAP_SHARE)
        else:
            tracks += free_band / pitch * share
    return tracks * (1 - ROUTE_ADJUSTMENT)


def spine_height(bank_height):
    need = CROSSING_WIRES / CROSSING_FILL
    height = bank_height
    while crossing_capacity(height, bank_height) < need:
        height += ROW
    return round(math.ceil(round(height / ROW, 6)) * ROW, 3)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--cluster-lef", required=True)
    parser.add_argument("--bank-lef", required=True)
    parser.add_argument("--spine", type=float, help="spine height (um), to try a value other than the derived one")
    parser.add_argument("--explain", action="store_true")
    args = parser.parse_args()

    cluster_w, cluster_h = lef_size(args.cluster_lef, "kvpu_cluster")
    _, bank_h = lef_size(args.bank_lef, "fakeram_256x128")

    spine = args.spine if args.spine else spine_height(bank_h)
    spine = round(math.ceil(round(spine / ROW, 6)) * ROW, 3)
    # the floorplan snaps the die to the site and row grid, so it is rounded up
    # here and the spine takes what the rounding adds to the height
    east_x = math.floor((cluster_w + CHANNEL_MAX) / ORIGIN_GRID) * ORIGIN_GRID
    die_w = math.ceil(round((east_x + cluster_w) / SITE, 6)) * SITE
    while die_w - 2 * cluster_w > CHANNEL_MAX:
        east_x -= ORIGIN_GRID
        die_w = math.ceil(round((east_x + cluster_w) / SITE, 6)) * SITE
    channel = east_x - cluster_w
    die_w = round(die_w, 3)
    die_h = round(math.ceil(round((2 * cluster_h + spine) / ROW, 6)) * ROW, 3)
    spine = round(die_h - 2 * cluster_h, 3)

    if args.explain:
        print(f"cluster        {cluster_w:.3f} x {cluster_h:.3f}")
        print(f"crossing wires {CROSSING_WIRES}, tracks needed {CROSSING_WIRES / CROSSING_FILL:.0f}")
        print(f"spine          {spine:.3f} high, {crossing_capacity(spine, bank_h):.0f} usable crossing tracks")
        print(f"channel        {channel:.3f}")
        print(f"die            {die_w:.3f} x {die_h:.3f}")
        return
    print(f"0 0 {die_w:.3f} {die_h:.3f}")


if __name__ == "__main__":
    main()
