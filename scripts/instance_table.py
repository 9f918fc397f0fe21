#!/usr/bin/env python3
import argparse
import collections
import re
import sys
from pathlib import Path

CLUSTER = "kvpu_cluster"
TOP = "kvpu_top"
SPEC_CELLS = 330000
SPEC_MACROS = 40
SPARE_PREFIX = "spare_"

ORIGIN_STAGES = [
    ("floorplan", "2_floorplan.def"),
    ("placement", "3_place.def"),
    ("clock tree", "4_cts.def"),
    ("global route", "5_1_grt.def"),
]


def kind(master):
    if master.startswith("TAPCELL"):
        return "tap"
    if master.startswith(("FILLER", "DECAP")):
        return "fill"
    if "_ASAP7_75t_" in master:
        return "cell"
    if master in (CLUSTER, TOP):
        return "partition"
    return "macro"


def plain(name):
    return name.replace("\\", "")


def def_components(path):
    declared = None
    components = {}
    pending = []
    with open(path) as text:
        for line in text:
            if declared is None:
                if line.startswith("COMPONENTS "):
                    declared = int(line.split()[1])
                continue
            if line.startswith("END COMPONENTS"):
                break
            pending.extend(line.split())
            if pending and pending[-1].endswith(";"):
                if pending[0] != "-" or len(pending) < 3:
                    sys.exit(f"{path}: cannot read component line {' '.join(pending)}")
                components[plain(pending[1])] = pending[2]
                pending = []
    if declared is None:
        sys.exit(f"{path}: no COMPONENTS section")
    if len(components) != declared:
        sys.exit(f"{path}: {len(components)} components read, {declared} declared")
    return components


def verilog_modules(path):
    text = Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    keywords = {"input", "output", "inout", "wire", "reg", "assign", "parameter",
                "localparam", "supply0", "supply1", "tri", "defparam"}
    modules = {}
    pattern = r"\bmodule\s+([^\s(;]+)\s*(?:\([^;]*\))?\s*;(.*?)\bendmodule\b"
    for match in re.finditer(pattern, text, flags=re.S):
        instances = []
        for statement in match.group(2).split(";"):
            words = statement.split()
            if len(words) < 2 or words[0] in keywords:
                continue
            if words[1].startswith("#"):
                sys.exit(f"{path}: parameterized instance in {match.group(1)} is not read")
            instances.append((words[0], words[1].lstrip("\\").split("(")[0]))
        modules[match.group(1)] = instances
    return modules


def netlist_cells(path, top):
    modules = verilog_modules(path)
    if top not in modules:
        sys.exit(f"{path}: no module {top}")
    cells = {}

    def walk(module, prefix):
        for master, name in modules[module]:
            if master in modules:
                walk(master, prefix + name + "/")
            else:
                cells[prefix + name] = master

    walk(top, "")
    return cells


def results(build, level):
    return build / level / "results" / "asap7" / level / "base"


def synthesis_netlist(build, level):
    for path in (build / level / "synth" / "synth.v", results(build, level) / "1_2_yosys.v"):
        if path.exists():
            return path
    sys.exit(f"no synthesized netlist of {level} under {build}")


def stage_files(build, level):
    return {
        "synthesis": synthesis_netlist(build, level),
        "placement": results(build, level) / "3_place.def",
        "final": build / level / "final" / f"{level}.def",
    }


def read_cells(path, level):
    if not Path(path).exists():
        sys.exit(f"missing {path}")
    if str(path).endswith(".v"):
        return netlist_cells(path, level)
    return def_components(path)


def tally(cells):
    counts = collections.Counter("spare" if name.startswith(SPARE_PREFIX) else kind(master)
                                 for name, master in cells.items())
    counts["copies"] = sum(1 for master in cells.values() if master == CLUSTER)
    return counts


def size_rows(build):
    counts = {}
    files = {}
    for level in (CLUSTER, TOP):
        files[level] = stage_files(build, level)
        counts[level] = {stage: tally(read_cells(path, level))
                         for stage, path in files[level].items()}
    copies = counts[TOP]["final"]["copies"]
    if copies == 0 or counts[TOP]["placement"]["copies"] != copies:
        sys.exit(f"{TOP}: cluster copies differ between placement and final, or are missing")

    def row(label, stage_counts):
        taps = {stage_counts["placement"]["tap"], stage_counts["final"]["tap"]}
        return [label,
                stage_counts["synthesis"]["cell"],
                stage_counts["placement"]["cell"],
                stage_counts["final"]["cell"],
                stage_counts["final"]["spare"],
                " / ".join(f"{n:,}" for n in sorted(taps)),
                stage_counts["final"]["fill"],
                stage_counts["final"]["macro"]]

    total = {stage: collections.Counter() for stage in counts[TOP]}
    for stage in total:
        for key in ("cell", "spare", "tap", "fill", "macro"):
            total[stage][key] = copies * counts[CLUSTER][stage][key] + counts[TOP][stage][key]
    rows = [row(f"``{CLUSTER}``", counts[CLUSTER]),
            row(f"``{TOP}``, own cells", counts[TOP]),
            row(f"Subsystem, {copies} x cluster + top", total)]
    return rows, total["final"], files


def cell_text(value):
    return f"{value:,}" if isinstance(value, int) else value


