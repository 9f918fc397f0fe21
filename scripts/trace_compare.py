#!/usr/bin/env python3
"""Compare the port traces of two netlists, run for run: every handshake and level change must come at the same clk edge with the same payload."""
import argparse
import os
import re
import sys
from collections import defaultdict

LINE = re.compile(r"(\d+) ([a-z_]+)(?: (.*))?$")


class CheckError(Exception):
    pass


def read_trace(path):
    events = defaultdict(list)
    last = 0
    ended = None
    with open(path) as handle:
        for number, text in enumerate(handle, 1):
            match = LINE.match(text.rstrip("\n"))
            if not match or ended is not None:
                raise CheckError("%s:%d: '%s' not read%s" % (path, number, text.strip()[:60],
                                                             " (after the end line)" if ended is not None else ""))
            edge, channel, payload = int(match.group(1)), match.group(2), match.group(3) or ""
            if channel == "end":
                ended = edge
                continue
            if edge < last:
                raise CheckError("%s:%d: edge %d before edge %d" % (path, number, edge, last))
            last = edge
            events[channel].append((edge, payload))
    if ended is None:
        raise CheckError("%s has no end line: the run was cut short" % path)
    return events, ended


def compare(before, after):
    """Differences, one line each, per channel: count, first edge that moved, first payload that changed."""
    (was, was_end), (now, now_end) = before, after
    differences = []
    for channel in sorted(set(was) | set(now)):
        old, new = was.get(channel, []), now.get(channel, [])
        if len(old) != len(new):
            differences.append("%s: %d events, now %d" % (channel, len(old), len(new)))
        for index, (one, two) in enumerate(zip(old, new)):
            if one[0] != two[0]:
                shift = two[0] - one[0]
                differences.append("%s: event %d at edge %d, now %d (%d cycle%s %s)" % (
                    channel, index + 1, one[0], two[0], abs(shift), "" if abs(shift) == 1 else "s", "later" if shift > 0 else "earlier"))
                break
        for index, (one, two) in enumerate(zip(old, new)):
            if one[1] != two[1]:
                differences.append("%s: event %d at edge %d carries '%s', now '%s'" % (channel, index + 1, one[0], one[1][:48], two[1][:48]))
                break
    if was_end != now_end:
        differences.append("end: edge %d, now %d" % (was_end, now_end))
    return differences


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", required=True, help="folder of NAME.trace files, or one trace")
    parser.add_argument("--after", required=True, help="the same for the second netlist")
    parser.add_argument("--report")
    args = parser.parse_args()

    if os.path.isdir(args.before) and os.path.isdir(args.after):
        runs = sorted(name[:-6] for name in os.listdir(args.before) if name.endswith(".trace"))
        pairs = [(run, os.path.join(args.before, run + ".trace"), os.path.join(args.after, run + ".trace")) for run in runs]
    else:
        pairs = [(os.path.basename(args.after), args.before, args.after)]

    lines = []
    failures = []
    if not pairs:
        failures.append("no trace in %s" % args.before)
    for run, first, second in pairs:
        try:
            before, after = read_trace(first), read_trace(second)
        except (OSError, CheckError) as error:
            failures.append("%s: could not compare: %s" % (run, error))
            continue
        counts = ", ".join("%s %d" % (channel, len(events)) for channel, events in sorted(before[0].items()))
        lines.append("%s: %d edges, %s" % (run, before[1], counts))
        failures += ["%s: %s" % (run, difference) for difference in compare(before, after)]

    lines += ["FAIL " + failure for failure in failures]
    lines.append("%s trace_compare: %d runs compared, %d differences or faults" % ("FAIL" if failures else "PASS", len(pairs), len(failures)))
    print("\n".join(lines))
    if args.report:
        with open(args.report, "w") as handle:
            handle.write("\n".join(lines) + "\n")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
