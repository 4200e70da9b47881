#!/usr/bin/env python3
"""Check the link regions against the device, the link pins, the unit report and a routed design."""

import argparse
import contextlib
import csv
import io
import json
import os
import re
import sys
import tempfile

from gen_lpf import DEVICE, PACKAGE, PIN_TABLE, trellis_database
from regions import (COLUMNS, PLACED_TYPES, RAM_SITE_TABLE, REGION_TABLE, REST, TableError,
                     constrain, describe_conflicts, design_from_json, design_from_module,
                     inside, link_of_flop, membership, on_ram_sites, ram_count, ram_unit_of,
                     read_link_clocks, read_ram_sites, read_regions)

# A row's patterns must catch this share of its units' LUT4 and flip-flops
COVERAGE = 0.90

# The link-clock side of a part must hold at least this share of the part's flip-flops in
# the unit report, so that a clock name that matches nothing cannot pass with an empty set
LINK_SIDE_MINIMUM = 0.20

# Slices of a PLC tile: four, each with two LUT4 and two flip-flops
SITES_PER_TILE = 8

# Weights of the unit report, so that both sides count a carry cell as two LUT4
LUT_WEIGHTS = {"LUT4": 1, "CCU2C": 2, "TRELLIS_DPR16X4": 6}
FLOP_TYPES = {"TRELLIS_FF"}
RAM_TYPES = {"DP16KD"}

# EBR sites sit in these tiles of an EBR row, four to every nine columns. Beside the centre
# clock muxes the first site of a group is in the right-hand EBR_CMUX tile.
EBR_SITE_TILES = re.compile(r"MIB_EBR[0246]$|EBR_CMUX_[UL]R$")

# Block RAM inputs of one port, A or B
RAM_PORT = re.compile(r"^(AD|DI|CE|OCE|WE|RST|CS|CLK)([AB])\d*$")

LINK_PREFIX = "u_chip.g_link[%d]."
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


def percent(part, whole):
    return 100.0 * part / whole if whole else 100.0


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
        return sum(1 for x, y in sites if inside(box, x, y))


def link_pins(device, link, pin_table=PIN_TABLE):
    """Port, pin, I/O column and I/O row of the data and pause pins of one link."""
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
        pins.append((port, table[port], site["col"], site["row"]))
    return pins


# Unit report

def weight(kind):
    """LUT4, flip-flops and block RAMs of a cell of the unit report."""
    return (LUT_WEIGHTS.get(kind, 0), 1 if kind in FLOP_TYPES else 0,
            1 if kind in RAM_TYPES else 0)


def packed_weight(kind):
    """The same for a packed cell, in which a carry is two combinational cells."""
    return (1 if kind == "TRELLIS_COMB" else 0, 1 if kind in FLOP_TYPES else 0,
            1 if kind in RAM_TYPES else 0)


def report_instances(report, link):
    """Module of every instance under one link, by instance path."""
    path = "tc_fpga_top." + LINK_PREFIX % link
    found = {}
    for key in report["modules"]:
        match = re.fullmatch(r"\\?(\w+)\$(.+)", key)
        if match and match.group(2).startswith(path):
            found[match.group(2)[len("tc_fpga_top."):]] = (match.group(1), key)
    return found


def report_usage(report, key, skip=()):
    """LUT4, FF and EBR of one instance of the unit report with its descendants, leaving out
    the instances of the modules in skip."""
    stats = report["modules"]

    def walk(entry, count, totals):
        cells = stats[entry].get("num_cells_by_type")
        require(cells is not None, "unit report module %s has no cell counts" % entry)
        for kind, number in cells.items():
            child = "\\" + kind if "\\" + kind in stats else kind
            if child in stats:
                if kind.split("$")[0] not in skip:
                    walk(child, count * number, totals)
            else:
                for index, amount in enumerate(weight(kind)):
                    totals[index] += count * number * amount

    totals = [0, 0, 0]
    walk(key, 1, totals)
    return totals


def expected_usage(report, modules, link):
    """LUT4, FF and EBR of the instances of modules under one link, with their descendants."""
    found = {path: entry for path, entry in report_instances(report, link).items()
             if entry[0] in modules}
    missing = set(modules) - {module for module, _ in found.values()}
    require(not missing, "the unit report has no %s under link %d" %
            (", ".join(sorted(missing)), link))
    totals = [0, 0, 0]
    for path in sorted(found):
        if any(path.startswith(other + ".") for other in found):
            continue
        for index, amount in enumerate(report_usage(report, found[path][1])):
            totals[index] += amount
    return totals


# The link-clock side of a part of a link

