#!/usr/bin/env python3
"""Check the link regions and block RAM sites of routed seeds, from the two tables and routed.json alone."""

import argparse
import csv
import json
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

REPOSITORY = Path(__file__).resolve().parents[3]
LINKS = range(4)
LOGIC_TYPES = {"TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD", "MULT18X18D", "ALU54B"}
BEL_PATTERN = re.compile(r"X(\d+)/Y(\d+)/(\S+)$")
LINK_NAME = re.compile(r"u_chip\.g_link\[(\d+)\]\.u_link\.")
WRAPPER_NAME = re.compile(r"g_link_io\[(\d+)\]\.")

# Foreign categories, and whether one cell fails the seed. Fixed sites are set by the pins
# and the device, packer carry cells have no hierarchical name, and the link's I/O wrapper
# lies outside u_chip.g_link, so these are listed without failing.
CATEGORIES = {
    "other link": True,
    "other unit": True,
    "flip-flop on another clock": True,
    "carry cell of another chain": True,
    "fixed site": False,
    "own I/O wrapper logic": False,
    "carry cell of own chain": False,
    "unclassified": False,
}


class CheckError(Exception):
    pass


def read_boxes(path):
    boxes = {}
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle)
        needed = {"region", "x_min", "y_min", "x_max", "y_max"}
        if not needed <= set(reader.fieldnames or []):
            raise CheckError(f"{path}: header lacks {sorted(needed - set(reader.fieldnames or []))}")
        for row in reader:
            match = re.fullmatch(r"link(\d+)", row["region"])
            if not match:
                continue
            link = int(match[1])
            box = tuple(int(row[key]) for key in ("x_min", "y_min", "x_max", "y_max"))
            if boxes.setdefault(link, box) != box:
                raise CheckError(f"{path}: rows of link{link} give two boxes")
    missing = [link for link in LINKS if link not in boxes]
    if missing:
        raise CheckError(f"{path}: no box for link {missing}")
    return boxes


def read_ram_sites(path):
    groups = {}
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle)
        needed = {"group", "rows", "x_min", "x_max", "unit", "count", "pattern"}
        if not needed <= set(reader.fieldnames or []):
            raise CheckError(f"{path}: header lacks {sorted(needed - set(reader.fieldnames or []))}")
        for line, row in enumerate(reader, start=2):
            if any(row[key] is None for key in needed) or None in row:
                raise CheckError(f"{path}:{line}: wrong number of fields")
            try:
                rows = tuple(sorted({int(word) for word in row["rows"].split()}))
                columns = (int(row["x_min"]), int(row["x_max"]))
                count = int(row["count"])
                pattern = re.compile(row["pattern"])
            except (ValueError, re.error) as error:
                raise CheckError(f"{path}:{line}: {error}")
            if not rows or columns[0] > columns[1] or count < 1 or not row["pattern"] or not row["unit"]:
                raise CheckError(f"{path}:{line}: no rows, empty column range, count below 1 or blank field")
            group = groups.setdefault(row["group"], {"rows": rows, "columns": columns, "units": {}})
            if (group["rows"], group["columns"]) != (rows, columns):
                raise CheckError(f"{path}:{line}: group {row['group']} gives two site ranges")
            if row["unit"] in group["units"]:
                raise CheckError(f"{path}:{line}: unit {row['unit']} of {row['group']} given twice")
            group["units"][row["unit"]] = (count, pattern)
    if not groups:
        raise CheckError(f"{path}: no group")
    return groups


def load_design(path):
    if not path.is_file():
        raise CheckError(f"{path} is missing")
    try:
        with open(path) as handle:
            design = json.load(handle)
        modules = design["modules"]
        tops = [module for module in modules.values()
                if int(str(module.get("attributes", {}).get("top", "0")), 2)]
        if len(tops) != 1 and len(modules) == 1:
            tops = list(modules.values())
        if len(tops) != 1:
            raise CheckError(f"{path}: cannot find the top module")
        return tops[0]["cells"]
    except (ValueError, KeyError, TypeError, AttributeError) as error:
        raise CheckError(f"{path} is not a routed design: {error!r}")


def place(cells):
    places = {}
    for name, cell in cells.items():
        bel = cell.get("attributes", {}).get("NEXTPNR_BEL")
        if bel is None:
            raise CheckError(f"cell {name} has no NEXTPNR_BEL")
        match = BEL_PATTERN.match(bel)
        if not match:
            raise CheckError(f"cell {name} has an unparsed BEL {bel!r}")
        places[name] = (int(match[1]), int(match[2]), match[3])
    return places


def inside(place, box):
    x, y, _ = place
    return box[0] <= x <= box[2] and box[1] <= y <= box[3]


def slice_of(place):
    x, y, bel = place
    return (x, y, bel.split(".")[0])


def net_ends(cells):
    drivers = {}
    sinks = defaultdict(list)
    for name, cell in cells.items():
        directions = cell["port_directions"]
        for port, bits in cell["connections"].items():
            for bit in bits:
                if not isinstance(bit, int):
                    continue
                if directions[port] == "output":
                    drivers[bit] = (name, port)
                else:
                    sinks[bit].append((name, port))
    return drivers, sinks


