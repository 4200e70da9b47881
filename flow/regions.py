#!/usr/bin/env python3
"""Link regions: the table, the region of every packed cluster, and the pre-place script."""

import argparse
import csv
import json
import os
import re
import signal
import subprocess
import sys
import time

FLOW = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(FLOW)
REGION_TABLE = os.path.join(ROOT, "constraints", "regions.csv")
CLOCK_TABLE = os.path.join(ROOT, "constraints", "clock_table.csv")
RAM_SITE_TABLE = os.path.join(ROOT, "constraints", "ram_sites.csv")
RAM_SITE_COLUMNS = ["group", "rows", "x_min", "x_max", "unit", "count", "pattern"]
COLUMNS = ["region", "edge", "x_min", "y_min", "x_max", "y_max", "unit", "module", "pattern"]
EDGES = ("left", "right")

# Every cluster that no link claims goes here: the die outside the link boxes
REST = "rest"

# Cells that the placer moves. I/O, clock and PLL cells are placed by the packer and the
# LPF, so they keep no region.
PLACED_TYPES = ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD", "MULT18X18D", "ALU54B")

# Inputs that bind a cell to its driver in one packed cluster. A flip-flop whose DI is
# connected was packed with the LUT that drives it, whatever that LUT's fan-out, since
# the packer moves every other flip-flop's data to M. Carries, wide-function muxes and
# distributed RAM are tied to the cell that drives these inputs.
CLUSTER_INPUTS = {
    "TRELLIS_FF": ("DI",),
    "TRELLIS_COMB": ("FCI", "F1", "FXA", "FXB", "WAD0", "WAD1", "WAD2", "WAD3", "WD"),
}

# The blocked LUTs of a distributed RAM have no connections, only their RAM's name
RAM_PART = re.compile(r"^(.*)\$(RAMW_SLICE|RAMW_BLOCK\d|DPRAM_COMB\d)$")

# A crossing into a link starts at a flip-flop that drives one of these inputs of a link
# flip-flop, directly or through one LUT. Reset pins are left out, because a reset
# assertion has no delay bound and the core reset reaches every link.
CROSSING_INPUTS = ("DI", "M", "CE")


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
        if row["region"] == REST:
            raise TableError("%s: %s names the rest of the die, not a link" % (where, REST))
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


def read_ram_sites(path=RAM_SITE_TABLE):
    """Block RAM site groups: the RAMs whose names match one of a group's patterns are
    placed on the group's EBR rows between its columns, and no other RAM is. Each pattern
    must match exactly its count of block RAMs."""
    if not os.path.exists(path):
        raise TableError("missing %s" % path)
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle)
        if reader.fieldnames != RAM_SITE_COLUMNS:
            raise TableError("%s: header must be %s" % (path, ",".join(RAM_SITE_COLUMNS)))
        rows = list(reader)
    if not rows:
        raise TableError("%s has no rows" % path)
    groups = {}
    for number, row in enumerate(rows, start=2):
        where = "%s line %d" % (path, number)
        try:
            sites = {"rows": [int(y) for y in row["rows"].split()],
                     "x_min": int(row["x_min"]), "x_max": int(row["x_max"])}
            unit = {"unit": row["unit"], "count": int(row["count"]), "pattern": row["pattern"]}
            re.compile(row["pattern"])
        except (ValueError, re.error, AttributeError) as error:
            raise TableError("%s: %s" % (where, error))
        if not sites["rows"] or sites["x_min"] > sites["x_max"]:
            raise TableError("%s: no rows, or x_min above x_max" % where)
        if unit["count"] <= 0 or not unit["unit"]:
            raise TableError("%s: a unit needs a name and a count above zero" % where)
        name = "ram_" + row["group"]
        group = groups.setdefault(name, dict(sites, name=name, units=[]))
        if any(group[key] != sites[key] for key in sites):
            raise TableError("%s: group %s is drawn differently on another row" %
                             (where, row["group"]))
        if unit["unit"] in [u["unit"] for u in group["units"]]:
            raise TableError("%s: unit %s listed twice" % (where, unit["unit"]))
        group["units"].append(unit)
    return list(groups.values())


def ram_count(group):
    return sum(unit["count"] for unit in group["units"])


def on_ram_sites(group, x, y):
    return y in group["rows"] and group["x_min"] <= x <= group["x_max"]


def ram_unit_of(groups, cell, kind):
    """The site group and unit of a block RAM of the rest of the die, or (None, None)."""
    if kind != "DP16KD":
        return None, None
    for group in groups:
        for unit in group["units"]:
            if re.search(unit["pattern"], cell):
                return group, unit
    return None, None


def ram_group_of(groups, cell, kind):
    return ram_unit_of(groups, cell, kind)[0]


