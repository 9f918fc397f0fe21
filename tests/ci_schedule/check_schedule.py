#!/usr/bin/env python3
"""Runs scripts/ci.sh with stand-ins for make and the sign-off command and
checks the order, the overlap and the verdicts of its steps."""
import json
import os
import re
import shutil
import subprocess
import sys
import tempfile

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))
# stub seconds for one second of the real run, finer where the times are printed
SCALE = 1 / 20
FAILURE_SCALE = 1 / 60
TIME_LIMIT = 900

LAYOUTS = {"handoff-cluster", "handoff-top", "handoff-revb", "eco-m1", "eco-m1-revb",
           "handoff-cluster-g1250", "handoff-top-g1250", "handoff-revb-g1250"}

# each target on the left has ended before any on the right starts
ORDER = [
    ("eco-src", "synth-cluster-g1250"),
    ("eco-src", "eco-bench"),
    ("build/flow_top/axi_pin_order.txt", "handoff-top"),
    ("build/flow_top/axi_pin_order.txt", "handoff-top-g1250"),
    ("handoff-cluster", "handoff-top"),
    ("handoff-top", "handoff-revb"),
    ("handoff-revb", "eco-m1"),
    ("eco-synth", "eco-m1"),
    ("test-eco-trace-compare", "eco-m1"),
    ("handoff-cluster-g1250", "handoff-top-g1250"),
    ("handoff-top", "check-grade-pins"),
    ("handoff-top-g1250", "handoff-revb-g1250"),
    ("handoff-revb", "handoff-revb-g1250"),
    ("equiv-top", "equiv-revb"),
    ("equiv-top-g1250", "equiv-revb-g1250"),
    ("check-spares-revb", "checks-revb-g1250"),
    ("check-grade-pins", "checks-revb-g1250"),
    ("reset-x-bad", "scan-shift-cluster"),
    ("test-noise-cures", "check-final-revb"),
    ("test-noise-cures", "flow-gate-cluster"),
    ("test-noise-cures", "flow-gate-cluster-g1250"),
]

# eco-cases generates the cases aside and replaces the folder only when they
# differ, so its runs may overlap
OVERLAP_ALLOWED = {"eco-cases"}

# both chains and the two port comparisons must run side by side
TOGETHER = [("handoff-cluster", "handoff-cluster-g1250"), ("eco-trace-compare-a", "eco-trace-compare-b")]

RELEASE_TOP_READERS = ["gate-top", "early-top", "equiv-top", "gatesim", "flow-revb", "checks-revb", "equiv-revb",
                       "flow-m1", "checks-m1", "layers-m1", "ports-m1", "ports-m1-revb", "frozen-m1", "frozen-m1-revb",
                       "handoff-revb-g1250", "checks-revb-g1250", "equiv-revb-g1250"]

failures = []


def check(condition, text, found=None):
    found = failures if found is None else found
    print("%s %s" % ("PASS" if condition else "FAIL", text))
    if not condition:
        found.append(text)


def phony_graph(path):
    """Phony prerequisites of phony targets, from make's own database."""
    database = subprocess.run(["make", "-pq", "-f", "Makefile"], cwd=ROOT, capture_output=True, text=True).stdout
    files = database.split("\n# Files\n", 1)[1]
    phony, rules = set(), {}
    for line in files.splitlines():
        match = re.match(r"^([^#\s][^:=]*?):(?![:=])\s*(.*)$", line)
        if not match:
            continue
        target, prerequisites = match.group(1), match.group(2).split("|")[0].split()
        if target == ".PHONY":
            phony.update(prerequisites)
        else:
            rules.setdefault(target, []).extend(prerequisites)
    graph = {target: [p for p in rules.get(target, []) if p in phony] for target in phony}
    with open(path, "w") as handle:
        json.dump(graph, handle)


