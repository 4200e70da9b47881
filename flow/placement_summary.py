#!/usr/bin/env python3
"""Where each unit landed in a routed design: bounding box, fill, block RAM and multiplier rows."""

import argparse
import collections
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from floorplan import classify, link_owner, routed_module  # noqa: E402
from regions import read_regions  # noqa: E402

BEL = re.compile(r"X(\d+)/Y(\d+)/")
SLICE_TYPES = ("TRELLIS_COMB", "TRELLIS_FF")
PER_TILE = 8


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("routed_json")
    args = parser.parse_args()

    module = routed_module(args.routed_json)
    cells = module.get("cells", {})
    in_region = link_owner(module, read_regions())
    spots = collections.defaultdict(list)
    counts = collections.defaultdict(collections.Counter)
    rows = collections.defaultdict(lambda: collections.defaultdict(set))
    unplaced = 0
    for name, cell in cells.items():
        bel = cell.get("attributes", {}).get("NEXTPNR_BEL")
        match = BEL.match(bel or "")
        if not match:
            unplaced += 1
            continue
        x, y = int(match.group(1)), int(match.group(2))
        unit = classify(name, None)[0]
        link = re.match(r"u_chip\.g_link\[(\d)\]\.", name)
        if name in in_region:
            unit = "%s region" % in_region[name]
        elif link:
            unit = "link%s core-clock side" % link.group(1)
        kind = cell["type"]
        counts[unit][kind] += 1
        if kind in SLICE_TYPES:
            spots[unit].append((x, y, kind))
        elif kind in ("DP16KD", "MULT18X18D"):
            rows[unit][kind].add(y)
    if unplaced > len(cells) // 2:
        sys.exit("%s: %d of %d cells have no placement" % (args.routed_json, unplaced,
                                                           len(cells)))

    # The box that holds the middle 90 % of a unit's cells in each direction, since a few
    # cells placed far out would make the full box say little
    print("%-28s %16s %7s %7s %6s  %s" % ("unit", "box (x, y)", "LUT", "FF", "fill",
                                            "EBR rows / multiplier rows"))
    for unit in sorted(spots, key=lambda u: -len(spots[u])):
        xs = sorted(p[0] for p in spots[unit])
        ys = sorted(p[1] for p in spots[unit])
        low, high = len(xs) // 20, len(xs) - 1 - len(xs) // 20
        xs, ys = xs[low:high + 1], ys[low:high + 1]
        tiles = (max(xs) - min(xs) + 1) * (max(ys) - min(ys) + 1)
        inside = sum(1 for x, y, kind in spots[unit] if kind == "TRELLIS_COMB" and
                     xs[0] <= x <= xs[-1] and ys[0] <= y <= ys[-1])
        fill = inside / float(PER_TILE * tiles)
        memories = "%s / %s" % (",".join(str(r) for r in sorted(rows[unit]["DP16KD"])) or "-",
                                ",".join(str(r) for r in sorted(rows[unit]["MULT18X18D"])) or "-")
        print("%-28s %7s-%-8s %7d %7d %5.0f%%  %s" % (
            unit, "%d,%d" % (min(xs), min(ys)), "%d,%d" % (max(xs), max(ys)),
            counts[unit]["TRELLIS_COMB"], counts[unit]["TRELLIS_FF"], 100 * fill, memories))
    return 0


if __name__ == "__main__":
    sys.exit(main())
