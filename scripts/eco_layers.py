#!/usr/bin/env python3
"""Which routing layers a metal-only ECO changed: the wiring of every net and
supply net of two DEFs of one design, compared layer by layer, with the die's
10 um windows that hold the changes."""
import argparse
import concurrent.futures
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from drc_windows import WINDOW_UM, Undecided, by_row, grid, locate  # noqa: E402

POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")
FIXED_VIA = re.compile(r"^VIA(\d)(\d)")


class CheckError(Exception):
    pass


def statements(lines, start, end):
    """The statements of one DEF section, each joined on one line."""
    text = []
    inside = False
    for line in lines:
        if line.startswith(start):
            inside = True
            continue
        if line.startswith(end):
            return text
        if inside:
            text.append(line.strip())
    raise CheckError(f"no {start.strip()} ... {end} section")


def split_nets(section):
    nets = {}
    current = None
    for line in section:
        if line.startswith("- "):
            current = line.split()[1]
            if current in nets:
                raise CheckError(f"net {current} twice")
            nets[current] = [line]
        elif current is None:
            raise CheckError(f"'{line[:60]}' outside a net")
        else:
            nets[current].append(line)
    return nets


def via_layers(lines):
    """Cut layer of each via that the DEF defines."""
    layers = {}
    try:
        section = statements(lines, "VIAS ", "END VIAS")
    except CheckError:
        return layers
    name = None
    for line in section:
        if line.startswith("- "):
            name = line.split()[1]
        match = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", line)
        if match and name:
            layers[name] = match.group(2)
        match = re.search(r"\+ RECT (V\d)", line)
        if match and name and name not in layers:
            layers[name] = match.group(1)
    return layers


def cut_layer(via, defined):
    if via in defined:
        return defined[via]
    match = FIXED_VIA.match(via)
    if match:
        return f"V{match.group(1)}"
    raise CheckError(f"via {via} of no known cut layer")


ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}


def shapes(statement_lines, defined):
    """Each wire piece and via of a net as (layer, text, points)."""
    text = " ".join(statement_lines)
    result = []
    for part in re.split(r"\+ (?:ROUTED|FIXED|COVER|NOSHIELD)\b|\bNEW\b", text)[1:]:
        part = re.split(r"\s\+\s|;", part)[0].strip()
        if not part:
            continue
        bare = re.sub(r"\b(RECT|VIRTUAL) \([^)]*\)", r"\1 ()", part)
        points = []
        last = [None, None]
        for match in POINT.finditer(bare):
            x = last[0] if match.group(1) == "*" else int(match.group(1))
            y = last[1] if match.group(2) == "*" else int(match.group(2))
            last = [x, y]
            points.append((x, y))
        words = POINT.sub(" () ", bare).split()
        layer = words[0]
        result.append((layer, part, tuple(points)))
        index = 1
        while index < len(words):
            word = words[index]
            if word in ("TAPERRULE", "STYLE", "MASK", "RECT", "VIRTUAL"):
                index += 2
                continue
            if word in ("()", "TAPER") or word in ORIENTS:
                index += 1
                continue
            if re.fullmatch(r"-?\d+", word):
                raise CheckError(f"'{part[:60]}' not read")
            result.append((cut_layer(word, defined), f"{word} at {points[-1] if points else ''}", tuple(points[-1:])))
            index += 1
    return result


def read(path):
    lines = Path(path).read_text().splitlines()
    units = None
    die = None
    for line in lines:
        match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
        if match:
            units = int(match.group(1))
        match = re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
        if match:
            die = tuple(int(value) for value in match.groups())
    if units is None or die is None:
        raise CheckError(f"{path}: no UNITS or DIEAREA")
    defined = via_layers(lines)
    nets = split_nets(statements(lines, "NETS ", "END NETS"))
    special = split_nets(statements(lines, "SPECIALNETS ", "END SPECIALNETS"))
    return units, die, defined, nets, special