def run_ci(work, name, scale, script=None, **stub):
    folder = os.path.join(work, name)
    os.makedirs(os.path.join(folder, "scripts"))
    if script is None:
        shutil.copy(os.path.join(ROOT, "scripts", "ci.sh"), os.path.join(folder, "scripts", "ci.sh"))
    else:
        with open(os.path.join(folder, "scripts", "ci.sh"), "w") as handle:
            handle.write(script)
    env = dict(os.environ, PATH=HERE + os.pathsep + os.environ["PATH"], CI_STUB_SCALE=str(scale),
               CI_STUB_GRAPH=os.path.join(work, "graph.json"), CI_STUB_LOG=os.path.join(folder, "stub.log"))
    env.update(("CI_STUB_" + key.upper(), value) for key, value in stub.items())
    try:
        result = subprocess.run(["bash", "scripts/ci.sh"], cwd=folder, env=env, capture_output=True, text=True,
                                timeout=TIME_LIMIT)
        code, output = result.returncode, result.stdout
    except subprocess.TimeoutExpired as error:
        code, output = "time-out", error.stdout.decode() if error.stdout else ""
    with open(os.path.join(folder, "ci.out"), "w") as handle:
        handle.write(output)
    times = {}
    with open(os.path.join(folder, "build", "ci", "times.txt")) as handle:
        for line in handle.readlines()[1:]:
            words = line.split()
            if line.startswith("whole run"):
                times["whole run"] = int(words[3])
            else:
                times[words[0]] = (int(words[1]), int(words[2]), " ".join(words[3:]))
    intervals, open_runs = [], {}
    with open(os.path.join(folder, "stub.log")) as handle:
        for line in handle:
            words = line.split()
            key = (words[2], words[3])
            if words[1] == "start":
                open_runs[key] = float(words[0])
            elif words[1] == "end":
                intervals.append((words[2], open_runs.pop(key), float(words[0])))
    return code, output, times, intervals


def overlaps(first, second):
    return first[1] < second[2] and second[1] < first[2]


def check_passing(work, label="passing run", script=None, found=None):
    def expect(condition, text):
        check(condition, text.replace("passing run", label), found)

    code, output, times, intervals = run_ci(work, label.replace(" ", "-"), SCALE, script)
    steps = [name for name in times if name != "whole run"]
    expect(code == 0, "passing run: ci.sh exits 0 (exit %s)" % code)
    expect(output.rstrip().endswith("\n%d passed, 0 failed" % len(steps)),
          "passing run: ends with '%d passed, 0 failed'" % len(steps))
    expect(all(times[name][2] == "pass" for name in steps), "passing run: every step in times.txt passed")
    expect(all(("PASS %s (" % name) in output for name in steps), "passing run: a PASS line for every step")

    by_target = {}
    for interval in intervals:
        by_target.setdefault(interval[0], []).append(interval)
    twice = sorted(target for target, runs in by_target.items() if target not in OVERLAP_ALLOWED
                   and any(overlaps(a, b) for i, a in enumerate(runs) for b in runs[i + 1:]))
    expect(not twice, "passing run: no target runs twice at once%s" % (" (%s)" % ", ".join(twice) if twice else ""))
    expect(len(by_target.get("test-spares", [])) == 1, "passing run: the spare-cell bad case runs once")
    for before, after in ORDER:
        ok = before in by_target and after in by_target and \
            max(end for _, _, end in by_target[before]) <= min(start for _, start, _ in by_target[after])
        expect(ok, "passing run: %s ends before %s starts" % (before, after))
    for first, second in TOGETHER:
        ok = any(overlaps(a, b) for a in by_target.get(first, []) for b in by_target.get(second, []))
        expect(ok, "passing run: %s and %s run side by side" % (first, second))

    threads = {}
    for line in open(os.path.join(HERE, "durations.txt")):
        words = line.split()
        if words and not words[0].startswith("#"):
            threads[words[0]] = int(words[2])
    edges = sorted({time for _, start, end in intervals for time in (start, end)})
    peak_layouts, peak_threads, thread_time = 0, 0, 0.0
    for start, end in zip(edges, edges[1:]):
        running = [target for target, first, last in intervals if first <= start < last]
        peak_layouts = max(peak_layouts, sum(target in LAYOUTS for target in running))
        load = sum(threads.get(target, 1) for target in running)
        peak_threads = max(peak_threads, load)
        thread_time += load * (end - start)
    expect(peak_layouts <= 2, "passing run: at most two layouts at once (%d)" % peak_layouts)
    span = edges[-1] - edges[0]
    print("     stub run %d s, %.0f s at the real scale; nominal threads %.1f on average, %d at the peak" % (
        times["whole run"], span / SCALE, thread_time / span, peak_threads))
    print("     %-22s %7s %7s" % ("step", "start", "seconds"))
    for name in sorted(steps, key=lambda name: times[name][0]):
        print("     %-22s %7.0f %7.0f" % (name, times[name][0] / SCALE, times[name][1] / SCALE))