def part_cells(design, report, region, module):
    """Placed cells of one part of a link, and its unit report entry. The part of the link
    module itself is what synthesis flattens into it: its own cells and every instance
    that no other row of the region names."""
    link = link_number(region)
    instances = report_instances(report, link)
    if module == "tc_link":
        named = {name for unit in region["units"] for name in unit["modules"]
                 if not name.endswith("/link")}
        named.add("tc_link_bridge")
        roots = [path for path, (kind, _) in instances.items() if kind == module]
        require(len(roots) == 1, "the unit report has %d tc_link under link %d" %
                (len(roots), link))
        skipped = [path for path, (kind, _) in instances.items() if kind in named]
        prefix = roots[0] + "."
        cells = [cell for cell in design.types if cell.startswith(prefix) and
                 not any(cell.startswith(path + ".") for path in skipped)]
        usage = report_usage(report, instances[roots[0]][1], skip=named)
    else:
        paths = [path for path, (kind, _) in instances.items() if kind == module]
        require(paths, "the unit report has no %s under link %d" % (module, link))
        cells = [cell for cell in design.types
                 if any(cell.startswith(path + ".") for path in paths)]
        usage = [sum(values) for values in zip(*[report_usage(report, instances[path][1])
                                                 for path in paths])]
    return [cell for cell in cells if design.types[cell] in PLACED_TYPES], usage


def link_side(design, cells, link, clocks):
    """The part's flip-flops on the link clock, its block RAMs, and the combinational cells
    (the packer's carry cells included) that feed them through logic alone."""
    cells = set(cells)
    flops = {cell for cell in cells if link_of_flop(design, cell, clocks) == link}
    rams = {cell for cell in cells if design.types[cell] == "DP16KD"}
    logic = set()
    pending = [(cell, None) for cell in flops]

    # A block RAM's write port is on the link clock, its read port on the core clock
    for ram in rams:
        sides = {}
        for port in design.pins[ram]:
            match = RAM_PORT.match(port)
            if match:
                sides.setdefault(match.group(2), []).append(port)
        for ports in sides.values():
            clock = [port for port in ports if port.startswith("CLK")]
            names = design.net_names.get(design.net(ram, clock[0]), set()) if clock else set()
            if any(clocks.get(name) == link for name in names):
                pending += [(ram, port) for port in ports]

    while pending:
        cell, only = pending.pop()
        for port, net in design.pins[cell].items():
            if only is not None and port != only:
                continue
            driver = design.drivers.get(net)
            if driver is None or driver[0] == cell:
                continue
            source = driver[0]
            if design.types.get(source) != "TRELLIS_COMB" or source in logic:
                continue
            if source in cells or source.startswith("$nextpnr_"):
                logic.add(source)
                pending.append((source, None))
    return flops, rams, logic


# Static check

def overlaps(first, second):
    return not (first[2] < second[0] or second[2] < first[0] or
                first[3] < second[1] or second[3] < first[1])


def row_catches(design, regions):
    """Table row (region, unit) whose pattern catches each placed cell first."""
    rows = [(region, unit, re.compile(unit["pattern"]))
            for region in regions for unit in region["units"]]
    caught = {}
    for cell, kind in design.types.items():
        if kind not in PLACED_TYPES:
            continue
        for region, unit, pattern in rows:
            if pattern.search(cell):
                caught[cell] = (region["name"], unit["unit"])
                break
    return caught