def read_link_clocks(path=CLOCK_TABLE):
    """Region of each link clock net, from the clock table (clock link0 is region link0)."""
    if not os.path.exists(path):
        raise TableError("no clock table at %s" % path)
    with open(path, newline="") as handle:
        rows = list(csv.DictReader(handle))
    clocks = {row["object"]: row["clock"] for row in rows
              if re.fullmatch(r"link\d+", row.get("clock") or "")}
    if not clocks:
        raise TableError("%s lists no link clock" % path)
    return clocks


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


def inside(box, x, y):
    return box[0] <= x <= box[2] and box[1] <= y <= box[3]


# Packed design

class Design:
    """Cells and nets of a packed design, read from nextpnr or from a JSON file it wrote."""

    def __init__(self):
        self.types = {}
        self.pins = {}
        self.drivers = {}
        self.users = {}
        self.net_names = {}

    def add_cell(self, name, kind):
        self.types[name] = kind
        self.pins[name] = {}

    def add_pin(self, cell, port, net, output):
        self.pins[cell][port] = net
        if output:
            self.drivers[net] = (cell, port)
        else:
            self.users.setdefault(net, []).append((cell, port))

    def net(self, cell, port):
        return self.pins[cell].get(port)

    def driver(self, cell, port):
        net = self.net(cell, port)
        return self.drivers.get(net) if net is not None else None

    def loads(self, cell, port):
        net = self.net(cell, port)
        return self.users.get(net, []) if net is not None else []

    def clock(self, cell):
        """Names of the net on a flip-flop's clock pin, global buffer prefix removed."""
        net = self.net(cell, "CLK")
        return self.net_names.get(net, set()) if net is not None else set()


def design_from_json(path):
    """A design written by nextpnr (packed or routed), one flattened module."""
    if not os.path.exists(path):
        raise TableError("missing file %s" % path)
    with open(path) as handle:
        try:
            modules = json.load(handle).get("modules", {})
        except ValueError as error:
            raise TableError("%s is not JSON: %s" % (path, error))
    if len(modules) != 1:
        raise TableError("%s has %d modules, expected one" % (path, len(modules)))
    design = design_from_module(next(iter(modules.values())))
    if not design.types:
        raise TableError("%s has no cells" % path)
    return design


def design_from_module(module):
    """The same from the one module of a design already read."""
    design = Design()
    for name, net in module.get("netnames", {}).items():
        for bit in net.get("bits", []):
            design.net_names.setdefault(bit, set()).add(name.replace("$glbnet$", ""))
    for name, cell in module.get("cells", {}).items():
        design.add_cell(name, cell["type"])
        directions = cell.get("port_directions", {})
        for port, bits in cell.get("connections", {}).items():
            if len(bits) == 1 and bits[0] not in ("0", "1", "x", "z"):
                design.add_pin(name, port, bits[0], directions.get(port) == "output")
    return design


def design_from_context(ctx):
    """The packed design inside nextpnr, as the pre-place script sees it."""
    design = Design()
    for name, cell in ctx.cells:
        design.add_cell(name, cell.type)
        for port, info in cell.ports:
            net = info.net
            if net is None:
                continue
            driver = net.driver
            output = driver.cell is not None and driver.cell.name == name and \
                driver.port == port
            design.add_pin(name, port, net.name, output)
            design.net_names.setdefault(net.name, {net.name.replace("$glbnet$", "")})
    return design


# Clusters and membership

def clusters(design):
    """Root of the packed cluster of every placed cell."""
    parent = {}

    def find(cell):
        parent.setdefault(cell, cell)
        while parent[cell] != cell:
            parent[cell] = parent[parent[cell]]
            cell = parent[cell]
        return cell

    def join(first, second):
        root_first, root_second = find(first), find(second)
        if root_first != root_second:
            parent[max(root_first, root_second)] = min(root_first, root_second)

    rams = {}
    for cell, kind in design.types.items():
        if kind not in PLACED_TYPES:
            continue
        find(cell)
        for port in CLUSTER_INPUTS.get(kind, ()):
            driver = design.driver(cell, port)
            if driver is not None and design.types[driver[0]] in PLACED_TYPES:
                join(cell, driver[0])
        part = RAM_PART.match(cell)
        if part:
            join(cell, rams.setdefault(part.group(1), cell))
    return {cell: find(cell) for cell in parent}


def is_flop(design, cell):
    return design.types.get(cell) == "TRELLIS_FF"


def link_of_flop(design, cell, clocks):
    if not is_flop(design, cell):
        return None
    found = [clocks[name] for name in design.clock(cell) if name in clocks]
    return found[0] if found else None


