#!/usr/bin/env python3
"""Picture of an ECO layout from its DEF: every cell as a grey dot, macros as blocks, the ECO's own cells in red.

Options after the LEF files: --wires FILE draws the routed wires of the nets that FILE lists in cyan, and
--window X0 Y0 X1 Y1 (um) draws that part of the die alone.
"""

import re
import struct
import sys
import zlib

arguments = sys.argv[1:]
options = {}
while any(a.startswith("--") for a in arguments):
    index = max(i for i, a in enumerate(arguments) if a.startswith("--"))
    options[arguments[index]] = arguments[index + 1:]
    arguments = arguments[:index]
def_path, base_cells, png_path, width = arguments[:4]
width = int(width)
MACRO_SIZE = {}
for lef in arguments[4:]:
    lef_text = open(lef).read()
    for macro, w, h in re.findall(r"MACRO (\S+).*?SIZE ([\d.]+) BY ([\d.]+)", lef_text, flags=re.S):
        MACRO_SIZE[macro] = (float(w), float(h))

text = open(def_path).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
x0, y0, x1, y1 = map(int, re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups())
if "--window" in options:
    x0, y0, x1, y1 = (int(float(value) * units) for value in options["--window"])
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

# Wires of the listed nets, segment by segment
wired = 0
if "--wires" in options:
    listed = set(open(options["--wires"][0]).read().split())
    nets = text[text.index("\nNETS"):text.index("END NETS")]
    for statement in nets.split(";"):
        match = re.match(r"\s*-\s+(\S+)", statement)
        if not match or match.group(1).replace("\\", "") not in listed:
            continue
        wired += 1
        for segment in re.finditer(r"(?:ROUTED|NEW)\s+Metal\d\s+\(\s*(-?\d+)\s+(-?\d+)\s*\S*\s*\)\s*\(\s*(\S+)\s+(\S+)", statement):
            ax, ay, bx, by = segment.groups()
            ax, ay = int(ax), int(ay)
            bx = ax if bx == "*" else int(bx)
            by = ay if by == "*" else int(by)
            steps = max(1, int(max(abs(bx - ax), abs(by - ay)) * scale))
            for step in range(steps + 1):
                paint(ax + (bx - ax) * step // steps, ay + (by - ay) * step // steps, 2, 2, b"\x30\xe0\xff")
for x, y in marked:
    paint(x, y, 4, 4, b"\xff\x30\x30")

raw = b"".join(b"\x00" + bytes(row) for row in image)
chunks = [(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)), (b"IDAT", zlib.compress(raw, 9)),
          (b"IEND", b"")]
with open(png_path, "wb") as out:
    out.write(b"\x89PNG\r\n\x1a\n")
    for kind, data in chunks:
        out.write(struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data)))
print("eco_image: %d ECO cells marked%s" % (len(marked), ", wires of %d nets" % wired if "--wires" in options else ""))
