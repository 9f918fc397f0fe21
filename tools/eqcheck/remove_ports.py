"""Writes a copy of a structural netlist whose top module has lost the named output ports.

The ports become plain wires, so their drivers stay and nothing else changes.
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


def main():
    if len(sys.argv) < 5:
        sys.exit("usage: remove_ports.py NETLIST OUT TOP PORT..")
    netlist, out, top, ports = sys.argv[1], sys.argv[2], sys.argv[3], sys.argv[4:]
    with open(netlist) as handle:
        text = handle.read()
    with open(out, "w") as handle:
        handle.write(remove_ports(text, top, ports))


if __name__ == "__main__":
    main()