def crossing_targets(design, cell, clocks):
    """Links whose flip-flops a flip-flop off the link clocks feeds, directly or through a LUT."""
    links = set()
    for load, port in design.loads(cell, "Q"):
        link = link_of_flop(design, load, clocks)
        if link is not None and port in CROSSING_INPUTS:
            links.add(link)
        elif design.types.get(load) == "TRELLIS_COMB":
            for second, second_port in design.loads(load, "F"):
                link = link_of_flop(design, second, clocks)
                if link is not None and second_port in CROSSING_INPUTS:
                    links.add(link)
    return links


def membership(design, regions, clocks):
    """Region of every placed cell, how each cluster got it, and the clusters that two
    regions claim.

    A cell is claimed by the first table row whose pattern catches its name, by the link
    whose clock drives it (flip-flops), or by the link into which it launches a crossing.
    A cluster goes whole to the one region its cells claim, and to the rest of the die
    when none does. A lone LUT left over goes to the link that all its loads are in.
    """
    compiled = [(region["name"], unit["unit"], re.compile(unit["pattern"]))
                for region in regions for unit in region["units"]]
    claims = {}
    for cell, kind in design.types.items():
        if kind not in PLACED_TYPES:
            continue
        found = []
        for region, unit, pattern in compiled:
            if pattern.search(cell):
                found.append((region, "row " + unit))
                break
        link = link_of_flop(design, cell, clocks)
        if link is not None:
            found.append((link, "clock"))
        elif is_flop(design, cell):
            found += [(target, "crossing") for target in sorted(crossing_targets(design, cell,
                                                                                 clocks))]
        if found:
            claims[cell] = found

    roots = clusters(design)
    members = {}
    for cell, root in roots.items():
        members.setdefault(root, []).append(cell)
    owner, reason, conflicts = {}, {}, []
    for root, cells in members.items():
        claimed = {}
        for cell in cells:
            for region, why in claims.get(cell, ()):
                claimed.setdefault(region, []).append((cell, why))
        if len(claimed) > 1:
            conflicts.append((root, sorted(cells), claimed))
            continue
        region = next(iter(claimed)) if claimed else REST
        for cell in cells:
            owner[cell] = region
            if cell in claims:
                reason[cell] = claims[cell][0][1]
            else:
                reason[cell] = "cluster" if claimed else REST

    # A lone LUT that feeds one link alone is that link's logic, whatever its name (the
    # gates after stop_seen, for example), so no link path leaves its region through it
    lone = [cells[0] for cells in members.values()
            if len(cells) == 1 and design.types[cells[0]] == "TRELLIS_COMB"]
    changed = True
    while changed:
        changed = False
        for cell in lone:
            if owner.get(cell) != REST:
                continue
            fed = {owner.get(load) for load, _ in design.loads(cell, "F")} - {None}
            if len(fed) == 1 and REST not in fed:
                owner[cell] = fed.pop()
                reason[cell] = "loads"
                changed = True
    return owner, reason, conflicts


def describe_conflicts(conflicts, limit=20):
    lines = []
    for root, cells, claimed in conflicts[:limit]:
        lines.append("cluster of %d cells at %s spans %s:" %
                     (len(cells), root, " and ".join(sorted(claimed))))
        for region in sorted(claimed):
            for cell, why in claimed[region][:3]:
                lines.append("  %s by %s: %s" % (region, why, cell))
    if len(conflicts) > limit:
        lines.append("and %d more clusters" % (len(conflicts) - limit))
    return lines


# Pre-place script

