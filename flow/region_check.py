#!/usr/bin/env python3
"""Check the link regions against the device, the link pins, the unit report and a routed design."""

import argparse
import csv
import json
import os
import re
import sys
import tempfile

from gen_lpf import DEVICE, PACKAGE, PIN_TABLE, trellis_database
from regions import COLUMNS, REGION_TABLE, TableError, assign, read_regions

# A row's patterns must catch this share of its units' LUT4 and flip-flops
COVERAGE = 0.90

# Slices of a PLC tile: four, each with two LUT4 and two flip-flops
SITES_PER_TILE = 8

# Weights of the unit report, so that both sides count a carry cell as two LUT4
LUT_WEIGHTS = {"LUT4": 1, "CCU2C": 2, "TRELLIS_DPR16X4": 6}
FLOP_TYPES = {"TRELLIS_FF"}
RAM_TYPES = {"DP16KD"}

# EBR sites sit in these tiles of an EBR row, four to every nine columns. Beside the centre
# clock muxes the first site of a group is in the right-hand EBR_CMUX tile.
EBR_SITE_TILES = re.compile(r"MIB_EBR[0246]$|EBR_CMUX_[UL]R$")

LINK_PREFIX = "u_chip.g_link[%d]."
CLOCK_TABLE = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))),
                           "constraints", "clock_table.csv")
DATA_PAIRS = 4


class CheckError(Exception):
    pass


def require(condition, message):
    if not condition:
        raise CheckError(message)


def load_json(path):
    require(os.path.exists(path), "missing file %s" % path)
    with open(path) as handle:
        try:
            return json.load(handle)
        except ValueError as error:
            raise CheckError("%s is not JSON: %s" % (path, error))


def link_number(region):
    match = re.fullmatch(r"link(\d+)", region["name"])
    require(match is not None, "region %s names no link" % region["name"])
    return int(match.group(1))


# Device facts

class Device:
    def __init__(self):
        database = os.path.join(trellis_database(), "ECP5", DEVICE)
        tiles = []
        for name, tile in load_json(os.path.join(database, "tilegrid.json")).items():
            match = re.search(r"R(\d+)C(\d+)", name)
            require(match and "type" in tile, "tilegrid.json: tile %s not understood" % name)
            tiles.append((int(match.group(2)), int(match.group(1)), tile["type"]))
        self.first_column = min(column for column, _, _ in tiles)
        self.last_column = max(column for column, _, _ in tiles)
        self.plc = {(column, row) for column, row, kind in tiles if kind == "PLC2"}
        self.ebr_rows = sorted({row for _, row, kind in tiles if kind.startswith("MIB_EBR")})
        self.ebr_sites = {(column, row) for column, row, kind in tiles
                          if row in self.ebr_rows and EBR_SITE_TILES.search(kind)}
        require(self.plc and self.ebr_sites, "tilegrid.json has no PLC or EBR tiles")

        iodb = load_json(os.path.join(database, "iodb.json"))
        require(PACKAGE in iodb.get("packages", {}), "iodb.json has no package %s" % PACKAGE)
        self.package = iodb["packages"][PACKAGE]

    def inside(self, sites, box):
        x_min, y_min, x_max, y_max = box
        return sum(1 for x, y in sites if x_min <= x <= x_max and y_min <= y <= y_max)


def link_pins(device, link, pin_table=PIN_TABLE):
    """Port, pin and I/O row of the data and pause pins of one link."""
    require(os.path.exists(pin_table), "missing file %s" % pin_table)
    with open(pin_table, newline="") as handle:
        table = {row["port"]: row["pin"] for row in csv.DictReader(handle)}
    ports = ["link_data[%d]" % index
             for index in range(DATA_PAIRS * link, DATA_PAIRS * (link + 1))]
    ports.append("link_pause[%d]" % link)
    pins = []
    for port in ports:
        require(port in table, "the pin table has no port %s" % port)
        site = device.package.get(table[port])
        require(site is not None, "pin %s of %s is not in %s" % (table[port], port, PACKAGE))
        pins.append((port, table[port], site["row"]))
    return pins


# Synthesized netlist and unit report

