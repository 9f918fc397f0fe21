#!/usr/bin/env python3
"""Hold a speed grade's hand-off views to the release's pins: the cluster's
abstract (LEF) and the top's layout (DEF) must keep every pin, supply pins
included, exactly where the release has it."""

import argparse
import re
import sys
from collections import Counter
from decimal import Decimal, InvalidOperation

LEF_WORD = re.compile(r'"[^"]*"|;|[^\s;]+')
DEF_WORD = re.compile(r'\(|\)|[^\s()]+')
LISTED = 10


class CheckError(Exception):
    pass


class Words:
    def __init__(self, path, text):
        self.path = path
        self.words = []
        for number, line in enumerate(text.splitlines(), 1):
            line = line.split("#", 1)[0]
            self.words += [(word, number) for word in LEF_WORD.findall(line)]
        self.index = 0

    def fail(self, message):
        line = self.words[max(1, min(self.index, len(self.words))) - 1][1] if self.words else 0
        raise CheckError(f"{self.path}:{line}: {message}")

    def more(self):
        return self.index < len(self.words)

    def next(self):
        if not self.more():
            self.fail("ends inside a statement")
        self.index += 1
        return self.words[self.index - 1][0]

    def statement(self):
        """The words up to the next semicolon."""
        words = []
        while True:
            word = self.next()
            if word == ";":
                return words
            words.append(word)


def number(value, where):
    try:
        return Decimal(value)
    except InvalidOperation:
        raise CheckError(f"{where}: '{value}' is no number") from None


def unescape(name):
    return name.replace("\\", "")


def shape_text(shape):
    layer, kind, mask, coordinates = shape
    mask = f" MASK {mask}" if mask else ""
    return f"{layer} {kind}{mask} {' '.join(str(value) for value in coordinates)}"


# LEF abstract

LEF_PIN_SKIPPED = ("TAPERRULE", "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY", "MUSTJOIN", "PROPERTY")
LEF_MACRO_SKIPPED = ("SYMMETRY", "SITE", "SOURCE", "EEQ", "FIXEDMASK", "PROPERTY")
LEF_HEADER = ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE", "MANUFACTURINGGRID",
              "CLEARANCEMEASURE", "USEMINSPACING", "FIXEDMASK")


def lef_geometry(words, owner):
    """The shapes of one PORT or OBS, up to its END, and a PORT's CLASS."""
    shapes = []
    port_class = ""
    layer = None
    width = None
    while True:
        word = words.next()
        if word == "END":
            return port_class, shapes
        args = words.statement()
        where = f"{words.path}: {owner}"
        if word == "CLASS":
            port_class = " ".join(args)
            continue
        if word == "LAYER":
            if not args:
                words.fail(f"{owner}: LAYER without a name")
            layer = args[0]
            width = None
            continue
        if word == "WIDTH":
            if len(args) != 1:
                words.fail(f"{owner}: WIDTH {' '.join(args)} not read")
            width = number(args[0], where)
            continue
        if word not in ("RECT", "POLYGON", "PATH", "VIA"):
            words.fail(f"{owner}: statement {word} not read")
        mask = ""
        if args[:1] == ["MASK"] and len(args) > 1:
            mask, args = args[1], args[2:]
        if "ITERATE" in args:
            words.fail(f"{owner}: {word} ITERATE not read")
        if word == "VIA":
            if len(args) != 3:
                words.fail(f"{owner}: VIA {' '.join(args)} not read")
            shapes.append((args[2], "VIA", mask, tuple(number(value, where) for value in args[:2])))
            continue
        if layer is None:
            words.fail(f"{owner}: {word} before any LAYER")
        values = [number(value, where) for value in args]
        if word == "RECT":
            if len(values) != 4:
                words.fail(f"{owner}: RECT of {len(values)} numbers")
            x1, y1, x2, y2 = values
            values = [min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)]
        elif len(values) < 2 or len(values) % 2:
            words.fail(f"{owner}: {word} of {len(values)} numbers")
        elif word == "PATH":
            if width is None:
                words.fail(f"{owner}: PATH without a WIDTH")
            values = [width] + values
        shapes.append((layer, word, mask, tuple(values)))


