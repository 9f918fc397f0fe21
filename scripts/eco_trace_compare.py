#!/usr/bin/env python3
"""Compare the port traces of an ECO netlist with those of its released netlist, run for run.

Every channel must match edge for edge but for the differences that two
events can cause, each allowed only while the event can hold it.

A dropped operation can set, on the ECO side alone, ERROR bit 5 and IRQ_STATUS
bit 1 in reads, and lite_irq. An operation on the link is taken as dropped
when its mask names none of the clusters that CTRL may enable as the
dispatcher takes it, CTRL being followed from its reset value through the Lite
writes and rst_lite_n. The bits can be set from three edges after the link
transfer until a W1C write taken after that edge has been answered, or until
a core reset.

A hand-over is an edge at which the last R beat or a B response is handed
over and an AR or AW address is taken. After it the released netlist shows
STATUS bit 5 low for one cycle, and a STATUS read that takes its data in that
cycle can differ in bit 5, set on the ECO side alone. IRQ_STATUS bit 0 in reads
and lite_irq can be set on the released side alone, from three edges after
the hand-over until the same kind of clear or reset.
"""
import argparse
import os
import sys

from trace_compare import CheckError, read_trace

REG_CTRL = 0x004
REG_STATUS = 0x008
REG_ERROR = 0x00C
REG_IRQ_STATUS = 0x014
STATUS_BURST = 0x20
ERROR_DROPPED = 0x20
IRQ_IDLE = 0x1
IRQ_ERROR = 0x2
CTRL_RESET = 0xF

# edges from the link transfer of a dropped operation on an idle link to
# ERROR bit 5 and IRQ_STATUS bit 1, and to the earliest rise of lite_irq
SET_LATENCY = 3
IRQ_LATENCY = 4
# the dispatcher applies CTRL as it takes the operation off its queue, one
# edge after the link transfer at the earliest
DISPATCH_SLACK = 2
# a reset input reaches the registers through its synchronizer and pipeline
RESET_SLACK = 8
# a clear acts by its write response, and lite_irq falls at the next clk_lite edge
IRQ_FALL_SLACK = 2

# after a hand-over at edge t the released netlist registers burst_active low
# at t+1, since the new address reaches its queue count only at t+1 (aw_push,
# ar_push), and STATUS follows at t+2; a Lite read that takes its data at edge
# t+3 returns STATUS bit 5 low, IRQ_STATUS bit 0 is set at t+3, and lite_irq
# rises at t+4 at the earliest
HANDOVER_STATUS_SAMPLE = 3
HANDOVER_SET_LATENCY = 3
HANDOVER_IRQ_LATENCY = 4
# a Lite read takes its data at the clk_lite edge two Lite cycles after its
# address, or one Lite cycle after the previous read's response, and returns
# the value that the clk registers took at the edge before
LITE_CYCLE = 2
READ_DATA_LATENCY = 4

STRICT = ("op", "axi_aw", "axi_w", "axi_b", "axi_ar", "axi_r",
          "lite_aw", "lite_w", "lite_b", "lite_ar", "lite_phase")
SHOWN = 6


def fields(payload):
    result = {}
    for token in payload.split():
        key, _, value = token.partition("=")
        result[key] = value
    return result


def number(text, what):
    try:
        return int(text, 16)
    except ValueError:
        raise CheckError("%s '%s' is not a known hex value" % (what, text))


def read_runs(folder):
    path = os.path.join(folder, "runs.txt")
    runs = {}
    with open(path) as handle:
        for index, text in enumerate(handle, 1):
            parts = text.split()
            if len(parts) != 3 or parts[1] not in ("pass", "fail"):
                raise CheckError("%s:%d: '%s' not read" % (path, index, text.strip()))
            runs[parts[0]] = (parts[1], float(parts[2]))
    return runs


def strict_differences(channel, old, new):
    differences = []
    if len(old) != len(new):
        differences.append("%s: %d events, ECO %d" % (channel, len(old), len(new)))
    for index, (one, two) in enumerate(zip(old, new)):
        if one[0] != two[0]:
            differences.append("%s: event %d at edge %d, ECO at edge %d" % (channel, index + 1, one[0], two[0]))
            break
    for index, (one, two) in enumerate(zip(old, new)):
        if one[1] != two[1]:
            before, after = fields(one[1]), fields(two[1])
            keys = [key for key in before if before[key] != after.get(key)] or list(before)
            differences.append("%s: event %d at edge %d carries %s, ECO %s" % (
                channel, index + 1, one[0], " ".join("%s=%s" % (key, before[key][:40]) for key in keys),
                " ".join("%s=%s" % (key, after.get(key, "")[:40]) for key in keys)))
            break
    return differences


