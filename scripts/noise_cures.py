#!/usr/bin/env python3
"""Nets that the router's noise cures buffer at the top, by class, from the pre-repair layout and two
global-routed layouts of the same clock tree, one with the cures on and one with them off."""
import argparse
import json
import sys
from collections import Counter

CLASSES = ("resets", "cluster inputs", "macro inputs", "over clusters", "others")
PLACES = ("from a cluster", "from a macro", "at a port", "over a macro", "elsewhere")
STATUSES = ("direct", "buffered", "rewired", "driver removed", "loads removed")

# figure name and the count of its values
FIGURES = {
    "risk_nets": 1,
    "sharp_edge_nets": 1,
    "repair_buffers": 1,
    "repair_buffered_nets": 1,
    "repair_resized": 1,
    "slowed_threshold_ps": 1,
    "slowed_pins": 1,
    "slowed_worst_pin": 1,
    "slowed_worst_ps": 1,
    "glitch_net": 2,
    "core_cells": 1,
    "setup_wns_slow_ps": 1,
    "setup_tns_slow_ps": 1,
    "hold_wns_fast_ps": 1,
    "hold_tns_fast_ps": 1,
    "clk_period_ps": 1,
}
REQUIRED = ("core_cells", "setup_wns_slow_ps", "setup_tns_slow_ps", "hold_wns_fast_ps", "hold_tns_fast_ps",
            "repair_buffers", "repair_resized", "clk_period_ps")
ESTIMATE = ("risk_nets", "sharp_edge_nets")
RISK = ESTIMATE + ("slowed_threshold_ps", "slowed_pins", "slowed_worst_pin", "slowed_worst_ps", "glitch_net")


class Macro:
    def __init__(self, name):
        self.name = name
        self.kind = ""
        self.width = 0.0
        self.height = 0.0
        self.pins = {}

    def signal_pins(self, direction):
        return [name for name, pin in self.pins.items()
                if pin["direction"] == direction and pin["use"] not in ("POWER", "GROUND")]

    def is_block(self):
        return self.kind.startswith("BLOCK")

    def is_stage(self):
        """A core cell of one signal input and one output: a buffer or an inverter."""
        return (self.kind.startswith("CORE") and len(self.signal_pins("INPUT")) == 1
                and len(self.signal_pins("OUTPUT")) == 1)


def read_lef(path, macros, failures):
    try:
        handle = open(path)
    except OSError as error:
        failures.append(f"{path}: cannot be read ({error.strerror})")
        return
    macro = None
    pin = None
    in_obs = False
    with handle:
        for number, line in enumerate(handle, 1):
            words = line.split("#", 1)[0].replace(";", " ; ").split()
            if not words:
                continue
            keyword = words[0]
            if macro is None:
                if keyword == "MACRO" and len(words) == 2:
                    macro = Macro(words[1])
                continue
            if in_obs:
                in_obs = words != ["END"]
                continue
            if pin is not None:
                if keyword == "DIRECTION" and len(words) >= 2:
                    pin["direction"] = words[1]
                elif keyword == "USE" and len(words) >= 2:
                    pin["use"] = words[1]
                elif keyword == "RECT" and pin["rect"] is None:
                    values = [word for word in words[1:] if word != ";"]
                    if values[:1] == ["MASK"]:
                        values = values[2:]
                    try:
                        pin["rect"] = tuple(float(value) for value in values[:4])
                    except ValueError:
                        failures.append(f"{path}:{number}: unreadable shape of pin {macro.name}/{pin['name']}")
                elif keyword == "END" and words[1:] == [pin["name"]]:
                    macro.pins[pin["name"]] = pin
                    pin = None
                continue
            if keyword == "CLASS":
                macro.kind = " ".join(word for word in words[1:] if word != ";")
            elif keyword == "SIZE":
                try:
                    macro.width, macro.height = float(words[1]), float(words[3])
                except (IndexError, ValueError):
                    failures.append(f"{path}:{number}: unreadable size of {macro.name}")
            elif keyword == "PIN" and len(words) == 2:
                pin = {"name": words[1], "direction": "", "use": "SIGNAL", "rect": None}
            elif keyword == "OBS":
                in_obs = True
            elif keyword == "END" and words[1:] == [macro.name]:
                macros[macro.name] = macro
                macro = None
    if macro is not None:
        failures.append(f"{path}: macro {macro.name} has no end")