def layer_sets(statement_lines, defined):
    found = defaultdict(set)
    for layer, text, points in shapes(statement_lines, defined):
        found[layer].add((text, points))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", required=True, help="the released DEF")
    parser.add_argument("--after", required=True, help="the ECO's DEF")
    parser.add_argument("--held", nargs="*", default=["M8", "M9", "V7", "V8"],
                        help="layers that must not change")
    parser.add_argument("--json", help="changed nets, layers and windows, for the run record")
    parser.add_argument("--drc", nargs="*", default=[], type=Path,
                        help="sign-off output folders whose DRC windows are held against the changes")
    args = parser.parse_args()

    failures = []
    lines = []
    try:
        units, die, defined_before, before, special_before = read(args.before)
        units_after, die_after, defined_after, after, special_after = read(args.after)
        if (units, die) != (units_after, die_after):
            raise CheckError("the two DEFs differ in units or die")

        changed = {}
        for name in sorted(set(before) | set(after)):
            old, new = before.get(name), after.get(name)
            if old == new:
                continue
            old_layers = layer_sets(old, defined_before) if old else {}
            new_layers = layer_sets(new, defined_after) if new else {}
            changed[name] = (old_layers, new_layers, old is None)

        special_changed = []
        for name in sorted(set(special_before) | set(special_after)):
            if special_before.get(name) != special_after.get(name):
                special_changed.append(name)
    except (OSError, CheckError) as error:
        print(f"FAIL eco_layers: could not compare: {error}")
        print("ECO LAYERS FAIL")
        return 1

    by_layer = defaultdict(lambda: [0, 0, 0])
    windows = set()
    columns, rows = grid((die[2] - die[0]) / units, (die[3] - die[1]) / units)
    width, height = (die[2] - die[0]) / units, (die[3] - die[1]) / units
    for name, (old_layers, new_layers, created) in changed.items():
        for layer in sorted(set(old_layers) | set(new_layers)):
            removed = old_layers.get(layer, set()) - new_layers.get(layer, set())
            added = new_layers.get(layer, set()) - old_layers.get(layer, set())
            if removed or added:
                entry = by_layer[layer]
                entry[0] += 1
                entry[1] += len(removed)
                entry[2] += len(added)
                for _, points in removed | added:
                    for x, y in points:
                        column = min(columns - 1, int((x - die[0]) / units / width * columns))
                        row = min(rows - 1, int((y - die[1]) / units / height * rows))
                        windows.add((column, row))

    lines.append(f"nets whose wiring changed: {len(changed)} "
                 f"({sum(1 for value in changed.values() if value[2])} new)")
    lines.append(f"{'layer':8}{'nets':>8}{'removed':>10}{'added':>10}")
    order = sorted(by_layer, key=lambda layer: (int(re.sub(r'\D', '', layer) or 0), layer[0] == "V"))
    for layer in order:
        nets, removed, added = by_layer[layer]
        lines.append(f"{layer:8}{nets:>8}{removed:>10}{added:>10}")
    lines.append(f"supply nets changed: {len(special_changed)}"
                 + (f" ({', '.join(special_changed)})" if special_changed else ""))
    lines.append(f"{WINDOW_UM:.0f} um windows with a change: {len(windows)} of {columns * rows}")

    drawn = set()
    for folder in args.drc:
        paths = sorted((folder / "drc").glob("window*.gds"))
        if not paths:
            failures.append(f"{folder}: no DRC window")
            continue
        with concurrent.futures.ProcessPoolExecutor(max_workers=4) as pool:
            jobs = [pool.submit(locate, path, (width, height), columns, rows) for path in paths]
            for job in jobs:
                try:
                    column, row, *_ = job.result()
                    drawn.add((column, row))
                except Undecided as reason:
                    failures.append(f"{folder}: {reason}")
    if args.drc:
        missed = windows - drawn
        lines.append(f"windows with a change that the DRC runs drew: {len(windows & drawn)} of {len(windows)}")
        if missed:
            lines.append("windows with a change and no DRC run:")
            lines += by_row(sorted(missed), rows)

    for layer in args.held:
        if layer in by_layer:
            failures.append(f"layer {layer} changed on {by_layer[layer][0]} nets")
    if special_changed:
        failures.append(f"supply nets changed: {', '.join(special_changed)}")
    if not changed:
        failures.append("no net changed")

    if args.json:
        Path(args.json).write_text(json.dumps({
            "nets": sorted(changed),
            "layers": {layer: by_layer[layer] for layer in order},
            "windows": sorted(windows),
            "grid": [columns, rows],
        }, indent=1) + "\n")

    lines += [f"FAIL eco_layers: {failure}" for failure in failures]
    lines.append(f"ECO LAYERS {'FAIL' if failures else 'PASS'}: {len(changed)} nets on "
                 f"{', '.join(order) or 'no layer'}; held {', '.join(args.held)}")
    print("\n".join(lines))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
