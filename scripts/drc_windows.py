#!/usr/bin/env python3
import argparse
import collections
import concurrent.futures
import json
import math
import re
import sys
from pathlib import Path

WINDOW_UM = 10.0
SMALL_UM = 1.0
MARKER_SLACK_UM = 2.0
MIN_SHARE = 0.95
MARGIN_UM = 1.2


class Undecided(Exception):
    pass


def grid(width, height):
    columns = math.ceil(round(width / WINDOW_UM, 6))
    rows = math.ceil(round(height / WINDOW_UM, 6))
    return columns, rows


def cell_box(die, columns, rows, column, row):
    width, height = die
    return (column * width / columns, row * height / rows,
            (column + 1) * width / columns, (row + 1) * height / rows)


def locate(path, die, columns, rows):
    import klayout.db as db

    layout = db.Layout()
    layout.read(str(path))
    top = layout.top_cell()
    bbox = top.dbbox()
    if abs(bbox.left) > 0.01 or abs(bbox.bottom) > 0.01 \
            or abs(bbox.right - die[0]) > 0.01 or abs(bbox.top - die[1]) > 0.01:
        raise Undecided(f"{path.name}: layout spans {bbox}, not the die of {die[0]} x {die[1]} um")

    # shapes are cut whole, so long wires and straps reach far outside the
    # window; small shapes (vias, cell layers) stay near it
    small = db.Region()
    limit = int(round(SMALL_UM / layout.dbu))
    for index in layout.layer_indexes():
        shapes = db.Region(top.begin_shapes_rec(index))
        shapes.merged_semantics = False
        small += shapes.with_bbox_max(0, limit + 1, False)
    small.merged_semantics = False
    total = small.count()
    if total == 0:
        raise Undecided(f"{path.name}: no shape under {SMALL_UM} um to place the window by")

    # the window is the grid cell that holds nearly all small shapes' centres
    # once grown by the cut's margin; it is looked for around the cells that
    # hold most centres, since a dense row of cells in the margin can
    # outnumber a sparse window
    width, height = die
    centres = []
    counts = collections.Counter()
    for polygon in small.each():
        box = polygon.bbox()
        x = (box.left + box.right) * 0.5 * layout.dbu
        y = (box.bottom + box.top) * 0.5 * layout.dbu
        centres.append((x, y))
        counts[(min(columns - 1, max(0, int(x * columns / width))),
                min(rows - 1, max(0, int(y * rows / height))))] += 1

    def held(column, row):
        left, bottom, right, top_edge = cell_box(die, columns, rows, column, row)
        return sum(1 for x, y in centres
                   if left - MARGIN_UM <= x <= right + MARGIN_UM
                   and bottom - MARGIN_UM <= y <= top_edge + MARGIN_UM) / total

    candidates = {(column + step_column, row + step_row)
                  for (column, row), _ in counts.most_common(3)
                  for step_column in (-1, 0, 1) for step_row in (-1, 0, 1)
                  if 0 <= column + step_column < columns and 0 <= row + step_row < rows}
    ranked = sorted(((held(column, row), column, row) for column, row in candidates), reverse=True)
    share, column, row = ranked[0]
    rival = ranked[1] if len(ranked) > 1 else (0.0, None, None)
    if share < MIN_SHARE or rival[0] >= MIN_SHARE:
        raise Undecided(f"{path.name}: window ({column}, {row}) holds {share:.2%} of {total} small shapes "
                        f"within {MARGIN_UM} um, window ({rival[1]}, {rival[2]}) {rival[0]:.2%}")
    return column, row, share, rival[0], total


def report_die(report):
    figures = report.get("figures", {})
    if "die_width_um" not in figures or "die_height_um" not in figures:
        return None
    return tuple(value["value"] if isinstance(value, dict) else value
                 for value in (figures["die_width_um"], figures["die_height_um"]))


# a run of the DRC check alone records no die, but every cut keeps the die's
# boundary, so its top cell spans the die
def layout_die(path):
    import klayout.db as db

    layout = db.Layout()
    layout.read(str(path))
    bbox = layout.top_cell().dbbox()
    return (round(bbox.right, 4), round(bbox.top, 4))


def read_markers(path):
    markers = []
    with open(path) as text:
        for number, line in enumerate(text, 1):
            words = line.split()
            if not words:
                continue
            if len(words) != 5:
                sys.exit(f"{path}:{number}: marker line not read: {line.rstrip()}")
            try:
                box = tuple(float(value) for value in words[1:])
            except ValueError:
                sys.exit(f"{path}:{number}: marker line not read: {line.rstrip()}")
            markers.append((words[0], box))
    return markers


def ranges(numbers):
    numbers = sorted(numbers)
    parts = []
    start = previous = None
    for number in numbers + [None]:
        if start is not None and (number is None or number != previous + 1):
            parts.append(str(start) if start == previous else f"{start}-{previous}")
            start = None
        if number is not None and start is None:
            start = number
        previous = number
    return ", ".join(parts)


def by_row(windows, rows):
    lines = []
    for row in range(rows - 1, -1, -1):
        columns = [column for column, line in windows if line == row]
        if columns:
            lines.append(f"    row {row:2d}: columns {ranges(columns)}")
    return lines


def run_folders(root):
    found = []
    for folder in sorted(root.iterdir()):
        if (folder / "drc").is_dir() and any((folder / "drc").glob("window*.gds")):
            found.append(folder)
    return found


