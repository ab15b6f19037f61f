#!/usr/bin/env python3
"""Draw the global router's congestion report over the die as a PNG."""

import argparse
import re
import struct
import sys
import zlib

SCALE = 8  # pixels per micron


def read_def(path):
    """Die outline and placed macro boxes, in microns."""
    units = None
    die = None
    macros = []
    sizes = {"fakeregfile_128x64": (8.36, 33.6)}
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = [value / units for value in numbers[:4]]
            else:
                match = re.match(r"\s*- (\S+) (\S+) .*\+ (?:FIXED|PLACED|LOCKED) \( (-?\d+) (-?\d+) \) (\S+)", line)
                if match and match.group(2) in sizes:
                    width, height = sizes[match.group(2)]
                    if match.group(5) in ("W", "E", "FW", "FE"):
                        width, height = height, width
                    x = int(match.group(3)) / units
                    y = int(match.group(4)) / units
                    macros.append((x, y, x + width, y + height))
    if units is None or die is None:
        sys.exit(f"congestion_map: no units or die area in {path}")
    return die, macros


def read_report(path):
    """(box, usage, capacity) of each gcell edge over its adjusted capacity."""
    entries = []
    usage = capacity = None
    with open(path) as handle:
        for line in handle:
            match = re.search(r"capacity:(\d+) usage:(\d+)", line)
            if match:
                capacity, usage = int(match.group(1)), int(match.group(2))
                continue
            match = re.search(r"bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)", line)
            if match:
                if usage is None:
                    sys.exit(f"congestion_map: a box without capacity and usage in {path}")
                entries.append(([float(value) for value in match.groups()], usage, capacity))
                usage = capacity = None
    return entries


def write_png(path, width, height, pixels, comment=None):
    rows = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        if comment:
            handle.write(chunk(b"tEXt", b"Comment\0" + comment.encode("latin-1")))
        handle.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("report")
    parser.add_argument("png")
    args = parser.parse_args()

    die, macros = read_def(args.def_file)
    entries = read_report(args.report)
    width = int((die[2] - die[0]) * SCALE) + 1
    height = int((die[3] - die[1]) * SCALE) + 1
    pixels = bytearray([24, 24, 24] * width * height)

    def fill(box, colour):
        x0 = max(0, int((box[0] - die[0]) * SCALE))
        x1 = min(width, int((box[2] - die[0]) * SCALE) + 1)
        y0 = max(0, int((box[1] - die[1]) * SCALE))
        y1 = min(height, int((box[3] - die[1]) * SCALE) + 1)
        for y in range(y0, y1):
            row = (height - 1 - y) * width
            for x in range(x0, x1):
                pixels[3 * (row + x):3 * (row + x) + 3] = bytes(colour)

    for box in macros:
        fill(box, (70, 110, 70))

    # Yellow at the adjusted capacity to red at a third over it
    worst = 0.0
    for box, usage, capacity in entries:
        excess = (usage - capacity) / max(capacity, 1)
        worst = max(worst, excess)
        shade = min(1.0, max(0.0, excess * 3))
        fill(box, (255, int(230 * (1 - shade)), 0))

    write_png(args.png, width, height, pixels)
    print(f"congestion_map: {args.png}, {len(entries)} gcell edges over adjusted capacity,"
          f" worst {100 * worst:.0f}% over")


if __name__ == "__main__":
    main()
