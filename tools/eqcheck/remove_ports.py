"""Writes a copy of a structural netlist whose top module has lost the named output ports.

The ports become plain wires, so their drivers stay and nothing else changes. With
--connect INSTANCE.PIN=NET a pin of an instance in the top module is joined to NET
again, as the RTL joins it; the top's scan chains end on u_cluster0's scan_in pins
after stitching, and the RTL feeds those pins from the scan_in port.
"""
import re
import sys


def remove_ports(text, top, ports):
    start = re.search(r"^\s*module\s+\\?%s\s*\(" % re.escape(top), text, re.M)
    if not start:
        sys.exit(f"remove_ports: module {top} not found")
    end = text.index("endmodule", start.end())
    header_end = text.index(";", start.end())
    header = text[start.start():header_end]
    body = text[header_end:end]
    for port in ports:
        header, count = re.subn(r"\s*,\s*\\?%s\b(?=\s*[,)])|(?<=\()\s*\\?%s\s*,?" % (re.escape(port), re.escape(port)),
                                "", header)
        if count != 1:
            sys.exit(f"remove_ports: port {port} not found in the header of {top}")
        body, count = re.subn(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]+\]\s*)?\\?%s\s*;)" % re.escape(port),
                              r"\1wire\2", body, flags=re.M)
        if count != 1:
            sys.exit(f"remove_ports: no output declaration of {port} in {top}")
    return text[:start.start()] + header + body + text[end:]


def connect(text, top, instance, pin, net):
    start = re.search(r"^\s*module\s+\\?%s\s*\(" % re.escape(top), text, re.M)
    end = text.index("endmodule", start.end())
    body = text[start.start():end]
    place = re.search(r"\s\\?%s\s*\(" % re.escape(instance), body)
    if not place:
        sys.exit(f"remove_ports: instance {instance} not found in {top}")
    close = body.index(");", place.end())
    ports = body[place.end():close]
    ports, count = re.subn(r"\.%s\s*\((?:\{[^}]*\}|[^()]*)\)" % re.escape(pin), ".%s(%s)" % (pin, net), ports)
    if count != 1:
        sys.exit(f"remove_ports: pin {pin} of {instance} not found")
    body = body[:place.end()] + ports + body[close:]
    return text[:start.start()] + body + text[end:]


def main():
    args = sys.argv[1:]
    joins = []
    while len(args) >= 2 and args[0] == "--connect":
        joins.append(args[1])
        args = args[2:]
    if len(args) < 4:
        sys.exit("usage: remove_ports.py [--connect INSTANCE.PIN=NET].. NETLIST OUT TOP PORT..")
    netlist, out, top, ports = args[0], args[1], args[2], args[3:]
    with open(netlist) as handle:
        text = handle.read()
    text = remove_ports(text, top, ports)
    for join in joins:
        target, net = join.split("=")
        instance, pin = target.rsplit(".", 1)
        text = connect(text, top, instance, pin, net)
    with open(out, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