def netlist_cells(path):
    """Name, as nextpnr will give it, and type of every cell of a hierarchical netlist."""
    modules = load_json(path).get("modules")
    require(modules, "%s has no modules" % path)
    tops = [name for name, module in modules.items()
            if module.get("attributes", {}).get("top")]
    require(len(tops) == 1, "%s has %d top modules" % (path, len(tops)))
    cells = {}

    def walk(module, prefix):
        for name, cell in modules[module].get("cells", {}).items():
            kind = cell["type"]
            child = modules.get(kind)
            if child is not None and not child.get("attributes", {}).get("blackbox") \
                    and child.get("cells"):
                walk(kind, prefix + name + ".")
            elif kind != "$scopeinfo":
                cells[prefix + name] = kind

    walk(tops[0], "")
    return cells


def weight(kind):
    return (LUT_WEIGHTS.get(kind, 0), 1 if kind in FLOP_TYPES else 0,
            1 if kind in RAM_TYPES else 0)


def expected_usage(report, modules, link):
    """LUT4, FF and EBR of the instances of modules under one link, with their descendants."""
    stats = report["modules"]
    path = "tc_fpga_top." + LINK_PREFIX % link
    found = {}
    for key in stats:
        match = re.fullmatch(r"\\?(\w+)\$(.+)", key)
        if match and match.group(1) in modules and match.group(2).startswith(path):
            found[match.group(2)] = (match.group(1), key)
    missing = set(modules) - {module for module, _ in found.values()}
    require(not missing, "the unit report has no %s under link %d" %
            (", ".join(sorted(missing)), link))

    def walk(key, count, totals):
        cells = stats[key].get("num_cells_by_type")
        require(cells is not None, "unit report module %s has no cell counts" % key)
        for kind, number in cells.items():
            child = "\\" + kind if "\\" + kind in stats else kind
            if child in stats:
                walk(child, count * number, totals)
            else:
                for index, amount in enumerate(weight(kind)):
                    totals[index] += count * number * amount

    totals = [0, 0, 0]
    for instance in sorted(found):
        if any(instance.startswith(other + ".") for other in found):
            continue
        walk(found[instance][1], 1, totals)
    return totals


def first_rows(names, regions):
    """Index of the table row whose pattern catches each name first, as the placer script does."""
    rows = [{"name": index, "units": [unit]}
            for index, (_, unit) in enumerate(table_rows(regions))]
    return assign(names, rows)


def table_rows(regions):
    return [(region, unit) for region in regions for unit in region["units"]]


# Static check

def overlaps(first, second):
    return not (first[2] < second[0] or second[2] < first[0] or
                first[3] < second[1] or second[3] < first[1])


def percent(part, whole):
    return 100.0 * part / whole if whole else 100.0