def check_failing_layout(work):
    code, output, times, intervals = run_ci(work, "layout-fails", FAILURE_SCALE, fail="handoff-top")
    started = {interval[0] for interval in intervals}
    check(code == 1, "failed layout: ci.sh exits 1 (exit %s)" % code)
    check(times["flow-top"][2].startswith("fail"), "failed layout: flow-top fails")
    skipped = [name for name in RELEASE_TOP_READERS if times.get(name, (0, 0, ""))[2] != "not run"]
    check(not skipped, "failed layout: every step that reads the release top is listed as not run%s" % (
        " (%s)" % ", ".join(skipped) if skipped else ""))
    check(not started & {"handoff-revb", "eco-m1", "handoff-revb-g1250"},
          "failed layout: no later layout starts")
    check(times["flow-top-g1250"][2] == "pass" and times["early-top-g1250"][2] == "pass",
          "failed layout: the grade's own levels still run")
    failed = len([name for name in times if name != "whole run" and times[name][2] != "pass"])
    check(re.search(r"\n\d+ passed, %d failed\n?$" % failed, output) is not None,
          "failed layout: the closing line counts %d failed" % failed)


def check_failing_check(work):
    code, output, times, _ = run_ci(work, "check-fails", FAILURE_SCALE, fail="equiv-cluster")
    others = [name for name in times if name not in ("whole run", "equiv-cluster") and times[name][2] != "pass"]
    check(code == 1, "failed check: ci.sh exits 1 (exit %s)" % code)
    check(times["equiv-cluster"][2].startswith("fail") and "FAIL equiv-cluster (" in output,
          "failed check: equiv-cluster is listed as failed")
    check(not others, "failed check: every other step passes")
    check(output.rstrip().endswith(", 1 failed"), "failed check: the closing line counts 1 failed")


def check_lost_status(work):
    code, output, times, _ = run_ci(work, "lost-status", FAILURE_SCALE, kill="equiv-top")
    check(code == 1, "lost status: ci.sh ends and exits 1 (exit %s)" % code)
    check(times["equiv-top"][2] == "no status" and "equiv-top left no status" in output,
          "lost status: equiv-top is listed as leaving no status")
    check(times["equiv-revb"][2] == "pass", "lost status: equiv-revb, which waits for it, still runs")


def check_short_disk(work):
    """A build folder with less free disk than a run needs stops the run at once."""
    folder = os.path.join(work, "short-disk")
    os.makedirs(os.path.join(folder, "scripts"))
    shutil.copy(os.path.join(ROOT, "scripts", "ci.sh"), os.path.join(folder, "scripts", "ci.sh"))
    env = dict(os.environ, PATH=HERE + os.pathsep + os.environ["PATH"], CI_DISK_GB="1000000",
               CI_STUB_SCALE=str(FAILURE_SCALE), CI_STUB_GRAPH=os.path.join(work, "graph.json"),
               CI_STUB_LOG=os.path.join(folder, "stub.log"))
    result = subprocess.run(["bash", "scripts/ci.sh"], cwd=folder, env=env, capture_output=True, text=True,
                            timeout=60)
    check(result.returncode == 1, "short disk: ci.sh exits 1 (exit %s)" % result.returncode)
    check("a run needs 1000000 GB" in result.stderr, "short disk: the reason is printed")
    check(not os.path.exists(os.path.join(folder, "stub.log")), "short disk: no step starts")


def check_bad_case(work):
    """The schedule check must fail on ci.sh edited by the bad case's sed script."""
    case = os.path.join(ROOT, "tests", "cases", "ci_schedule_bad")
    script = subprocess.run(["sed", "-f", os.path.join(case, "races.sed"), os.path.join(ROOT, "scripts", "ci.sh")],
                            capture_output=True, text=True, check=True).stdout
    found = []
    check_passing(work, "bad schedule", script, found)
    expected = [line.split(" ", 1)[1] for line in open(os.path.join(case, "expected_failures.txt")).read().splitlines()]
    missing = [line for line in expected if line not in found]
    check(not missing, "the check failed on %s with each expected failure%s" % (
        os.path.relpath(case, ROOT), "".join("\n     missing: " + line for line in missing)))


def main():
    work = tempfile.mkdtemp(prefix="ci_schedule.")
    phony_graph(os.path.join(work, "graph.json"))
    check_bad_case(work)
    check_passing(work)
    check_failing_layout(work)
    check_failing_check(work)
    check_lost_status(work)
    check_short_disk(work)
    print("runs and logs in %s" % work)
    print("%d failed" % len(failures) if failures else "ci schedule: all checks passed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
