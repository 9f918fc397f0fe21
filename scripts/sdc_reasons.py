#!/usr/bin/env python3
"""Carry the written reason of every timing exception from a project SDC onto the SDC that the timer wrote from it."""
import argparse
import sys

from sdc_text import commands

EXCEPTIONS = {
    "create_generated_clock", "set_case_analysis", "set_clock_groups", "set_clock_sense",
    "set_data_check", "set_disable_timing", "set_false_path", "set_max_delay", "set_min_delay",
    "set_multicycle_path", "set_sense",
}


def is_exception(command):
    if command.name == "set_timing_derate":
        return "[get_" in command.text
    return command.name in EXCEPTIONS


def reasons(lines):
    """Each project command with the comment block nearest above it in its paragraph."""
    found = []
    block = []
    after_command = False
    entries = {command.first: command for command in commands("\n".join(lines))}
    for number, line in enumerate(lines):
        stripped = line.strip()
        if not stripped:
            block = []
            after_command = False
        elif stripped.startswith("#"):
            if after_command:
                block = []
                after_command = False
            block.append(stripped)
        elif number in entries:
            found.append((entries[number], tuple(block)))
            after_command = True
    return found


def best_reason(command, project):
    candidates = [(len(command.words() & source.words()), index, block)
                  for index, (source, block) in enumerate(project) if source.name == command.name]
    if not candidates:
        return None
    candidates.sort(key=lambda item: (-item[0], item[1]))
    return candidates[0][2]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--project", required=True, help="the project's SDC")
    parser.add_argument("--written", required=True, help="the SDC written from it")
    parser.add_argument("--note", action="append", default=[], help="a line for the head of the file")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    project = reasons(open(args.project).read().splitlines())
    lines = open(args.written).read().splitlines()
    written = commands("\n".join(lines))

    inserts = {}
    missing = []
    last = None
    for command in written:
        if not is_exception(command):
            last = None
            continue
        block = best_reason(command, project)
        if not block:
            missing.append(command)
            continue
        if block != last:
            inserts[command.first] = block
        last = block

    if missing:
        for command in missing:
            print("no written reason in %s for: %s" % (args.project, " ".join(command.text.split())))
        sys.exit(1)

    head = 0
    while head < len(lines) and lines[head].startswith("#") and not lines[head].startswith("####"):
        head += 1
    out = lines[:head] + ["# " + note for note in args.note]
    for number in range(head, len(lines)):
        out.extend(inserts.get(number, ()))
        out.append(lines[number])
    with open(args.out, "w") as stream:
        stream.write("\n".join(out) + "\n")
    print("%s: %d exceptions, %d reasons carried from %s"
          % (args.out, sum(is_exception(command) for command in written), len(inserts), args.project))


if __name__ == "__main__":
    main()