def constrain(ctx, regions, clocks, ram_groups=()):
    """Stop on a cluster that spans two regions, else create the regions and constrain
    every placed cell to one of them."""
    design = design_from_context(ctx)
    owner, reason, conflicts = membership(design, regions, clocks)
    if conflicts:
        for line in describe_conflicts(conflicts):
            print("Error: %s" % line)
        raise SystemExit("pre-place: %d packed clusters span two regions" % len(conflicts))

    boxes = [region["box"] for region in regions]
    for region in regions:
        ctx.createRectangularRegion(region["name"], *region["box"])

    # Block RAM site groups of the rest of the die. Their sites leave the rest, so the
    # regions still share no bel.
    group_bels = {}
    for group in ram_groups:
        ctx.createRectangularRegion(group["name"], 0, 0, -1, -1)
        group_bels[group["name"]] = 0
    for cell, region in list(owner.items()):
        group = ram_group_of(ram_groups, cell, design.types[cell]) if region == REST else None
        if group is not None:
            owner[cell] = group["name"]
            reason[cell] = "RAM sites"

    # The rest of the die is every bel outside the link boxes, so no two regions share a
    # bel. The refinement after the static placer then cannot swap a cell out of its region,
    # because the cell it displaces always sits in the mover's own region.
    ctx.createRectangularRegion(REST, 0, 0, -1, -1)
    rest_bels = 0
    for bel in ctx.getBels():
        location = ctx.getBelLocation(bel)
        if any(inside(box, location.x, location.y) for box in boxes):
            continue
        group = None
        if ctx.getBelType(bel) == "DP16KD":
            group = next((g for g in ram_groups if on_ram_sites(g, location.x, location.y)),
                         None)
        if group is not None:
            ctx.addBelToRegion(group["name"], bel)
            group_bels[group["name"]] += 1
        else:
            ctx.addBelToRegion(REST, bel)
            rest_bels += 1

    counts = {}
    for cell, region in owner.items():
        ctx.constrainCellToRegion(cell, region)
        counts.setdefault(region, {}).setdefault(reason[cell], 0)
        counts[region][reason[cell]] += 1
    for region in [r["name"] for r in regions] + [g["name"] for g in ram_groups] + [REST]:
        found = counts.get(region, {})
        print("Info: region %s holds %d cells (%s)" % (
            region, sum(found.values()),
            ", ".join("%s %d" % (why, found[why]) for why in sorted(found))))
    for group in ram_groups:
        name, sites = group["name"], group_bels[group["name"]]
        held = sum(counts.get(name, {}).values())
        print("Info: region %s has %d block RAM sites" % (name, sites))
        for unit in group["units"]:
            matched = sum(1 for cell, region in owner.items() if region == name and
                          ram_unit_of([group], cell, design.types[cell])[1] is unit)
            print("Info: region %s holds %d block RAMs of the %s, %d expected" %
                  (name, matched, unit["unit"], unit["count"]))
            if matched != unit["count"]:
                raise SystemExit("pre-place: %d block RAMs of the %s match, %d expected" %
                                 (matched, unit["unit"], unit["count"]))
        if held > sites:
            raise SystemExit("pre-place: %d block RAMs for the %d sites of %s" %
                             (held, sites, name))
    print("Info: region %s has %d bels" % (REST, rest_bels))


# Placement time limit. The static legaliser never gives up on a cluster that no location
# satisfies, so a shell outside nextpnr stops it when placement runs past the limit. Python
# cannot do the waiting itself, because nextpnr holds the interpreter's lock while it places.
# The pre-route script ends the watch, so routing has no limit.
watch = None
watch_start = None


def watch_placement():
    global watch, watch_start
    watch_start = time.time()
    limit = int(os.environ.get("PLACE_TIME_LIMIT", "0"))
    if limit <= 0:
        raise SystemExit("pre-place: PLACE_TIME_LIMIT must give the placement time limit in s")
    process = os.getpid()
    script = ("for second in $(seq %d); do sleep 1; kill -0 %d 2>/dev/null || exit 0; done; "
              "echo 'Error: placement ran past its limit of %d s' >&2; kill -TERM %d" %
              (limit, process, limit, process))
    watch = subprocess.Popen(["sh", "-c", script], start_new_session=True)
    print("Info: placement time limit %d s" % limit)


def end_watch():
    if watch is not None:
        os.killpg(watch.pid, signal.SIGTERM)
        watch.wait()
        print("Info: placement finished after %.0f s, within its time limit" %
              (time.time() - watch_start))


def write_scripts(regions, clocks, ram_groups, path):
    """The pre-place script at path, and the pre-route script beside it."""
    lines = ["# Placer regions, written by flow/regions.py from constraints/regions.csv "
             "and constraints/ram_sites.csv",
             "import sys",
             "sys.path.insert(0, %r)" % FLOW,
             "import regions",
             "",
             "REGIONS = %r" % regions,
             "CLOCKS = %r" % clocks,
             "RAM_GROUPS = %r" % ram_groups,
             "regions.watch_placement()",
             "regions.constrain(ctx, REGIONS, CLOCKS, RAM_GROUPS)"]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    with open(os.path.join(os.path.dirname(path), "pre_route.py"), "w") as handle:
        handle.write("# Written by flow/regions.py\nimport regions\nregions.end_watch()\n")


def main():
    parser = argparse.ArgumentParser()
    sub = parser.add_subparsers(dest="command", required=True)
    script = sub.add_parser("script")
    script.add_argument("output")
    script.add_argument("--table", default=REGION_TABLE)
    args = parser.parse_args()

    try:
        regions = read_regions(args.table)
        clocks = read_link_clocks()
        ram_groups = read_ram_sites()
    except TableError as error:
        sys.exit("region table: %s" % error)
    write_scripts(regions, clocks, ram_groups, args.output)


if __name__ == "__main__":
    main()
