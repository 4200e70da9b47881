#!/usr/bin/env python3
"""Draw the placement of a routed nextpnr design as a small PNG, one colour per unit."""

import argparse
import collections
import json
import re
import struct
import sys
import zlib

# Cell name pattern to unit and colour, first match wins
UNITS = [
    (r"g_link_io\[", "link I/O", (255, 140, 0)),
    (r"^u_chip\.g_link\[", "link receiver and bridge", (230, 60, 40)),
    (r"u_corner_turn|g_bcast|bcast", "corner turn and broadcast", (60, 120, 230)),
    (r"u_lane_array", "lanes", (60, 180, 75)),
    (r"u_stats_merge\.u_stats\b|u_stats\.", "statistics", (145, 30, 180)),
    (r"u_stats_merge", "merge and readout", (240, 50, 230)),
    (r"u_eth|u_mdio", "Ethernet", (0, 190, 190)),
    (r"u_trace|u_sdram", "trace and SDRAM", (170, 110, 40)),
    (r"u_spi|u_regs", "host port and registers", (250, 190, 190)),
]
OTHER = ("other", (128, 128, 128))
BACKGROUND = (24, 24, 24)
EMPTY_SITE = (48, 48, 48)
SCALE = 4


def classify(name):
    for pattern, unit, colour in UNITS:
        if re.search(pattern, name):
            return unit, colour
    return OTHER


def write_png(path, pixels, width, height):
    raw = bytearray()
    for y in range(height):
        raw.append(0)
        for x in range(width):
            raw.extend(pixels[y][x])

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body))

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", header))
        handle.write(chunk(b"IDAT", zlib.compress(bytes(raw), 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("routed_json")
    parser.add_argument("png")
    args = parser.parse_args()

    with open(args.routed_json) as handle:
        design = json.load(handle)
    modules = design.get("modules", {})
    if len(modules) != 1:
        sys.exit("expected one module in %s, found %d" % (args.routed_json, len(modules)))
    cells = next(iter(modules.values())).get("cells", {})

    tiles = collections.defaultdict(collections.Counter)
    colours = {}
    placed = 0
    for name, cell in cells.items():
        bel = cell.get("attributes", {}).get("NEXTPNR_BEL")
        if not bel:
            continue
        match = re.match(r"X(\d+)/Y(\d+)/", bel)
        if not match:
            continue
        unit, colour = classify(name)
        colours[unit] = colour
        tiles[(int(match.group(1)), int(match.group(2)))][unit] += 1
        placed += 1
    if placed == 0:
        sys.exit("no placed cells in %s" % args.routed_json)

    columns = max(x for x, _ in tiles) + 2
    rows = max(y for _, y in tiles) + 2
    legend_rows = 3 * (len(colours) + 1)
    width, height = columns * SCALE, rows * SCALE + legend_rows * SCALE
    pixels = [[BACKGROUND] * width for _ in range(height)]
    for (x, y), counts in tiles.items():
        colour = colours[counts.most_common(1)[0][0]] if counts else EMPTY_SITE
        for dy in range(SCALE - 1):
            for dx in range(SCALE - 1):
                pixels[y * SCALE + dy][x * SCALE + dx] = colour

    # Legend: one bar per unit, in the order of the unit table
    order = [u for _, u, _ in UNITS] + [OTHER[0]]
    row = rows * SCALE + SCALE
    for unit in order:
        if unit not in colours:
            continue
        for dy in range(SCALE * 2):
            for dx in range(SCALE * 6):
                pixels[row + dy][SCALE + dx] = colours[unit]
        row += SCALE * 3
    write_png(args.png, pixels, width, height)

    counts = collections.Counter()
    for tile in tiles.values():
        counts.update(tile)
    print("wrote %s (%d x %d), %d placed cells" % (args.png, width, height, placed))
    for unit in order:
        if unit in counts:
            print("  %-28s %6d cells  rgb%s" % (unit, counts[unit], colours[unit]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
