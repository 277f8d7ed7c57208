#!/usr/bin/env python3
"""Picture of a DEF's placement with chosen instances marked in colour, as a PNG.

Cells are grey, macros dark blue, and each --mark PATTERN=RRGGBB draws the matching
instances (shell patterns on the instance name) in that colour, later marks on top.
"""

import argparse
import fnmatch
import re
import struct
import zlib

import numpy


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def def_components(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
    body = text.split("\nCOMPONENTS", 1)[1].split("END COMPONENTS", 1)[0]
    cells = []
    for match in re.finditer(r"- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", body):
        name, master, x, y, orient = match.groups()
        cells.append((name.replace("\\", ""), master, int(x) / units, int(y) / units, orient))
    return die, cells


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height - 1, -1, -1))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--mark", action="append", default=[], help="PATTERN=RRGGBB")
    parser.add_argument("--grow", type=float, default=0.0, help="um added round each marked cell")
    parser.add_argument("--width", type=int, default=1200)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    sizes = lef_sizes(args.lef)
    die, cells = def_components(args.def_path)
    scale = args.width / (die[2] - die[0])
    height = int(round((die[3] - die[1]) * scale))
    image = numpy.full((height, args.width, 3), 255, dtype=numpy.uint8)

    def fill(x, y, w, h, colour, grow=0.0):
        x0 = int((x - grow - die[0]) * scale)
        y0 = int((y - grow - die[1]) * scale)
        x1 = max(x0 + 1, int((x + w + grow - die[0]) * scale))
        y1 = max(y0 + 1, int((y + h + grow - die[1]) * scale))
        image[max(y0, 0):min(y1, height), max(x0, 0):min(x1, args.width)] = colour

    marks = []
    for item in args.mark:
        pattern, colour = item.rsplit("=", 1)
        marks.append((pattern, [int(colour[i:i + 2], 16) for i in (0, 2, 4)]))

    for name, master, x, y, orient in cells:
        w, h = sizes.get(master, (0.0, 0.0))
        if orient in ("E", "W", "FE", "FW"):
            w, h = h, w
        macro = h > 5.0
        if not macro and (master.startswith("FILLER") or master.startswith("TAPCELL") or master.startswith("DECAP")):
            continue
        fill(x, y, w, h, (40, 60, 120) if macro else (205, 205, 205))
    for pattern, colour in marks:
        for name, master, x, y, orient in cells:
            if fnmatch.fnmatchcase(name, pattern):
                w, h = sizes.get(master, (0.0, 0.0))
                fill(x, y, w, h, colour, args.grow)
    write_png(args.out, image)
    counts = {pattern: sum(fnmatch.fnmatchcase(cell[0], pattern) for cell in cells) for pattern, _ in marks}
    print(f"wrote {args.out}: {args.width} x {height}, marked " + ", ".join(f"{p} {n}" for p, n in counts.items()))


if __name__ == "__main__":
    main()