def static_check(regions, device, cells, report):
    """Print the table of each region; return a list of (region, kind, text) failures."""
    failures = []
    rows = table_rows(regions)
    caught = first_rows(cells, regions) if cells is not None else {}
    counts = [[0, 0, 0, 0] for _ in rows]
    for name, index in caught.items():
        lut, flop, ram = weight(cells[name])
        counts[index][0] += lut
        counts[index][1] += flop
        counts[index][2] += ram
        counts[index][3] += 1

    for region in regions:
        name, edge, box = region["name"], region["edge"], region["box"]
        x_min, y_min, x_max, y_max = box
        link = link_number(region)
        problems = []
        print("region %s, %s edge, columns %d to %d, rows %d to %d" %
              (name, edge, x_min, x_max, y_min, y_max))

        # Own edge column
        column = device.first_column if edge == "left" else device.last_column
        if not x_min <= column <= x_max:
            problems.append(("edge", "columns %d to %d miss the %s edge column %d" %
                             (x_min, x_max, edge, column)))

        # Pin rows of the link
        pins = link_pins(device, link)
        pin_rows = [row for _, _, row in pins]
        outside = ["%s (%s, row %d)" % (port, pin, row) for port, pin, row in pins
                   if not y_min <= row <= y_max]
        print("  pin rows %d to %d of %s to %s" %
              (min(pin_rows), max(pin_rows), pins[0][0], pins[-1][0]))
        if outside:
            problems.append(("pin rows", "rows %d to %d leave out %s" %
                             (y_min, y_max, ", ".join(outside))))

        # EBR row and sites
        ebr_rows = [row for row in device.ebr_rows if y_min <= row <= y_max]
        sites = device.inside(device.ebr_sites, box)
        rams = sum(counts[index][2] for index, (owner, _) in enumerate(rows) if owner is region)
        print("  EBR rows %s, %d EBR sites for %d caught block RAMs" %
              (", ".join(map(str, ebr_rows)) or "none", sites, rams))
        if not ebr_rows or sites == 0:
            problems.append(("EBR", "holds no EBR row (EBR rows are %s)" %
                             ", ".join(map(str, device.ebr_rows))))
        elif sites < rams:
            problems.append(("EBR", "%d EBR sites for %d block RAMs" % (sites, rams)))

        # Other regions
        for other in regions:
            if other is not region and overlaps(box, other["box"]):
                problems.append(("overlap", "overlaps region %s" % other["name"]))

        # Coverage of each row, which needs the netlist
        if cells is None:
            for kind, text in problems:
                print("  FAIL %s %s: %s" % (name, kind, text))
                failures.append((name, kind, text))
            print("  %s" % ("FAIL" if problems else "PASS"))
            continue
        print("  %-18s %8s %8s %7s %8s %8s %7s %4s %4s" %
              ("unit", "LUT4", "expected", "%", "FF", "expected", "%", "EBR", "exp"))
        region_lut = 0
        for index, (owner, unit) in enumerate(rows):
            if owner is not region:
                continue
            lut, flop, ram, number = counts[index]
            region_lut += lut
            if not unit["modules"]:
                print("  %-18s %8d %8s %7s %8d %8s %7s %4d %4s" %
                      (unit["unit"], lut, "-", "", flop, "-", "", ram, "-"))
                if number == 0:
                    problems.append(("coverage", "%s: the pattern catches no cell" % unit["unit"]))
                continue
            want = expected_usage(report, unit["modules"], link)
            shares = [percent(lut, want[0]), percent(flop, want[1]), percent(ram, want[2])]
            print("  %-18s %8d %8d %6.1f%% %8d %8d %6.1f%% %4d %4d" %
                  (unit["unit"], lut, want[0], shares[0], flop, want[1], shares[1], ram, want[2]))
            short = [kind for kind, share in zip(("LUT4", "FF", "EBR"), shares)
                     if share < 100 * COVERAGE]
            if number == 0:
                problems.append(("coverage", "%s: the pattern catches no cell" % unit["unit"]))
            elif short:
                problems.append(("coverage", "%s: %s under %d %% of the unit report" %
                                 (unit["unit"], " and ".join(short), 100 * COVERAGE)))

        # Fill of the box
        tiles = device.inside(device.plc, box)
        fill = percent(region_lut, SITES_PER_TILE * tiles) if tiles else float("inf")
        print("  fill estimate: %d LUT4 in %d PLC tiles, %.1f %%" % (region_lut, tiles, fill))
        if fill > 100:
            problems.append(("fill", "%d LUT4 do not fit in %d PLC tiles" % (region_lut, tiles)))

        for kind, text in problems:
            print("  FAIL %s %s: %s" % (name, kind, text))
            failures.append((name, kind, text))
        print("  %s" % ("FAIL" if problems else "PASS"))
    return failures


def run_static(table, netlist, units):
    regions = read_regions(table)
    device = Device()
    cells = netlist_cells(netlist)
    report = load_json(units)
    require(report.get("modules"), "%s has no modules section" % units)
    return regions, static_check(regions, device, cells, report)


def run_geometry(table):
    regions = read_regions(table)
    return regions, static_check(regions, Device(), None, None)


def summary(label, regions, failures):
    failed = len({region for region, _, _ in failures})
    print("%s: %d passed, %d failed" % (label, len(regions) - failed, failed))
    return 1 if failed else 0


# Routed check

