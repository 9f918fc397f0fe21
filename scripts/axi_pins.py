#!/usr/bin/env python3
"""Hold the AXI4 system port pins of a routed top to the Integration notes' pin order and placement."""
import argparse
import re
import sys

SECTION = "AXI4 system port pins"

# DEF orientation as a map of a port shape's corner
TURNS = {"N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "W": lambda x, y: (-y, x),
         "E": lambda x, y: (y, -x), "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
         "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x)}


class CheckError(Exception):
    pass


def section_text(path, title):
    lines = open(path).read().splitlines()
    for number, line in enumerate(lines[:-1]):
        if line.strip() == title and re.fullmatch(r"-{3,}", lines[number + 1].strip()):
            body = []
            for index in range(number + 2, len(lines)):
                following = lines[index + 1] if index + 1 < len(lines) else ""
                if lines[index].strip() and re.fullmatch(r"[-=~^]{3,}", following.strip()):
                    break
                body.append(lines[index])
            return body
    raise CheckError("%s has no section '%s'" % (path, title))


def list_tables(lines):
    """Each list-table of the text as rows of cell texts."""
    tables = []
    index = 0
    while index < len(lines):
        if lines[index].strip().startswith(".. list-table::"):
            rows = []
            index += 1
            while index < len(lines) and (not lines[index].strip() or lines[index].startswith(" ")):
                text = lines[index].strip()
                if text.startswith("* - "):
                    rows.append([text[4:]])
                elif text.startswith("- ") and rows:
                    rows[-1].append(text[2:])
                elif text == "-" and rows:
                    rows[-1].append("")
                elif text and rows and not text.startswith(":"):
                    rows[-1][-1] += " " + text
                index += 1
            tables.append(rows)
        else:
            index += 1
    return tables


def positions(text):
    match = re.fullmatch(r"(\d+)(?: to (\d+))?", text.strip())
    if not match:
        raise CheckError("position cell '%s' is not N or N to M" % text)
    first = int(match.group(1))
    last = int(match.group(2)) if match.group(2) else first
    return first, last


def expand_row(row):
    if len(row) != 3:
        raise CheckError("position row %s does not have three cells" % row)
    ports = re.findall(r"``([A-Za-z0-9_]+)``", row[1])
    widths = [cell.strip() for cell in row[2].split(",")]
    if not ports or len(ports) != len(widths):
        raise CheckError("row '%s': %d ports and %d bit fields" % (row[0], len(ports), len(widths)))
    names = []
    for port, bits in zip(ports, widths):
        if bits == "1":
            names.append(port)
            continue
        match = re.fullmatch(r"(\d+) to (\d+)", bits)
        if not match or int(match.group(1)) > int(match.group(2)):
            raise CheckError("row '%s': bits '%s' of %s are not 1 or LSB to MSB" % (row[0], bits, port))
        names += ["%s[%d]" % (port, bit) for bit in range(int(match.group(1)), int(match.group(2)) + 1)]
    return names


def read_order(path):
    tables = list_tables(section_text(path, SECTION))
    order_rows = [table for table in tables if table and [c.strip() for c in table[0]] == ["Positions", "Port", "Bits"]]
    place_rows = [table for table in tables if table and [c.strip() for c in table[0]][:2] == ["Revision", "Edge"]]
    if len(order_rows) != 1 or len(place_rows) != 1:
        raise CheckError("section '%s' needs one position table and one revision table" % SECTION)

    order = []
    for row in order_rows[0][1:]:
        first, last = positions(row[0])
        names = expand_row(row)
        if first != len(order) or last - first + 1 != len(names):
            raise CheckError("positions %s hold %d pins, and the rows above end at %d"
                             % (row[0], len(names), len(order) - 1))
        order += names
    if len(set(order)) != len(order):
        raise CheckError("a pin is listed twice in the position table")

    revisions = {}
    header = [cell.strip() for cell in place_rows[0][0]]
    for row in place_rows[0][1:]:
        cells = dict(zip(header, (cell.strip() for cell in row)))
        # a row without a fixed pitch and a centre stands, and only a check
        # of that revision fails on it
        try:
            centre = re.search(r"centred on (?:``(\S+)``|(the spine))", cells["Span"])
            revisions[cells["Revision"]] = {
                "edge": cells["Edge"].split(",")[0].split()[0],
                "start": cells["Position 0"].split()[0],
                "layer": cells["Layer"],
                "pitch": float(re.match(r"([0-9.]+) um", cells["Pitch"]).group(1)),
                "centre": centre.group(1) or "spine",
            }
        except (KeyError, AttributeError, IndexError, ValueError):
            revisions[cells.get("Revision", "?")] = "revision row %s is not understood" % row
    return order, revisions


def unescape(name):
    return name.replace("\\", "")


def statements(text, section):
    match = re.search(r"^%s\s+\d+\s*;(.*?)^END %s" % (section, section), text, re.S | re.M)
    if not match:
        raise CheckError("no %s section" % section)
    return [part.strip() for part in match.group(1).split(";") if part.strip().startswith("-")]


def read_def(path):
    text = open(path).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if not units or not die:
        raise CheckError("%s has no UNITS or DIEAREA" % path)
    layout = {"units": int(units.group(1)), "die": tuple(int(v) for v in die.groups()), "pins": {}, "blocks": {}}

    for statement in statements(text, "PINS"):
        name = unescape(statement.split()[1])
        use = re.search(r"\+\s*USE\s+(\S+)", statement)
        if use and use.group(1) in ("POWER", "GROUND"):
            continue
        ports = re.findall(r"\+\s*LAYER\s+(\S+)[^(]*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        placed = re.search(r"\+\s*(?:FIXED|PLACED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", statement)
        if len(ports) != 1 or not placed or placed.group(3) not in TURNS:
            raise CheckError("pin %s is not one placed shape" % name)
        layer, *corners = ports[0]
        x, y = int(placed.group(1)), int(placed.group(2))
        turn = TURNS[placed.group(3)]
        a = turn(int(corners[0]), int(corners[1]))
        b = turn(int(corners[2]), int(corners[3]))
        layout["pins"][name] = (layer, (x + min(a[0], b[0]), y + min(a[1], b[1]), x + max(a[0], b[0]), y + max(a[1], b[1])))

    match = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    if match:
        for name, master, x, y, orient in re.findall(
                r"^\s*-\s+(\S+)\s+(\S+)\s[^;]*?\+\s*(?:FIXED|PLACED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)",
                match.group(1), re.M):
            layout["blocks"].setdefault(master, {})[unescape(name)] = (int(x), int(y), orient)
    return layout


def read_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif macro and words[:1] == ["SIZE"]:
                sizes[macro] = (float(words[1]), float(words[3]))
                macro = None
    return sizes


def count(number, noun):
    return "%d %s%s" % (number, noun, "" if number == 1 else "s")


def on_edge(box, die, edge):
    return {"west": box[0] == die[0], "east": box[2] == die[2],
            "south": box[1] == die[1], "north": box[3] == die[3]}[edge]


def block_boxes(layout, sizes):
    boxes = {}
    for master, places in layout["blocks"].items():
        if master not in sizes:
            continue
        width, height = (round(v * layout["units"]) for v in sizes[master])
        for name, (x, y, orient) in places.items():
            turned = orient in ("W", "E", "FW", "FE")
            boxes[name] = (x, y, x + (height if turned else width), y + (width if turned else height))
    return boxes


def reference_centre(layout, sizes, edge, centre):
    """The middle, along the edge, of the named block or of the gap between the blocks on that edge."""
    along = 1 if edge in ("west", "east") else 0
    boxes = block_boxes(layout, sizes)
    if centre != "spine":
        if centre not in boxes:
            raise CheckError("no placed block %s with a LEF size" % centre)
        box = boxes[centre]
        return (box[along] + box[along + 2]) / 2, "%s, %.3f to %.3f um" % (
            centre, box[along] / layout["units"], box[along + 2] / layout["units"])
    touching = sorted((box for box in boxes.values() if on_edge(box, layout["die"], edge)), key=lambda box: box[along])
    if len(touching) != 2:
        raise CheckError("%d blocks with a LEF size touch the %s edge, where the spine lies between two"
                         % (len(touching), edge))
    low, high = touching[0][along + 2], touching[1][along]
    return (low + high) / 2, "spine, %.3f to %.3f um" % (low / layout["units"], high / layout["units"])


def check(layout, order, revision, sizes):
    failures = []
    figures = []
    units = layout["units"]
    die = layout["die"]
    edge, layer, pitch = revision["edge"], revision["layer"], round(revision["pitch"] * units)
    along = 1 if edge in ("west", "east") else 0
    reverse = revision["start"] in ("north", "east")

    present = {name for name in layout["pins"] if name.startswith("axi_")}
    missing = [name for name in order if name not in layout["pins"]]
    extra = sorted(present - set(order))
    if missing:
        failures.append("pins.missing: %d of %d listed pins not in the layout (%s)"
                        % (len(missing), len(order), " ".join(missing[:5])))
    if extra:
        failures.append("pins.unlisted: %s not in the position table (%s)" % (count(len(extra), "axi_* pin"), " ".join(extra[:5])))

    placed = [name for name in order if name in layout["pins"]]
    off_edge = [name for name in placed if not on_edge(layout["pins"][name][1], die, edge)]
    off_layer = [name for name in placed if layout["pins"][name][0] != layer]
    if off_edge:
        failures.append("pins.edge: %s off the %s edge (%s)" % (count(len(off_edge), "pin"), edge, " ".join(off_edge[:5])))
    if off_layer:
        failures.append("pins.layer: %s not on %s (%s)" % (count(len(off_layer), "pin"), layer,
                        " ".join("%s %s" % (name, layout["pins"][name][0]) for name in off_layer[:5])))

    centres = [(layout["pins"][name][1][along] + layout["pins"][name][1][along + 2]) / 2 for name in placed]
    if reverse:
        centres = [-value for value in centres]
    inverted = [(placed[i], placed[i + 1]) for i in range(len(placed) - 1) if centres[i + 1] <= centres[i]]
    if inverted:
        failures.append("pins.order: %s out of order from the %s end (%s)" % (
            count(len(inverted), "neighbour pair"), revision["start"], ", ".join("%s not beyond %s" % (b, a) for a, b in inverted[:3])))

    line = sorted(abs(value) for value in centres)
    gaps = [line[i + 1] - line[i] for i in range(len(line) - 1)]
    if gaps:
        figures.append("pitch: %.3f to %.3f um, table %.3f um" % (min(gaps) / units, max(gaps) / units, pitch / units))
        odd = sum(1 for gap in gaps if gap != pitch)
        if odd:
            failures.append("pins.pitch: %s differ from %.3f um (%.3f to %.3f um)"
                            % (count(odd, "gap"), pitch / units, min(gaps) / units, max(gaps) / units))
        middle = (line[0] + line[-1]) / 2
        figures.append("span: %.3f to %.3f um along the %s edge, %.3f um" % (
            line[0] / units, line[-1] / units, edge, (line[-1] - line[0]) / units))
        target, what = reference_centre(layout, sizes, edge, revision["centre"])
        figures.append("middle: %.3f um, %s, middle %.3f um" % (middle / units, what, target / units))
        if abs(middle - target) > pitch:
            failures.append("pins.centre: span middle %.3f um, %s middle %.3f um, more than a pitch apart"
                            % (middle / units, revision["centre"], target / units))

    others = sorted(name for name, (_, box) in layout["pins"].items()
                    if name not in present and on_edge(box, die, edge))
    if others:
        failures.append("pins.others: %s on the %s edge (%s)" % (count(len(others), "other signal pin"), edge, " ".join(others[:5])))
    figures.insert(0, "pins: %d listed, %d in the layout, %d on the %s edge, %d on %s" % (
        len(order), len(placed), len(placed) - len(off_edge), edge, len(placed) - len(off_layer), layer))
    return failures, figures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--order", required=True, help="the Integration notes (reStructuredText)")
    parser.add_argument("--def", dest="def_file")
    parser.add_argument("--revision", default="B")
    parser.add_argument("--lef", action="append", default=[], help="gives the size of the blocks that a span is centred on")
    parser.add_argument("--print", action="store_true", help="print the pin order, one name a line, position 0 first")
    parser.add_argument("--report")
    args = parser.parse_args()

    try:
        order, revisions = read_order(args.order)
        if args.print:
            print("\n".join(order))
            return 0
        if not args.def_file:
            raise CheckError("--def is needed unless --print is given")
        if args.revision not in revisions:
            raise CheckError("revision %s is not in the revision table" % args.revision)
        if isinstance(revisions[args.revision], str):
            raise CheckError(revisions[args.revision])
        failures, figures = check(read_def(args.def_file), order, revisions[args.revision], read_sizes(args.lef))
    except (OSError, CheckError) as error:
        print("FAIL axi_pins: could not run: %s" % error)
        return 1

    revision = revisions[args.revision]
    lines = ["AXI4 system port pins of %s, revision %s: %s edge, %s, pitch %.3f um, position 0 at the %s end"
             % (args.def_file, args.revision, revision["edge"], revision["layer"], revision["pitch"], revision["start"])]
    lines += figures
    lines += ["FAIL " + failure for failure in failures]
    lines.append("%s axi_pins: %s" % ("FAIL" if failures else "PASS", count(len(failures), "failure")))
    print("\n".join(lines))
    if args.report:
        with open(args.report, "w") as handle:
            handle.write("\n".join(lines) + "\n")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