def link_clocks(cells, sinks):
    """Nets of each link's divided clock, from the CLKDIVF output through any DCCA."""
    clocks = {}
    found = Counter()
    for name, cell in cells.items():
        if cell["type"] != "CLKDIVF":
            continue
        match = WRAPPER_NAME.match(name)
        if not match:
            raise CheckError(f"CLKDIVF {name} names no link")
        link = int(match[1])
        found[link] += 1
        pending = list(cell["connections"].get("CDIVX", []))
        while pending:
            bit = pending.pop()
            if not isinstance(bit, int) or bit in clocks:
                continue
            clocks[bit] = link
            for sink, port in sinks[bit]:
                if cells[sink]["type"] == "DCCA" and port == "CLKI":
                    pending += cells[sink]["connections"].get("CLKO", [])
    wrong = [link for link in LINKS if found[link] != 1]
    if wrong:
        raise CheckError(f"links {wrong} have no single CLKDIVF")
    return clocks


def owners(cells, places, clocks, drivers):
    """Links that own each cell: by name, by clock, then through a LUT feeding its slice's flip-flop."""
    base = {}
    for name, cell in cells.items():
        links = set()
        match = LINK_NAME.match(name)
        if match:
            links.add(int(match[1]))
        directions = cell["port_directions"]
        for port, bits in cell["connections"].items():
            if directions[port] != "output":
                links.update(clocks[bit] for bit in bits if bit in clocks)
        base[name] = links

    owned = {name: set(links) for name, links in base.items()}
    for name, cell in cells.items():
        if cell["type"] != "TRELLIS_FF":
            continue
        data = cell["connections"].get("DI", [])
        if not data or data[0] not in drivers:
            continue
        lut, port = drivers[data[0]]
        if cells[lut]["type"] != "TRELLIS_COMB" or port not in ("F", "OFX"):
            continue
        if slice_of(places[lut]) != slice_of(places[name]):
            continue
        owned[lut] |= base[name]
        owned[name] |= base[lut]
    return owned


def carry_chains(cells, drivers, sinks):
    chain = {}
    for name, cell in cells.items():
        if name in chain or cell["type"] != "TRELLIS_COMB" or cell["parameters"].get("MODE") != "CCU2":
            continue
        pending = [name]
        while pending:
            member = pending.pop()
            if member in chain:
                continue
            chain[member] = name
            connections = cells[member]["connections"]
            for bit in connections.get("FCO", []):
                pending += [sink for sink, port in sinks.get(bit, []) if port == "FCI"]
            for bit in connections.get("FCI", []):
                driver, port = drivers.get(bit, (None, None))
                if port == "FCO":
                    pending.append(driver)
    return chain


def identity(name, owned):
    """What a named cell belongs to, for sorting the carry cells that the packer adds."""
    if owned[name]:
        return {("link", link) for link in owned[name]}
    match = WRAPPER_NAME.match(name)
    if match:
        return {("wrapper", int(match[1]))}
    if name.startswith("$"):
        return set()
    return {("unit", None)}


def categorize(name, cell, link, owned, chain_labels, chains):
    if cell["type"] not in LOGIC_TYPES:
        return "fixed site"
    if owned[name]:
        return "other link"
    wrapper = WRAPPER_NAME.match(name)
    if wrapper and int(wrapper[1]) != link:
        return "other link"
    if cell["type"] == "TRELLIS_FF":
        return "flip-flop on another clock"
    if wrapper:
        return "own I/O wrapper logic"
    if not name.startswith("$"):
        return "other unit"
    labels = chain_labels.get(chains.get(name), set())
    if not labels:
        return "unclassified"
    if labels <= {("link", link), ("wrapper", link)}:
        return "carry cell of own chain"
    return "carry cell of another chain"


def on_sites(place, group, boxes):
    x, y, _ = place
    return (y in group["rows"] and group["columns"][0] <= x <= group["columns"][1]
            and not any(inside(place, box) for box in boxes.values()))


def check_ram_sites(cells, places, groups, boxes, verbose):
    rams = sorted(name for name, cell in cells.items() if cell["type"] == "DP16KD")
    failures = []
    for label, group in groups.items():
        rows = " ".join(str(row) for row in group["rows"])
        print(f"  {label}  EBR rows {rows}, x {group['columns'][0]}-{group['columns'][1]}, outside the link boxes")
        width = max(len(unit) for unit in group["units"])
        members = set()
        for unit, (count, pattern) in group["units"].items():
            found = [name for name in rams if pattern.search(name)]
            off = [name for name in found if not on_sites(places[name], group, boxes)]
            members.update(found)
            print(f"    {unit:{width}}  {len(found):4d} found  {count:4d} expected  {len(off):4d} off the sites")
            for name in off if verbose else off[:5]:
                print(f"      off the sites: {name} at {places[name][0]},{places[name][1]}")
            if len(found) != count:
                failures.append(f"{label}: {unit} has {len(found)} block RAMs against {count}")
            if off:
                failures.append(f"{label}: {len(off)} {unit} block RAMs off the sites")

        others = [name for name in rams if name not in members and on_sites(places[name], group, boxes)]
        print(f"    other block RAMs on the sites  {len(others)}")
        for name in others if verbose else others[:5]:
            print(f"      on the sites: {name} at {places[name][0]},{places[name][1]}")
        if others:
            failures.append(f"{label}: {len(others)} other block RAMs on the sites")
    return failures


