#!/usr/bin/env python3
"""Hold a placed layout (DEF) and the flow's settings to a level's floorplan and scan targets."""

import argparse
import fnmatch
import json
import os
import re
import sys
from collections import defaultdict

DEF_ORIENTATIONS = {"N": "R0", "S": "R180", "W": "R90", "E": "R270",
                    "FN": "MY", "FS": "MX", "FW": "MXR90", "FE": "MYR90"}


class CheckError(Exception):
    pass


def read_lef(paths):
    macros = {}
    sites = {}
    for path in paths:
        with open(path) as handle:
            name = None
            pin = None
            site = None
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "SITE" and name is None and len(words) == 2:
                    site = words[1]
                elif site is not None and words[0] == "SIZE":
                    sites[site] = (float(words[1]), float(words[3]))
                elif site is not None and words[:2] == ["END", site]:
                    site = None
                elif words[0] == "MACRO":
                    name = words[1]
                    macros[name] = {"size": None, "class": "", "pins": {}}
                elif name is None:
                    continue
                elif words[0] == "SIZE" and pin is None:
                    macros[name]["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "CLASS" and pin is None:
                    macros[name]["class"] = words[1]
                elif words[0] == "PIN":
                    pin = words[1]
                    macros[name]["pins"][pin] = "INPUT"
                elif words[0] == "DIRECTION" and pin is not None:
                    macros[name]["pins"][pin] = words[1]
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == name:
                        name = None
    return macros, sites


def unescape(name):
    return name.replace("\\", "")


def def_statements(text, section):
    match = re.search(r"^%s\s+\d+\s*;(.*?)^END %s" % (section, section), text, re.S | re.M)
    if not match:
        return []
    return [s.strip() for s in match.group(1).split(";") if s.strip().startswith("-")]


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if not units or not die:
        raise CheckError("%s has no UNITS or DIEAREA" % path)
    scale = float(units.group(1))
    design = {"die": tuple(int(v) / scale for v in die.groups())}

    rows = []
    for match in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        site = match.group(1)
        x, y, count_x, count_y, step_x, step_y = (int(v) for v in match.groups()[1:])
        rows.append((site, x / scale, y / scale, (x + count_x * step_x) / scale, (y + (count_y - 1) * step_y) / scale))
    design["rows"] = rows

    components = {}
    for statement in def_statements(text, "COMPONENTS"):
        words = statement.split()
        placed = re.search(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", statement)
        if not placed:
            raise CheckError("component %s is not placed" % words[1])
        components[unescape(words[1])] = {
            "master": words[2],
            "status": placed.group(1),
            "x": int(placed.group(2)) / scale,
            "y": int(placed.group(3)) / scale,
            "orient": DEF_ORIENTATIONS.get(placed.group(4), placed.group(4)),
        }
    design["components"] = components

    pins = {}
    for statement in def_statements(text, "PINS"):
        words = statement.split()
        name = unescape(words[1])
        use = re.search(r"\+\s*USE\s+(\S+)", statement)
        layers = re.findall(r"\+\s*LAYER\s+(\S+)", statement)
        placed = re.search(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        pins[name] = {
            "use": use.group(1) if use else "SIGNAL",
            "layers": sorted(set(layers)),
            "x": int(placed.group(2)) / scale if placed else None,
            "y": int(placed.group(3)) / scale if placed else None,
        }
    design["pins"] = pins

    nets = {}
    for statement in def_statements(text, "NETS"):
        name = unescape(statement.split()[1])
        # the connections come before the first option, ahead of any routed points
        connections = re.split(r"\s\+\s", statement, maxsplit=1)[0]
        nets[name] = [(unescape(a), b) for a, b in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", connections)]
    design["nets"] = nets
    return design


def read_settings(path, settings=None):
    settings = {} if settings is None else settings
    with open(path) as handle:
        for line in handle:
            # a level that takes in another's settings names that file beside its own
            # (a make expression for that file's folder, then a relative path)
            included = re.match(r"\s*include\s+\$\(.*\)([^)\s]+)\s*$", line)
            if included:
                read_settings(os.path.join(os.path.dirname(path), included.group(1)), settings)
                continue
            match = re.match(r"\s*(?:export\s+)?([A-Z0-9_]+)\s*([?:+]?)=\s*(.*?)\s*$", line)
            if not match:
                continue
            name, kind, value = match.groups()
            if kind == "+" and name in settings:
                settings[name] += " " + value
            elif kind != "?" or name not in settings:
                settings[name] = value
    return settings


def layer_number(name):
    match = re.match(r"M(\d+)$", name)
    return int(match.group(1)) if match else None


class Checker:
    def __init__(self, design, library, settings, targets):
        self.design = design
        self.macros, self.sites = library
        self.settings = settings
        self.targets = targets
        self.lines = []
        self.failed = False

    def result(self, ok, name, detail):
        self.lines.append("%s %s: %s" % ("PASS" if ok else "FAIL", name, detail))
        self.failed |= not ok

    def size(self, master):
        if master not in self.macros or self.macros[master]["size"] is None:
            raise CheckError("no LEF size for %s" % master)
        return self.macros[master]["size"]

    def box(self, component):
        width, height = self.size(component["master"])
        if component["orient"] in ("R90", "R270", "MXR90", "MYR90"):
            width, height = height, width
        return (component["x"], component["y"], component["x"] + width, component["y"] + height)

    def core(self):
        rows = self.design["rows"]
        if not rows:
            raise CheckError("the layout has no rows")
        missing = {r[0] for r in rows} - set(self.sites)
        if missing:
            raise CheckError("no LEF site %s" % ", ".join(sorted(missing)))
        return (min(r[1] for r in rows), min(r[2] for r in rows), max(r[3] for r in rows),
                max(r[4] + self.sites[r[0]][1] for r in rows))

    def check_outline(self):
        target = self.targets["outline"]
        # the outline is the die, which is what the next level sees
        die_lx, die_ly, die_ux, die_uy = self.design["die"]
        die_width = die_ux - die_lx
        die_height = die_uy - die_ly
        if target.get("aspect") is None:
            self.lines.append("SKIP outline.aspect: no aspect is set for this level (die %.2f x %.2f um)"
                              % (die_width, die_height))
        else:
            aspect = die_width / die_height
            self.result(abs(aspect - target["aspect"]) <= target["tolerance"], "outline.aspect",
                        "die %.2f x %.2f um, width over height %.3f, target %.3f"
                        % (die_width, die_height, aspect, target["aspect"]))
        lx, ly, ux, uy = self.core()
        if target["start_utilization_pct"] == 0 and self.settings.get("DIE_AREA"):
            # an outline given as DIE_AREA has no utilization or aspect setting to hold
            self.lines.append("SKIP settings.aspect: the outline is set by DIE_AREA")
            self.lines.append("SKIP settings.utilization: the outline is set by DIE_AREA")
        else:
            setting = self.settings.get("CORE_ASPECT_RATIO")
            ok = setting is not None and abs(1 / float(setting) - target["aspect"]) <= target.get("setting_tolerance", target["tolerance"])
            self.result(ok, "settings.aspect", "CORE_ASPECT_RATIO %s (height over width)" % setting)
            setting = self.settings.get("CORE_UTILIZATION")
            ok = setting is not None and abs(float(setting) - target["start_utilization_pct"]) < 0.5
            self.result(ok, "settings.utilization",
                        "CORE_UTILIZATION %s, target %s" % (setting, target["start_utilization_pct"]))

        # area inside the rows' outline only, as a top's blocks may stand outside it
        # filler and decap cells of a routed layout are no part of the logic
        area = 0.0
        for component in self.design["components"].values():
            if component["master"].startswith(("FILLER", "DECAP")):
                continue
            bx0, by0, bx1, by1 = self.box(component)
            area += max(0.0, min(bx1, ux) - max(bx0, lx)) * max(0.0, min(by1, uy) - max(by0, ly))
        utilization = area / ((ux - lx) * (uy - ly))
        low, high = self.targets["utilization"]
        self.result(low <= utilization <= high, "utilization",
                    "%.1f%% of the core (cells and macros), allowed %.0f%% to %.0f%%" % (100 * utilization, 100 * low, 100 * high))

    def check_pins(self):
        target = self.targets["pins"]
        lx, ly, ux, uy = self.design["die"]
        tolerance = target.get("edge_tolerance_um", 0.5)
        misplaced = []
        count = 0
        for name, pin in sorted(self.design["pins"].items()):
            if pin["use"] in ("POWER", "GROUND"):
                continue
            count += 1
            if pin["x"] is None:
                misplaced.append("%s unplaced" % name)
                continue
            sides = {"north": abs(pin["y"] - uy) <= tolerance, "south": abs(pin["y"] - ly) <= tolerance,
                     "west": abs(pin["x"] - lx) <= tolerance, "east": abs(pin["x"] - ux) <= tolerance}
            wanted = [side for side, patterns in target["sides"].items()
                      if any(fnmatch.fnmatchcase(name, p) for p in patterns)]
            if not wanted or not any(sides[side] for side in wanted[:1]):
                misplaced.append(name)
        self.result(not misplaced and count > 0, "pins.sides",
                    "%d signal pins, %d off their edge%s" % (count, len(misplaced),
                                                             " (%s)" % ", ".join(misplaced[:5]) if misplaced else ""))

    def check_macros(self):
        target = self.targets["macros"]
        macros = {n: c for n, c in self.design["components"].items()
                  if fnmatch.fnmatchcase(c["master"], target["master"])}
        self.result(len(macros) == target["count"], "macros.count",
                    "%d %s, target %d" % (len(macros), target["master"], target["count"]))
        bad = ["%s %s" % (n, c["orient"]) for n, c in sorted(macros.items()) if c["orient"] not in target["orientations"]]
        self.result(not bad, "macros.orientation",
                    "allowed %s%s" % ("/".join(target["orientations"]), "; not so: " + ", ".join(bad[:4]) if bad else ""))

        halo_x, halo_y = target["halo_um"]
        boxes = {n: self.box(c) for n, c in macros.items()}
        intruders = []
        for name, component in self.design["components"].items():
            if name in macros or self.macros.get(component["master"], {}).get("class") == "BLOCK":
                continue
            cx0, cy0, cx1, cy1 = self.box(component)
            for macro, (mx0, my0, mx1, my1) in boxes.items():
                if cx0 < mx1 + halo_x - 1e-6 and cx1 > mx0 - halo_x + 1e-6 and \
                        cy0 < my1 + halo_y - 1e-6 and cy1 > my0 - halo_y + 1e-6:
                    intruders.append("%s in the halo of %s" % (name, macro))
        self.result(not intruders, "macros.halo",
                    "keep-out %.2f um in x and %.2f um in y, %d cells inside%s" %
                    (halo_x, halo_y, len(intruders), " (%s)" % "; ".join(intruders[:3]) if intruders else ""))

        # the pin edge is the west edge in R0 and MX, the east edge when mirrored in y
        lx, ly, ux, uy = self.core()
        narrow = []
        for name, (mx0, my0, mx1, my1) in sorted(boxes.items()):
            east = macros[name]["orient"] in ("MY", "R180")
            edge = mx1 if east else mx0
            room = (ux - edge) if east else (edge - lx)
            for other, (ox0, oy0, ox1, oy1) in boxes.items():
                if other == name or oy0 >= my1 or oy1 <= my0:
                    continue
                if east and ox0 >= edge:
                    room = min(room, ox0 - edge)
                elif not east and ox1 <= edge:
                    room = min(room, edge - ox1)
            if room < target["pin_channel_um"]:
                narrow.append("%s %.2f um" % (name, room))
        self.result(not narrow, "macros.pin_channel",
                    "pin edges need %.2f um clear%s" % (target["pin_channel_um"], "; " + ", ".join(narrow[:4]) if narrow else ""))

    def check_channels(self):
        target = self.targets.get("channels")
        if target is None:
            self.lines.append("SKIP channels: the level has no blocks side by side")
            return
        blocks = {n: self.box(c) for n, c in self.design["components"].items()
                  if fnmatch.fnmatchcase(c["master"], target["master"])}
        self.result(len(blocks) >= 2, "channels.blocks", "%d %s" % (len(blocks), target["master"]))
        # a gap that holds another macro (the top's spine with its banks) is
        # no plain channel
        others = [self.box(c) for n, c in self.design["components"].items()
                  if n not in blocks and self.macros.get(c["master"], {}).get("class") == "BLOCK"]

        def plain(gx0, gy0, gx1, gy1):
            return not any(ox0 < gx1 and ox1 > gx0 and oy0 < gy1 and oy1 > gy0 for ox0, oy0, ox1, oy1 in others)

        widths = []
        for name, (x0, y0, x1, y1) in sorted(blocks.items()):
            east = [(ox0 - x1, (x1, max(y0, oy0), ox0, min(y1, oy1))) for other, (ox0, oy0, ox1, oy1) in blocks.items()
                    if other != name and ox0 >= x1 and oy0 < y1 and oy1 > y0]
            north = [(oy0 - y1, (max(x0, ox0), y1, min(x1, ox1), oy0)) for other, (ox0, oy0, ox1, oy1) in blocks.items()
                     if other != name and oy0 >= y1 and ox0 < x1 and ox1 > x0]
            for gaps in (east, north):
                if gaps:
                    width, gap = min(gaps)
                    if plain(*gap):
                        widths.append((width, name))
        wide = ["%s %.2f um" % (name, width) for width, name in sorted(widths, reverse=True)
                if width > target["max_um"] + 1e-6]
        self.result(bool(widths) and not wide, "channels.width",
                    "%d channels, widest %.2f um, allowed %.2f um%s" %
                    (len(widths), max(w for w, _ in widths) if widths else 0.0, target["max_um"],
                     "; too wide beside " + ", ".join(wide[:4]) if wide else ""))

    def check_routing(self):
        target = self.targets["routing"]
        setting = self.settings.get("MAX_ROUTING_LAYER")
        self.result(setting == target["max_layer"], "routing.max_layer",
                    "MAX_ROUTING_LAYER %s, target %s" % (setting, target["max_layer"]))
        top = layer_number(target["max_layer"])
        high = [n for n, p in self.design["pins"].items()
                if p["use"] not in ("POWER", "GROUND") and any((layer_number(l) or 99) > top for l in p["layers"])]
        self.result(not high, "routing.pin_layers",
                    "signal pins at or below %s%s" % (target["max_layer"], "; above: " + ", ".join(sorted(high)[:4]) if high else ""))
        supplies = {n: p["layers"] for n, p in self.design["pins"].items() if p["use"] in ("POWER", "GROUND")}
        ok = bool(supplies) and all(layers == [target["supply_pin_layer"]] for layers in supplies.values())
        self.result(ok, "routing.supply_pins", "supply pins %s, target %s" %
                    (", ".join("%s on %s" % (n, "/".join(l) or "none") for n, l in sorted(supplies.items())) or "none",
                     target["supply_pin_layer"]))

    def check_scan(self):
        target = self.targets["scan"]
        components = self.design["components"]
        pins_of = defaultdict(dict)
        for net, terms in self.design["nets"].items():
            for inst, pin in terms:
                pins_of[inst][pin] = net

        def is_scan(inst):
            return inst in components and fnmatch.fnmatchcase(components[inst]["master"], target["scan_cells"])

        def is_buffer(inst):
            # buffers and inverters of any name: one signal input and one output
            if inst not in components:
                return False
            pins = self.macros[components[inst]["master"]]["pins"]
            inputs = [p for p, d in pins.items() if d == "INPUT" and p not in ("VDD", "VSS")]
            outputs = [p for p, d in pins.items() if d == "OUTPUT"]
            return len(inputs) == 1 and len(outputs) == 1

        def next_stage(net, port):
            # the next scan input or the chain's end behind this net, through
            # buffers; the end is a port or, written INSTANCE/PIN, a block's pin
            frontier, seen = [net], set()
            while frontier:
                current = frontier.pop()
                if current in seen:
                    continue
                seen.add(current)
                terms = self.design["nets"].get(current, [])
                flops = [inst for inst, pin in terms if pin == "SI" and is_scan(inst)]
                if flops:
                    return "flop", flops
                if ("PIN", port) in terms or tuple(port.rsplit("/", 1)) in terms:
                    return "port", []
                for inst, pin in terms:
                    if is_buffer(inst) and self.macros[components[inst]["master"]]["pins"].get(pin) == "INPUT":
                        for out_pin, out_net in pins_of[inst].items():
                            if self.macros[components[inst]["master"]]["pins"].get(out_pin) == "OUTPUT":
                                frontier.append(out_net)
            return "open", []

        chains = target["chains"]
        lengths = []
        chained = set()
        problems = []
        for k in range(chains):
            source, sink = target["input"].format(k=k), target["output"].format(k=k)
            start = [net for net, terms in self.design["nets"].items() if ("PIN", source) in terms]
            if not start:
                problems.append("%s drives nothing" % source)
                lengths.append(0)
                continue
            net, length, last = start[0], 0, None
            while True:
                kind, flops = next_stage(net, sink)
                if kind == "port":
                    break
                if kind == "open" or len(flops) != 1:
                    problems.append("chain %d %s after %d flops" % (k, "breaks" if kind == "open" else "forks", length))
                    break
                last = flops[0]
                if last in chained:
                    problems.append("chain %d loops at %s" % (k, last))
                    break
                chained.add(last)
                length += 1
                net = pins_of[last].get("QN") or pins_of[last].get("Q")
                if net is None:
                    problems.append("chain %d stops at %s, whose output is open" % (k, last))
                    break
            lengths.append(length)
            if last is not None and fnmatch.fnmatchcase(last, target["sync_first_stage"]):
                problems.append("chain %d ends on synchronizer stage %s" % (k, last))
        self.result(not problems and all(lengths), "scan.chains",
                    "%d chains from %s to %s, lengths %s%s" % (chains, target["input"], target["output"],
                                                                " ".join(map(str, lengths)),
                                                                "; " + "; ".join(problems[:4]) if problems else ""))
        self.result(lengths and max(lengths) - min(lengths) <= target["max_imbalance"], "scan.balance",
                    "longest %d, shortest %d, allowed difference %d" %
                    (max(lengths or [0]), min(lengths or [0]), target["max_imbalance"]))

        # the enable reaches every scan flop through a tree of buffers
        enable = [net for net, terms in self.design["nets"].items() if ("PIN", target["enable"]) in terms]
        reached, widest, depth = set(), 0, 0
        level = enable[:1]
        while level:
            depth += 1
            following = []
            for net in level:
                # the driver of the net is no load
                loads = [(i, p) for i, p in self.design["nets"][net] if i != "PIN"
                         and self.macros[components[i]["master"]]["pins"].get(p) != "OUTPUT"]
                widest = max(widest, len(loads))
                for inst, pin in loads:
                    if is_scan(inst) and pin == "SE":
                        reached.add(inst)
                    elif is_buffer(inst):
                        following += [n for q, n in pins_of[inst].items() if n != net
                                      and self.macros[components[inst]["master"]]["pins"].get(q) == "OUTPUT"]
            level = following
        scan_count = sum(1 for n in components if is_scan(n))
        ok = bool(enable) and len(reached) == scan_count and widest <= target["enable_fanout"]
        self.result(ok, "scan.enable_tree", "%s reaches %d of %d scan enables in %d levels, widest fanout %d, allowed %d" %
                    (target["enable"], len(reached), scan_count, depth - 1 if depth else 0, widest, target["enable_fanout"]))

        scan_cells = {n for n in components if is_scan(n)}
        outside = sorted(scan_cells - chained)
        self.result(not outside, "scan.coverage", "%d scan flops, %d outside every chain%s" %
                    (len(scan_cells), len(outside), " (%s)" % ", ".join(outside[:3]) if outside else ""))
        plain = sorted(n for n, c in components.items()
                       if any(fnmatch.fnmatchcase(c["master"], p) for p in target["plain_flops"])
                       and not fnmatch.fnmatchcase(n, target["non_scan_allowed"]))
        self.result(not plain, "scan.non_scan_flops", "%d flops without scan outside %s%s" %
                    (len(plain), target["non_scan_allowed"], " (%s)" % ", ".join(plain[:3]) if plain else ""))

    def run(self):
        for step in (self.check_outline, self.check_pins, self.check_macros, self.check_channels,
                     self.check_routing, self.check_scan):
            step()
        return self.lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--targets", required=True)
    parser.add_argument("--report")
    args = parser.parse_args()

    try:
        with open(args.targets) as handle:
            targets = json.load(handle)
        lines = Checker(read_def(args.layout), read_lef(args.lef), read_settings(args.config), targets).run()
    except (OSError, ValueError, KeyError, CheckError) as error:
        print("FAIL check_floorplan: could not run: %s" % error)
        return 2
    failed = any(line.startswith("FAIL") for line in lines)
    lines.append("%s %s" % ("FAILED" if failed else "PASSED", args.layout))
    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if args.report and args.report != "/dev/stdout":
        with open(args.report, "w") as handle:
            handle.write(text)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
