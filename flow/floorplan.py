#!/usr/bin/env python3
"""Draw the placement of a routed nextpnr design as a small PNG, one colour per unit."""

import argparse
import collections
import json
import re
import struct
import sys
import zlib

from regions import (REGION_TABLE, REST, TableError, design_from_module, membership,
                     read_link_clocks, read_regions)

# Cell name pattern to unit and colour, first match wins. Cells that belong to a link region
# are drawn apart from the rest of their link before this table is tried.
LINK_REGION = ("link regions", (230, 40, 40))
UNITS = [
    (r"g_link_io\[", "link I/O", (255, 140, 0)),
    (r"^u_chip\.g_link\[", "link core-clock side", (255, 220, 60)),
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
OUTLINE = (255, 255, 255)
SCALE = 4

# 5 x 7 capitals and digits, one byte a row, bit 4 leftmost
FONT = {
    "A": "0E11111F111111", "B": "1E11111E11111E", "C": "0E11101010110E", "D": "1E11111111111E",
    "E": "1F10101E10101F", "F": "1F10101E101010", "G": "0E11101711110F", "H": "1111111F111111",
    "I": "0E04040404040E", "J": "0702020202120C", "K": "11121418141211", "L": "1010101010101F",
    "M": "111B1515111111", "N": "11111915131111", "O": "0E11111111110E", "P": "1E11111E101010",
    "Q": "0E11111115120D", "R": "1E11111E141211", "S": "0F10100E01011E", "T": "1F040404040404",
    "U": "1111111111110E", "V": "11111111110A04", "W": "1111111515150A", "X": "11110A040A1111",
    "Y": "1111110A040404", "Z": "1F01020408101F", "0": "0E11131519110E", "1": "040C040404040E",
    "2": "0E11010204081F", "3": "1F02040201110E", "4": "02060A121F0202", "5": "1F101E0101110E",
    "6": "0608101E11110E", "7": "1F010204080808", "8": "0E11110E11110E", "9": "0E11110F01020C",
    "-": "0000001F000000", "/": "00010204081000", "(": "02040808080402", ")": "08040202020408",
    ",": "000000000C0408", ".": "00000000000C0C", "%": "18190204081303", ":": "000C0C000C0C00",
    " ": "00000000000000",
}
GLYPH_WIDTH, GLYPH_HEIGHT = 6, 7


def routed_module(path):
    """The one flattened module of a routed nextpnr design."""
    with open(path) as handle:
        design = json.load(handle)
    modules = design.get("modules", {})
    if len(modules) != 1:
        sys.exit("expected one module in %s, found %d" % (path, len(modules)))
    return next(iter(modules.values()))


def routed_cells(path):
    return routed_module(path).get("cells", {})


def link_owner(module, regions):
    """Link region of every cell that belongs to one, as the placer script decides it."""
    try:
        owner, _, _ = membership(design_from_module(module), regions, read_link_clocks())
    except TableError as error:
        sys.exit("region table: %s" % error)
    return {cell: region for cell, region in owner.items() if region != REST}


def classify(name, region):
    if region is not None:
        return LINK_REGION
    for pattern, unit, colour in UNITS:
        if re.search(pattern, name):
            return unit, colour
    return OTHER


def draw_text(pixels, left, top, text, colour, size=1):
    for index, char in enumerate(text.upper()):
        glyph = FONT.get(char, FONT[" "])
        for row in range(GLYPH_HEIGHT):
            bits = int(glyph[2 * row:2 * row + 2], 16)
            for column in range(5):
                if bits & (0x10 >> column):
                    x = left + (index * GLYPH_WIDTH + column) * size
                    y = top + row * size
                    for dy in range(size):
                        for dx in range(size):
                            pixels[y + dy][x + dx] = colour


def fill_box(pixels, left, top, width, height, colour):
    for y in range(top, top + height):
        for x in range(left, left + width):
            pixels[y][x] = colour


def draw_outline(pixels, left, top, right, bottom, colour):
    for x in range(left, right + 1):
        pixels[top][x] = pixels[bottom][x] = colour
    for y in range(top, bottom + 1):
        pixels[y][left] = pixels[y][right] = colour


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
    parser.add_argument("--table", default=REGION_TABLE)
    args = parser.parse_args()

    try:
        regions = read_regions(args.table)
    except TableError as error:
        sys.exit("region table: %s" % error)
    module = routed_module(args.routed_json)
    cells = module.get("cells", {})
    owner = link_owner(module, regions)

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
        unit, colour = classify(name, owner.get(name))
        colours[unit] = colour
        tiles[(int(match.group(1)), int(match.group(2)))][unit] += 1
        placed += 1
    if placed == 0:
        sys.exit("no placed cells in %s" % args.routed_json)

    # Die, one square per tile in the colour of its most common unit
    columns = max([x for x, _ in tiles] + [r["box"][2] for r in regions]) + 2
    rows = max([y for _, y in tiles] + [r["box"][3] for r in regions]) + 2
    order = [LINK_REGION[0]] + [u for _, u, _ in UNITS] + [OTHER[0]]
    shown = [unit for unit in order if unit in colours]
    line = 2 * GLYPH_HEIGHT + 6
    legend_top = rows * SCALE + 8
    width = columns * SCALE
    height = legend_top + line * (len(shown) + 1) + 4
    pixels = [[BACKGROUND] * width for _ in range(height)]
    for (x, y), counts in tiles.items():
        unit = counts.most_common(1)[0][0]
        fill_box(pixels, x * SCALE, y * SCALE, SCALE - 1, SCALE - 1, colours[unit])

    # Region outlines, named inside their top edge
    for region in regions:
        x_min, y_min, x_max, y_max = region["box"]
        left, top = max(x_min * SCALE - 1, 0), max(y_min * SCALE - 1, 0)
        right, bottom = (x_max + 1) * SCALE - 1, (y_max + 1) * SCALE - 1
        draw_outline(pixels, left, top, right, bottom, OUTLINE)
        label = region["name"]
        label_width = len(label) * GLYPH_WIDTH + 3
        label_left = left + 2 if region["edge"] == "left" else right - 1 - label_width
        fill_box(pixels, label_left, top + 2, label_width, GLYPH_HEIGHT + 2, BACKGROUND)
        draw_text(pixels, label_left + 2, top + 3, label, OUTLINE)

    # Legend: a swatch and the unit's name, in the order of the unit table
    row = legend_top
    for unit in shown:
        fill_box(pixels, 4, row, 2 * GLYPH_HEIGHT, 2 * GLYPH_HEIGHT, colours[unit])
        draw_text(pixels, 4 + 2 * GLYPH_HEIGHT + 8, row, unit, OUTLINE, 2)
        row += line
    draw_outline(pixels, 4, row, 3 + 2 * GLYPH_HEIGHT, row + 2 * GLYPH_HEIGHT - 1, OUTLINE)
    draw_text(pixels, 4 + 2 * GLYPH_HEIGHT + 8, row, "link region outline", OUTLINE, 2)
    write_png(args.png, pixels, width, height)

    counts = collections.Counter()
    for tile in tiles.values():
        counts.update(tile)
    print("wrote %s (%d x %d), %d placed cells" % (args.png, width, height, placed))
    for unit in shown:
        print("  %-28s %6d cells  rgb%s" % (unit, counts[unit], colours[unit]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
