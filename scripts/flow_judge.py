#!/usr/bin/env python3
"""Hold a routed level's figures to zero faults and non-negative slack, unless signoff/pending lists them."""
import argparse
import os
import re
import sys

LIMITS = {
    "unmatched_constraints": ("max", 0),
    "unconstrained_endpoints": ("max", 0),
    "setup_wns_ps": ("min", 0.0),
    "hold_wns_ps": ("min", 0.0),
    "illegal_placement": ("max", 0),
    "unconnected_supplies": ("max", 0),
    "unrouted": ("max", 0),
}


def read_pending(path):
    rows = {}
    if not os.path.exists(path):
        return rows
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            key, _, reason = line.partition(" ")
            rows[key] = reason.strip()
    return rows


def read_report(path):
    figures = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if len(words) != 2:
                raise ValueError("%s: unreadable line %r" % (path, line.rstrip()))
            figures[words[0]] = float(words[1])
    missing = [name for name in LIMITS if name not in figures]
    if missing:
        raise ValueError("%s: no %s" % (path, ", ".join(missing)))
    return figures


def router_violations(path):
    with open(path) as handle:
        return sum(1 for line in handle if line.startswith("violation type:"))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--drc", required=True, action="append", help="a violation report of the router, of the route or of an ECO")
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("reports", nargs="+", help="LEVEL_CORNER_MODE.rpt from flow_gate.tcl")
    args = parser.parse_args()

    try:
        pending = read_pending(args.pending)
        results = [("flow.%s.router_drc" % args.level, sum(router_violations(path) for path in args.drc), "max", 0)]
        for path in args.reports:
            match = re.match(r"(.+)_(slow|fast)_(\w+)\.rpt$", os.path.basename(path))
            if not match:
                raise ValueError("%s: name is not LEVEL_CORNER_MODE.rpt" % path)
            corner, mode = match.group(2), match.group(3)
            for name, value in read_report(path).items():
                if name in LIMITS:
                    sense, limit = LIMITS[name]
                    results.append(("flow.%s.%s.%s.%s" % (args.level, corner, mode, name), value, sense, limit))
    except (OSError, ValueError) as error:
        print("FAIL flow_judge: could not run: %s" % error)
        return 2

    failed = False
    for key, value, sense, limit in results:
        met = value >= limit if sense == "min" else value <= limit
        if met and key in pending:
            print("FAIL %s %g: met, so its pending row must go" % (key, value))
            failed = True
        elif met:
            print("PASS %s %g" % (key, value))
        elif key in pending:
            print("PENDING %s %g (%s)" % (key, value, pending[key]))
        else:
            print("FAIL %s %g, limit %s %g, not in %s" % (key, value, sense, limit, args.pending))
            failed = True
    print("FLOW GATE %s %s" % (args.level, "FAIL" if failed else "PASS"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
