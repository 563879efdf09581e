#!/usr/bin/env python3
"""Picture of an ECO layout from its DEF: every cell as a grey dot, macros as blocks, the ECO's own cells in red."""

import re
import struct
import sys
import zlib

def_path, base_cells, png_path, width = sys.argv[1:5]
width = int(width)
MACRO_SIZE = {}
for lef in sys.argv[5:]:
    lef_text = open(lef).read()
    for macro, w, h in re.findall(r"MACRO (\S+).*?SIZE ([\d.]+) BY ([\d.]+)", lef_text, flags=re.S):
        MACRO_SIZE[macro] = (float(w), float(h))

text = open(def_path).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
x0, y0, x1, y1 = map(int, re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups())
scale = width / (x1 - x0)
height = int((y1 - y0) * scale)
image = [bytearray(b"\x10\x10\x10" * width) for _ in range(height)]
base = set(open(base_cells).read().split())


def paint(x, y, w, h, colour):
    left = int((x - x0) * scale)
    top = height - 1 - int((y - y0) * scale)
    for row in range(max(0, top), min(height, top + h)):
        for column in range(max(0, left), min(width, left + w)):
            image[row][3 * column:3 * column + 3] = colour


components = text[text.index("COMPONENTS"):text.index("END COMPONENTS")]
marked = []
for name, master, x, y, orient in re.findall(
        r"-\s+(\S+)\s+(\S+)\s+.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", components):
    x, y = int(x), int(y)
    if master in MACRO_SIZE:
        w, h = MACRO_SIZE[master]
        if orient in ("E", "W", "FE", "FW"):
            w, h = h, w
        paint(x, y + h * units, int(w * units * scale), int(h * units * scale), b"\x50\x50\x70")
    elif master.startswith("sg13g2_fill"):
        continue
    elif name in base:
        paint(x, y, 1, 1, b"\x60\x60\x60")
    else:
        marked.append((x, y))
for x, y in marked:
    paint(x, y, 4, 4, b"\xff\x30\x30")

raw = b"".join(b"\x00" + bytes(row) for row in image)
chunks = [(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)), (b"IDAT", zlib.compress(raw, 9)),
          (b"IEND", b"")]
with open(png_path, "wb") as out:
    out.write(b"\x89PNG\r\n\x1a\n")
    for kind, data in chunks:
        out.write(struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data)))
print("eco_image: %d ECO cells marked" % len(marked))