def static_check(regions, device, design, report, clocks):
    """Print the table of each region; return a list of (region, kind, text) failures."""
    failures = []
    owner = caught = None
    if design is not None:
        owner, reason, conflicts = membership(design, regions, clocks)
        caught = row_catches(design, regions)
        if conflicts:
            for line in describe_conflicts(conflicts):
                print("  %s" % line)
            failures.append(("clusters", "split", "%d packed clusters span two regions" %
                             len(conflicts)))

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

        # I/O tiles of the link's data and pause pins
        pins = link_pins(device, link)
        pin_rows = [row for _, _, _, row in pins]
        outside = ["%s (%s, column %d, row %d)" % (port, pin, col, row)
                   for port, pin, col, row in pins if not inside(box, col, row)]
        print("  pins in columns %s, rows %d to %d, %s to %s" %
              (" and ".join(str(c) for c in sorted({p[2] for p in pins})), min(pin_rows),
               max(pin_rows), pins[0][0], pins[-1][0]))
        if outside:
            problems.append(("pins", "the box leaves out %s" % ", ".join(outside)))

        # EBR row and sites
        ebr_rows = [row for row in device.ebr_rows if y_min <= row <= y_max]
        sites = device.inside(device.ebr_sites, box)
        rams = sum(1 for cell, region_name in (owner or {}).items()
                   if region_name == name and design.types[cell] == "DP16KD")
        print("  EBR rows %s, %d EBR sites for %d block RAMs" %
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

        if design is not None:
            problems += coverage(region, design, report, clocks, owner, caught)

            # Fill of the box
            members = [cell for cell, region_name in owner.items() if region_name == name]
            lut = sum(packed_weight(design.types[cell])[0] for cell in members)
            flops = sum(packed_weight(design.types[cell])[1] for cell in members)
            tiles = device.inside(device.plc, box)
            capacity = SITES_PER_TILE * tiles
            print("  fill: %d LUT4 and %d flip-flops in %d PLC tiles, %.1f %% and %.1f %%" %
                  (lut, flops, tiles, percent(lut, capacity), percent(flops, capacity)))
            if lut > capacity or flops > capacity:
                problems.append(("fill", "%d LUT4 and %d flip-flops do not fit in %d PLC tiles" %
                                 (lut, flops, tiles)))

        for kind, text in problems:
            print("  FAIL %s %s: %s" % (name, kind, text))
            failures.append((name, kind, text))
        print("  %s" % ("FAIL" if problems else "PASS"))

    if design is not None:
        rest = [cell for cell, region_name in owner.items() if region_name == REST]
        print("rest of the die: %d cells" % len(rest))
    return failures


def coverage(region, design, report, clocks, owner, caught):
    """Each row against its units. A plain module row must catch 90 % of the unit report's
    cells by name. A module/link row is held to the link-clock side of that part: 90 % of
    it must land in the region, and the side itself may not be smaller than a fifth of the
    part's flip-flops in the unit report."""
    name, link = region["name"], link_number(region)
    problems = []
    print("  %-18s %8s %8s %7s %8s %8s %7s %4s %4s" %
          ("unit", "LUT4", "expected", "%", "FF", "expected", "%", "EBR", "exp"))
    for unit in region["units"]:
        label = unit["unit"]
        by_row = [cell for cell, row in caught.items() if row == (name, label)]
        if not by_row:
            problems.append(("coverage", "%s: the pattern catches no cell" % label))
        sides = [module for module in unit["modules"] if module.endswith("/link")]
        plain = [module for module in unit["modules"] if not module.endswith("/link")]
        if plain:
            got = [sum(packed_weight(design.types[cell])[index] for cell in by_row)
                   for index in range(3)]
            want = expected_usage(report, plain, link)
            shares = [percent(g, w) for g, w in zip(got, want)]
            print("  %-18s %8d %8d %6.1f%% %8d %8d %6.1f%% %4d %4d" %
                  (label, got[0], want[0], shares[0], got[1], want[1], shares[1], got[2],
                   want[2]))
            short = [kind for kind, share in zip(("LUT4", "FF", "EBR"), shares)
                     if share < 100 * COVERAGE]
            if short and by_row:
                problems.append(("coverage", "%s: %s under %d %% of the unit report" %
                                 (label, " and ".join(short), 100 * COVERAGE)))
        for module in sides:
            cells, usage = part_cells(design, report, region, module[:-len("/link")])
            flops, rams, logic = link_side(design, cells, name, clocks)
            side = sorted(flops | rams | logic)
            want = [sum(packed_weight(design.types[cell])[index] for cell in side)
                    for index in range(3)]
            got = [sum(packed_weight(design.types[cell])[index] for cell in side
                       if owner.get(cell) == name) for index in range(3)]
            shares = [percent(g, w) for g, w in zip(got, want)]
            print("  %-18s %8d %8d %6.1f%% %8d %8d %6.1f%% %4d %4d  link side of %s" %
                  (label, got[0], want[0], shares[0], got[1], want[1], shares[1], got[2],
                   want[2], module))
            minimum = LINK_SIDE_MINIMUM * usage[1]
            print("  %-18s %d link-side flip-flops of %d in the unit report, at least %d" %
                  ("", want[1], usage[1], minimum))
            short = [kind for kind, share in zip(("LUT4", "FF", "EBR"), shares)
                     if share < 100 * COVERAGE]
            if short:
                problems.append(("coverage", "%s: %s of the link side under %d %% in the region"
                                 % (label, " and ".join(short), 100 * COVERAGE)))
            if want[1] < minimum:
                problems.append(("coverage", "%s: link side of %d flip-flops, below the "
                                 "minimum of %d from the unit report" %
                                 (label, want[1], minimum)))
    return problems


def ram_table_check(device, regions, groups, design=None):
    """Failures of the block RAM site table: a row that is no EBR row, fewer free sites than
    the group's RAMs, two groups on one site, and on a packed design a unit whose pattern
    matches other than its count of block RAMs of the rest of the die."""
    failures = []
    boxes = [region["box"] for region in regions]
    taken = {}
    owner = membership(design, regions, read_link_clocks())[0] if design is not None else {}
    for group in groups:
        name = group["name"]
        sites = {(x, y) for x, y in device.ebr_sites
                 if on_ram_sites(group, x, y) and not any(inside(box, x, y) for box in boxes)}
        print("%s: EBR rows %s, columns %d to %d, %d free sites for %d block RAMs" %
              (name, " ".join(map(str, group["rows"])), group["x_min"], group["x_max"],
               len(sites), ram_count(group)))
        wrong_rows = [row for row in group["rows"] if row not in device.ebr_rows]
        if wrong_rows:
            failures.append((name, "RAM sites", "rows %s are no EBR rows (EBR rows are %s)" %
                             (" ".join(map(str, wrong_rows)),
                              ", ".join(map(str, device.ebr_rows)))))
        if len(sites) < ram_count(group):
            failures.append((name, "RAM sites", "%d free sites for %d block RAMs" %
                             (len(sites), ram_count(group))))
        shared = sorted(site for site in sites if site in taken)
        if shared:
            failures.append((name, "RAM sites", "%d sites shared with %s" %
                             (len(shared), taken[shared[0]])))
        for site in sites:
            taken.setdefault(site, name)
        if design is None:
            continue
        for unit in group["units"]:
            found = sum(1 for cell, kind in design.types.items()
                        if owner.get(cell) == REST and
                        ram_unit_of([group], cell, kind)[1] is unit)
            print("  %s: %d block RAMs match, %d expected" % (unit["unit"], found,
                                                               unit["count"]))
            if found != unit["count"]:
                failures.append((name, "RAM sites", "the %s pattern matches %d block RAMs, "
                                 "%d expected" % (unit["unit"], found, unit["count"])))
    for region, kind, text in failures:
        print("  FAIL %s %s: %s" % (region, kind, text))
    return failures


def run_static(table, packed, units, ram_table=RAM_SITE_TABLE):
    regions = read_regions(table)
    groups = read_ram_sites(ram_table)
    clocks = read_link_clocks()
    device = Device()
    design = design_from_json(packed)
    report = load_json(units)
    require(report.get("modules"), "%s has no modules section" % units)
    failures = static_check(regions, device, design, report, clocks)
    failures += ram_table_check(device, regions, groups, design)
    return regions + groups, failures


def run_geometry(table, ram_table=RAM_SITE_TABLE):
    regions = read_regions(table)
    groups = read_ram_sites(ram_table)
    device = Device()
    failures = static_check(regions, device, None, None, None)
    failures += ram_table_check(device, regions, groups)
    return regions + groups, failures


def summary(label, regions, failures):
    names = {region for region, _, _ in failures}
    failed = len(names)
    passed = len([r for r in regions if r["name"] not in names])
    print("%s: %d passed, %d failed" % (label, passed, failed))
    return 1 if failed else 0


# Routed check

def bel_tile(cell):
    bel = cell.get("attributes", {}).get("NEXTPNR_BEL")
    if not bel:
        return None
    match = re.match(r"X(\d+)/Y(\d+)/", bel)
    require(match is not None, "placement %r not understood" % bel)
    return int(match.group(1)), int(match.group(2))


def ram_site_check(cells, tiles, groups, boxes=()):
    """Failures of the block RAM site groups: a matching RAM off its group's sites, another
    RAM on them, or a unit whose pattern matches other than its count of RAMs. Sites inside
    a link box belong to the link, as in the pre-place script."""
    failures = []
    for group in groups:
        members, off, foreign = {}, [], []

        def on_sites(tile):
            return on_ram_sites(group, *tile) and not any(inside(box, *tile) for box in boxes)

        for name, cell in cells.items():
            tile = tiles.get(name)
            if cell.get("type") != "DP16KD" or tile is None:
                continue
            unit = ram_unit_of([group], name, "DP16KD")[1]
            if unit is not None:
                members[unit["unit"]] = members.get(unit["unit"], 0) + 1
            if unit is not None and not on_sites(tile):
                off.append((name, tile))
            elif unit is None and on_sites(tile):
                foreign.append((name, tile))
        print("%s: %d block RAMs (%s), %d off the sites, %d other RAMs on them (rows %s, "
              "columns %d to %d)" % (group["name"], sum(members.values()),
                                     ", ".join("%s %d of %d" % (u["unit"],
                                                                members.get(u["unit"], 0),
                                                                u["count"])
                                               for u in group["units"]),
                                     len(off), len(foreign), " ".join(map(str, group["rows"])),
                                     group["x_min"], group["x_max"]))
        for name, tile in (off + foreign)[:5]:
            print("  misplaced: %s at X%d/Y%d" % (name, tile[0], tile[1]))
        for unit in group["units"]:
            found = members.get(unit["unit"], 0)
            if found != unit["count"]:
                failures.append((group["name"], "RAM sites", "the %s pattern matches %d block "
                                 "RAMs, %d expected" % (unit["unit"], found, unit["count"])))
        if off:
            failures.append((group["name"], "RAM sites", "%d block RAMs off the group's sites" %
                             len(off)))
        if foreign:
            failures.append((group["name"], "RAM sites", "%d other block RAMs on the group's "
                             "sites" % len(foreign)))
    return failures


def routed_check(path, regions, device, clocks, ram_groups=()):
    """Print membership, cells outside their region and fill of one routed design; return
    failures. Every placed cell has a region, the rest of the die included, and the boxes
    do not overlap, so a cell outside its region is in the wrong place whatever it is."""
    modules = load_json(path).get("modules", {})
    require(len(modules) == 1, "%s has %d modules, expected one" % (path, len(modules)))
    module = next(iter(modules.values()))
    cells = module.get("cells")
    require(cells, "%s has no cells" % path)
    design = design_from_module(module)
    owner, reason, conflicts = membership(design, regions, clocks)
    boxes = {region["name"]: region["box"] for region in regions}

    failures = []
    if conflicts:
        for line in describe_conflicts(conflicts):
            print(line)
        failures.append(("clusters", "split", "%d packed clusters span two regions" %
                         len(conflicts)))

    tiles = {name: bel_tile(cell) for name, cell in cells.items()}
    outside, unplaced, stray_flops = {}, {}, {}
    for name, region in owner.items():
        tile = tiles[name]
        if tile is None:
            unplaced.setdefault(region, []).append(name)
            continue
        if region == REST:
            home = not any(inside(box, *tile) for box in boxes.values())
        else:
            home = inside(boxes[region], *tile)
        if not home:
            outside.setdefault(region, []).append((name, tile))
            if region != REST and link_of_flop(design, name, clocks) == region:
                stray_flops.setdefault(region, []).append((name, tile))

    print("%-6s %7s %7s %6s %7s %8s %12s %12s" %
          ("region", "cells", "by name", "clock", "outside", "unplaced", "LUT fill", "FF fill"))
    for region in [r["name"] for r in regions] + [REST]:
        members = [cell for cell, home in owner.items() if home == region]
        named = sum(1 for cell in members if reason[cell].startswith("row"))
        flops = sum(1 for cell in members if link_of_flop(design, cell, clocks) == region)
        if region == REST:
            fill = ""
        else:
            box = boxes[region]
            kinds = [cells[cell]["type"] for cell, tile in tiles.items()
                     if tile and inside(box, *tile)]
            capacity = SITES_PER_TILE * device.inside(device.plc, box)
            comb, ffs = kinds.count("TRELLIS_COMB"), kinds.count("TRELLIS_FF")
            fill = "%5d %5.1f%% %5d %5.1f%%" % (comb, percent(comb, capacity), ffs,
                                                percent(ffs, capacity))
        print("%-6s %7d %7d %6d %7d %8d  %s" % (region, len(members), named, flops,
                                                 len(outside.get(region, [])),
                                                 len(unplaced.get(region, [])), fill))
        for cell, tile in sorted(outside.get(region, []))[:5]:
            print("  outside: %s at X%d/Y%d" % (cell, tile[0], tile[1]))
        if region != REST and flops == 0:
            failures.append((region, "coverage", "no flip-flop on the link clock"))
        if stray_flops.get(region):
            failures.append((region, "link clock", "%d flip-flops on the link clock outside "
                             "the region" % len(stray_flops[region])))
        if outside.get(region):
            failures.append((region, "outside", "%d cells outside the region" %
                             len(outside[region])))
        if unplaced.get(region):
            failures.append((region, "unplaced", "%d cells without a placement" %
                             len(unplaced[region])))
    failures += ram_site_check(cells, tiles, ram_groups, list(boxes.values()))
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
        writer = csv.DictWriter(handle, fieldnames=COLUMNS, lineterminator="\n")
        writer.writeheader()
        writer.writerows(rows)


def wrong_edge(row):
    if row["region"] == "link0":
        row["x_min"], row["x_max"] = "100", "125"


def other_edge(row):
    if row["region"] == "link1":
        row["edge"], row["x_min"], row["x_max"] = "right", "106", "126"


def above_edge_clocks(row):
    if row["region"] == "link1":
        row["y_min"], row["y_max"] = "10", "35"


def dead_pattern(row):
    if row["region"] == "link1" and row["unit"] == "trainer":
        row["pattern"] = row["pattern"].replace(r"u_train\.", r"u_trainer\.")


def narrow_pattern(row):
    if row["region"] == "link3" and row["unit"] == "receiver":
        row["pattern"] = row["pattern"].replace(r"|u_decode\.|u_framer\.", "")


def reach_into_link1(row):
    """Link 0's trainer row also catches link 1's trainer, whose flip-flops are on link 1's
    clock, so each of their clusters is claimed by two regions."""
    if row["region"] == "link0" and row["unit"] == "trainer":
        row["pattern"] = row["pattern"].replace(r"g_link\[0\]", r"g_link\[[01]\]")


def bare_link_control(row):
    """Link 2's link control row reduced to its reset synchronizers."""
    if row["region"] == "link2" and row["unit"] == "link control":
        row["pattern"] = r"^u_chip\.g_link\[2\]\.u_link\.(u_link_reset\.|u_bridge_reset\.)"


def synthetic_routed(regions, clocks, path, moved=None):
    """A small routed design. Each link has a cell that its pattern catches, with a carry
    cell chained to it, and a flip-flop on its clock that no pattern names, all inside its
    box; one free cell sits outside every box. moved is (region, kind) of the cell that is
    placed elsewhere: a link's caught cell or clock flip-flop to the middle of the die, or
    the free cell into link 0's box."""
    caught_names = {"receiver": "g_pair[0].u_align.self_test", "trainer": "u_train.self_test"}
    cells, netnames = {}, {}
    net = [2000]

    def new_net(name=None):
        net[0] += 1
        if name:
            netnames.setdefault(name, {"bits": []})["bits"].append(net[0])
        return net[0]

    def place(x, y):
        return {"NEXTPNR_BEL": "X%d/Y%d/SLICEA" % (x, y)}

    link_clock = {region: name for name, region in clocks.items()}
    for region in regions:
        x_min, y_min, x_max, y_max = region["box"]
        middle = ((x_min + x_max) // 2, (y_min + y_max) // 2)
        prefix = LINK_PREFIX % link_number(region) + "u_link."
        name = prefix + caught_names["receiver"]
        carry = new_net()
        cells[name] = {"type": "TRELLIS_COMB", "connections": {"FCO": [carry]},
                       "port_directions": {"FCO": "output"}, "attributes": place(*middle)}
        cells["$nextpnr_CCU2C_%d$CCU2_COMB0" % carry] = {
            "type": "TRELLIS_COMB", "connections": {"FCI": [carry]},
            "port_directions": {"FCI": "input"}, "attributes": place(*middle)}
        clock = new_net(link_clock[region["name"]])
        cells[prefix + "self_test_flop"] = {
            "type": "TRELLIS_FF", "connections": {"CLK": [clock], "Q": [new_net()]},
            "port_directions": {"CLK": "input", "Q": "output"}, "attributes": place(*middle)}
    cells["u_chip.self_test_free"] = {"type": "TRELLIS_COMB", "connections": {},
                                      "port_directions": {}, "attributes": place(63, 20)}
    if moved:
        region, kind = moved
        box = [r["box"] for r in regions if r["name"] == region][0] if region != REST else None
        if kind == "free":
            first = regions[0]["box"]
            target = "u_chip.self_test_free"
            spot = ((first[0] + first[2]) // 2, (first[1] + first[3]) // 2)
        else:
            prefix = LINK_PREFIX % link_number({"name": region}) + "u_link."
            target = prefix + (caught_names["receiver"] if kind == "caught" else "self_test_flop")
            spot = (63, box[1])
        cells[target]["attributes"] = place(*spot)
    with open(path, "w") as handle:
        json.dump({"modules": {"tc_fpga_top": {"cells": cells, "netnames": netnames}}}, handle)


class StandIn:
    """Just enough of nextpnr's context to run the pre-place script on a packed design."""

    class Item:
        def __init__(self, **fields):
            self.__dict__.update(fields)

    def __init__(self, design, clocks, ebr_sites=()):
        # One block RAM bel on each EBR site, enough for the site groups
        self.bels = {"X%d/Y%d/EBR" % site: site for site in sorted(ebr_sites)}
        self.bel_regions = {}
        cells = {name: self.Item(name=name, type=kind, ports=[]) for name, kind
                 in design.types.items()}
        nets = {}
        for net in set(design.drivers) | set(design.users):
            driver = design.drivers.get(net)
            names = sorted(design.net_names.get(net, {str(net)}))
            name = ([n for n in names if n in clocks] + names)[0]
            nets[net] = self.Item(name=name, driver=self.Item(
                cell=cells[driver[0]] if driver else None, port=driver[1] if driver else ""))
        for name, pins in design.pins.items():
            cells[name].ports = [(port, self.Item(net=nets.get(net))) for port, net in
                                 pins.items()]
        self.cells = list(cells.items())
        self.regions, self.constrained = [], {}

    def createRectangularRegion(self, name, *box):
        self.regions.append(name)

    def getBels(self):
        return list(self.bels)

    def getBelLocation(self, bel):
        return self.Item(x=self.bels[bel][0], y=self.bels[bel][1])

    def getBelType(self, bel):
        return "DP16KD"

    def addBelToRegion(self, region, bel):
        self.bel_regions.setdefault(region, []).append(bel)

    def constrainCellToRegion(self, cell, region):
        self.constrained[cell] = region


def self_test(table, packed, units):
    device = Device()
    clocks = read_link_clocks()
    design = design_from_json(packed)
    report = load_json(units)
    results = []

    def table_case(label, path, region, kind, unit=None, words=""):
        print("== %s" % label)
        regions = read_regions(path)
        failures = static_check(regions, device, design, report, clocks)
        if kind is None:
            good = not failures
        else:
            named = [f for f in failures if f[0] == region and f[1] == kind and
                     (unit is None or f[2].startswith(unit + ":")) and words in f[2]]
            good = bool(named)
        print("self-test %s: %s" % (label, "as expected" if good else "NOT as expected"))
        results.append(good)

    def routed_case(label, regions, moved, expected):
        print("== %s" % label)
        with tempfile.TemporaryDirectory() as folder:
            path = os.path.join(folder, "routed.json")
            synthetic_routed(regions, clocks, path, moved)
            failures = routed_check(path, regions, device, clocks)
        good = sorted((f[0], f[1]) for f in failures) == sorted(expected)
        print("self-test %s: %s" % (label, "as expected" if good else "NOT as expected"))
        results.append(good)

    table_case("committed table passes", table, None, None)
    with tempfile.TemporaryDirectory() as folder:
        path = os.path.join(folder, "regions.csv")
        cases = [
            ("link0 on the right edge fails on its edge", wrong_edge, "link0", "edge", None, ""),
            ("link1 mirrored to the right edge fails on its pins", other_edge, "link1", "pins",
             None, ""),
            ("link1 above the edge clocks fails on its pins", above_edge_clocks, "link1",
             "pins", None, ""),
            ("link1 trainer pattern that catches nothing fails on coverage", dead_pattern,
             "link1", "coverage", "trainer", "catches no cell"),
            ("link3 receiver pattern without decoder and framer fails on coverage",
             narrow_pattern, "link3", "coverage", "receiver", "under"),
            ("link2 link control reduced to its reset synchronizers fails on its link side",
             bare_link_control, "link2", "coverage", "link control", "link side"),
            ("link0 trainer pattern reaching into link1 splits clusters", reach_into_link1,
             "clusters", "split", None, "span two regions"),
        ]
        for label, edit, region, kind, unit, words in cases:
            edited_table(table, path, edit)
            table_case(label, path, region, kind, unit, words)
    # The pre-place script itself, on the committed table and on one that splits clusters
    for label, edit, stops in (("pre-place script constrains every placed cell", None, False),
                               ("pre-place script stops on clusters split between links",
                                reach_into_link1, True)):
        print("== %s" % label)
        with tempfile.TemporaryDirectory() as folder:
            path = os.path.join(folder, "regions.csv")
            edited_table(table, path, edit or (lambda row: None))
            context = StandIn(design, clocks)
            printed = io.StringIO()
            try:
                with contextlib.redirect_stdout(printed):
                    constrain(context, read_regions(path), clocks)
                stopped = False
            except SystemExit as stop:
                print(stop)
                stopped = True
            lines = printed.getvalue().splitlines()
            print("\n".join(lines[:3] + ["(%d lines)" % len(lines)]))
        placed = sum(1 for kind in design.types.values() if kind in PLACED_TYPES)
        good = stopped if stops else (not stopped and len(context.constrained) == placed)
        print("self-test %s: %s" % (label, "as expected" if good else "NOT as expected"))
        results.append(good)

    # The site groups, on the table, on the packed design and in the pre-place script
    regions = read_regions(table)
    groups = read_ram_sites()

    def with_unit(edit):
        return [dict(group, units=[edit(dict(unit)) for unit in group["units"]])
                for group in groups]

    def one_more(unit):
        unit["count"] += 1
        return unit

    def dead(unit):
        unit["pattern"] += "_none"
        return unit

    first = groups[0]
    for label, edited, packed_design, expected in (
            ("committed site table passes on the packed design", groups, design, 0),
            ("site group on row 83 fails", [dict(first, rows=[83] + first["rows"][1:])],
             None, 2),
            ("site group of five columns fails on its free sites",
             [dict(first, x_max=first["x_min"] + 4)], None, 1),
            ("site group with one more RAM than matches fails", with_unit(one_more), design,
             len(first["units"])),
            ("site group whose patterns match nothing fails", with_unit(dead), design,
             len(first["units"]))):
        print("== %s" % label)
        failures = ram_table_check(device, regions, edited, packed_design)
        good = len(failures) == expected and all(f[1] == "RAM sites" for f in failures)
        print("self-test %s: %s" % (label, "as expected" if good else "NOT as expected"))
        results.append(good)

    print("== site table with a header only fails")
    with tempfile.TemporaryDirectory() as folder:
        path = os.path.join(folder, "ram_sites.csv")
        with open(RAM_SITE_TABLE) as source:
            header = source.readline()
        with open(path, "w") as handle:
            handle.write(header)
        try:
            read_ram_sites(path)
            good = False
        except TableError as error:
            print(error)
            good = True
    print("self-test site table with a header only fails: %s" %
          ("as expected" if good else "NOT as expected"))
    results.append(good)

    for label, edited, stops in (("pre-place script puts the site groups on their sites",
                                  groups, False),
                                 ("pre-place script stops on a count one too high",
                                  with_unit(one_more), True)):
        print("== %s" % label)
        context = StandIn(design, clocks, device.ebr_sites)
        printed = io.StringIO()
        try:
            with contextlib.redirect_stdout(printed):
                constrain(context, regions, clocks, edited)
            stopped = False
        except SystemExit as stop:
            print(stop)
            stopped = True
        lines = [line for line in printed.getvalue().splitlines() if "ram_" in line]
        print("\n".join(lines))
        if stops:
            good = stopped
        else:
            name = first["name"]
            sites = {context.bels[bel] for bel in context.bel_regions.get(name, [])}
            held = [cell for cell, region in context.constrained.items() if region == name]
            good = (not stopped and len(held) == ram_count(first) and
                    all(on_ram_sites(first, *site) for site in sites) and
                    len(sites) >= len(held) and
                    not any(inside(r["box"], *site) for r in regions for site in sites))
        print("self-test %s: %s" % (label, "as expected" if good else "NOT as expected"))
        results.append(good)

    routed_case("routed design with every cell at home passes", regions, None, [])
    routed_case("routed design with a link2 caught cell outside fails", regions,
                ("link2", "caught"), [("link2", "outside")])
    routed_case("routed design with a link1 clock flip-flop outside fails", regions,
                ("link1", "flop"), [("link1", "link clock"), ("link1", "outside")])
    routed_case("routed design with a free cell in link0's box fails", regions,
                (REST, "free"), [(REST, "outside")])

    # Block RAM site groups, on a few placed RAMs
    # The cases place one RAM of the group's first unit, so the test group expects one
    group = dict(groups[0], units=[dict(groups[0]["units"][0], count=1)])
    site = (group["x_min"] + 1, group["rows"][-1])
    elsewhere = (group["x_max"] + 20, 22)
    member = "u_chip.u_stats_merge.u_merge.g_bank[0].u_buffer.mem.0.0"
    other = "u_chip.u_lane_array.g_group[0].g_lane[0].u_lane.g_bank[0].u_cells.mem.0.0"
    link = "u_chip.g_link[0].u_link.u_bridge.u_store.mem.0.0"
    link_box = next(r["box"] for r in regions if r["name"] == "link0")
    in_box = (group["x_min"] + 1, link_box[1])
    for label, placed, expected in (
            ("merge RAM on its sites passes", {member: site, other: elsewhere}, 0),
            ("link RAM in its box within the group's columns passes",
             {member: site, link: in_box}, 0),
            ("merge RAM on row 22 fails", {member: elsewhere, other: elsewhere}, 1),
            ("lane RAM on the merge sites fails", {member: site, other: site}, 1),
            ("group whose pattern matches no RAM fails", {other: elsewhere}, 1),
            ("committed group with one RAM of its units fails on the counts",
             {member: site, other: elsewhere}, len(groups[0]["units"]))):
        print("== %s" % label)
        cells = {name: {"type": "DP16KD"} for name in placed}
        test_group = groups[0] if label.startswith("committed") else group
        failures = ram_site_check(cells, placed, [test_group], [r["box"] for r in regions])
        good = len(failures) == expected and all(f[1] == "RAM sites" for f in failures)
        print("self-test %s: %s" % (label, "as expected" if good else "NOT as expected"))
        results.append(good)

    passed = sum(results)
    print("region self-test: %d of %d cases as expected" % (passed, len(results)))
    print("selftest: %d passed, %d failed" % (passed, len(results) - passed))
    return 0 if passed == len(results) else 1


def main():
    parser = argparse.ArgumentParser()
    sub = parser.add_subparsers(dest="command", required=True)
    for command in ("static", "self-test"):
        check = sub.add_parser(command)
        check.add_argument("packed", help="packed design written by nextpnr --pack-only")
        check.add_argument("units", help="unit report of the synthesis that keeps the hierarchy")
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
            regions, failures = run_static(args.table, args.packed, args.units)
            return summary(label, regions, failures)
        if args.command == "geometry":
            regions, failures = run_geometry(args.table)
            return summary(label, regions, failures)
        if args.command == "self-test":
            return self_test(args.table, args.packed, args.units)
        regions = read_regions(args.table)
        clocks = read_link_clocks()
        ram_groups = read_ram_sites()
        device = Device()
        passed = failed = 0
        for run in args.runs:
            print("== %s" % run)

            # A routed design left by an earlier run must not stand for a failed one
            exit_path = os.path.join(run, "exit_code")
            code = open(exit_path).read().strip() if os.path.exists(exit_path) else "missing"
            if code != "0":
                why = " (stopped by the placement time limit)" if code == "143" else ""
                print("FAIL %s: nextpnr exit code %s%s, see nextpnr.out" % (run, code, why))
                failed += 1
                continue
            failures = routed_check(os.path.join(run, "routed.json"), regions, device, clocks,
                                    ram_groups)
            bad = len({region for region, _, _ in failures})
            passed += len(regions) + 1 + len(ram_groups) - bad
            failed += bad
        print("%s: %d passed, %d failed" % (label, passed, failed))
        return 1 if failed else 0
    except (CheckError, TableError) as error:
        print("FAIL %s" % error)
        print("%s: 0 passed, 1 failed" % label)
        return 1


if __name__ == "__main__":
    sys.exit(main())
