#!/usr/bin/env python3
"""Read the link region table and write the placer's pre-place script from it."""

import argparse
import csv
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
REGION_TABLE = os.path.join(ROOT, "constraints", "regions.csv")
COLUMNS = ["region", "edge", "x_min", "y_min", "x_max", "y_max", "unit", "module", "pattern"]
EDGES = ("left", "right")


class TableError(Exception):
    pass


def read_regions(path=REGION_TABLE):
    """Regions in table order, each with its box and its rows of unit patterns."""
    if not os.path.exists(path):
        raise TableError("no region table at %s" % path)
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle)
        if reader.fieldnames != COLUMNS:
            raise TableError("%s: columns %s, expected %s" % (path, reader.fieldnames, COLUMNS))
        rows = list(reader)
    if not rows:
        raise TableError("%s has no rows" % path)

    regions = {}
    for number, row in enumerate(rows, start=2):
        where = "%s line %d" % (os.path.basename(path), number)
        if any(row[column] is None for column in COLUMNS):
            raise TableError("%s: missing columns" % where)
        if row["edge"] not in EDGES:
            raise TableError("%s: edge %r is not left or right" % (where, row["edge"]))
        try:
            box = tuple(int(row[key]) for key in ("x_min", "y_min", "x_max", "y_max"))
        except ValueError:
            raise TableError("%s: tile coordinates must be integers" % where)
        if box[0] > box[2] or box[1] > box[3]:
            raise TableError("%s: empty box %s" % (where, box))
        try:
            re.compile(row["pattern"])
        except re.error as error:
            raise TableError("%s: bad pattern: %s" % (where, error))
        region = regions.setdefault(row["region"], {"name": row["region"], "edge": row["edge"],
                                                    "box": box, "units": []})
        if region["box"] != box or region["edge"] != row["edge"]:
            raise TableError("%s: region %s is drawn differently on another row" %
                             (where, row["region"]))
        region["units"].append({"unit": row["unit"], "modules": row["module"].split(),
                                "pattern": row["pattern"]})
    return list(regions.values())


def assign(names, regions):
    """Region of each cell name that a pattern catches; the first matching row wins."""
    compiled = [(region["name"], re.compile(unit["pattern"]))
                for region in regions for unit in region["units"]]
    result = {}
    for name in names:
        for region, pattern in compiled:
            if pattern.search(name):
                result[name] = region
                break
    return result


# Runs inside nextpnr after packing. The placer moves a packed cluster by its root, so
# a cell whose partner has no region could be left outside. Carry cells that the packer
# adds have no hierarchical name, so each takes the region of the chain it joins, and a
# flip-flop fed by a LUT that drives nothing else shares a region with that LUT, since the
# two are packed into one slice. The users of a net are read by index, skipping the empty
# slots that nextpnr keeps for removed users, because their iterator does not work from
# Python.
SCRIPT_BODY = r'''
import re

assigned = {}
for name, cell in ctx.cells:
    for region, pattern in PATTERNS:
        if re.search(pattern, name):
            assigned[name] = region
            break


def users_of(net):
    users = net.users
    found = []
    for index in range(len(users)):
        try:
            found.append(users[index])
        except RuntimeError:
            pass
    return found


def partners(name, cell):
    found = []
    if cell.type == "TRELLIS_COMB" and name.startswith("$nextpnr_"):
        for port_name in ("FCI", "FCO"):
            if port_name in cell.ports and cell.ports[port_name].net is not None:
                net = cell.ports[port_name].net
                if net.driver.cell is not None:
                    found.append(net.driver.cell.name)
                found += [user.cell.name for user in users_of(net)]
    if cell.type == "TRELLIS_FF" and "DI" in cell.ports and cell.ports["DI"].net is not None:
        net = cell.ports["DI"].net
        driver = net.driver.cell
        if driver is not None and driver.type == "TRELLIS_COMB" and len(users_of(net)) == 1:
            found.append(driver.name)
    return found


links = []
for name, cell in ctx.cells:
    for other in partners(name, cell):
        links.append((name, other))

changed = True
while changed:
    changed = False
    for first, second in links:
        if first in assigned and second not in assigned:
            assigned[second] = assigned[first]
            changed = True
        elif second in assigned and first not in assigned:
            assigned[first] = assigned[second]
            changed = True

for region, (x_min, y_min, x_max, y_max) in REGIONS:
    ctx.createRectangularRegion(region, x_min, y_min, x_max, y_max)
counts = {}
for name, region in assigned.items():
    ctx.constrainCellToRegion(name, region)
    counts[region] = counts.get(region, 0) + 1
for region, box in REGIONS:
    print("Info: region %s %s holds %d cells" % (region, box, counts.get(region, 0)))
'''


def write_script(regions, path):
    lines = ["# Placer regions, written by flow/regions.py from constraints/regions.csv",
             "REGIONS = ["]
    lines += ["    (%r, %r)," % (region["name"], region["box"]) for region in regions]
    lines += ["]", "PATTERNS = ["]
    lines += ["    (%r, %r)," % (region["name"], unit["pattern"])
              for region in regions for unit in region["units"]]
    lines += ["]"]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n" + SCRIPT_BODY)


def main():
    parser = argparse.ArgumentParser()
    sub = parser.add_subparsers(dest="command", required=True)
    script = sub.add_parser("script")
    script.add_argument("output")
    script.add_argument("--table", default=REGION_TABLE)
    args = parser.parse_args()

    try:
        regions = read_regions(args.table)
    except TableError as error:
        sys.exit("region table: %s" % error)
    write_script(regions, args.output)


if __name__ == "__main__":
    main()