def main():
    parser = argparse.ArgumentParser(
        description="which of the die's windows the sign-off DRC runs covered, by level")
    parser.add_argument("folders", nargs="*", type=Path,
                        help="sign-off output folders (default: every one under build/signoff with DRC windows)")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--verbose", action="store_true", help="list each window file")
    args = parser.parse_args()

    folders = args.folders or run_folders(Path("build/signoff"))
    if not folders:
        sys.exit("no sign-off output folder with DRC windows")

    levels = collections.OrderedDict()
    failed = False
    with concurrent.futures.ProcessPoolExecutor(max_workers=args.jobs) as pool:
        for folder in folders:
            report_path = folder / "report.json"
            if not report_path.exists():
                print(f"{folder}: no report.json (running or stopped), not counted")
                continue
            report = json.loads(report_path.read_text())
            level = report["name"]
            windows = sorted((folder / "drc").glob("window*.gds"),
                             key=lambda path: int(re.sub(r"\D", "", path.stem) or 0))
            if not windows:
                sys.exit(f"{folder}: no drc/window*.gds")
            die = report_die(report) or layout_die(windows[0])
            columns, rows = grid(*die)
            drc = report["checks"].get("drc")
            if drc is None:
                sys.exit(f"{folder}: report.json has no drc check")
            stated = None
            for note in drc.get("notes", []):
                match = re.search(r"ran on (\d+) of the die's (\d+) windows", note)
                if match:
                    stated = (int(match.group(1)), int(match.group(2)))
            jobs = {path: pool.submit(locate, path, die, columns, rows) for path in windows}
            placed = {}
            for path, job in jobs.items():
                try:
                    placed[path.name] = job.result()
                except Undecided as reason:
                    print(f"FAIL {folder}: {reason}")
                    failed = True

            cells = collections.Counter((column, row) for column, row, *_ in placed.values())
            repeated = [cell for cell, count in cells.items() if count > 1]
            judged = drc.get("figures", {}).get("drc_violations", {}).get("value")
            if judged is None:
                print(f"FAIL {folder}: the report gives no count of judged DRC violations")
                failed = True
            print(f"{folder}: {level}, drc {drc['status']}, {judged} judged violations, "
                  f"{len(windows)} window files, {len(cells)} distinct windows")
            if stated and (stated[0] != len(windows) or stated[1] != columns * rows):
                print(f"FAIL {folder}: the report states {stated[0]} of {stated[1]} windows, "
                      f"the folder holds {len(windows)} of {columns * rows}")
                failed = True
            if repeated:
                print(f"FAIL {folder}: windows found twice {sorted(repeated)}")
                failed = True
            if args.verbose:
                for name, (column, row, share, runner_up, total) in placed.items():
                    print(f"    {name}: column {column}, row {row} ({share:.2%} of {total} small shapes "
                          f"within {MARGIN_UM} um of it, {runner_up:.2%} of the next best)")

            markers_path = folder / "drc" / "violations.txt"
            markers = read_markers(markers_path) if markers_path.exists() else None
            if markers is None:
                print(f"FAIL {folder}: no drc/violations.txt")
                failed = True
            else:
                width, height = die
                outside = 0
                for _, (left, bottom, right, top) in markers:
                    x = (left + right) / 2
                    y = (bottom + top) / 2
                    near = {(column, row)
                            for column in range(int((x - MARKER_SLACK_UM) * columns / width),
                                                int((x + MARKER_SLACK_UM) * columns / width) + 1)
                            for row in range(int((y - MARKER_SLACK_UM) * rows / height),
                                             int((y + MARKER_SLACK_UM) * rows / height) + 1)}
                    if not near & cells.keys():
                        outside += 1
                if outside:
                    print(f"FAIL {folder}: {outside} markers lie outside every window found")
                    failed = True

            entry = levels.setdefault(level, {"die": die, "grid": (columns, rows), "runs": [],
                                              "cells": set(), "markers": set(), "judged": 0})
            if any(abs(mine - theirs) > 0.01 for mine, theirs in zip(entry["die"], die)):
                sys.exit(f"{folder}: die {die} differs from that of the other {level} runs")
            entry["runs"].append(folder)
            entry["cells"] |= set(cells)
            entry["judged"] += judged or 0
            if markers:
                entry["markers"].update(markers)

    for level, entry in levels.items():
        columns, rows = entry["grid"]
        width, height = entry["die"]
        total = columns * rows
        covered = entry["cells"]
        uncovered = {(column, row) for column in range(columns) for row in range(rows)} - covered
        print()
        print(f"{level}: die {width} x {height} um, {columns} columns x {rows} rows of "
              f"{width / columns:.2f} x {height / rows:.2f} um; column 0 and row 0 at the lower left")
        print(f"  runs: {', '.join(str(folder) for folder in entry['runs'])}")
        print(f"  covered {len(covered)} of {total} windows ({100.0 * len(covered) / total:.1f}%)")
        print("  covered windows:")
        print("\n".join(by_row(covered, rows)))
        print(f"  uncovered windows ({len(uncovered)}):")
        print("\n".join(by_row(uncovered, rows)))
        print(f"  judged violations, all runs: {entry['judged']}")
        rules = collections.Counter(rule for rule, _ in entry["markers"])
        print(f"  markers in violations.txt, each counted once over all runs: {len(entry['markers']):,}")
        for rule, count in sorted(rules.items()):
            print(f"    {rule:24s} {count:9,d}")

    if failed:
        sys.exit(1)


if __name__ == "__main__":
    main()