def lef_pin(words, name):
    pin = {"direction": None, "use": None, "ports": []}
    while True:
        word = words.next()
        if word == "END":
            end = words.next()
            if unescape(end) != name:
                words.fail(f"pin {name} ends as {end}")
            return pin
        if word == "PORT":
            pin["ports"].append(lef_geometry(words, f"pin {name}"))
            continue
        args = words.statement()
        if word == "DIRECTION":
            pin["direction"] = " ".join(args)
        elif word == "USE":
            pin["use"] = " ".join(args)
        elif word == "SHAPE" or word.startswith("ANTENNA") or word in LEF_PIN_SKIPPED:
            continue
        else:
            words.fail(f"pin {name}: statement {word} not read")


def lef_macro(words, name):
    macro = {"name": name, "class": None, "foreign": None, "origin": None, "size": None,
             "pins": {}, "obs": []}
    while True:
        word = words.next()
        if word == "END":
            end = words.next()
            if end != name:
                words.fail(f"macro {name} ends as {end}")
            return macro
        if word == "PIN":
            pin = unescape(words.next())
            if pin in macro["pins"]:
                words.fail(f"pin {pin} twice")
            macro["pins"][pin] = lef_pin(words, pin)
            continue
        if word == "OBS":
            macro["obs"] += lef_geometry(words, "OBS")[1]
            continue
        args = words.statement()
        where = f"{words.path}: macro {name}"
        if word == "CLASS":
            macro["class"] = " ".join(args)
        elif word == "FOREIGN":
            macro["foreign"] = " ".join(args)
        elif word == "ORIGIN" and len(args) == 2:
            macro["origin"] = tuple(number(value, where) for value in args)
        elif word == "SIZE" and len(args) == 3 and args[1] == "BY":
            macro["size"] = (number(args[0], where), number(args[2], where))
        elif word not in LEF_MACRO_SKIPPED:
            words.fail(f"macro {name}: statement {word} {' '.join(args)} not read")


def read_lef(path):
    with open(path) as handle:
        words = Words(path, handle.read())
    units = None
    macros = []
    while words.more():
        word = words.next()
        if word == "MACRO":
            macros.append(lef_macro(words, words.next()))
        elif word == "UNITS":
            while (word := words.next()) != "END":
                args = words.statement()
                if word == "DATABASE" and len(args) == 2 and args[0] == "MICRONS":
                    units = args[1]
            if words.next() != "UNITS":
                words.fail("UNITS ends otherwise")
        elif word == "END":
            if words.next() != "LIBRARY":
                words.fail("END of no library")
        elif word in LEF_HEADER:
            words.statement()
        else:
            words.fail(f"statement {word} not read")
    if len(macros) != 1:
        raise CheckError(f"{path}: {len(macros)} MACRO sections, the abstract must hold one")
    macro = macros[0]
    if macro["size"] is None:
        raise CheckError(f"{path}: macro {macro['name']} has no SIZE")
    if not macro["pins"]:
        raise CheckError(f"{path}: macro {macro['name']} has no pins")
    macro["units"] = units
    return macro


# DEF layout

DEF_SKIPPED = ("NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY")


def def_point(words, index, where):
    if words[index:index + 1] != ["("] or words[index + 3:index + 4] != [")"]:
        raise CheckError(f"{where}: no point at '{' '.join(words[index:index + 4])}'")
    try:
        return (int(words[index + 1]), int(words[index + 2])), index + 4
    except ValueError:
        raise CheckError(f"{where}: point {' '.join(words[index:index + 4])} not read") from None