def lite_transactions(events, resets):
    """Reads as (address edge, data edge, address) and writes as (last handshake edge, response edge or None, address, data, strobe)."""
    stream = []
    for channel in ("lite_aw", "lite_w", "lite_b", "lite_ar", "lite_r"):
        stream += [(edge, channel, payload) for edge, payload in events.get(channel, [])]
    stream += [(edge, "reset", "") for edge, payload in resets.get("rst_lite_n", []) if payload == "0"]
    # at one edge a response ends the transaction before the next one's
    # address is taken, and a reset input changes after both
    order = {"lite_b": 0, "lite_r": 0, "lite_aw": 1, "lite_w": 1, "lite_ar": 1, "reset": 2}
    stream.sort(key=lambda item: (item[0], order[item[1]]))

    reads, writes = [], []
    address = data = None
    # the port takes the next read address once it has the data of the last
    read_addresses = []

    def flush(response):
        if address is not None and data is not None:
            info = fields(data[1])
            writes.append((max(address[0], data[0]), response, number(fields(address[1]).get("addr", ""), "lite_aw addr"),
                           number(info.get("data", ""), "lite_w data"), number(info.get("strb", ""), "lite_w strb")))

    for edge, channel, payload in stream:
        if channel == "lite_aw":
            address = (edge, payload)
        elif channel == "lite_w":
            data = (edge, payload)
        elif channel == "lite_ar":
            read_addresses.append((edge, number(fields(payload).get("addr", ""), "lite_ar addr")))
        elif channel == "lite_b":
            if address is None or data is None:
                raise CheckError("lite_b at edge %d answers no write" % edge)
            flush(edge)
            address = data = None
        elif channel == "lite_r":
            if not read_addresses:
                raise CheckError("lite_r at edge %d answers no read" % edge)
            first, read_address = read_addresses.pop(0)
            reads.append((first, edge, read_address))
        else:
            # a transaction in flight at rst_lite_n is dropped; a write may have acted before it
            flush(None)
            address = data = None
            read_addresses = []
    flush(None)
    return reads, writes


def assertions(resets, name):
    return [edge for edge, payload in resets.get(name, []) if payload == "0"]


def reset_spans(resets, name):
    """(asserted, released or None) of each assertion of a reset input."""
    spans = []
    for edge, payload in resets.get(name, []):
        if payload == "0" and (not spans or spans[-1][1] is not None):
            spans.append((edge, None))
        elif payload != "0" and spans and spans[-1][1] is None:
            spans[-1] = (spans[-1][0], edge)
    return spans


def ctrl_intervals(writes, lite_resets):
    """CTRL values that may be in effect, as (value, first edge, edge after the last or None)."""
    steps = [(h, 1, (h, b, value)) for h, b, address, value, strobe in writes
             if address & 0xFFC == REG_CTRL and strobe & 1]
    steps += [(edge, 0, None) for edge in lite_resets]
    steps.sort(key=lambda item: (item[0], item[1]))
    intervals = []
    current = {CTRL_RESET: 0}

    def close_all_but(keep, end):
        for value in list(current):
            if value != keep:
                intervals.append((value, current.pop(value), end))

    for edge, kind, write in steps:
        if kind == 0:
            close_all_but(CTRL_RESET, edge + RESET_SLACK)
            current.setdefault(CTRL_RESET, edge)
        else:
            h, b, value = write
            current.setdefault(value & 0xF, h)
            if b is not None:
                close_all_but(value & 0xF, b + 1)
    intervals += [(value, start, None) for value, start in current.items()]
    return intervals


def windows(starts, clears, core_resets, latency, slack, set_latency=SET_LATENCY):
    """For each drop or hand-over, the edges over which its bit may be set: [open, close)."""
    result = []
    for edge in starts:
        opened = edge + latency
        closes = [b for h, b in clears if h >= edge + set_latency and b >= opened]
        # a core reset clears every bit set before its release
        closes += [max(opened, asserted + RESET_SLACK) for asserted, released in core_resets
                   if released is None or released > edge]
        result.append((opened, min(closes) + slack if closes else None))
    return result


