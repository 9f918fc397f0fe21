#!/usr/bin/env python3
"""Check that a hand-off SDC stands alone: plain SDC commands only, read without an error or a warning
in a fresh timer session on the hand-off netlist, every object that it names found there, and every
register and reference pin clocked."""
import argparse
import os
import re
import subprocess
import sys
import tempfile

from sdc_text import commands, substitutions

SDC_COMMANDS = {
    "all_clocks", "all_inputs", "all_outputs", "all_registers", "create_clock", "create_generated_clock",
    "current_design", "get_cells", "get_clocks", "get_lib_cells", "get_lib_pins", "get_nets", "get_pins",
    "get_ports", "group_path", "list", "set_case_analysis", "set_clock_gating_check", "set_clock_groups",
    "set_clock_latency", "set_clock_sense", "set_clock_transition", "set_clock_uncertainty", "set_data_check",
    "set_disable_timing", "set_drive", "set_driving_cell", "set_false_path", "set_fanout_load",
    "set_ideal_network", "set_input_delay", "set_input_transition", "set_load", "set_logic_dc",
    "set_logic_one", "set_logic_zero", "set_max_capacitance", "set_max_delay", "set_max_fanout",
    "set_max_transition", "set_min_delay", "set_multicycle_path", "set_output_delay",
    "set_propagated_clock", "set_sense", "set_timing_derate", "set_units", "set_wire_load_mode",
    "set_wire_load_model",
}
SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "check_handoff_sdc.tcl")
REFERENCE = re.compile(r"-clock \[get_clocks \{([^}]*)\}\].*-reference_pin \[get_pins \{([^}]*)\}\]")
MESSAGE = re.compile(r"^\[(WARNING|ERROR|CRITICAL)\b|^(Warning|Error)\b", re.I)


def plain_commands(path):
    failures = []
    found = commands(open(path).read())
    for command in found:
        line = command.first + 1
        nested, variables = substitutions(command.text)
        for name in [command.name] + nested:
            if name == "source":
                failures.append("line %d: source runs a file from outside the SDC" % line)
            elif name not in SDC_COMMANDS:
                failures.append("line %d: %s is no SDC command" % (line, name))
        for variable in variables:
            failures.append("line %d: %s is a Tcl variable, not a value" % (line, variable))
    return len(found), failures


def references(path):
    """The clock and reference pin of every port delay that names one."""
    found = set()
    for command in commands(open(path).read()):
        match = REFERENCE.search(command.text)
        if match:
            found.add(match.groups())
    return sorted(found)


def timer_session(args, log, pairs):
    listing = tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False)
    listing.write("".join("{%s} {%s}\n" % pair for pair in pairs))
    listing.close()
    environment = dict(os.environ, CHECK_LEFS=" ".join(args.lef), CHECK_LIBS=" ".join(args.lib),
                       CHECK_NETLIST=args.netlist, CHECK_TOP=args.top, CHECK_SDC=os.path.abspath(args.sdc),
                       CHECK_REFERENCES=listing.name)
    try:
        run = subprocess.run([args.timer, "-no_init", "-exit", SCRIPT], env=environment,
                             stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        return ["the timer session did not end within %d s" % args.timeout], {}
    except OSError as error:
        return ["the timer could not be started: %s" % error], {}
    finally:
        os.unlink(listing.name)
    with open(log, "w") as stream:
        stream.write(run.stdout)

    # the kit's own warnings while its views are read are counted; from the
    # netlist on, every warning fails
    failures = []
    facts = {}
    unclocked = []
    phase = "libraries"
    outside = 0
    for line in run.stdout.splitlines():
        match = re.match(r"check: (\w+)$", line)
        if match:
            phase = match.group(1)
            continue
        match = re.match(r"check: (\w+) (\d+)$", line)
        if match:
            facts[match.group(1)] = int(match.group(2))
        elif MESSAGE.search(line):
            if phase == "libraries" and line.startswith("[WARNING"):
                outside += 1
            else:
                failures.append("%s: %s" % (phase, line.strip()))
        elif line.startswith("unmatched: "):
            failures.append("matches nothing: %s" % line[len("unmatched: "):])
        elif line.startswith("unclocked: "):
            clock, pin = line[len("unclocked: "):].split(" ", 1)
            failures.append("reference pin %s gets no rising edge of %s" % (pin, clock))
        elif line.startswith("unclocked_register: "):
            unclocked.append(line[len("unclocked_register: "):])
    if run.returncode != 0:
        failures.append("the timer session ended with status %d" % run.returncode)
    if phase != "done" or "unmatched" not in facts:
        failures.append("the timer session stopped before the SDC was read to its end")
    elif "registers" not in facts:
        failures.append("the timer session stopped before the registers were counted")
    if unclocked:
        unclocked.sort()
        shown = ", ".join(unclocked[:5]) + (", ..." if len(unclocked) > 5 else "")
        failures.append("%d of %d registers get no active clock edge: %s"
                        % (len(unclocked), facts.get("registers", 0), shown))
    facts["unclocked_registers"] = len(unclocked)
    facts["outside"] = outside
    return failures, facts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--timer", default="openroad")
    parser.add_argument("--timeout", type=int, default=1200)
    parser.add_argument("--log", required=True)
    args = parser.parse_args()

    for path in [args.sdc, args.netlist] + args.lef + args.lib:
        if not os.path.isfile(path):
            print("FAIL missing file %s" % path)
            print("HANDOFF SDC FAIL")
            sys.exit(1)

    count, failures = plain_commands(args.sdc)
    pairs = references(args.sdc)
    print("commands %d" % count)
    print("reference_pins %d" % len(pairs))
    session_failures, facts = timer_session(args, args.log, pairs)
    failures += session_failures
    for key in ("clocks", "registers", "unclocked_registers", "unmatched", "outside"):
        if key in facts:
            print("%s %d" % ("library_warnings" if key == "outside" else key, facts[key]))
    if facts.get("clocks") == 0:
        failures.append("no clock was made")
    for failure in failures:
        print("FAIL " + failure)
    print("HANDOFF SDC " + ("FAIL" if failures else "PASS"))
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