def bel_tile(cell):
    bel = cell.get("attributes", {}).get("NEXTPNR_BEL")
    if not bel:
        return None
    match = re.match(r"X(\d+)/Y(\d+)/", bel)
    require(match is not None, "placement %r not understood" % bel)
    return int(match.group(1)), int(match.group(2))


def chain_regions(cells, caught):
    """Give each carry cell that the packer added the region of the chain it joins."""
    chain_ports = ("FCI", "FCO")
    by_bit = {}
    for name, cell in cells.items():
        for port in chain_ports:
            for bit in cell.get("connections", {}).get(port, []):
                if bit not in ("0", "1", "x"):
                    by_bit.setdefault(bit, []).append(name)
    added = {}
    changed = True
    while changed:
        changed = False
        for name, cell in cells.items():
            if name in caught or name in added or not name.startswith("$nextpnr_"):
                continue
            for port in chain_ports:
                neighbours = [other for bit in cell.get("connections", {}).get(port, [])
                              for other in by_bit.get(bit, []) if other != name]
                found = [caught.get(other) or added.get(other) for other in neighbours]
                found = [region for region in found if region]
                if found:
                    added[name] = found[0]
                    changed = True
                    break
    return added


def link_clocks():
    """Clock net of each link, from the clock table."""
    require(os.path.exists(CLOCK_TABLE), "missing file %s" % CLOCK_TABLE)
    with open(CLOCK_TABLE, newline="") as handle:
        rows = list(csv.DictReader(handle))
    return {int(row["clock"][4:]): row["object"] for row in rows
            if re.fullmatch(r"link\d+", row["clock"])}


def clock_of(cell, net_names):
    bits = cell.get("connections", {}).get("CLK", [])
    return net_names.get(bits[0]) if len(bits) == 1 else None


def routed_check(path, regions, device):
    """Print outside counts, free link cells and fill of one routed design; return failures."""
    modules = load_json(path).get("modules", {})
    require(len(modules) == 1, "%s has %d modules, expected one" % (path, len(modules)))
    module = next(iter(modules.values()))
    cells = module.get("cells")
    require(cells, "%s has no cells" % path)
    net_names = {bit: name.replace("$glbnet$", "")
                 for name, net in module.get("netnames", {}).items() for bit in net["bits"]}
    clocks = link_clocks()
    caught = assign(cells, regions)
    carries = chain_regions(cells, caught)
    owner = dict(caught)
    owner.update(carries)
    boxes = {region["name"]: region["box"] for region in regions}

    tiles, outside, unplaced, carried = {}, {}, {}, {}
    for name, cell in cells.items():
        tile = bel_tile(cell)
        tiles[name] = tile
        region = owner.get(name)
        if region is None:
            continue
        if name in carries:
            carried[region] = carried.get(region, 0) + 1
        if tile is None:
            unplaced.setdefault(region, []).append(name)
            continue
        x_min, y_min, x_max, y_max = boxes[region]
        if not (x_min <= tile[0] <= x_max and y_min <= tile[1] <= y_max):
            outside.setdefault(region, []).append((name, tile))

    failures = []
    print("%-6s %7s %8s %6s %8s %12s %12s" %
          ("region", "caught", "carries", "outside", "unplaced", "LUT fill", "FF fill"))
    for region in regions:
        name, box = region["name"], region["box"]
        x_min, y_min, x_max, y_max = box
        inside = [cells[cell]["type"] for cell, tile in tiles.items() if tile and
                  x_min <= tile[0] <= x_max and y_min <= tile[1] <= y_max]
        capacity = SITES_PER_TILE * device.inside(device.plc, box)
        comb = inside.count("TRELLIS_COMB")
        flops = inside.count("TRELLIS_FF")
        number = sum(1 for cell in owner.values() if cell == name)
        print("%-6s %7d %8d %6d %8d %5d %5.1f%% %5d %5.1f%%" %
              (name, number, carried.get(name, 0), len(outside.get(name, [])),
               len(unplaced.get(name, [])), comb, percent(comb, capacity), flops,
               percent(flops, capacity)))
        for cell, tile in sorted(outside.get(name, []))[:5]:
            print("  outside: %s at X%d/Y%d" % (cell, tile[0], tile[1]))
        if outside.get(name):
            failures.append((name, "outside", "%d caught cells outside the region" %
                             len(outside[name])))
        if unplaced.get(name):
            failures.append((name, "unplaced", "%d caught cells without a placement" %
                             len(unplaced[name])))
        if number == 0:
            failures.append((name, "coverage", "the patterns catch no cell"))

    # Link cells that no pattern catches, meant to be the core-clock side. Flip-flops on the
    # link clock among them are link logic that the table misses.
    for region in regions:
        link = link_number(region)
        require(link in clocks, "the clock table has no clock link%d" % link)
        free = [cell for cell in cells if cell.startswith(LINK_PREFIX % link) and
                cell not in owner]
        placed = [tiles[cell] for cell in free if tiles[cell]]
        on_link = sum(1 for cell in free if cells[cell]["type"] == "TRELLIS_FF" and
                      clock_of(cells[cell], net_names) == clocks[link])
        extent = ", columns %d to %d, rows %d to %d" % (
            min(x for x, _ in placed), max(x for x, _ in placed),
            min(y for _, y in placed), max(y for _, y in placed)) if placed else ""
        print("link %d free cells: %d, %d of them flip-flops on %s%s" %
              (link, len(free), on_link, clocks[link], extent))
    for region, kind, text in failures:
        print("FAIL %s %s: %s" % (region, kind, text))
    return failures