def def_pin(statement, path):
    words = DEF_WORD.findall(statement)
    if len(words) < 2 or words[0] != "-":
        raise CheckError(f"{path}: pin statement '{statement[:60]}' not read")
    name = unescape(words[1])
    where = f"{path}: pin {name}"
    pin = {"direction": None, "use": None, "ports": []}
    index = 2

    def port():
        if not pin["ports"]:
            pin["ports"].append({"shapes": [], "point": None, "orient": None})
        return pin["ports"][-1]

    while index < len(words):
        if words[index] != "+" or index + 1 == len(words):
            raise CheckError(f"{where}: '{' '.join(words[index:index + 4])}' not read")
        key = words[index + 1]
        index += 2
        if key == "PORT":
            pin["ports"].append({"shapes": [], "point": None, "orient": None})
        elif key == "SPECIAL":
            pass
        elif key in ("NET", "DIRECTION", "USE") + DEF_SKIPPED and index < len(words):
            if key == "DIRECTION":
                pin["direction"] = words[index]
            elif key == "USE":
                pin["use"] = words[index]
            index += 1
        elif key.startswith("ANTENNA"):
            while index < len(words) and words[index] != "+":
                index += 1
        elif key in ("LAYER", "POLYGON", "VIA") and index < len(words):
            layer = words[index]
            index += 1
            mask = ""
            while index < len(words) and words[index] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                if index + 1 == len(words):
                    raise CheckError(f"{where}: {words[index]} without a value")
                if words[index] == "MASK":
                    mask = words[index + 1]
                index += 2
            points = []
            while index < len(words) and words[index] == "(":
                point, index = def_point(words, index, where)
                points.append(point)
            if key == "LAYER":
                if len(points) != 2:
                    raise CheckError(f"{where}: LAYER {layer} of {len(points)} points")
                (x1, y1), (x2, y2) = points
                coordinates = (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))
                port()["shapes"].append((layer, "RECT", mask, coordinates))
            elif key == "POLYGON":
                if len(points) < 3:
                    raise CheckError(f"{where}: POLYGON {layer} of {len(points)} points")
                port()["shapes"].append((layer, "POLYGON", mask, tuple(v for p in points for v in p)))
            else:
                if len(points) != 1:
                    raise CheckError(f"{where}: VIA {layer} of {len(points)} points")
                port()["shapes"].append((layer, "VIA", mask, points[0]))
        elif key in ("FIXED", "PLACED", "COVER"):
            point, index = def_point(words, index, where)
            if index == len(words):
                raise CheckError(f"{where}: {key} without an orientation")
            port()["point"] = point
            port()["orient"] = words[index]
            index += 1
        else:
            raise CheckError(f"{where}: + {key} not read")
    return name, pin


def read_def(path):
    # the layout is read up to the end of its pins, which is all that is held
    header = []
    section = None
    with open(path) as handle:
        for line in handle:
            if "#" in line:
                line = re.sub(r"(^|\s)#.*", r"\1", line)
            if section is not None:
                if re.match(r"\s*END\s+PINS\b", line):
                    break
                section.append(line)
            elif match := re.match(r"\s*PINS\s+(\d+)\s*;", line):
                count = int(match.group(1))
                section = []
            else:
                header.append(line)
        else:
            raise CheckError(f"{path}: no PINS section" if section is None else f"{path}: no END PINS")
    text = "".join(header)
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    die = re.search(r"^\s*DIEAREA\s+([^;]*);", text, re.M)
    if not units or not die:
        raise CheckError(f"{path}: no UNITS or DIEAREA")
    die_words = DEF_WORD.findall(die.group(1))
    corners = []
    index = 0
    while index < len(die_words):
        point, index = def_point(die_words, index, f"{path}: DIEAREA")
        corners.append(point)
    if len(corners) < 2:
        raise CheckError(f"{path}: DIEAREA of {len(corners)} points")

    statements = [statement.strip() for statement in "".join(section).split(";") if statement.strip()]
    if len(statements) != count:
        raise CheckError(f"{path}: PINS {count} holds {len(statements)} statements")
    pins = {}
    for statement in statements:
        name, pin = def_pin(statement, path)
        if name in pins:
            raise CheckError(f"{path}: pin {name} twice")
        pins[name] = pin
    if not pins:
        raise CheckError(f"{path}: no pins")
    return {"units": int(units.group(1)), "die": tuple(corners), "pins": pins}


# comparison