HEADER = ["Level", "Synthesized", "Placed", "Final", "Spare cells", "Tap cells", "Fill cells", "SRAM macros"]


def print_sizes(build, rst):
    rows, final, files = size_rows(build)
    rows.append(["Specification", "", "", f"about {SPEC_CELLS:,}", "", "", "", SPEC_MACROS])
    table = [HEADER] + [[cell_text(value) for value in row] for row in rows]
    if not rst:
        table = [[value.replace("``", "") for value in row] for row in table]
    if rst:
        print(".. list-table::\n   :header-rows: 1\n")
        for row in table:
            print("\n".join(f"   {'*' if column == 0 else ' '} - {value}".rstrip()
                            for column, value in enumerate(row)))
    else:
        widths = [max(len(row[column]) for row in table) for column in range(len(HEADER))]
        for row in table:
            print("  ".join(value.ljust(width) for value, width in zip(row, widths)).rstrip())
        print()
        share = 100.0 * (final["cell"] - SPEC_CELLS) / SPEC_CELLS
        print(f"final: {final['cell']:,} standard cells, {share:+.1f}% against about {SPEC_CELLS:,}, "
              f"and {final['spare']:,} spare cells apart; {final['macro']} SRAM macros against {SPEC_MACROS}")
        for level, paths in files.items():
            for stage, path in paths.items():
                print(f"{level} {stage}: {path}")


ORIGIN_GROUPS = {
    "synthesized cells": "synthesized cells",
    "tie cells": "tie cells",
    "input": "port buffers",
    "output": "port buffers",
    "clkbuf": "clock tree buffers",
    "clkbuf_leaf": "clock tree buffers",
    "clkbuf_macro": "clock tree buffers",
    "clkload": "clock tree buffers",
    "rebuffer": "timing buffers and rebuilt logic",
    "remap": "timing buffers and rebuilt logic",
    "split": "timing buffers and rebuilt logic",
    "load_slew": "slew, load and length buffers",
    "max_length": "slew, load and length buffers",
    "wire": "slew, load and length buffers",
    "hold": "hold buffers",
    "spare": "spare cells",
}


def name_class(name, master):
    if name.startswith(SPARE_PREFIX):
        return "spare"
    if master.startswith(("TIEHI", "TIELO")):
        return "tie cells"
    leaf = name.rsplit("/", 1)[-1]
    match = re.match(r"[A-Za-z]+(?:_[A-Za-z]+)*", leaf)
    return match.group(0) if match else "other"


def print_origins(build, level, rst):
    synthesized = read_cells(synthesis_netlist(build, level), level)
    stages = [(stage, read_cells(results(build, level) / name, level))
              for stage, name in ORIGIN_STAGES]
    final = {name: master for name, master in read_cells(stage_files(build, level)["final"], level).items()
             if kind(master) == "cell"}
    stages.append(("routed database", final))

    origins = collections.Counter()
    names = collections.defaultdict(set)
    for name, master in final.items():
        if name in synthesized:
            stage, prefix = "synthesis", "synthesized cells"
        else:
            stage = next(stage for stage, cells in stages if name in cells)
            prefix = name_class(name, master)
        group = ORIGIN_GROUPS.get(prefix, "other")
        origins[(stage, group)] += 1
        if prefix not in ("synthesized cells", "tie cells"):
            names[(stage, group)].add(prefix)
    order = ["synthesis"] + [stage for stage, _ in stages]
    rows = sorted(origins.items(), key=lambda item: (order.index(item[0][0]), -item[1]))
    synthesized_cells = sum(1 for master in synthesized.values() if kind(master) == "cell")
    removed = sum(1 for name, master in synthesized.items() if kind(master) == "cell" and name not in final)

    table = [["Stage", "Kind", "Names", "Count"]]
    table += [[stage, group, ", ".join(sorted(names[(stage, group)])), f"{count:,}"]
              for (stage, group), count in rows]
    table.append(["Total", "", "", f"{len(final):,}"])
    if rst:
        for row in table[1:]:
            row[2] = ", ".join(f"``{prefix}``" for prefix in row[2].split(", ") if prefix)
        print(".. list-table::\n   :header-rows: 1\n")
        for row in table:
            print("\n".join(f"   {'*' if column == 0 else ' '} - {value}".rstrip()
                            for column, value in enumerate(row)))
    else:
        widths = [max(len(row[column]) for row in table) for column in range(len(table[0]))]
        for row in table:
            print("  ".join(value.ljust(width) for value, width in zip(row, widths)).rstrip())
    print(f"\n{level}: {synthesized_cells:,} standard cells synthesized, {removed:,} of them "
          f"removed or renamed by later steps", file=sys.stderr if rst else sys.stdout)


def main():
    parser = argparse.ArgumentParser(
        description="standard-cell instances by level at synthesis, placement and the final database")
    parser.add_argument("--build", type=Path, default=Path("build"))
    parser.add_argument("--rst", action="store_true", help="print a list-table for the documents")
    parser.add_argument("--origins", metavar="LEVEL",
                        help="break the level's final standard cells down by the stage that added them")
    args = parser.parse_args()
    if args.origins:
        if args.origins not in (CLUSTER, TOP):
            parser.error(f"--origins takes {CLUSTER} or {TOP}")
        print_origins(args.build, args.origins, args.rst)
    else:
        print_sizes(args.build, args.rst)


if __name__ == "__main__":
    main()
