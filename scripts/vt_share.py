#!/usr/bin/env python3
"""Count the placed standard cells of a DEF by threshold voltage and hold the SLVT share to its limit."""
import argparse
import re
import sys

FLAVOURS = (("SL", "SLVT"), ("L", "LVT"), ("R", "RVT"))


def flavour_of(master):
    match = re.search(r"_ASAP7_75t_(SL|L|R|SRAM)$", master)
    if not match:
        return None
    for suffix, name in FLAVOURS:
        if match.group(1) == suffix:
            return name
    return "SRAM"


def count(path):
    text = open(path).read()
    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        raise ValueError("%s has no COMPONENTS section" % path)
    declared = int(section.group(1))
    entries = re.findall(r"^\s*-\s+(\S+)\s+(\S+)", section.group(2), re.M)
    if len(entries) != declared:
        raise ValueError("%s declares %d components and lists %d" % (path, declared, len(entries)))
    counts = {"SLVT": 0, "LVT": 0, "RVT": 0, "SRAM": 0}
    other = 0
    for _, master in entries:
        # taps, fill and decap carry no logic and are not counted
        if master.startswith(("TAPCELL", "FILLER", "DECAP")):
            continue
        name = flavour_of(master)
        if name is None:
            other += 1
        else:
            counts[name] += 1
    return counts, other


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--max-slvt-pct", type=float, default=28.0)
    args = parser.parse_args()
    try:
        counts, other = count(args.def_file)
    except (OSError, ValueError) as error:
        print("FAIL vt_share: %s" % error)
        return 1
    cells = sum(counts.values())
    if cells == 0:
        print("FAIL vt_share: no standard cell in %s" % args.def_file)
        return 1
    share = 100.0 * counts["SLVT"] / cells
    for name in ("LVT", "RVT", "SLVT", "SRAM"):
        print("%-5s %7d %5.1f%%" % (name, counts[name], 100.0 * counts[name] / cells))
    print("cells %d; macros and blocks (not counted) %d" % (cells, other))
    verdict = "PASS" if share <= args.max_slvt_pct else "FAIL"
    print("%s vt_share: SLVT %.1f%% of %d cells, limit %.1f%%" % (verdict, share, cells, args.max_slvt_pct))
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
