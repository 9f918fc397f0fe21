#!/usr/bin/env python3
"""Compare the hardened block instances of two top-level layouts (DEF): name, master, place, orientation and status."""
import argparse
import re
import sys


class CheckError(Exception):
    pass


def components(path):
    text = open(path).read()
    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        raise CheckError("%s has no COMPONENTS section" % path)
    found = {}
    for statement in section.group(2).split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            raise CheckError("%s: component statement '%s' not read" % (path, " ".join(words[:6])))
        placed = re.search(r"\+\s*(FIXED|PLACED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", statement)
        place = (placed.group(1), int(placed.group(2)), int(placed.group(3)), placed.group(4)) if placed else ("UNPLACED",)
        found[words[1].replace("\\", "")] = (words[2], place)
    if len(found) != int(section.group(1)):
        raise CheckError("%s declares %s components and lists %d" % (path, section.group(1), len(found)))
    return found


def describe(entry):
    if entry is None:
        return "missing"
    master, place = entry
    if len(place) == 1:
        return "%s %s" % (master, place[0])
    return "%s %s (%d %d) %s" % (master, place[0], place[1], place[2], place[3])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--master", default="kvpu_cluster")
    parser.add_argument("--report")
    args = parser.parse_args()

    try:
        before, after = components(args.before), components(args.after)
    except (OSError, CheckError) as error:
        print("FAIL cluster_instances: could not run: %s" % error)
        return 1

    names = sorted({name for name, (master, _) in before.items() if master == args.master}
                   | {name for name, (master, _) in after.items() if master == args.master})
    lines = ["%s instances: %d before (%s), %d after (%s)" % (
        args.master, sum(1 for master, _ in before.values() if master == args.master), args.before,
        sum(1 for master, _ in after.values() if master == args.master), args.after)]
    failures = []
    if not names:
        failures.append("no instance of %s in either layout" % args.master)
    for name in names:
        was, now = before.get(name), after.get(name)
        if was == now:
            lines.append("%-12s %s, unchanged" % (name, describe(was)))
        else:
            lines.append("%-12s %s, now %s" % (name, describe(was), describe(now)))
            failures.append("%s: %s, now %s" % (name, describe(was), describe(now)))
    lines += ["FAIL " + failure for failure in failures]
    lines.append("%s cluster_instances: %d of %d instances changed" % ("FAIL" if failures else "PASS", len(failures), len(names)))
    print("\n".join(lines))
    if args.report:
        with open(args.report, "w") as handle:
            handle.write("\n".join(lines) + "\n")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
