#!/usr/bin/env python3
"""Trace the scan chains of a netlist, check them against the chain reports and give their lengths to the testbench."""
import argparse
import re
import sys
from dataclasses import dataclass, field

TOKEN = re.compile(
    r"\\\S+"
    r"|[A-Za-z_][A-Za-z0-9_$]*"
    r"|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+"
    r"|\d+"
    r"|\(\*.*?\*\)"
    r"|[()\[\]{},;.:=#]"
    r"|\S",
    re.S,
)
COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/|^[ \t]*`[^\n]*", re.S | re.M)
DIRECTIONS = ("input", "output", "inout")
NET_TYPES = ("wire", "tri", "supply0", "supply1", "logic", "reg", "wand", "wor")

BUFFER = re.compile(r"^(BUF|HB)[A-Za-z0-9]*_ASAP7_75t_(R|L|SL)$")
INVERTER = re.compile(r"^INV[A-Za-z0-9]*_ASAP7_75t_(R|L|SL)$")
SCAN_FLOP = re.compile(r"^SDFH[A-Za-z0-9]*_ASAP7_75t_(R|L|SL)$")
FALLING_SCAN_FLOP = re.compile(r"^SDFL[A-Za-z0-9]*_ASAP7_75t_(R|L|SL)$")
PLAIN_STORAGE = re.compile(r"^(DFF|DHL|DLL)[A-Za-z0-9]*_ASAP7_75t_(R|L|SL)$")
REPORT_LINE = re.compile(r"^chain (\d+) length (\d+) first (\S+) last (\S+)$")


class NetlistError(Exception):
    pass


@dataclass
class Port:
    direction: str
    bits: list


@dataclass
class Instance:
    cell: str
    name: str
    pins: dict


@dataclass
class Module:
    name: str
    ports: dict = field(default_factory=dict)
    ranges: dict = field(default_factory=dict)
    instances: list = field(default_factory=list)
    assigns: list = field(default_factory=list)


def bit_names(name, bounds):
    if bounds is None:
        return [name]
    msb, lsb = bounds
    step = -1 if msb >= lsb else 1
    return ["%s[%d]" % (name, index) for index in range(msb, lsb + step, step)]


def constant_bits(token):
    size, _, rest = token.partition("'")
    base = rest.lstrip("sS")[0].lower()
    digits = rest.lstrip("sS")[1:].replace("_", "").lower()
    if base == "b":
        bits = list(digits)
    elif base == "h":
        bits = []
        for digit in digits:
            bits += list(digit * 4) if digit in "xz?" else list(format(int(digit, 16), "04b"))
    elif base == "o":
        bits = []
        for digit in digits:
            bits += list(digit * 3) if digit in "xz?" else list(format(int(digit, 8), "03b"))
    else:
        bits = list(format(int(digits), "b"))
    width = int(size) if size else len(bits)
    bits = (["0"] * width + bits)[-width:]
    return ["'" + bit for bit in bits]


class Parser:
    def __init__(self, text, path):
        self.tokens = TOKEN.findall(COMMENT.sub(" ", text))
        self.tokens = [token for token in self.tokens if not token.startswith("(*")]
        self.position = 0
        self.path = path

    def peek(self, offset=0):
        index = self.position + offset
        return self.tokens[index] if index < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None:
            raise NetlistError("%s: text ends early" % self.path)
        if expected is not None and token != expected:
            raise NetlistError("%s: '%s' where '%s' was expected, near token %d"
                               % (self.path, token, expected, self.position))
        self.position += 1
        return token

    def modules(self):
        found = []
        while self.peek() is not None:
            token = self.take()
            if token == "module":
                found.append(self.module())
            else:
                raise NetlistError("%s: '%s' outside a module" % (self.path, token))
        return found

    def number(self):
        token = self.take()
        if not token.isdigit():
            raise NetlistError("%s: '%s' where a number was expected" % (self.path, token))
        return int(token)

    def bounds(self):
        if self.peek() != "[":
            return None
        self.take("[")
        msb = self.number()
        self.take(":")
        lsb = self.number()
        self.take("]")
        return msb, lsb

    def module(self):
        module = Module(self.take())
        if self.peek() == "#":
            raise NetlistError("%s: parameters of module %s are not read" % (self.path, module.name))
        if self.peek() == "(":
            self.take("(")
            while self.peek() != ")":
                token = self.take()
                if token in DIRECTIONS:
                    self.declaration(module, token, header=True)
            self.take(")")
        self.take(";")
        while True:
            token = self.take()
            if token == "endmodule":
                return module
            if token in DIRECTIONS:
                self.declaration(module, token)
            elif token in NET_TYPES:
                self.declaration(module, None)
            elif token == "assign":
                self.assignment(module)
            else:
                self.instance(module, token)

    def declaration(self, module, direction, header=False):
        while self.peek() in NET_TYPES or self.peek() == "signed":
            self.take()
        bounds = self.bounds()
        while True:
            name = self.take()
            module.ranges[name] = bounds
            if direction is not None:
                module.ports[name] = Port(direction, bit_names(name, bounds))
            following = self.peek()
            if following == "," and self.peek(1) not in DIRECTIONS and (not header or self.peek(1) != ")"):
                self.take(",")
                continue
            if not header:
                self.take(";")
            elif following == ",":
                self.take(",")
            return

    def expression(self, module):
        token = self.take()
        if token == "{":
            bits = []
            while True:
                bits += self.expression(module)
                if self.take() == "}":
                    return bits
        if "'" in token:
            return constant_bits(token)
        if token[0].isdigit():
            return constant_bits("'d" + token)
        if self.peek() == "[":
            self.take("[")
            msb = self.number()
            if self.peek() == ":":
                self.take(":")
                lsb = self.number()
                self.take("]")
                return bit_names(token, (msb, lsb))
            self.take("]")
            return ["%s[%d]" % (token, msb)]
        return bit_names(token, module.ranges.get(token))

    def assignment(self, module):
        while True:
            target = self.expression(module)
            self.take("=")
            source = self.expression(module)
            if len(target) != len(source):
                raise NetlistError("%s: assign of %d bits from %d in %s"
                                   % (self.path, len(target), len(source), module.name))
            module.assigns += list(zip(target, source))
            if self.take() == ";":
                return

    def instance(self, module, cell):
        if self.peek() == "#":
            raise NetlistError("%s: parameters of instance of %s in %s are not read"
                               % (self.path, cell, module.name))
        name = self.take()
        self.take("(")
        pins = {}
        while self.peek() != ")":
            self.take(".")
            pin = self.take()
            self.take("(")
            pins[pin] = [] if self.peek() == ")" else self.expression(module)
            self.take(")")
            if self.peek() == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        module.instances.append(Instance(cell, name, pins))


def read_cells(paths):
    """Output pins and pin widths of every cell model, from the model sources."""
    outputs = {}
    widths = {}
    clause = re.compile(r"\b(input|output|inout)\b(.*?)(?=;|\binput\b|\boutput\b|\binout\b|\)\s*;)", re.S)
    for path in paths:
        text = COMMENT.sub(" ", open(path).read())
        for match in re.finditer(r"\bmodule\s+(\S+?)\s*[(;#](.*?)\bendmodule\b", text, re.S):
            name, body = match.group(1), match.group(2)
            outputs[name] = set()
            widths[name] = {}
            for direction, rest in clause.findall(body):
                bounds = re.search(r"\[\s*(\d+)\s*:\s*(\d+)\s*\]", rest)
                rest = re.sub(r"\[[^\]]*\]|\b(wire|logic|reg|signed)\b", " ", rest)
                for pin in re.findall(r"[A-Za-z_][A-Za-z0-9_]*", rest):
                    if direction == "output":
                        outputs[name].add(pin)
                    if bounds:
                        widths[name][pin] = (int(bounds.group(1)), int(bounds.group(2)))
    # the kit models its RVT cells alone, and the other flavours have the same pins
    for name in list(outputs):
        if name.endswith("_ASAP7_75t_R"):
            for flavour in ("L", "SL"):
                twin = name[:-1] + flavour
                outputs.setdefault(twin, outputs[name])
                widths.setdefault(twin, widths[name])
    return outputs, widths


@dataclass
class Segment:
    kind: str
    name: str
    stages: int
    chain: int = -1


@dataclass
class Trace:
    source: str
    stages: int = 0
    own_stages: int = 0
    inversions: int = 0
    buffers: int = 0
    segments: list = field(default_factory=list)
    flops: list = field(default_factory=list)
    problem: str = ""


class Design:
    def __init__(self, modules, outputs, widths):
        self.modules = {module.name: module for module in modules}
        self.outputs = outputs
        self.widths = widths
        self.drivers = {}
        self.traces = {}
        self.blocks = set()

    def pin_bits(self, instance, pin):
        """Names of the instance's pin bits, in the order of its connection list."""
        if instance.cell in self.modules:
            port = self.modules[instance.cell].ports.get(pin)
            if port is None:
                raise NetlistError("%s %s has no port %s" % (instance.cell, instance.name, pin))
            return port.bits
        bounds = self.widths.get(instance.cell, {}).get(pin)
        return bit_names(pin, bounds)

    def output_pins(self, instance):
        if instance.cell in self.modules:
            return {name for name, port in self.modules[instance.cell].ports.items() if port.direction == "output"}
        if instance.cell not in self.outputs:
            raise NetlistError("no model of cell %s (instance %s)" % (instance.cell, instance.name))
        return self.outputs[instance.cell]

    def driver_map(self, name):
        if name in self.drivers:
            return self.drivers[name]
        module = self.modules[name]
        drivers = {}

        def describe(driver):
            kind, what, pin_bit = driver
            return "%s %s" % (what.name, pin_bit) if kind == "cell" else "%s %s" % (kind, what)

        def claim(net, driver):
            if net.startswith("'"):
                return
            if net in drivers:
                raise NetlistError("%s: net %s is driven by %s and by %s"
                                   % (name, net, describe(drivers[net]), describe(driver)))
            drivers[net] = driver

        for port in module.ports.values():
            if port.direction == "input":
                for bit in port.bits:
                    claim(bit, ("port", bit, None))
        for target, source in module.assigns:
            claim(target, ("assign", source, None))
        for instance in module.instances:
            for pin in self.output_pins(instance):
                nets = instance.pins.get(pin, [])
                if not nets:
                    continue
                names = self.pin_bits(instance, pin)
                if len(names) != len(nets):
                    raise NetlistError("%s: %s pin %s has %d bits and %d nets"
                                       % (name, instance.name, pin, len(names), len(nets)))
                for net, pin_bit in zip(nets, names):
                    claim(net, ("cell", instance, pin_bit))
        self.drivers[name] = drivers
        return drivers

    def trace(self, module_name, output_bit):
        """Follow a scan output back to the input that feeds it."""
        key = (module_name, output_bit)
        if key in self.traces:
            return self.traces[key]
        drivers = self.driver_map(module_name)
        result = Trace(source="")
        chain_flops = []
        net = output_bit
        seen = set()
        while True:
            if net in seen:
                result.problem = "loops at net %s" % net
                break
            seen.add(net)
            if net.startswith("'"):
                result.problem = "is tied to constant %s" % net[1:]
                break
            driver = drivers.get(net)
            if driver is None:
                result.problem = "stops at undriven net %s" % net
                break
            kind, what, pin_bit = driver
            if kind == "port":
                result.source = what
                break
            if kind == "assign":
                net = what
                continue
            instance = what
            cell = instance.cell
            if cell in self.modules:
                inner = self.trace(cell, pin_bit)
                if inner.problem:
                    result.problem = "runs into %s (%s), whose %s %s" % (instance.name, cell, pin_bit, inner.problem)
                    break
                result.stages += inner.stages
                result.inversions += inner.inversions
                result.buffers += inner.buffers
                if cell in self.blocks:
                    index = int(re.search(r"\[(\d+)\]$", pin_bit).group(1)) if "[" in pin_bit else -1
                    result.segments.append(Segment("block", instance.name.lstrip("\\"), inner.stages, index))
                else:
                    # a level of hierarchy below the block: its flops count as the block's own
                    prefix = instance.name.lstrip("\\") + "/"
                    result.own_stages += inner.own_stages
                    chain_flops += [prefix + flop for flop in reversed(inner.flops)]
                    for segment in reversed(inner.segments):
                        if segment.kind == "own" and result.segments and result.segments[-1].kind == "own":
                            result.segments[-1].stages += segment.stages
                        else:
                            result.segments.append(Segment(segment.kind, segment.name if segment.kind == "block"
                                                           else module_name, segment.stages, segment.chain))
                nets = instance.pins.get(inner.source.split("[")[0], [])
                names = self.pin_bits(instance, inner.source.split("[")[0])
                if inner.source not in names or not nets:
                    result.problem = "enters %s at %s, which is not connected" % (instance.name, inner.source)
                    break
                net = nets[names.index(inner.source)]
                continue
            if BUFFER.match(cell) and pin_bit == "Y":
                result.buffers += 1
                net = self.single(instance, "A")
                continue
            if INVERTER.match(cell) and pin_bit == "Y":
                result.inversions += 1
                net = self.single(instance, "A")
                continue
            if SCAN_FLOP.match(cell) and pin_bit == "QN":
                result.stages += 1
                result.own_stages += 1
                result.inversions += 1
                chain_flops.append(instance.name.lstrip("\\"))
                if not result.segments or result.segments[-1].kind != "own":
                    result.segments.append(Segment("own", module_name, 0))
                result.segments[-1].stages += 1
                net = self.single(instance, "SI")
                continue
            if FALLING_SCAN_FLOP.match(cell):
                result.problem = "holds falling-edge scan flop %s (%s), whose shift timing is not modelled" % (
                    instance.name, cell)
                break
            result.problem = "stops at %s (%s) pin %s" % (instance.name.lstrip("\\"), cell, pin_bit)
            break
        result.flops = list(reversed(chain_flops))
        result.segments.reverse()
        self.traces[key] = result
        return result

    @staticmethod
    def single(instance, pin):
        nets = instance.pins.get(pin, [])
        if len(nets) != 1:
            raise NetlistError("%s pin %s is not connected to one net" % (instance.name, pin))
        return nets[0]

    def scan_flops(self, module_name):
        return [instance.name.lstrip("\\") for instance in self.modules[module_name].instances
                if SCAN_FLOP.match(instance.cell) or FALLING_SCAN_FLOP.match(instance.cell)]


def read_report(path):
    chains = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise NetlistError("scan chain report: %s" % error)
    for number, line in enumerate(lines, 1):
        if not line.strip():
            continue
        match = REPORT_LINE.match(line.strip())
        if not match:
            raise NetlistError("%s:%d: line not understood: %s" % (path, number, line.strip()))
        chain = int(match.group(1))
        if chain in chains:
            raise NetlistError("%s:%d: chain %d listed twice" % (path, number, chain))
        chains[chain] = (int(match.group(2)), match.group(3).replace("\\", ""), match.group(4).replace("\\", ""))
    if not chains:
        raise NetlistError("%s lists no chain" % path)
    return chains


def chain_count(module):
    inputs = module.ports.get("scan_in")
    outputs = module.ports.get("scan_out")
    if inputs is None or outputs is None:
        raise NetlistError("%s has no scan_in or scan_out port" % module.name)
    if len(inputs.bits) != len(outputs.bits):
        raise NetlistError("%s has %d scan inputs and %d scan outputs"
                           % (module.name, len(inputs.bits), len(outputs.bits)))
    return len(outputs.bits)


def check_module(design, module_name, report, order, failures):
    module = design.modules[module_name]
    count = chain_count(module)
    if report is not None and sorted(report) != list(range(count)):
        failures.append("%s: report lists chains %s for %d scan outputs"
                        % (module_name, sorted(report), count))
    results = []
    on_chain = set()
    for chain in range(count):
        output_bit = "scan_out[%d]" % chain
        trace = design.trace(module_name, output_bit)
        results.append(trace)
        label = "%s chain %d" % (module_name, chain)
        for flop in trace.flops:
            if flop in on_chain:
                failures.append("%s: flop %s is on two chains" % (label, flop))
            on_chain.add(flop)
        if trace.problem:
            failures.append("%s: from %s the chain %s" % (label, output_bit, trace.problem))
            continue
        expected = "scan_in[%d]" % chain
        if trace.source != expected:
            failures.append("%s: %s is fed from %s, not %s" % (label, output_bit, trace.source, expected))
        if report is not None and chain in report:
            length, first, last = report[chain]
            if trace.own_stages != length:
                failures.append("%s: %d flops in the netlist, %d in the report" % (label, trace.own_stages, length))
            elif trace.flops and (trace.flops[0] != first or trace.flops[-1] != last):
                failures.append("%s: runs %s to %s in the netlist, %s to %s in the report"
                                % (label, trace.flops[0], trace.flops[-1], first, last))
        blocks = [segment for segment in trace.segments if segment.kind == "block"]
        if order:
            names = [segment.name for segment in blocks]
            if names != order:
                failures.append("%s: passes %s, not %s" % (label, " ".join(names) or "no block", " ".join(order)))
            elif any(segment.chain != chain for segment in blocks):
                failures.append("%s: leaves a block on another chain (%s)" % (
                    label, " ".join("%s:%d" % (segment.name, segment.chain) for segment in blocks)))
            kinds = [segment.kind for segment in trace.segments]
            if "block" in kinds and "own" in kinds[kinds.index("block"):]:
                failures.append("%s: %s flops follow a block" % (label, module_name))
    loose = [flop for flop in design.scan_flops(module_name) if flop not in on_chain]
    if loose:
        failures.append("%s: %d scan flops on no chain, such as %s" % (module_name, len(loose), " ".join(loose[:3])))
    return results


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", action="append", required=True, help="gate-level netlist; repeat for blocks")
    parser.add_argument("--top", required=True, help="module whose chains are shifted")
    parser.add_argument("--report", action="append", default=[], metavar="MODULE=FILE",
                        help="scan chain report of a module; every module with chains needs one")
    parser.add_argument("--cells", nargs="+", required=True, help="cell model sources")
    parser.add_argument("--order", default="", help="blocks that every top chain passes, in order, comma separated")
    parser.add_argument("--plusargs", help="write the testbench arguments here when every check passes")
    args = parser.parse_args()

    failures = []
    try:
        modules = []
        for path in args.netlist:
            modules += Parser(open(path).read(), path).modules()
        outputs, widths = read_cells(args.cells)
        design = Design(modules, outputs, widths)
        if args.top not in design.modules:
            raise NetlistError("no module %s in %s" % (args.top, " ".join(args.netlist)))
        reports = {}
        for item in args.report:
            name, _, path = item.partition("=")
            if name not in design.modules:
                raise NetlistError("report for %s, which no netlist defines" % name)
            reports[name] = read_report(path)
        blocks = sorted({instance.cell for instance in design.modules[args.top].instances
                         if instance.cell in design.modules
                         and {"scan_in", "scan_out"} <= set(design.modules[instance.cell].ports)})
        design.blocks = set(blocks)
        for name in [args.top] + blocks:
            if name not in reports:
                raise NetlistError("no scan chain report for %s" % name)
        block_results = {name: check_module(design, name, reports[name], [], failures) for name in blocks}
        order = [name for name in args.order.split(",") if name]
        results = check_module(design, args.top, reports[args.top], order, failures)
    except (OSError, NetlistError) as error:
        print("FAIL %s" % error)
        return 1

    for name, traces in block_results.items():
        print("%s: %d chains, %d flops" % (name, len(traces), sum(trace.stages for trace in traces)))
    for name in [args.top] + blocks:
        plain = [instance.name.lstrip("\\") for instance in design.modules[name].instances
                 if PLAIN_STORAGE.match(instance.cell)]
        if plain:
            print("%s: %d flops or latches without scan: %s%s" % (name, len(plain), " ".join(plain[:6]),
                                                                " ..." if len(plain) > 6 else ""))
    print("%-6s %7s %7s %8s %8s  %s" % ("chain", "flops", "own", "inverts", "buffers", "route"))
    for chain, trace in enumerate(results):
        route = " ".join("%s:%d" % (segment.name if segment.kind == "block" else "own", segment.stages)
                         for segment in trace.segments)
        print("%-6d %7d %7d %8d %8d  %s" % (chain, trace.stages, trace.own_stages, trace.inversions % 2,
                                            trace.buffers, route or "-"))
    if failures:
        for failure in failures:
            print("FAIL %s" % failure)
        print("scan chains: %d problems" % len(failures))
        return 1

    total = sum(trace.stages for trace in results)
    if args.plusargs:
        with open(args.plusargs, "w") as out:
            out.write("+chains=%d\n" % len(results))
            for chain, trace in enumerate(results):
                out.write("+length_%d=%d\n+inverts_%d=%d\n" % (chain, trace.stages, chain, trace.inversions % 2))
    print("scan chains: %d chains, %d flops, every chain matches its report" % (len(results), total))
    return 0


if __name__ == "__main__":
    sys.exit(main())
