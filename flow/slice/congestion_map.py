#!/usr/bin/env python3
"""Slice congestion map"""

import re
import subprocess
import sys
import tempfile

report, floorplan, image = sys.argv[1:4]
scale = 4

# Read the die and the macros from the floorplan record
text = open(floorplan).read()
die_w, die_h = map(float, re.search(r"die ([\d.]+) x ([\d.]+) um", text).groups())
macros = [tuple(map(float, m)) for m in re.findall(r"u_macro ([\d.]+) ([\d.]+) \S+", text)]

# Collect the worst usage over capacity of each gcell
worst = {}
entry = {}
for line in open(report):
    found = re.search(r"capacity:(\d+) usage:(\d+)", line)
    if found:
        entry["ratio"] = int(found.group(2)) / max(1, int(found.group(1)))
    found = re.search(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", line)
    if found and "ratio" in entry:
        x0, y0, x1, y1 = map(float, found.groups())
        key = (x0, y0, x1, y1)
        worst[key] = max(worst.get(key, 0), entry["ratio"])
        entry = {}

width, height = int(die_w * scale), int(die_h * scale)
pixels = bytearray([16] * (width * height * 3))


def paint(x0, y0, x1, y1, colour):
    for y in range(max(0, int(y0 * scale)), min(height, int(y1 * scale) + 1)):
        row = (height - 1 - y) * width
        for x in range(max(0, int(x0 * scale)), min(width, int(x1 * scale) + 1)):
            pixels[(row + x) * 3:(row + x) * 3 + 3] = bytes(colour)


# Draw macros grey, overflowing gcells from yellow to red
for x, y in macros:
    paint(x, y, x + 16.72, y + 84.0, (70, 70, 70))
for (x0, y0, x1, y1), ratio in worst.items():
    heat = min(1.0, max(0.0, ratio - 1.0))
    paint(x0, y0, x1, y1, (255, int(230 * (1 - heat)), 0))

with tempfile.NamedTemporaryFile(suffix=".ppm") as raw:
    raw.write(b"P6 %d %d 255\n" % (width, height) + bytes(pixels))
    raw.flush()
    subprocess.run(["convert", raw.name, "-resize", "900x", "-colors", "32", image], check=True)
print(f"congestion map: {len(worst)} overflowing gcells, {image}")
