#!/usr/bin/env python3
"""Check the spare cells of a final layout: placement, ties, scan chains, clocks, spread and counts."""
import argparse
import collections
import fnmatch
import re
import sys
from dataclasses import dataclass, field

from scan_shift import NetlistError, Parser

SPARE_NAME = re.compile(r"spare_([A-Za-z0-9]+)_([a-z0-9]+)_(\d+)$")
KINDS = {
    "tiehi": r"TIEHIx1",
    "tielo": r"TIELOx1",
    "inv": r"INVx2",
    "buf": r"BUFx[24]",
    "nand2": r"NAND2x1",
    "nor2": r"NOR2x1",
    "aoi21": r"AOI21x\w+",
    "oai21": r"OAI21x\w+",
    "aoi22": r"AOI22x\w+",
    "oai22": r"OAI22x\w+",
    "mux": r"AO22x1",
    "ff": r"SDFHx1",
    "fflite": r"SDFHx1",
}
TIES = ("tiehi", "tielo")
TIE_CELL = re.compile(r"TIE(HI|LO)x\w+")
FLOP_DOMAINS = {"ff": "clk", "fflite": "clk_lite"}
DOMAINS = ("clk", "clk_lite")
PLACED = ("PLACED", "FIRM", "FIXED")
TURNED = ("E", "W", "FE", "FW")
DIVIDER_GATE = "*clock_div*icg*"
ASSIGN = "assign"


class CheckError(Exception):
    pass


@dataclass
class Macro:
    name: str
    kind: str = ""
    size: tuple = None
    pins: dict = field(default_factory=dict)

    def signal_pins(self, direction):
        return [pin for pin, (way, use) in self.pins.items()
                if way == direction and use not in ("POWER", "GROUND")]

    def bus_bits(self, base):
        indices = [int(match.group(1)) for match in
                   (re.fullmatch(re.escape(base) + r"\[(\d+)\]", pin) for pin in self.pins) if match]
        return ["%s[%d]" % (base, index) for index in sorted(indices, reverse=True)]


def read_lef(path, macros, sites):
    block = None
    pin = None
    properties = False
    for line in open(path):
        words = line.replace(";", " ; ").split()
        if not words or words[0].startswith("#"):
            continue
        if properties:
            properties = words[:2] != ["END", "PROPERTYDEFINITIONS"]
            continue
        if words[0] == "PROPERTYDEFINITIONS":
            properties = True
        elif block is None:
            if words[0] == "MACRO" and len(words) == 2:
                block = macros[words[1]] = Macro(words[1])
            elif words[0] == "SITE" and len(words) == 2:
                block = words[1]
        elif isinstance(block, str):
            if words[0] == "SIZE":
                sites[block] = (float(words[1]), float(words[3]))
            elif words == ["END", block]:
                block = None
        elif pin is not None:
            if words[0] == "DIRECTION":
                block.pins[pin] = (words[1], block.pins[pin][1])
            elif words[0] == "USE":
                block.pins[pin] = (block.pins[pin][0], words[1])
            elif words == ["END", pin]:
                pin = None
        elif words[0] == "PIN" and len(words) == 2:
            pin = words[1]
            block.pins[pin] = (None, "SIGNAL")
        elif words[0] == "CLASS":
            block.kind = words[1]
        elif words[0] == "SIZE":
            block.size = (float(words[1]), float(words[3]))
        elif words == ["END", block.name]:
            block = None
    if block is not None:
        raise CheckError("%s ends inside %s" % (path, block if isinstance(block, str) else block.name))


def read_library(paths):
    macros = {}
    sites = {}
    for path in paths:
        read_lef(path, macros, sites)
    for macro in macros.values():
        unknown = [pin for pin, (way, use) in macro.pins.items() if way is None and use not in ("POWER", "GROUND")]
        if unknown:
            raise CheckError("LEF macro %s has no direction for pin %s" % (macro.name, unknown[0]))
        if macro.size is None:
            raise CheckError("LEF macro %s has no SIZE" % macro.name)
    macros[ASSIGN] = Macro(ASSIGN, "ASSIGN", None, {"A": ("INPUT", "SIGNAL"), "Y": ("OUTPUT", "SIGNAL")})
    return macros, sites