class Comparison:
    def __init__(self):
        self.lines = []
        self.failures = 0

    def fail(self, what, detail):
        self.lines.append(f"FAIL {what}: {detail}")
        self.failures += 1

    def info(self, what, detail):
        self.lines.append(f"INFO {what}: {detail}")

    def same(self, what, grade, release, show=str):
        if grade != release:
            self.fail(what, f"grade {show(grade)}, release {show(release)}")

    def names(self, level, grade, release):
        for label, names in (("missing", sorted(set(release) - set(grade))),
                             ("extra", sorted(set(grade) - set(release)))):
            if names:
                side = "of the release not in the grade" if label == "missing" else "of the grade not in the release"
                shown = " ".join(names[:LISTED]) + (f" and {len(names) - LISTED} more" if len(names) > LISTED else "")
                self.fail(f"{level}.{label}", f"{len(names)} {'pin' if len(names) == 1 else 'pins'} {side} ({shown})")
        return sorted(set(grade) & set(release))

    def kind(self, level, name, grade, release):
        for key in ("direction", "use"):
            if grade[key] != release[key]:
                self.fail(f"{level}.{key}", f"{name} {grade[key] or 'none'}, release {release[key] or 'none'}")

    def shapes(self, level, pin, grade, release):
        """Layers, then geometry, then the pairing of the two."""
        grade_layers = sorted({shape[0] for shape in grade})
        release_layers = sorted({shape[0] for shape in release})
        if grade_layers != release_layers:
            self.fail(f"{level}.layer", f"{pin} on {' '.join(grade_layers) or 'no layer'}, "
                                        f"release {' '.join(release_layers) or 'no layer'}")
        grade_geometry = Counter(shape[1:] for shape in grade)
        release_geometry = Counter(shape[1:] for shape in release)
        grade_all, release_all = Counter(grade), Counter(release)
        if grade_geometry != release_geometry or (grade_all != release_all and grade_layers == release_layers):
            only_grade = sorted(map(shape_text, (grade_all - release_all).elements()))
            only_release = sorted(map(shape_text, (release_all - grade_all).elements()))
            parts = []
            for side, found in (("grade", only_grade), ("release", only_release)):
                if found:
                    more = f" and {len(found) - 2} more" if len(found) > 2 else ""
                    parts.append(f"{side} {'; '.join(found[:2])}{more}")
            count = f" ({len(grade)} shapes, release {len(release)})" if len(grade) != len(release) else ""
            self.fail(f"{level}.shape", f"{pin}{count} {', '.join(parts)}")


def compare_cluster(check, grade, release):
    check.same("cluster.macro", grade["name"], release["name"])
    check.same("cluster.units", grade["units"], release["units"], lambda value: value or "none")
    check.same("cluster.size", grade["size"], release["size"], lambda value: "%s BY %s" % value)
    origin = (Decimal(0), Decimal(0))
    check.same("cluster.origin", grade["origin"] or origin, release["origin"] or origin,
               lambda value: "%s %s" % value)
    check.same("cluster.class", grade["class"], release["class"], lambda value: value or "none")
    check.same("cluster.foreign", grade["foreign"], release["foreign"], lambda value: value or "none")

    supply = 0
    for name in check.names("cluster", grade["pins"], release["pins"]):
        grade_pin, release_pin = grade["pins"][name], release["pins"][name]
        supply += release_pin["use"] in ("POWER", "GROUND")
        check.kind("cluster", name, grade_pin, release_pin)
        grade_shapes = [shape for _, shapes in grade_pin["ports"] for shape in shapes]
        release_shapes = [shape for _, shapes in release_pin["ports"] for shape in shapes]
        check.shapes("cluster", name, grade_shapes, release_shapes)

        # the same shapes grouped otherwise are other access points for the router
        ports = [Counter((port_class, tuple(sorted(map(shape_text, shapes)))) for port_class, shapes in pin["ports"])
                 for pin in (grade_pin, release_pin)]
        if Counter(grade_shapes) == Counter(release_shapes) and ports[0] != ports[1]:
            check.fail("cluster.ports", f"{name} has the shapes in other ports or of another CLASS "
                                        f"({len(grade_pin['ports'])} ports, release {len(release_pin['ports'])})")

    grade_obs, release_obs = Counter(grade["obs"]), Counter(release["obs"])
    if grade_obs == release_obs:
        check.info("cluster.obs", f"{len(release['obs'])} obstructions as released")
    else:
        changed = sorted({shape[0] for shape in (grade_obs - release_obs) + (release_obs - grade_obs)})
        check.info("cluster.obs", f"{len(grade['obs'])} obstructions, release {len(release['obs'])}, "
                                  f"differing on {' '.join(changed)} (not held to the release)")
    return f"cluster {len(release['pins'])} pins ({supply} supply)"