def check_seed(seed, boxes, groups, verbose):
    cells = load_design(seed / "routed.json")
    places = place(cells)
    drivers, sinks = net_ends(cells)
    clocks = link_clocks(cells, sinks)
    owned = owners(cells, places, clocks, drivers)
    chains = carry_chains(cells, drivers, sinks)
    chain_labels = defaultdict(set)
    for name, head in chains.items():
        chain_labels[head] |= identity(name, owned)

    failures = []
    for link in LINKS:
        box = boxes[link]
        flops = Counter()
        flops_out = []
        for name, cell in cells.items():
            if cell["type"] == "TRELLIS_FF" and any(
                    bit in clocks and clocks[bit] == link for bit in cell["connections"].get("CLK", [])):
                where = inside(places[name], box)
                flops[where] += 1
                if not where:
                    flops_out.append(name)

        store = Counter()
        store_out = []
        prefix = f"u_chip.g_link[{link}].u_link.u_bridge.u_store."
        for name, cell in cells.items():
            if cell["type"] == "DP16KD" and name.startswith(prefix):
                where = inside(places[name], box)
                store[where] += 1
                if not where:
                    store_out.append(name)

        foreign = defaultdict(Counter)
        examples = defaultdict(list)
        for name, cell in cells.items():
            if link in owned[name] or not inside(places[name], box):
                continue
            category = categorize(name, cell, link, owned, chain_labels, chains)
            foreign[category][cell["type"]] += 1
            examples[category].append(name)

        print(f"  link{link}  box x {box[0]}-{box[2]}, y {box[1]}-{box[3]}")
        print(f"    link-clock flip-flops  {flops[True]:5d} inside  {flops[False]:5d} outside")
        print(f"    store block RAMs       {store[True]:5d} inside  {store[False]:5d} outside")
        for name in flops_out[:5] + store_out[:5]:
            print(f"      outside: {name} at {places[name][0]},{places[name][1]}")
        if not foreign:
            print("    foreign cells inside   none")
        for category in CATEGORIES:
            if category not in foreign:
                continue
            kinds = ", ".join(f"{kind} {count}" for kind, count in sorted(foreign[category].items()))
            verdict = "fails" if CATEGORIES[category] else "listed"
            print(f"    foreign, {category} ({verdict}): {sum(foreign[category].values())} ({kinds})")
            shown = examples[category] if verbose else examples[category][:3]
            for name in shown:
                print(f"      {name}")

        if flops[True] == 0:
            failures.append(f"link{link}: no flip-flop on the link clock")
        if flops[False]:
            failures.append(f"link{link}: {flops[False]} link-clock flip-flops outside the box")
        if store[True] + store[False] == 0:
            failures.append(f"link{link}: no store block RAM found")
        if store[False]:
            failures.append(f"link{link}: {store[False]} store block RAMs outside the box")
        for category, kinds in foreign.items():
            if CATEGORIES[category]:
                failures.append(f"link{link}: {sum(kinds.values())} foreign cells inside ({category})")

    failures += check_ram_sites(cells, places, groups, boxes, verbose)
    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--table", type=Path, default=REPOSITORY / "constraints" / "regions.csv")
    parser.add_argument("--ram-sites", type=Path, default=REPOSITORY / "constraints" / "ram_sites.csv")
    parser.add_argument("--verbose", action="store_true", help="name every foreign cell and misplaced block RAM")
    parser.add_argument("seeds", type=Path, nargs="+", metavar="SEEDDIR")
    arguments = parser.parse_args()

    tables = {}
    for label, reader, path in (("region table", read_boxes, arguments.table),
                                ("RAM site table", read_ram_sites, arguments.ram_sites)):
        try:
            tables[label] = reader(path)
        except (OSError, CheckError, ValueError, csv.Error) as error:
            print(f"{label}: {error}")
            print(f"0 passed, {len(arguments.seeds)} failed")
            return 1
    boxes, groups = tables.values()

    passed = failed = 0
    for seed in arguments.seeds:
        print(f"{seed.name} ({seed / 'routed.json'})")
        try:
            failures = check_seed(seed, boxes, groups, arguments.verbose)
        except (OSError, CheckError) as error:
            failures = [str(error)]
        for failure in failures:
            print(f"  FAIL {failure}")
        print(f"  {seed.name}: {'failed' if failures else 'passed'}")
        if failures:
            failed += 1
        else:
            passed += 1
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