def plain(name):
    return name.replace("\\", "")


def read_def(path):
    text = open(path).read()
    design = re.search(r"^DESIGN\s+(\S+)\s*;", text, re.M)
    units = re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    if not design or not units:
        raise CheckError("%s has no DESIGN or UNITS line" % path)

    rows = []
    for line in re.findall(r"^ROW\s.*$", text, re.M):
        match = re.match(r"ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)"
                         r"(?:\s+STEP\s+(\d+)\s+(\d+))?\s*;", line)
        if not match:
            raise CheckError("%s: row not read: %s" % (path, line.strip()))
        site, x, y, across, up = match.group(1), int(match.group(2)), int(match.group(3)), \
            int(match.group(4)), int(match.group(5))
        step_x, step_y = int(match.group(6) or 0), int(match.group(7) or 0)
        rows.append((site, x, y, across, up, step_x, step_y))
    if not rows:
        raise CheckError("%s has no ROW statements" % path)

    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        raise CheckError("%s has no COMPONENTS section" % path)
    components = {}
    for statement in section.group(2).split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            raise CheckError("%s: component not read: %s" % (path, " ".join(words[:6])))
        placed = re.search(r"\+\s*(PLACED|FIRM|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", statement)
        if placed:
            place = (placed.group(1), int(placed.group(2)), int(placed.group(3)), placed.group(4))
        elif re.search(r"\+\s*UNPLACED\b", statement) or "+" not in statement:
            place = ("UNPLACED", 0, 0, "N")
        else:
            raise CheckError("%s: placement of %s not read" % (path, words[1]))
        components[plain(words[1])] = (words[2], place)
    if len(components) != int(section.group(1)):
        raise CheckError("%s declares %s components and lists %d" % (path, section.group(1), len(components)))
    return design.group(1), int(units.group(1)), rows, components


@dataclass
class Cell:
    name: str
    master: str
    pins: dict


class Design:
    def __init__(self, path, top, macros):
        modules = {module.name: module for module in Parser(open(path).read(), path).modules()}
        if top not in modules:
            raise CheckError("%s has no module %s" % (path, top))
        module = modules[top]
        self.macros = macros
        self.cells = {}
        self.drivers = collections.defaultdict(list)
        self.loads = collections.defaultdict(list)
        self.ports = {}
        for name, port in module.ports.items():
            for bit in port.bits:
                self.ports[bit] = port.direction
                if port.direction in ("input", "inout"):
                    self.drivers[bit].append((None, bit))
                if port.direction in ("output", "inout"):
                    self.loads[bit].append((None, bit))

        for instance in module.instances:
            name = plain(instance.name)
            if instance.cell in modules:
                raise CheckError("%s: instance %s of module %s; a flat netlist is expected"
                                 % (path, name, instance.cell))
            macro = macros.get(instance.cell)
            if macro is None:
                raise CheckError("cell %s of instance %s is in no LEF" % (instance.cell, name))
            pins = {}
            for pin, nets in instance.pins.items():
                bits = [pin] if pin in macro.pins else macro.bus_bits(pin)
                if not bits:
                    raise CheckError("instance %s: %s has no pin %s in the LEF" % (name, instance.cell, pin))
                if nets and len(nets) != len(bits):
                    raise CheckError("instance %s: pin %s has %d bits and %d nets" % (name, pin, len(bits), len(nets)))
                for bit, net in zip(bits, nets):
                    pins[bit] = plain(net)
            self.add(Cell(name, instance.cell, pins))
        for number, (target, source) in enumerate(module.assigns):
            self.add(Cell("%s %d" % (ASSIGN, number), ASSIGN, {"A": plain(source), "Y": plain(target)}))

    def add(self, cell):
        self.cells[cell.name] = cell
        pins = self.macros[cell.master].pins
        for pin, net in cell.pins.items():
            if net.startswith("'"):
                continue
            way, use = pins[pin]
            if use in ("POWER", "GROUND"):
                continue
            if way in ("OUTPUT", "INOUT"):
                self.drivers[net].append((cell.name, pin))
            if way in ("INPUT", "INOUT"):
                self.loads[net].append((cell.name, pin))

    def describe(self, end):
        name, pin = end
        if name is None:
            return "port %s" % pin
        return "%s (%s) pin %s" % (name, self.cells[name].master, pin)

    def one_in_one_out(self, cell):
        macro = self.macros[cell.master]
        return len(macro.signal_pins("INPUT")) == 1 and len(macro.signal_pins("OUTPUT")) == 1 \
            and not macro.signal_pins("INOUT")

    def follow(self, net):
        """The first driver of the net, behind any buffers, inverters and delay cells: (end, problem)."""
        seen = set()
        while True:
            if net is None:
                return None, "is unconnected"
            if net.startswith("'"):
                return None, "is tied to constant %s" % net[1:]
            if net in seen:
                return None, "loops at net %s" % net
            seen.add(net)
            drivers = self.drivers.get(net, [])
            if len(drivers) != 1:
                return None, "reaches net %s with %d drivers" % (net, len(drivers))
            name, pin = drivers[0]
            if name is not None and self.one_in_one_out(self.cells[name]):
                cell = self.cells[name]
                net = cell.pins.get(self.macros[cell.master].signal_pins("INPUT")[0])
                continue
            return drivers[0], ""


