#!/usr/bin/env python3
"""Draw the router's congestion report over the placed macros as a PNG.

Each congested gcell edge of the report is painted by its overflow (yellow to
red), the clusters and banks of the placed DEF are outlined, and the spine is
left grey.
"""

import argparse
import re
import struct
import zlib


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(row) for row in pixels)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 6)))
        handle.write(chunk(b"IEND", b""))


def lef_size(path, macro):
    match = re.search(r"MACRO\s+%s\b.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)" % macro, open(path).read(), re.S)
    return float(match.group(1)), float(match.group(2))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--congestion", required=True)
    parser.add_argument("--bank-lef", required=True)
    parser.add_argument("--png", required=True)
    parser.add_argument("--scale", type=float, default=3.0, help="pixels per um")
    args = parser.parse_args()

    text = open(args.def_path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units for value in
           re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    width = int(die[2] * args.scale) + 1
    height = int(die[3] * args.scale) + 1
    pixels = [[48] * (3 * width) for _ in range(height)]

    def paint(x1, y1, x2, y2, colour):
        for y in range(max(0, int(y1 * args.scale)), min(height, int(y2 * args.scale) + 1)):
            row = pixels[height - 1 - y]
            for x in range(max(0, int(x1 * args.scale)), min(width, int(x2 * args.scale) + 1)):
                row[3 * x:3 * x + 3] = colour

    def outline(x1, y1, x2, y2, colour):
        paint(x1, y1, x2, y1 + 1 / args.scale, colour)
        paint(x1, y2 - 1 / args.scale, x2, y2, colour)
        paint(x1, y1, x1 + 1 / args.scale, y2, colour)
        paint(x2 - 1 / args.scale, y1, x2, y2, colour)

    macros = []
    for match in re.finditer(r"- (\S+) (kvpu_cluster|fakeram_256x128) .*?\+ (?:FIXED|PLACED|FIRM) \( (-?\d+) (-?\d+) \) (\w+)", text):
        macros.append((match.group(2), int(match.group(3)) / units, int(match.group(4)) / units))
    if not macros:
        raise SystemExit(f"congestion_map: no placed clusters or banks in {args.def_path}")

    # the east clusters end on the die's east edge and the north ones on its top
    extent = {
        "kvpu_cluster": (die[2] - max(x for name, x, _ in macros if name == "kvpu_cluster"),
                         die[3] - max(y for name, _, y in macros if name == "kvpu_cluster")),
        "fakeram_256x128": lef_size(args.bank_lef, "fakeram_256x128"),
    }
    paint(0, 0, die[2], die[3], [96, 96, 96])
    for name, x, y in macros:
        w, h = extent[name]
        paint(x, y, x + w, y + h, [30, 60, 120] if name == "kvpu_cluster" else [40, 110, 60])

    congestion = open(args.congestion).read()
    for match in re.finditer(r"congestion:(\d+)\s+bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", congestion):
        overflow = int(match.group(1))
        green = max(0, 230 - 25 * overflow)
        paint(float(match.group(2)), float(match.group(3)), float(match.group(4)), float(match.group(5)),
              [255, green, 0])

    for name, x, y in macros:
        w, h = extent[name]
        outline(x, y, x + w, y + h, [255, 255, 255])
    write_png(args.png, width, height, pixels)


if __name__ == "__main__":
    main()
