#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# placement_picture.py : small PNG of a nextpnr-ecp5 placement
# ---------------------------------------------------------------------------
"""Draws the placed-SVG of nextpnr-ecp5 (--placed-svg) as a small PNG.

Usage: placement_picture.py PLACED_SVG OUT_PNG [--width PIXELS]

Each block of 4 x 4 pixels is shaded from light grey (no bel in use) to
dark red by the share of its bels that are placed. Fails on a file with no
rectangles.
"""
import argparse
import re
import struct
import sys
import zlib

RECT = re.compile(r'<rect x="([0-9.]+)" y="([0-9.]+)" width="([0-9.]+)" height="([0-9.]+)" '
                  r'stroke="([^"]+)" fill="([^"]+)"')
VIEW = re.compile(r'viewBox="0 0 ([0-9.]+) ([0-9.]+)"')

WHITE = (255, 255, 255)
FREE = (215, 215, 215)
USED = (170, 20, 20)


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(c for rgb in row for c in rgb) for row in pixels)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body))

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header)
                     + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("svg")
    parser.add_argument("png")
    parser.add_argument("--width", type=int, default=640)
    args = parser.parse_args()

    text = open(args.svg).read()
    view = VIEW.search(text)
    if not view:
        raise SystemExit("placement_picture: no viewBox in the SVG")
    view_w, view_h = float(view.group(1)), float(view.group(2))
    scale = args.width / view_w
    width, height = args.width, max(1, int(view_h * scale))
    cell = 4
    cols, rows = (width + cell - 1) // cell, (height + cell - 1) // cell
    total = [[0] * cols for _ in range(rows)]
    taken = [[0] * cols for _ in range(rows)]

    count = used = 0
    for match in RECT.finditer(text):
        x, y, w, h = (float(match.group(i)) for i in range(1, 5))
        fill = match.group(6)
        if w >= view_w * 0.5:
            continue
        count += 1
        col = min(cols - 1, int((x + w / 2) * scale) // cell)
        row = min(rows - 1, int((y + h / 2) * scale) // cell)
        total[row][col] += 1
        if fill not in ("none", "#fff"):
            used += 1
            taken[row][col] += 1
    if count == 0:
        raise SystemExit("placement_picture: no bels in the SVG")

    # each block is shaded by the share of its bels in use
    pixels = []
    for y in range(height):
        line = []
        for x in range(width):
            n, k = total[y // cell][x // cell], taken[y // cell][x // cell]
            if n == 0:
                line.append(WHITE)
            else:
                share = k / n
                line.append(tuple(int(f + (u - f) * share) for f, u in zip(FREE, USED)))
        pixels.append(line)
    write_png(args.png, width, height, pixels)
    print(f"placement_picture: {used} used of {count} bels drawn into {width}x{height}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