def spare_cells(names):
    spares = {}
    unnamed = []
    for name in names:
        if not name.startswith("spare_"):
            continue
        match = SPARE_NAME.match(name)
        if match and match.group(2) in KINDS:
            spares[name] = (match.group(1), match.group(2))
        else:
            unnamed.append(name)
    return spares, unnamed


def check_placement(spares, components, rows, macros, sites, units, failures, free):
    areas = []
    for site, x, y, across, up, step_x, step_y in rows:
        if site not in sites:
            raise CheckError("row site %s is in no LEF" % site)
        width, height = (round(value * units) for value in sites[site])
        areas.append((x, y, x + (across - 1) * step_x + width, y + (up - 1) * step_y + height))
    centres = collections.defaultdict(list)
    for name, (group, kind) in sorted(spares.items()):
        if name not in components:
            failures.append("spares.place: %s is in the netlist and not in the DEF" % name)
            continue
        master, (status, x, y, orient) = components[name]
        if status not in PLACED:
            failures.append("spares.place: %s is %s" % (name, status))
            continue
        width, height = (round(value * units) for value in macros[master].size)
        if orient in TURNED:
            width, height = height, width
        if not any(left <= x and x + width <= right and bottom <= y and y + height <= top
                   for left, bottom, right, top in areas):
            failures.append("spares.place: %s at (%.3f %.3f) is outside every row" % (name, x / units, y / units))
        if name in free:
            centres[group].append(((x + width / 2) / units, (y + height / 2) / units))
    return areas, {group: (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
                   for group, points in centres.items()}


def more(ends):
    return " and %d more" % (len(ends) - 1) if len(ends) > 1 else ""


def check_ties(design, spares, failures, checked):
    for name, (group, kind) in sorted(checked.items()):
        cell = design.cells[name]
        macro = design.macros[cell.master]
        if kind == "tielo":
            net = cell.pins.get(macro.signal_pins("OUTPUT")[0])
            others = [end for end in design.loads.get(net, []) if end[0] not in spares] if net else []
            if others:
                failures.append("spares.tie: tie net %s of %s feeds %s%s"
                                % (net, name, design.describe(others[0]), more(others)))
            continue
        if kind in FLOP_DOMAINS:
            inputs = ["D"]
        else:
            inputs = [] if kind == "tiehi" else macro.signal_pins("INPUT")
            for pin in macro.signal_pins("OUTPUT"):
                loads = design.loads.get(cell.pins.get(pin), []) if cell.pins.get(pin) else []
                if loads:
                    failures.append("spares.output: %s %s drives net %s into %s%s"
                                    % (name, pin, cell.pins[pin], design.describe(loads[0]), more(loads)))
        for pin in inputs:
            net = cell.pins.get(pin)
            if not net:
                failures.append("spares.tie: %s %s is unconnected" % (name, pin))
                continue
            if net.startswith("'"):
                failures.append("spares.tie: %s %s is tied to constant %s, not to a tie cell" % (name, pin, net[1:]))
                continue
            drivers = design.drivers.get(net, [])
            if len(drivers) != 1:
                failures.append("spares.tie: %s %s is on net %s with %d drivers" % (name, pin, net, len(drivers)))
                continue
            driver = drivers[0][0]
            if driver not in spares or spares[driver][1] != "tielo":
                failures.append("spares.tie: %s %s is on net %s, driven by %s"
                                % (name, pin, net, design.describe(drivers[0])))
            elif spares[driver][0] != group:
                failures.append("spares.tie: %s %s is tied by %s of group %s" % (name, pin, driver, spares[driver][0]))


def read_taken(path):
    names = []
    for number, line in enumerate(open(path), 1):
        words = line.split("#", 1)[0].split()
        if len(words) > 1:
            raise CheckError("%s:%d: not one cell name: %s" % (path, number, line.strip()))
        names += words
    if not names:
        raise CheckError("%s names no taken spare" % path)
    return sorted(set(names))


def tie_driver(design, taken, net):
    """The free tie cell or constant that holds a net, or None when logic drives it."""
    if net.startswith("'"):
        return "constant %s" % net[1:]
    for name, _ in design.drivers.get(net, []):
        if name is not None and name not in taken and TIE_CELL.fullmatch(design.cells[name].master.split("_")[0]):
            return name
    return None


def check_taken(design, spares, taken, failures):
    for name, (group, kind) in sorted(taken.items()):
        cell = design.cells[name]
        macro = design.macros[cell.master]
        outputs = [] if kind in FLOP_DOMAINS else macro.signal_pins("OUTPUT")
        inputs = ["D"] if kind in FLOP_DOMAINS else macro.signal_pins("INPUT")

        # loads on free spares do not count, since a taken tie cell still holds them
        used = []
        for pin in outputs:
            net = cell.pins.get(pin)
            loads = design.loads.get(net, []) if net else []
            if any(load not in spares or load in taken for load, _ in loads):
                used.append(pin)
        tied = []
        problems = []
        for pin in inputs:
            net = cell.pins.get(pin)
            if not net:
                problems.append("spares.taken: %s %s is unconnected" % (name, pin))
                continue
            tie = tie_driver(design, taken, net)
            drivers = design.drivers.get(net, [])
            if tie:
                tied.append((pin, net, tie))
            elif len(drivers) != 1:
                problems.append("spares.taken: %s %s is on net %s with %d drivers" % (name, pin, net, len(drivers)))

        if len(tied) == len(inputs) and not used:
            failures.append("spares.taken: %s is still on its ties" % name)
            continue
        failures += problems
        for pin, net, tie in tied:
            failures.append("spares.taken: %s %s is still on net %s of %s" % (name, pin, net, tie))
        if outputs and not used:
            failures.append("spares.taken: %s %s drives no logic" % (name, outputs[0]))


def trace_chains(design):
    """Walk every chain back from scan_out[k] to scan_in[k]: (flops on chains, problems)."""
    outputs = sorted((bit for bit, way in design.ports.items()
                      if way == "output" and re.fullmatch(r"scan_out\[\d+\]", bit)), key=lambda bit: int(bit[9:-1]))
    if not outputs:
        raise CheckError("the netlist has no scan_out port")
    chains = {}
    problems = []
    for port in outputs:
        index = int(port[9:-1])
        flops = []
        passed = set()
        net = port
        while True:
            end, problem = design.follow(net)
            if problem:
                problems.append("chain %d from %s %s" % (index, port, problem))
                break
            name, pin = end
            if name is None:
                if pin != "scan_in[%d]" % index:
                    problems.append("chain %d from %s starts at port %s" % (index, port, pin))
                break
            if (name, pin) in passed:
                problems.append("chain %d from %s loops at %s" % (index, port, name))
                break
            passed.add((name, pin))
            cell = design.cells[name]
            block = re.fullmatch(r"scan_out\[(\d+)\]", pin)
            if pin == "QN" and "SI" in design.macros[cell.master].pins:
                flops.append(name)
                net = cell.pins.get("SI")
            elif block and design.macros[cell.master].kind == "BLOCK":
                net = cell.pins.get("scan_in[%s]" % block.group(1))
            else:
                problems.append("chain %d from %s stops at %s" % (index, port, design.describe(end)))
                break
        chains[index] = flops
    return chains, problems


def check_scan(design, spares, failures):
    chains, problems = trace_chains(design)
    failures += ["spares.chain: " + problem for problem in problems]
    chain_of = {flop: index for index, flops in chains.items() for flop in flops}
    for name, (group, kind) in sorted(spares.items()):
        if kind not in FLOP_DOMAINS:
            continue
        if name not in chain_of:
            failures.append("spares.chain: %s is on no scan chain" % name)
        end, problem = design.follow(design.cells[name].pins.get("SE"))
        if not problem and end != (None, "scan_en"):
            problem = "is driven by %s" % design.describe(end)
        if problem:
            failures.append("spares.scan: %s SE %s, not port scan_en" % (name, problem))
    return chains, chain_of


def trace_clock(design, name, clock_port):
    """The domain of a flop's CLK pin, or None and the reason."""
    domain = "clk"
    net = design.cells[name].pins.get("CLK")
    while True:
        end, problem = design.follow(net)
        if problem:
            return None, "CLK " + problem
        driver, pin = end
        if driver is None:
            if pin != clock_port:
                return None, "CLK is clocked from port %s" % pin
            return domain, ""
        cell = design.cells[driver]
        if cell.master.startswith("ICG") and fnmatch.fnmatchcase(driver, DIVIDER_GATE) and domain == "clk":
            domain = "clk_lite"
            net = cell.pins.get("CLK")
        elif cell.master.startswith("ICG"):
            return None, "CLK is behind clock gate %s (%s)" % (driver, cell.master)
        else:
            return None, "CLK is driven by %s" % design.describe(end)


def check_clocks(design, spares, clock_port, failures):
    domains = {}
    for name, (group, kind) in sorted(spares.items()):
        if kind not in FLOP_DOMAINS:
            continue
        domain, problem = trace_clock(design, name, clock_port)
        if problem:
            failures.append("spares.clock: %s %s" % (name, problem))
        elif domain != FLOP_DOMAINS[kind]:
            failures.append("spares.clock: %s is clocked on %s, not %s" % (name, domain, FLOP_DOMAINS[kind]))
        else:
            domains[name] = domain
    return domains


def spread(areas, blocks, centres, units, grid):
    """The row point farthest from every group centre: (distance, x, y, group), all in um."""
    step = round(grid * units)
    worst = (-1.0, 0.0, 0.0, "")
    for left, bottom, right, top in areas:
        y = (bottom + top) / 2
        for x in list(range(left, right, step)) + [right]:
            if any(x0 <= x <= x1 and y0 <= y <= y1 for x0, y0, x1, y1 in blocks):
                continue
            point_x, point_y = x / units, y / units
            distance, group = min((abs(point_x - cx) + abs(point_y - cy), group) for group, (cx, cy) in centres.items())
            if distance > worst[0]:
                worst = (distance, point_x, point_y, group)
    return worst


def block_areas(components, macros, units):
    areas = []
    for master, (status, x, y, orient) in components.values():
        if macros[master].kind != "BLOCK" or status == "UNPLACED":
            continue
        width, height = (round(value * units) for value in macros[master].size)
        if orient in TURNED:
            width, height = height, width
        areas.append((x, y, x + width, y + height))
    return areas


def minimum(text):
    domain, _, count = text.partition("=")
    if domain not in DOMAINS or not count.isdigit():
        raise argparse.ArgumentTypeError("'%s' is not DOMAIN=N with DOMAIN one of %s" % (text, ", ".join(DOMAINS)))
    return domain, int(count)


def taken_table(design, taken, components, units):
    rows = [["taken", "kind", "group", "placed at (um)", "cell", "net"]]
    for name, (group, kind) in sorted(taken.items(), key=lambda item: (item[1][0], item[0])):
        cell = design.cells[name]
        master, (status, x, y, orient) = components.get(name, (cell.master, ("UNPLACED", 0, 0, "N")))
        macro = design.macros[cell.master]
        pin = "D" if kind in FLOP_DOMAINS else macro.signal_pins("OUTPUT")[0]
        rows.append([name, kind, group, "%.3f %.3f" % (x / units, y / units), cell.master,
                     "%s %s" % (pin, cell.pins.get(pin) or "-")])
    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
    return ["  ".join(value.ljust(width) for value, width in zip(row, widths)).rstrip() for row in rows]


def table(spares, centres, domains):
    rows = [["group", "x (um)", "y (um)", "cells", "ties", "gates", "clk", "clk_lite", "kinds"]]
    for group in sorted({group for group, _ in spares.values()}):
        kinds = collections.Counter(kind for name, (owner, kind) in spares.items() if owner == group)
        flops = collections.Counter(domains[name] for name, (owner, kind) in spares.items()
                                    if owner == group and name in domains)
        centre = centres.get(group)
        rows.append([group, "%.2f" % centre[0] if centre else "-", "%.2f" % centre[1] if centre else "-",
                     str(sum(kinds.values())), str(sum(kinds[kind] for kind in TIES)),
                     str(sum(count for kind, count in kinds.items() if kind not in TIES and kind not in FLOP_DOMAINS)),
                     str(flops["clk"]), str(flops["clk_lite"]),
                     " ".join("%s:%d" % (kind, kinds[kind]) for kind in KINDS if kinds[kind])])
    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
    return ["  ".join(value.ljust(width) for value, width in zip(row, widths)).rstrip() for row in rows]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="layout", required=True, help="final DEF of the level")
    parser.add_argument("--netlist", required=True, help="final flat netlist of the level")
    parser.add_argument("--lef", nargs="+", required=True, help="standard-cell and macro LEF files")
    parser.add_argument("--max-distance", type=float, required=True, metavar="UM",
                        help="largest Manhattan distance from a row point to the nearest group centre")
    parser.add_argument("--min-flops", type=minimum, action="append", default=[], metavar="DOMAIN=N")
    parser.add_argument("--min-spares", type=int, required=True, metavar="N")
    parser.add_argument("--grid", type=float, default=5.0, metavar="UM", help="sample pitch along the rows")
    parser.add_argument("--clock", default="clk", help="clock port of the level")
    parser.add_argument("--taken-from", metavar="FILE",
                        help="spares that an ECO has taken, one name a line; the spread and counts are then "
                             "judged on the free spares")
    args = parser.parse_args()

    failures = []
    try:
        macros, sites = read_library(args.lef)
        level, units, rows, components = read_def(args.layout)
        unknown = sorted({master for master, _ in components.values() if master not in macros})
        if unknown:
            raise CheckError("cell %s of the DEF is in no LEF" % unknown[0])
        design = Design(args.netlist, level, macros)
        spares, unnamed = spare_cells(design.cells)
        failures += ["spares.name: %s is not spare_<group>_<kind>_<n>" % name for name in sorted(unnamed)]
        for name in sorted(set(spare_cells(components)[0]) - set(spares)):
            failures.append("spares.place: %s is in the DEF and not in the netlist" % name)
        for name, (group, kind) in sorted(spares.items()):
            master = design.cells[name].master
            if not re.fullmatch(KINDS[kind] + "_ASAP7_75t_L", master):
                failures.append("spares.name: %s is %s, not a %s cell" % (name, master, kind))
        if not spares:
            failures.append("spares.count: the netlist holds no spare cell")

        taken = {}
        if args.taken_from is not None:
            for name in read_taken(args.taken_from):
                if name in spares:
                    taken[name] = spares[name]
                else:
                    failures.append("spares.taken: %s is not a spare cell of the netlist" % name)
        free = {name: value for name, value in spares.items() if name not in taken}

        areas, centres = check_placement(spares, components, rows, macros, sites, units, failures, free)
        check_ties(design, spares, failures, free)
        check_taken(design, spares, taken, failures)
        chains, chain_of = check_scan(design, spares, failures)
        domains = check_clocks(design, spares, args.clock, failures)
    except (OSError, ValueError, IndexError, CheckError, NetlistError) as error:
        print("FAIL spares: could not run: %s" % error)
        print("SPARES FAIL %s: could not run" % args.layout)
        return 1

    if centres:
        distance, x, y, group = spread(areas, block_areas(components, macros, units), centres, units, args.grid)
        if distance < 0:
            failures.append("spares.spread: no row point outside the macros")
        elif distance > args.max_distance:
            failures.append("spares.spread: row point (%.2f %.2f) is %.2f um from the nearest group centre (%s), "
                            "over %.2f um" % (x, y, distance, group, args.max_distance))
    else:
        distance, x, y, group = -1.0, 0.0, 0.0, ""
        failures.append("spares.spread: no placed spare group")

    counts = collections.Counter(domain for name, domain in domains.items() if name in free)
    free_word = "free " if args.taken_from is not None else ""
    for domain, least in args.min_flops:
        if counts[domain] < least:
            failures.append("spares.count: %d %sspare flops clocked on %s, fewer than %d"
                            % (counts[domain], free_word, domain, least))
    if len(free) < args.min_spares:
        failures.append("spares.count: %d %sspare cells, fewer than %d" % (len(free), free_word, args.min_spares))

    lines = ["FAIL " + failure for failure in failures] + ([""] if failures else [])
    lines += table(free, centres, domains) + [""]
    if args.taken_from is not None:
        lines += taken_table(design, taken, components, units) + [""]
        lines.append("%s: %d spare cells in %d groups, %d taken by the ECO and %d free; %d chains traced, "
                     "%d spare flops on them; free flops by domain: %s"
                     % (level, len(spares), len({group for group, _ in spares.values()}), len(taken), len(free),
                        len(chains), sum(1 for name in spares if name in chain_of),
                        ", ".join("%s %d" % (domain, counts[domain]) for domain in DOMAINS)))
    else:
        lines.append("%s: %d spare cells in %d groups; %d chains traced, %d spare flops on them; flops by domain: %s"
                     % (level, len(spares), len({group for group, _ in spares.values()}), len(chains),
                        sum(1 for name in spares if name in chain_of),
                        ", ".join("%s %d" % (domain, counts[domain]) for domain in DOMAINS)))
    if distance >= 0:
        lines.append("spread%s: farthest row point (%.2f %.2f) is %.2f um from group %s, limit %.2f um, "
                     "sampled every %.1f um" % (" of the free spares" if free_word else "", x, y, distance, group,
                                                args.max_distance, args.grid))
    if failures:
        lines.append("SPARES FAIL %s: %d failure%s" % (level, len(failures), "" if len(failures) == 1 else "s"))
    elif free_word:
        lines.append("SPARES PASS %s: %d free spare cells and %d taken, %d groups, spread %.2f um" % (
            level, len(free), len(taken), len(centres), distance))
    else:
        lines.append("SPARES PASS %s: %d spare cells, %d groups, spread %.2f um" % (
            level, len(spares), len(centres), distance))
    print("\n".join(lines))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