def handovers(events):
    """Edges at which a response is handed over and an address taken."""
    responses = {edge for edge, payload in events.get("axi_r", []) if fields(payload).get("last") == "1"}
    responses |= {edge for edge, _ in events.get("axi_b", [])}
    addresses = {edge for channel in ("axi_ar", "axi_aw") for edge, _ in events.get(channel, [])}
    return sorted(responses & addresses)


def sample_edges(reads):
    """The edge at which each read takes its data, by the edge of its response."""
    result = {}
    previous = None
    for first, edge, address in sorted(reads, key=lambda read: read[1]):
        taken = first + READ_DATA_LATENCY
        if previous is not None:
            taken = max(taken, previous + LITE_CYCLE)
        result[edge] = taken
        previous = edge
    return result


def level_at(changes, edge):
    value = "x"
    for at, level in changes:
        if at > edge:
            break
        value = level
    return value


def irq_segments(release, eco, end):
    """Stretches [first, after) over which lite_irq differs, with both levels."""
    edges = sorted({edge for edge, _ in release} | {edge for edge, _ in eco})
    segments = []
    for index, edge in enumerate(edges):
        after = edges[index + 1] if index + 1 < len(edges) else end + 1
        old, new = level_at(release, edge), level_at(eco, edge)
        if old == new:
            continue
        if segments and segments[-1][1] == edge and segments[-1][2:] == (old, new):
            segments[-1] = (segments[-1][0], after, old, new)
        else:
            segments.append((edge, after, old, new))
    return segments


def covered(first, after, spans):
    """Whether [first, after) lies inside the union of the spans."""
    point = first
    for opened, closed in sorted(spans):
        if point >= after or opened > point:
            break
        point = after if closed is None else max(point, closed)
    return point >= after