def point_text(point):
    return "( %d %d )" % point if point else "unplaced"


def compare_top(check, grade, release):
    if grade["units"] != release["units"]:
        check.fail("top.units", f"grade {grade['units']}, release {release['units']}, so no coordinate is compared")
        return "top not compared"
    check.same("top.die", grade["die"], release["die"], lambda corners: " ".join(map(point_text, corners)))

    supply = 0
    for name in check.names("top", grade["pins"], release["pins"]):
        grade_pin, release_pin = grade["pins"][name], release["pins"][name]
        supply += release_pin["use"] in ("POWER", "GROUND")
        check.kind("top", name, grade_pin, release_pin)
        if len(grade_pin["ports"]) != len(release_pin["ports"]):
            check.fail("top.ports", f"{name} {len(grade_pin['ports'])} ports, release {len(release_pin['ports'])}")
            continue

        def order(port):
            return (port["point"] or (0, 0), port["orient"] or "", sorted(map(shape_text, port["shapes"])))

        pairs = zip(sorted(grade_pin["ports"], key=order), sorted(release_pin["ports"], key=order))
        for index, (grade_port, release_port) in enumerate(pairs):
            label = name if len(release_pin["ports"]) == 1 else f"{name} port {index}"
            check.shapes("top", label, grade_port["shapes"], release_port["shapes"])
            if grade_port["point"] != release_port["point"]:
                check.fail("top.place", f"{label} at {point_text(grade_port['point'])}, "
                                        f"release {point_text(release_port['point'])}")
            if grade_port["orient"] != release_port["orient"]:
                check.fail("top.orient", f"{label} {grade_port['orient'] or 'none'}, release {release_port['orient'] or 'none'}")
    return f"top {len(release['pins'])} pins ({supply} supply)"


def main():
    parser = argparse.ArgumentParser(
        description=__doc__,
        epilog="Either pair may be given alone. Exit 0 when every compared view is as released, 1 on any "
               "failure, 2 when a file cannot be read or parsed.")
    parser.add_argument("--cluster-lef", nargs=2, metavar=("GRADE", "RELEASE"),
                        help="the grade cluster's abstract and the release's")
    parser.add_argument("--top-def", nargs=2, metavar=("GRADE", "RELEASE"),
                        help="the grade top's DEF and revision A's")
    args = parser.parse_args()
    if not args.cluster_lef and not args.top_def:
        parser.error("give --cluster-lef, --top-def or both")

    try:
        cluster = [read_lef(path) for path in args.cluster_lef] if args.cluster_lef else None
        top = [read_def(path) for path in args.top_def] if args.top_def else None
    except (OSError, UnicodeDecodeError, CheckError) as error:
        print(f"FAIL grade_pins: could not run: {error}")
        print("GRADE PINS FAIL: could not run")
        return 2

    check = Comparison()
    compared = []
    if cluster:
        check.lines.append(f"cluster abstract {args.cluster_lef[0]} against {args.cluster_lef[1]}")
        compared.append(compare_cluster(check, *cluster))
    if top:
        check.lines.append(f"top layout {args.top_def[0]} against {args.top_def[1]}")
        compared.append(compare_top(check, *top))
    verdict = "FAIL" if check.failures else "PASS"
    failures = f"{check.failures} {'failure' if check.failures == 1 else 'failures'}"
    check.lines.append(f"GRADE PINS {verdict}: {failures}; compared {', '.join(compared)}")
    print("\n".join(check.lines))
    return 1 if check.failures else 0


if __name__ == "__main__":
    sys.exit(main())
