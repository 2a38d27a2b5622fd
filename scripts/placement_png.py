#!/usr/bin/env python3
"""Draws a placement.tsv (from flow/post_route.py) as a small PNG, one
square a tile, coloured by the unit that owns most of the tile's cells."""
import re
import struct
import sys
import zlib
from collections import Counter, defaultdict

WIDTH, HEIGHT, SCALE = 126, 95, 5
COLOURS = {
    "slot0": (214, 39, 40), "slot1": (255, 127, 14), "slot2": (188, 189, 34),
    "slot3": (44, 160, 44), "slot4": (23, 190, 207),
    "links": (31, 119, 180), "sram": (148, 103, 189), "ctrl": (140, 86, 75),
    "other": (127, 127, 127),
}
EMPTY = (245, 245, 245)


def owner(name):
    name = name.lstrip("\\")
    match = re.match(r"g_slot\[(\d)\]\.", name)
    if match:
        return "slot" + match.group(1)
    if name.startswith(("g_link[", "u_egress_xbar.")):
        return "links"
    if name.startswith("u_sram."):
        return "sram"
    if name.startswith("u_flow_ctrl."):
        return "ctrl"
    return "other"


def png(path, pixels, width, height):
    raw = b"".join(b"\0" + bytes(c for px in row for c in px) for row in pixels)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: placement_png.py placement.tsv out.png")
    tiles = defaultdict(Counter)
    with open(sys.argv[1]) as handle:
        for line in handle:
            name, kind, x, y = line.rstrip("\n").split("\t")[:4]
            if kind in ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD", "MULT18X18D", "ALU54B"):
                tiles[(int(x), int(y))][owner(name)] += 1
    pixels = []
    for y in range(HEIGHT * SCALE):
        row = []
        for x in range(WIDTH * SCALE):
            tile = tiles.get((x // SCALE, y // SCALE))
            colour = COLOURS[tile.most_common(1)[0][0]] if tile else EMPTY
            if x % SCALE == SCALE - 1 or y % SCALE == SCALE - 1:
                colour = tuple(max(0, c - 25) for c in colour)
            row.append(colour)
        pixels.append(row)
    png(sys.argv[2], pixels, WIDTH * SCALE, HEIGHT * SCALE)


if __name__ == "__main__":
    main()