# Self-test

def edited_table(source, target, edit):
    with open(source, newline="") as handle:
        rows = list(csv.DictReader(handle))
    for row in rows:
        edit(row)
    with open(target, "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=COLUMNS)
        writer.writeheader()
        writer.writerows(rows)


def wrong_edge(row):
    if row["region"] == "link0":
        row["x_min"], row["x_max"] = "100", "125"


def above_edge_clocks(row):
    if row["region"] == "link1":
        row["y_min"], row["y_max"] = "10", "35"


def dead_pattern(row):
    if row["region"] == "link1" and row["unit"] == "trainer":
        row["pattern"] = row["pattern"].replace(r"u_train\.", r"u_trainer\.")


def narrow_pattern(row):
    if row["region"] == "link3" and row["unit"] == "receiver":
        row["pattern"] = row["pattern"].replace(r"|u_decode\.|u_framer\.", "")


def synthetic_routed(regions, cells, path, moved=None):
    """A small routed design: one caught cell and one carry cell in each region, one free cell
    per link, and moved placed at the other side of the die when given."""
    caught = assign(cells, regions)
    design_cells = {}
    for region in regions:
        name = sorted(cell for cell, owner in caught.items() if owner == region["name"])[0]
        x_min, y_min, x_max, y_max = region["box"]
        inside = "X%d/Y%d/SLICEA" % ((x_min + x_max) // 2, (y_min + y_max) // 2)
        bit = 1000 + len(design_cells)
        design_cells[name] = {"type": "TRELLIS_COMB", "connections": {"FCO": [bit]},
                              "attributes": {"NEXTPNR_BEL": inside}}
        carry = "$nextpnr_CCU2C_%d$CCU2_COMB0" % bit
        design_cells[carry] = {"type": "TRELLIS_COMB", "connections": {"FCI": [bit]},
                               "attributes": {"NEXTPNR_BEL": inside}}
        free = LINK_PREFIX % link_number(region) + "self_test_free"
        design_cells[free] = {"type": "TRELLIS_FF", "connections": {},
                              "attributes": {"NEXTPNR_BEL": "X63/Y40/SLICEA"}}
    if moved:
        target = sorted(name for name in design_cells if caught.get(name) == moved)[0]
        x_min, y_min, x_max, y_max = [r["box"] for r in regions if r["name"] == moved][0]
        column = x_max + 30 if x_min == 0 else x_min - 30
        design_cells[target]["attributes"]["NEXTPNR_BEL"] = "X%d/Y%d/SLICEA" % (column, y_min)
    with open(path, "w") as handle:
        json.dump({"modules": {"tc_fpga_top": {"cells": design_cells}}}, handle)


def self_test(table, netlist, units):
    device = Device()
    cells = netlist_cells(netlist)
    report = load_json(units)
    results = []

    def table_case(label, path, region, kind, unit=None, words=""):
        print("== %s" % label)
        regions = read_regions(path)
        failures = static_check(regions, device, cells, report)
        if kind is None:
            good = not failures
        else:
            named = [f for f in failures if f[0] == region and f[1] == kind and
                     (unit is None or f[2].startswith(unit + ":")) and words in f[2]]
            good = bool(named)
        print("self-test %s: %s" % (label, "as expected" if good else "NOT as expected"))
        results.append(good)

    def routed_case(label, regions, moved):
        print("== %s" % label)
        with tempfile.TemporaryDirectory() as folder:
            path = os.path.join(folder, "routed.json")
            synthetic_routed(regions, cells, path, moved)
            failures = routed_check(path, regions, device)
        if moved is None:
            good = not failures
        else:
            good = [(f[0], f[1]) for f in failures] == [(moved, "outside")]
        print("self-test %s: %s" % (label, "as expected" if good else "NOT as expected"))
        results.append(good)

    table_case("committed table passes", table, None, None)
    with tempfile.TemporaryDirectory() as folder:
        path = os.path.join(folder, "regions.csv")
        edited_table(table, path, wrong_edge)
        table_case("link0 on the right edge fails on its edge", path, "link0", "edge")
        edited_table(table, path, above_edge_clocks)
        table_case("link1 above the edge clocks fails on its pin rows", path, "link1",
                   "pin rows")
        edited_table(table, path, dead_pattern)
        table_case("link1 trainer pattern that catches nothing fails on coverage", path,
                   "link1", "coverage", "trainer", "catches no cell")
        edited_table(table, path, narrow_pattern)
        table_case("link3 receiver pattern without decoder and framer fails on coverage", path,
                   "link3", "coverage", "receiver", "under")
    regions = read_regions(table)
    routed_case("routed design with every cell inside passes", regions, None)
    routed_case("routed design with one link2 cell outside fails", regions, "link2")

    passed = sum(results)
    print("region self-test: %d of %d cases as expected" % (passed, len(results)))
    print("selftest: %d passed, %d failed" % (passed, len(results) - passed))
    return 0 if passed == len(results) else 1


def main():
    parser = argparse.ArgumentParser()
    sub = parser.add_subparsers(dest="command", required=True)
    for command in ("static", "self-test"):
        check = sub.add_parser(command)
        check.add_argument("netlist")
        check.add_argument("units")
        check.add_argument("--table", default=REGION_TABLE)
    geometry = sub.add_parser("geometry")
    geometry.add_argument("--table", default=REGION_TABLE)
    routed = sub.add_parser("routed")
    routed.add_argument("runs", nargs="+")
    routed.add_argument("--table", default=REGION_TABLE)
    args = parser.parse_args()
    # One word before the counts, so that the CI runner reads the line
    label = {"static": "regions", "geometry": "geometry", "self-test": "selftest",
             "routed": "routed"}[args.command]

    try:
        if args.command == "static":
            regions, failures = run_static(args.table, args.netlist, args.units)
            return summary(label, regions, failures)
        if args.command == "geometry":
            regions, failures = run_geometry(args.table)
            return summary(label, regions, failures)
        if args.command == "self-test":
            return self_test(args.table, args.netlist, args.units)
        regions = read_regions(args.table)
        device = Device()
        passed = failed = 0
        for run in args.runs:
            print("== %s" % run)

            # A routed design left by an earlier run must not stand for a failed one
            exit_path = os.path.join(run, "exit_code")
            code = open(exit_path).read().strip() if os.path.exists(exit_path) else "missing"
            if code != "0":
                print("FAIL %s: nextpnr exit code %s" % (run, code))
                failed += 1
                continue
            failures = routed_check(os.path.join(run, "routed.json"), regions, device)
            bad = len({region for region, _, _ in failures})
            passed += len(regions) - bad
            failed += bad
        print("%s: %d passed, %d failed" % (label, passed, failed))
        return 1 if failed else 0
    except (CheckError, TableError) as error:
        print("FAIL %s" % error)
        print("%s: 0 passed, 1 failed" % label)
        return 1


if __name__ == "__main__":
    sys.exit(main())