def compare_run(release, eco, release_resets, eco_resets):
    (old, old_end), (new, new_end) = release, eco
    faults = []
    for channel in sorted(set(old) | set(new)):
        if channel not in ("lite_r", "lite_irq") and channel not in STRICT:
            faults.append("channel %s is not known" % channel)
    for channel in STRICT:
        faults += strict_differences(channel, old.get(channel, []), new.get(channel, []))
    for channel in ("rst_n", "rst_lite_n"):
        faults += strict_differences(channel, release_resets[0].get(channel, []), eco_resets[0].get(channel, []))
    if old_end != new_end:
        faults.append("end: edge %d, ECO %d" % (old_end, new_end))
    if release_resets[1] != old_end or eco_resets[1] != new_end:
        faults.append("the reset trace ends at edge %d, the port trace at edge %d" % (release_resets[1], old_end))

    resets = release_resets[0]
    reads, writes = lite_transactions(old, resets)
    core_resets = reset_spans(resets, "rst_n")
    lite_resets = assertions(resets, "rst_lite_n")

    intervals = ctrl_intervals(writes, lite_resets)
    drops = []
    uncertain = 0
    for edge, payload in old.get("op", []):
        mask = number(fields(payload).get("data", ""), "op data") & 0xF
        values = {value for value, start, end in intervals
                  if start <= edge + DISPATCH_SLACK and (end is None or end > edge)}
        dropped = [mask & value == 0 for value in values]
        if any(dropped):
            drops.append(edge)
            uncertain += not all(dropped)

    def clears_of(register, bit):
        return [(h, b) for h, b, address, data, strobe in writes
                if b is not None and address & 0xFFC == register and strobe & 1 and data & bit]

    error_windows = windows(drops, clears_of(REG_ERROR, ERROR_DROPPED), core_resets, SET_LATENCY, 0)
    irq_windows = windows(drops, clears_of(REG_IRQ_STATUS, IRQ_ERROR), core_resets, SET_LATENCY, 0)
    irq_level_windows = windows(drops, clears_of(REG_IRQ_STATUS, IRQ_ERROR), core_resets, IRQ_LATENCY, IRQ_FALL_SLACK)

    # hand-overs
    handed = handovers(old)
    idle_clears = clears_of(REG_IRQ_STATUS, IRQ_IDLE)
    idle_windows = windows(handed, idle_clears, core_resets, HANDOVER_SET_LATENCY, 0, HANDOVER_SET_LATENCY)
    idle_level_windows = windows(handed, idle_clears, core_resets, HANDOVER_IRQ_LATENCY, IRQ_FALL_SLACK,
                                 HANDOVER_SET_LATENCY)
    low_samples = {edge + HANDOVER_STATUS_SAMPLE for edge in handed}
    samples = sample_edges(reads)

    def dropped(spans):
        return lambda first, edge: any(opened <= edge and (closed is None or closed > first) for opened, closed in spans)

    def held_low(first, edge):
        return samples[edge] in low_samples and samples[edge] + LITE_CYCLE <= edge

    def idle_set(first, edge):
        seen = samples[edge] - 1
        return samples[edge] + LITE_CYCLE <= edge and any(
            opened <= seen and (closed is None or closed > seen) for opened, closed in idle_windows)

    # per register: bit, kind, the side that sets it, its test and its refusal
    names = {REG_STATUS: "STATUS", REG_ERROR: "ERROR", REG_IRQ_STATUS: "IRQ_STATUS"}
    rules = {
        REG_STATUS: [(STATUS_BURST, "STATUS bit 5", "ECO", held_low,
                      "where no hand-over holds it low on the released netlist")],
        REG_ERROR: [(ERROR_DROPPED, "ERROR bit 5", "ECO", dropped(error_windows), "where no dropped operation can hold it")],
        REG_IRQ_STATUS: [(IRQ_ERROR, "IRQ_STATUS bit 1", "ECO", dropped(irq_windows), "where no dropped operation can hold it"),
                         (IRQ_IDLE, "IRQ_STATUS bit 0", "released netlist", idle_set, "where no hand-over can hold it")],
    }

    counts = {"ERROR bit 5": 0, "IRQ_STATUS bit 1": 0, "lite_irq": 0,
              "STATUS bit 5": 0, "IRQ_STATUS bit 0": 0, "lite_irq released": 0}
    refused = []

    old_reads, new_reads = old.get("lite_r", []), new.get("lite_r", [])
    faults += strict_differences("lite_r", [(edge, "") for edge, _ in old_reads], [(edge, "") for edge, _ in new_reads])
    by_edge = {edge: (first, address) for first, edge, address in reads}
    for (edge, before), (_, after) in zip(old_reads, new_reads):
        if before == after:
            continue
        first, address = by_edge[edge]
        address &= 0xFFC
        one, two = fields(before), fields(after)
        if one.get("resp") != two.get("resp"):
            refused.append("lite_r at edge %d: response %s, ECO %s" % (edge, one.get("resp"), two.get("resp")))
            continue
        try:
            value, changed = number(one.get("data", ""), "lite_r data"), number(two.get("data", ""), "lite_r data")
        except CheckError:
            refused.append("lite_r at edge %d: data %s, ECO %s" % (edge, one.get("data"), two.get("data")))
            continue
        if address not in rules:
            refused.append("lite_r at edge %d: read of 0x%03x 0x%08x, ECO 0x%08x" % (edge, address, value, changed))
            continue
        differing = value ^ changed
        known = sum(rule[0] for rule in rules[address])
        if differing & ~known:
            refused.append("lite_r at edge %d: %s read 0x%08x, ECO 0x%08x, bits 0x%08x differ besides %s" % (
                edge, names[address], value, changed, differing & ~known,
                " and ".join(rule[1].split(" ", 1)[1] for rule in rules[address])))
            continue
        problems, kinds = [], []
        for bit, kind, side, allowed, where in rules[address]:
            if not differing & bit:
                continue
            if not (changed if side == "ECO" else value) & bit:
                problems.append("lite_r at edge %d: %s set on the %s alone" % (
                    edge, kind, "released netlist" if side == "ECO" else "ECO"))
            elif not allowed(first, edge):
                problems.append("lite_r at edge %d: %s set on the %s %s" % (edge, kind, side, where))
            else:
                kinds.append(kind)
        refused += problems
        for kind in kinds if not problems else []:
            counts[kind] += 1

    for first, after, level, eco_level in irq_segments(old.get("lite_irq", []), new.get("lite_irq", []), old_end):
        if (level, eco_level) == ("0", "1") and covered(first, after, irq_level_windows):
            counts["lite_irq"] += 1
        elif (level, eco_level) == ("1", "0") and covered(first, after, idle_level_windows):
            counts["lite_irq released"] += 1
        else:
            where = {("0", "1"): ", where no dropped operation can hold it",
                     ("1", "0"): ", where no hand-over can hold it"}.get((level, eco_level), "")
            refused.append("lite_irq from edge %d to %d: %s, ECO %s%s" % (first, after, level, eco_level, where))

    return faults, refused, counts, len(drops), uncertain, len(handed)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--release", required=True, help="folder of the released netlist's NAME.trace, NAME.resets and runs.txt")
    parser.add_argument("--eco", required=True, help="the same for the ECO netlist")
    parser.add_argument("--tests", required=True, help="the runs that must be there, separated by blanks")
    parser.add_argument("--release-misses", default="", help="runs whose checks must fail on the released netlist")
    parser.add_argument("--report")
    args = parser.parse_args()

    tests = args.tests.split()
    misses = set(args.release_misses.split())
    lines, failures = [], []
    totals = {"ERROR bit 5": 0, "IRQ_STATUS bit 1": 0, "lite_irq": 0,
              "STATUS bit 5": 0, "IRQ_STATUS bit 0": 0, "lite_irq released": 0, "not allowed": 0}
    if not tests:
        failures.append("no run named")
    try:
        release_runs, eco_runs = read_runs(args.release), read_runs(args.eco)
    except (OSError, CheckError) as error:
        release_runs, eco_runs = {}, {}
        failures.append("runs could not be read: %s" % error)
    for run in tests if release_runs or eco_runs else []:
        if run not in release_runs or run not in eco_runs:
            failures.append("%s: no finished run on the %s netlist" % (run, "released" if run not in release_runs else "ECO"))
            continue
        (release_verdict, release_seconds), (eco_verdict, eco_seconds) = release_runs[run], eco_runs[run]
        expected = "fail" if run in misses else "pass"
        if release_verdict != expected:
            failures.append("%s: the bench's checks %s on the released netlist, expected to %s" % (run, release_verdict, expected))
        if eco_verdict != "pass":
            failures.append("%s: the bench's checks fail on the ECO netlist" % run)
        try:
            release = read_trace(os.path.join(args.release, run + ".trace"))
            eco = read_trace(os.path.join(args.eco, run + ".trace"))
            release_resets = read_trace(os.path.join(args.release, run + ".resets"))
            eco_resets = read_trace(os.path.join(args.eco, run + ".resets"))
            faults, refused, counts, drops, uncertain, handed = compare_run(release, eco, release_resets, eco_resets)
        except (OSError, CheckError) as error:
            failures.append("%s: could not compare: %s" % (run, error))
            continue
        events = ", ".join("%s %d" % (channel, len(items)) for channel, items in sorted(release[0].items()))
        lines.append("%s: %d edges; simulation %.1f s released (bench %s), %.1f s ECO (bench %s)" % (
            run, release[1], release_seconds, release_verdict, eco_seconds, eco_verdict))
        lines.append("%s: events %s" % (run, events))
        lines.append("%s: drops %d (%d of them by a CTRL write's timing), hand-overs %d; allowed: ERROR bit 5 %d, "
                     "IRQ_STATUS bit 1 %d, lite_irq %d; after hand-overs STATUS bit 5 %d, IRQ_STATUS bit 0 %d, "
                     "lite_irq %d; not allowed %d" % (
                         run, drops, uncertain, handed, counts["ERROR bit 5"], counts["IRQ_STATUS bit 1"], counts["lite_irq"],
                         counts["STATUS bit 5"], counts["IRQ_STATUS bit 0"], counts["lite_irq released"],
                         len(faults) + len(refused)))
        for key in counts:
            totals[key] += counts[key]
        totals["not allowed"] += len(faults) + len(refused)
        failures += ["%s: %s" % (run, fault) for fault in faults]
        failures += ["%s: %s" % (run, item) for item in refused[:SHOWN]]
        if len(refused) > SHOWN:
            failures.append("%s: %d more differences not allowed" % (run, len(refused) - SHOWN))

    lines += ["FAIL " + failure for failure in failures]
    lines.append("%s eco_trace_compare: %d runs; allowed ERROR bit 5 %d, IRQ_STATUS bit 1 %d, lite_irq %d; "
                 "after hand-overs STATUS bit 5 %d, IRQ_STATUS bit 0 %d, lite_irq %d; not allowed %d; %d faults" % (
                     "FAIL" if failures else "PASS", len(tests), totals["ERROR bit 5"], totals["IRQ_STATUS bit 1"],
                     totals["lite_irq"], totals["STATUS bit 5"], totals["IRQ_STATUS bit 0"], totals["lite_irq released"],
                     totals["not allowed"], len(failures)))
    print("\n".join(lines))
    if args.report:
        with open(args.report, "w") as handle:
            handle.write("\n".join(lines) + "\n")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
