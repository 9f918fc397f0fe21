#!/usr/bin/env python3
"""Add the worst static drop of the cluster and of the top on each rail, from the sign-off reports, and hold the sum to the subsystem's share."""
import argparse
import json
import re
import sys

RAILS = ("VDD", "VSS")


class CheckError(Exception):
    pass


def read_drops(path):
    try:
        report = json.load(open(path))
        check = report["checks"]["ir"]
        items = {item["name"]: item for item in check["items"]}
        figures = check["figures"]
        pct, mv = figures["ir_drop_pct"]["value"], figures["ir_drop_mv"]["value"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise CheckError("%s: no ir check with items and figures (%s)" % (path, error))
    if not pct or not mv:
        raise CheckError("%s: ir figures %s %% and %s mV give no supply" % (path, pct, mv))

    drops = {}
    for rail in RAILS:
        item = items.get("drop/" + rail)
        if item is None:
            raise CheckError("%s: no item drop/%s" % (path, rail))
        match = re.match(r"\s*([0-9.]+) % \(at most ([0-9.]+)\), ([0-9.]+) mV at (.+)$", item.get("text", ""))
        if not match:
            raise CheckError("%s: drop/%s reads '%s'" % (path, rail, item.get("text")))
        drops[rail] = {"pct": float(match.group(1)), "limit": float(match.group(2)), "mv": float(match.group(3)),
                       "where": match.group(4), "status": item.get("status")}
    return {"name": report.get("name"), "verdict": report.get("verdict"), "ir": check.get("status"),
            "supply_mv": 100.0 * mv / pct, "drops": drops}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--block", required=True, help="report.json of the cluster's run")
    parser.add_argument("--top", required=True, help="report.json of the top's run")
    parser.add_argument("--limit", type=float, default=3.0, help="percent of the supply, both levels together")
    parser.add_argument("--report")
    args = parser.parse_args()

    try:
        levels = [read_drops(args.block), read_drops(args.top)]
    except CheckError as error:
        print("FAIL drop_sum: could not run: %s" % error)
        return 1

    lines = []
    failures = []
    for path, level in zip((args.block, args.top), levels):
        lines.append("%s: run %s, verdict %s, ir %s, supply %.1f mV" % (
            path, level["name"], level["verdict"], level["ir"], level["supply_mv"]))

    # both shares must be of the same supply, or they do not add
    supplies = [level["supply_mv"] for level in levels]
    if abs(supplies[0] - supplies[1]) > 0.01 * max(supplies):
        failures.append("supply: the runs give their drops as shares of %.1f and %.1f mV" % tuple(supplies))

    lines.append("%-4s %10s %10s %10s %10s %8s" % ("rail", "block %", "top %", "sum %", "sum mV", "limit %"))
    for rail in RAILS:
        block, top = (level["drops"][rail] for level in levels)
        total = block["pct"] + top["pct"]
        lines.append("%-4s %10.4f %10.4f %10.4f %10.2f %8.2f" % (
            rail, block["pct"], top["pct"], total, block["mv"] + top["mv"], args.limit))
        if total > args.limit:
            failures.append("drop/%s: %.4f %% (block %.4f at %s, top %.4f at %s), at most %.2f %%" % (
                rail, total, block["pct"], block["where"], top["pct"], top["where"], args.limit))
    lines += ["FAIL " + failure for failure in failures]
    lines.append("%s drop_sum: %d of %d checks failed" % ("FAIL" if failures else "PASS", len(failures), len(RAILS) + 1))
    print("\n".join(lines))
    if args.report:
        with open(args.report, "w") as handle:
            handle.write("\n".join(lines) + "\n")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