class Layout:
    def __init__(self, path):
        self.path = path
        self.units = 1000
        self.components = {}
        self.pins = {}
        self.nets = {}
        self.net_of = {}


def def_statements(handle):
    section = None
    words = []
    for line in handle:
        parts = line.split()
        if not parts:
            continue
        if not words:
            if parts[0] == "END" and parts[1:] == [section]:
                section = None
                continue
            if section is None and parts[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
                section = parts[0]
                continue
            if section is None:
                yield None, parts
                continue
        words.extend(parts)
        if words[-1] == ";":
            yield section, words
            words = []
    if words:
        yield section, words


def location(words):
    for index, word in enumerate(words):
        if word in ("PLACED", "FIXED", "COVER") and words[index + 1:index + 2] == ["("] and index + 5 < len(words):
            return int(words[index + 2]), int(words[index + 3]), words[index + 5]
    return None


def connections_of(words):
    """The ( instance pin ) pairs of a net statement, or None where one cannot be read."""
    connections = []
    index = 2
    while index < len(words) and words[index] == "(":
        end = words.index(")", index) if ")" in words[index:] else len(words)
        inside = words[index + 1:end]
        if inside[2:] == ["+", "SYNTHESIZED"]:
            inside = inside[:2]
        if len(inside) != 2 or "(" in inside:
            return None
        connections.append(tuple(inside))
        index = end + 1
    if index >= len(words) or words[index] not in ("+", ";"):
        return None
    return connections


def read_def(path, failures):
    layout = Layout(path)
    try:
        handle = open(path)
    except OSError as error:
        failures.append(f"{path}: cannot be read ({error.strerror})")
        return None
    unreadable = []
    with handle:
        for section, words in def_statements(handle):
            if section is None:
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    layout.units = int(words[3])
                continue
            if words[0] != "-" or len(words) < 3 or words[-1] != ";":
                failures.append(f"{path}: unreadable statement in {section}: {' '.join(words[:6])}")
                continue
            name = words[1]
            if section == "COMPONENTS":
                layout.components[name] = (words[2], location(words))
            elif section == "PINS":
                direction = words[words.index("DIRECTION") + 1] if "DIRECTION" in words else ""
                layout.pins[name] = (direction, location(words))
            elif section == "NETS":
                connections = connections_of(words)
                if connections is None:
                    unreadable.append(name)
                    continue
                use = words[words.index("USE") + 1] if "USE" in words else "SIGNAL"
                if use in ("POWER", "GROUND") or any(inst == "*" for inst, _ in connections):
                    continue
                layout.nets[name] = connections
                for connection in connections:
                    layout.net_of[connection] = name
    for name in unreadable[:5]:
        failures.append(f"{path}: net {name} has an unreadable connection")
    if len(unreadable) > 5:
        failures.append(f"{path}: {len(unreadable) - 5} further nets have unreadable connections")
    return layout


def transform(orient, x, y, width, height):
    return {
        "N": (x, y), "S": (width - x, height - y), "FN": (width - x, y), "FS": (x, height - y),
        "W": (height - y, x), "E": (y, width - x), "FW": (y, x), "FE": (height - y, width - x),
    }[orient]


class Design:
    def __init__(self, layout, macros, failures):
        self.layout = layout
        self.macros = macros
        missing = sorted({master for master, _ in layout.components.values() if master not in macros})
        for master in missing[:5]:
            failures.append(f"{layout.path}: cell {master} is in no LEF given")
        if len(missing) > 5:
            failures.append(f"{layout.path}: {len(missing) - 5} further cells are in no LEF given")

    def master(self, inst):
        entry = self.layout.components.get(inst)
        return self.macros.get(entry[0]) if entry else None

    def is_stage(self, inst):
        macro = self.master(inst)
        return macro is not None and macro.is_stage()

    def direction(self, inst, pin):
        """The pin's direction as seen from the net: a top input port drives it."""
        if inst == "PIN":
            entry = self.layout.pins.get(pin)
            if entry is None:
                return None
            return {"INPUT": "OUTPUT", "OUTPUT": "INPUT"}.get(entry[0], entry[0])
        macro = self.master(inst)
        if macro is None or pin not in macro.pins:
            return None
        return macro.pins[pin]["direction"]

    def position(self, inst, pin):
        if inst == "PIN":
            entry = self.layout.pins.get(pin)
            return entry[1][:2] if entry and entry[1] else None
        master, place = self.layout.components[inst]
        macro = self.macros[master]
        if place is None:
            return None
        rect = macro.pins.get(pin, {}).get("rect")
        if rect is None or not macro.is_block():
            x, y = macro.width / 2, macro.height / 2
        else:
            x, y = (rect[0] + rect[2]) / 2, (rect[1] + rect[3]) / 2
        x, y = transform(place[2], x, y, macro.width, macro.height)
        return place[0] + round(x * self.layout.units), place[1] + round(y * self.layout.units)

    def outline(self, inst):
        master, place = self.layout.components[inst]
        macro = self.macros[master]
        width, height = round(macro.width * self.layout.units), round(macro.height * self.layout.units)
        if place[2] in ("W", "E", "FW", "FE"):
            width, height = height, width
        return place[0], place[1], place[0] + width, place[1] + height


class Net:
    def __init__(self, name, driver, loads):
        self.name = name
        self.driver = driver
        self.loads = loads
        self.kind = "others"
        self.place = ""


def pre_repair_nets(design, failures):
    nets = []
    unknown = []
    skipped = Counter()
    for name, connections in design.layout.nets.items():
        drivers, loads = [], []
        for connection in connections:
            direction = design.direction(*connection)
            if direction is None:
                unknown.append(connection)
            elif direction == "OUTPUT":
                drivers.append(connection)
            elif direction == "INPUT":
                loads.append(connection)
        if len(drivers) != 1:
            skipped["several drivers" if drivers else "no driver"] += 1
        elif not loads:
            skipped["no load"] += 1
        else:
            nets.append(Net(name, drivers[0], loads))
    for inst, pin in unknown[:5]:
        failures.append(f"{design.layout.path}: pin {inst}/{pin} is in no LEF or port list")
    if len(unknown) > 5:
        failures.append(f"{design.layout.path}: {len(unknown) - 5} further pins are in no LEF or port list")
    return nets, skipped


def reset_nets(design, nets, ports, blocks, block_reset):
    """Nets from the reset ports through buffers and inverters to the pins that they end on, and the
    nets into the blocks' own reset inputs, back through buffers and inverters to their source."""
    by_driver = {net.driver: net for net in nets}
    by_load = {load: net for net in nets for load in net.loads}
    found = set()
    ends = []
    frontier = [("PIN", port) for port in ports]
    while frontier:
        net = by_driver.get(frontier.pop())
        if net is None or net.name in found:
            continue
        found.add(net.name)
        for inst, pin in net.loads:
            if inst != "PIN" and design.is_stage(inst):
                frontier.append((inst, design.master(inst).signal_pins("OUTPUT")[0]))
            else:
                ends.append((inst, pin))
    for block in sorted(blocks):
        ends.append((block, block_reset))
        net = by_load.get((block, block_reset))
        while net is not None and net.name not in found:
            found.add(net.name)
            inst = net.driver[0]
            if inst == "PIN" or not design.is_stage(inst):
                break
            net = by_load.get((inst, design.master(inst).signal_pins("INPUT")[0]))
    return sorted(found), ends


def crosses(design, net, outlines):
    points = [design.position(*pin) for pin in [net.driver] + net.loads]
    points = [point for point in points if point is not None]
    if not points:
        return False
    left, right = min(x for x, _ in points), max(x for x, _ in points)
    bottom, top = min(y for _, y in points), max(y for _, y in points)
    return any(left < x2 and right > x1 and bottom < y2 and top > y1 for x1, y1, x2, y2 in outlines)


def classify(design, nets, args, failures):
    components = design.layout.components
    blocks = sorted(name for name, (master, _) in components.items() if master == args.block)
    memories = sorted(name for name, (master, _) in components.items() if master == args.macro)
    for cell, instances in ((args.block, blocks), (args.macro, memories)):
        if cell not in design.macros:
            failures.append(f"no LEF gives {cell}")
        elif not instances:
            failures.append(f"{design.layout.path}: no instance of {cell}")
    for port in args.reset:
        if port not in design.layout.pins:
            failures.append(f"{design.layout.path}: no port {port}")
    for block in blocks:
        if (block, args.block_reset) not in design.layout.net_of:
            failures.append(f"{design.layout.path}: no net reaches {block}/{args.block_reset}")
    if failures:
        return [], []

    resets, ends = reset_nets(design, nets, args.reset, blocks, args.block_reset)
    block_outlines = [design.outline(name) for name in blocks]
    memory_outlines = [design.outline(name) for name in memories]
    blocks, memories, reset_names = set(blocks), set(memories), set(resets)
    for net in nets:
        loads = {inst for inst, _ in net.loads}
        driver = net.driver[0]
        if net.name in reset_names:
            net.kind = "resets"
        elif loads & blocks:
            net.kind = "cluster inputs"
        elif loads & memories:
            net.kind = "macro inputs"
        elif driver not in blocks and crosses(design, net, block_outlines):
            net.kind = "over clusters"
        elif driver in blocks:
            net.place = "from a cluster"
        elif driver in memories:
            net.place = "from a macro"
        elif driver == "PIN" or "PIN" in loads:
            net.place = "at a port"
        elif crosses(design, net, memory_outlines):
            net.place = "over a macro"
        else:
            net.place = "elsewhere"
    return resets, ends


class Run:
    """What one global-routed layout did to each pre-repair net."""

    def __init__(self, label, design, before):
        self.label = label
        self.design = design
        self.before = before
        layout = design.layout
        old = before.layout.components
        self.new_cells = set(layout.components) - set(old)
        self.removed_cells = set(old) - set(layout.components)
        self.resized = {name for name, (master, _) in layout.components.items()
                        if name in old and old[name][0] != master}
        self.loads_of = {}
        self.driver_of = {}
        for name, connections in layout.nets.items():
            self.loads_of[name] = set()
            for connection in connections:
                direction = design.direction(*connection)
                if direction == "INPUT":
                    self.loads_of[name].add(connection)
                elif direction == "OUTPUT":
                    self.driver_of[name] = connection
        self.status = {}
        self.cells = Counter()
        self.unattributed = 0

    def inserted_stage(self, inst):
        return inst in self.new_cells and self.design.is_stage(inst)

    def effective_loads(self, loads):
        """The loads, with every old buffer or inverter that the run removed replaced by its loads."""
        before = self.before
        found = []
        pending = list(loads)
        seen = set()
        while pending:
            load = pending.pop()
            inst = load[0]
            if inst in self.removed_cells and inst not in seen and before.is_stage(inst):
                seen.add(inst)
                output = before.layout.net_of.get((inst, before.master(inst).signal_pins("OUTPUT")[0]))
                pending.extend(pin for pin in before.layout.nets.get(output, [])
                               if before.direction(*pin) == "INPUT")
                continue
            found.append(load)
        return found

    def follow(self, net):
        """Buffered: a load that the driver no longer reaches directly hangs on a buffer or inverter
        that the run inserted. Rewired: such a load hangs on an old cell."""
        layout = self.design.layout
        if net.driver[0] in self.removed_cells:
            return "driver removed"
        start = layout.net_of.get(net.driver)
        if start is None:
            return "rewired"
        direct = self.loads_of[start]
        direct_cells = {inst for inst, _ in direct if inst != "PIN"}
        counts = Counter()
        for load in self.effective_loads(net.loads):
            inst = load[0]
            driver = self.driver_of.get(layout.net_of.get(load))
            if inst in self.removed_cells:
                counts["removed"] += 1
            elif load in direct:
                counts["direct"] += 1
            elif driver is not None and self.inserted_stage(driver[0]):
                counts["buffered"] += 1
            elif inst in direct_cells:
                # pins swapped on the load
                counts["direct"] += 1
            else:
                counts["rewired"] += 1
        for status, count in (("buffered", "buffered"), ("rewired", "rewired"), ("loads removed", "removed")):
            if counts[count]:
                return status
        return "direct"

    def attribute(self, nets):
        """Gives every inserted buffer or inverter to the pre-repair net of the first old driver ahead of it."""
        by_driver = {net.driver: net.name for net in nets}
        layout = self.design.layout
        for inst in self.new_cells:
            owner = None
            current = inst
            for _ in range(len(self.new_cells)):
                if not self.inserted_stage(current):
                    break
                pin = (current, self.design.master(current).signal_pins("INPUT")[0])
                driver = self.driver_of.get(layout.net_of.get(pin))
                if driver is None:
                    break
                if driver[0] not in self.new_cells:
                    owner = by_driver.get(driver)
                    break
                current = driver[0]
            if owner is None:
                self.unattributed += 1
            else:
                self.cells[owner] += 1

    def analyse(self, nets):
        for net in nets:
            self.status[net.name] = self.follow(net)
        self.attribute(nets)

    def buffered(self, net):
        return self.status[net.name] == "buffered"


def read_figures(path, label, failures):
    figures = {"glitch_net": []}
    try:
        handle = open(path)
    except OSError as error:
        failures.append(f"{path}: cannot be read ({error.strerror})")
        return figures
    with handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            key = words[0]
            if key not in FIGURES or len(words) != FIGURES[key] + 1:
                failures.append(f"{path}:{number}: unparsed line: {line.strip()}")
            elif key == "glitch_net":
                figures[key].append(words[1:])
            elif key in figures:
                failures.append(f"{path}:{number}: {key} is given twice")
            else:
                figures[key] = words[1]
    for key in REQUIRED:
        if key not in figures:
            failures.append(f"{path}: no {key} for the cures-{label} run")
    if label == "on":
        for key in ESTIMATE:
            if key not in figures:
                failures.append(f"{path}: the cures-on run reports no coupling estimate ({key})")
    else:
        for key in RISK:
            if figures.get(key):
                failures.append(f"{path}: the cures-off run reports a coupling estimate ({key}), so its cures were on")
    return figures


def read_power(path, failures):
    try:
        with open(path) as handle:
            total = json.load(handle)["Total"]
        return {part: float(total[part]) for part in ("internal", "switching", "leakage", "total")}
    except OSError as error:
        failures.append(f"{path}: cannot be read ({error.strerror})")
    except (ValueError, KeyError, TypeError):
        failures.append(f"{path}: no total power in the report")
    return None


def number(value, digits=0, sign=False):
    if value is None:
        return "n/a"
    return f"{value:+,.{digits}f}" if sign else f"{value:,.{digits}f}"


def table(header, rows):
    widths = [max(len(str(row[index])) for row in [header] + rows) for index in range(len(header))]
    lines = []
    for row in [header] + rows:
        cells = [str(row[0]).ljust(widths[0])] + [str(cell).rjust(width) for cell, width in zip(row[1:], widths[1:])]
        lines.append("  ".join(cells).rstrip())
    lines.insert(1, "  ".join("-" * width for width in widths))
    return lines


def tally(members, on, off):
    counts = Counter()
    for net in members:
        counts["nets"] += 1
        counts["on"] += on.buffered(net)
        counts["off"] += off.buffered(net)
        counts["cures"] += on.buffered(net) and not off.buffered(net)
        counts["off only"] += off.buffered(net) and not on.buffered(net)
        counts["buffers on"] += on.cells[net.name]
        counts["buffers off"] += off.cells[net.name]
        counts["resized on"] += net.driver[0] in on.resized
        counts["resized off"] += net.driver[0] in off.resized
    return counts


def class_tables(nets, on, off):
    net_rows, cell_rows, place_rows = [], [], []
    for kind in CLASSES + ("total",):
        counts = tally(nets if kind == "total" else [net for net in nets if net.kind == kind], on, off)
        net_rows.append([kind] + [number(counts[key]) for key in ("nets", "on", "off", "cures", "off only")])
        added = counts["buffers on"] - counts["buffers off"]
        resized = counts["resized on"] - counts["resized off"]
        cell_rows.append([kind, number(counts["buffers on"]), number(counts["buffers off"]), number(added, sign=True),
                          number(counts["resized on"]), number(counts["resized off"]), number(resized, sign=True),
                          number(added + resized, sign=True)])
    for place in PLACES:
        counts = tally([net for net in nets if net.kind == "others" and net.place == place], on, off)
        place_rows.append([place] + [number(counts[key]) for key in ("nets", "on", "off", "cures")]
                          + [number(counts["buffers on"] - counts["buffers off"], sign=True)])
    lines = ["Nets by class", ""]
    lines += table(["Class", "Nets", "Buffered, cures on", "Buffered, cures off", "By the cures only",
                    "Only with cures off"], net_rows)
    lines += ["", "Cells on those nets by class", ""]
    lines += table(["Class", "Buffers, on", "Buffers, off", "Added", "Drivers resized, on", "Resized, off",
                    "Added", "Cells that differ"], cell_rows)
    lines += ["", "Others by where they run", ""]
    lines += table(["Where", "Nets", "Buffered, cures on", "Buffered, cures off", "By the cures only",
                    "Buffers added"], place_rows)
    return lines


def reset_table(resets, ends, on, off, before):
    rows = [[name, on.status[name], off.status[name], number(on.cells[name]), number(off.cells[name])]
            for name in resets]
    pins = Counter(f"port {pin}" if inst == "PIN" else f"{before.master(inst).name}/{pin}" for inst, pin in ends)
    lines = ["Reset nets", ""]
    lines += table(["Net", "Cures on", "Cures off", "Buffers, on", "Buffers, off"], rows)
    lines += ["", "The reset nets end on " + ", ".join(f"{count} x {pin}" for pin, count in sorted(pins.items()))]
    return lines


def run_table(nets, runs, skipped):
    rows = [[status] + [number(sum(run.status[net.name] == status for net in nets)) for run in runs]
            for status in STATUSES]
    rows.append(["cells inserted"] + [number(len(run.new_cells)) for run in runs])
    rows.append(["  buffers given to a net"] + [number(sum(run.cells.values())) for run in runs])
    rows.append(["  other cells"] + [number(run.unattributed) for run in runs])
    rows.append(["cells removed"] + [number(len(run.removed_cells)) for run in runs])
    rows.append(["cells resized"] + [number(len(run.resized)) for run in runs])
    lines = ["Pre-repair nets and cells in each run", ""]
    lines += table(["Nets and cells"] + [f"Cures {run.label}" for run in runs], rows)
    left_out = ", ".join(f"{count} with {why}" for why, count in sorted(skipped.items())) or "none"
    lines += ["", f"Pre-repair nets left out: {left_out}"]
    return lines


def cost_table(figures, power):
    def row(label, on, off, digits):
        difference = on - off if on is not None and off is not None else None
        return [label, number(on, digits), number(off, digits), number(difference, digits, sign=True)]

    def figure(label, key, digits=1):
        return row(label, float(figures["on"][key]), float(figures["off"][key]), digits)

    rows = [
        figure("Standard cells", "core_cells", 0),
        figure("Buffers inserted by the repair after global route", "repair_buffers", 0),
        figure("Instances resized by that repair", "repair_resized", 0),
        figure("Setup WNS at the slow corner (ps)", "setup_wns_slow_ps"),
        figure("Setup TNS at the slow corner (ps)", "setup_tns_slow_ps"),
        figure("Hold WNS at the fast corner (ps)", "hold_wns_fast_ps"),
        figure("Hold TNS at the fast corner (ps)", "hold_tns_fast_ps"),
    ]
    for part in ("total", "internal", "switching", "leakage"):
        label = "Power at the typical corner, func mode (mW)" if part == "total" else f"  {part}"
        rows.append(row(label, power["on"][part] * 1e3, power["off"][part] * 1e3, 2))
    periods = " and ".join(sorted({f"{float(figures[label]['clk_period_ps']):g}" for label in ("on", "off")}))
    lines = ["Cost", ""] + table(["Figure", "Cures on", "Cures off", "Difference"], rows)
    lines += ["", "Cells and slack are those of each run's own report at the end of global route. Power is the",
              f"timer's, with its default activity and clk at {periods} ps, on global-route parasitics."]
    return lines


def risk_lines(figures):
    on = figures["on"]
    lines = ["Remaining risk by the router's estimate, cures on", ""]
    lines.append(f"Nets ahead of set or reset pins or into blocks found at risk: {number(int(on['risk_nets']))}")
    lines.append(f"Nets into or over blocks that need sharper edges: {number(int(on['sharp_edge_nets']))}")
    named = ", ".join(f"{name} ({fraction} of the supply)" for name, fraction in on["glitch_net"])
    lines.append(f"Nets named at risk of a glitch: {named or 'none'}")
    if "slowed_pins" in on:
        lines.append(f"Pins among the blocks whose edges stay slowed past {on.get('slowed_threshold_ps', 'n/a')} ps: "
                     f"{number(int(on['slowed_pins']))}, the worst {on.get('slowed_worst_pin', 'n/a')} "
                     f"at {on.get('slowed_worst_ps', 'n/a')} ps")
    else:
        lines.append("Pins among the blocks whose edges stay slowed: none named")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__.split(",")[0])
    parser.add_argument("--before", required=True, help="DEF of the clock tree, before the repair")
    parser.add_argument("--on", required=True, help="DEF after global route with the cures on")
    parser.add_argument("--off", required=True, help="DEF after global route with the cures off")
    parser.add_argument("--lef", action="append", default=[], help="LEF of cells, macros or blocks")
    parser.add_argument("--block", default="kvpu_cluster", help="cell of the hardened blocks")
    parser.add_argument("--block-reset", default="rst_n", help="reset input of the hardened blocks")
    parser.add_argument("--macro", default="fakeram_256x128", help="cell of the SRAM macros")
    parser.add_argument("--reset", action="append", help="reset port (default rst_n and rst_lite_n)")
    parser.add_argument("--figures-on", help="figures of the cures-on run, a name and its values a line")
    parser.add_argument("--figures-off", help="figures of the cures-off run")
    parser.add_argument("--power-on", help="power report of the cures-on run, in JSON")
    parser.add_argument("--power-off", help="power report of the cures-off run, in JSON")
    parser.add_argument("--nets", help="file listing every net that one run buffered and the other did not")
    args = parser.parse_args()
    args.reset = args.reset or ["rst_n", "rst_lite_n"]

    failures = []
    macros = {}
    if not args.lef:
        failures.append("no LEF given")
    for path in args.lef:
        read_lef(path, macros, failures)
    layouts = {label: read_def(path, failures) for label, path in
               (("before", args.before), ("on", args.on), ("off", args.off))}
    costs = any((args.figures_on, args.figures_off, args.power_on, args.power_off))
    figures, power = {}, {}
    for label in ("on", "off") if costs else ():
        figure_path, power_path = getattr(args, f"figures_{label}"), getattr(args, f"power_{label}")
        if not figure_path or not power_path:
            failures.append(f"the cures-{label} run needs both its figures and its power report")
            continue
        figures[label] = read_figures(figure_path, label, failures)
        power[label] = read_power(power_path, failures)

    if all(layouts.values()):
        designs = {label: Design(layout, macros, failures) for label, layout in layouts.items()}
        before = designs["before"]
        nets, skipped = pre_repair_nets(before, failures)
        old = set(layouts["before"].components)
        for label in ("on", "off"):
            kept = len(old & set(layouts[label].components))
            if kept < 0.9 * len(old):
                failures.append(f"{layouts[label].path}: holds only {kept} of the {len(old)} pre-repair cells, "
                                "so it is not of the same tree")
        if not nets and not failures:
            failures.append(f"{args.before}: no net with a driver and a load")
        if not failures:
            resets, ends = classify(before, nets, args, failures)
    if failures:
        for line in failures:
            print(f"FAIL {line}")
        return 1

    on, off = Run("on", designs["on"], before), Run("off", designs["off"], before)
    for run in (on, off):
        run.analyse(nets)
    needed = ", ".join(f"{kind} {number(sum(on.buffered(net) and not off.buffered(net) for net in nets if net.kind == kind))}"
                       for kind in ("resets", "cluster inputs", "macro inputs"))
    lines = [f"Pre-repair layout: {args.before}", f"Cures on: {args.on}", f"Cures off: {args.off}", ""]
    lines += class_tables(nets, on, off)
    lines += ["", f"Nets that only the cures buffer among resets, cluster inputs and macro inputs: {needed}", ""]
    lines += reset_table(resets, ends, on, off, before)
    lines += [""] + run_table(nets, (on, off), skipped)
    if costs:
        lines += [""] + cost_table(figures, power)
        lines += [""] + risk_lines(figures)
    print("\n".join(lines))

    if args.nets:
        with open(args.nets, "w") as handle:
            handle.write("net\tclass\twhere\tcures on\tcures off\tbuffers on\tbuffers off\n")
            for net in nets:
                if on.buffered(net) != off.buffered(net):
                    handle.write(f"{net.name}\t{net.kind}\t{net.place}\t{on.status[net.name]}\t"
                                 f"{off.status[net.name]}\t{on.cells[net.name]}\t{off.cells[net.name]}\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
