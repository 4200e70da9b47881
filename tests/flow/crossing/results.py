#!/usr/bin/env python3
"""Read nextpnr's figures, the crossing check's JSON and the test netlists for the crossing tests."""

import argparse
import csv
import json
import os
import re
import sys

NEXTPNR_FILES = {"routed.json", "report.json"}

# Keys that hold something other than the measured delay of a row
NOT_MEASURED = ("bound", "limit", "pair", "clock", "margin", "ratio", "percent", "threshold")


def clock_in(name, clock):
    return re.search(r"(^|[^\w])%s([^\w]|$)" % re.escape(clock), name) is not None


def pair_delay(seed_dir, from_clock, to_clock):
    with open(os.path.join(seed_dir, "report.json")) as handle:
        report = json.load(handle)
    found = []
    for path in report.get("critical_paths", []):
        if clock_in(path["from"], from_clock) and clock_in(path["to"], to_clock):
            found.append(sum(step["delay"] for step in path["path"]))
    if len(found) != 1:
        sys.exit("report.json has %d critical paths from %s to %s" % (len(found), from_clock, to_clock))
    return found[0]


def check_outputs(seed_dir):
    names = sorted(name for name in os.listdir(seed_dir)
                   if name.endswith(".json") and name not in NEXTPNR_FILES)
    documents = []
    for name in names:
        with open(os.path.join(seed_dir, name)) as handle:
            documents.append((name, json.load(handle)))
    return documents


# The check's JSON layout is not specified, so a row is any object that carries the
# crossing's name as a value, or the object stored under the name as a key.
def find_rows(node, crossing):
    if isinstance(node, dict):
        value = node.get(crossing)
        if isinstance(value, dict):
            yield value
        if crossing in [value for value in node.values() if isinstance(value, str)]:
            yield node
        for value in node.values():
            yield from find_rows(value, crossing)
    elif isinstance(node, list):
        for value in node:
            yield from find_rows(value, crossing)


# The delay may sit in the row itself or in an object nested in it (its worst path)
def measured(row):
    values = []
    for key, value in row.items():
        lowered = key.lower()
        if any(word in lowered for word in NOT_MEASURED):
            continue
        if isinstance(value, dict):
            values.extend(measured(value))
        elif isinstance(value, (int, float)) and not isinstance(value, bool) and "delay" in lowered:
            values.append(value)
    return values


def row_delay(seed_dir, crossing):
    documents = check_outputs(seed_dir)
    if not documents:
        sys.exit("no JSON from the check in %s" % seed_dir)
    delays = set()
    for _, document in documents:
        for row in find_rows(document, crossing):
            delays.update(measured(row))
    if len(delays) != 1:
        sys.exit("cannot tell the measured delay of %s in %s: %s"
                 % (crossing, seed_dir, sorted(delays) or "no delay field"))
    return delays.pop()


def table_rows(path):
    with open(path, newline="") as handle:
        return list(csv.DictReader(handle))


def command_pair(arguments):
    print("%.4f" % pair_delay(arguments.seed_dir, arguments.from_clock, arguments.to_clock))


def command_delay(arguments):
    print("%.4f" % row_delay(arguments.seed_dir, arguments.crossing))


def command_rows(arguments):
    documents = check_outputs(arguments.seed_dir)
    if not documents:
        sys.exit("no JSON from the check in %s" % arguments.seed_dir)
    missing = []
    for row in table_rows(arguments.table):
        if not any(next(find_rows(document, row["crossing"]), None) is not None
                   for _, document in documents):
            missing.append(row["crossing"])
    print("%s: %s" % (", ".join(name for name, _ in documents),
                      "missing " + ", ".join(missing) if missing else "every row listed"))
    if missing:
        sys.exit(1)


# Every crossing of the test design is the only one between its two clocks, so its worst
# path is also nextpnr's maximum for that pair.
def command_pairs(arguments):
    failures = 0
    for row in table_rows(arguments.table):
        expected = pair_delay(arguments.seed_dir, row["from_clock"], row["to_clock"])
        seen = row_delay(arguments.seed_dir, row["crossing"])
        good = abs(seen - expected) <= arguments.tolerance
        failures += not good
        print("%-22s check %.3f ns, nextpnr %s -> %s %.3f ns%s"
              % (row["crossing"], seen, row["from_clock"], row["to_clock"], expected,
                 "" if good else "  (differs)"))
    if failures:
        sys.exit(1)


def command_table(arguments):
    rows = table_rows(arguments.table)
    names = [row["crossing"] for row in rows]
    if arguments.crossing not in names:
        sys.exit("%s is not in %s" % (arguments.crossing, arguments.table))
    with open(arguments.output, "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=list(rows[0].keys()), lineterminator="\n")
        writer.writeheader()
        for row in rows:
            if row["crossing"] == arguments.crossing:
                row = dict(row, bound_ns=arguments.bound)
            writer.writerow(row)


def glob_pattern(glob):
    return re.compile("^%s$" % re.escape(glob).replace(r"\*", ".*").replace(r"\?", "."))


def lut_function(table, names):
    count = len(names)
    ones = [index for index, bit in enumerate(table) if bit]
    everything = (1 << count) - 1
    if len(ones) in (0, everything + 1):
        return str(table[0])
    if count == 1:
        return names[0] if ones == [1] else "not(%s)" % names[0]
    known = {
        "and": [everything],
        "or": list(range(1, everything + 1)),
        "xor": [index for index in range(everything + 1) if bin(index).count("1") % 2],
    }
    inverted = {"and": "nand", "or": "nor", "xor": "xnor"}
    for name, rows in known.items():
        if ones == rows:
            return "%s(%s)" % (name, ", ".join(names))
        if ones == [index for index in range(everything + 1) if index not in rows]:
            return "%s(%s)" % (inverted[name], ", ".join(names))
    return "lut%s(%s)" % ("".join(str(bit) for bit in table), ", ".join(names))


class Netlist:
    def __init__(self, path):
        with open(path) as handle:
            design = json.load(handle)
        tops = [module for module in design["modules"].values()
                if module.get("attributes", {}).get("top")]
        if len(tops) != 1:
            sys.exit("%s has %d top modules" % (path, len(tops)))
        self.cells = tops[0]["cells"]
        self.drivers = {}
        for name, port in tops[0]["ports"].items():
            if port["direction"] == "input":
                for index, bit in enumerate(port["bits"]):
                    label = "%s[%d]" % (name, index) if len(port["bits"]) > 1 else name
                    self.drivers[bit] = ("port", label)
        for name, cell in self.cells.items():
            for pin, bits in cell["connections"].items():
                if cell["port_directions"].get(pin) == "output":
                    for bit in bits:
                        self.drivers[bit] = (name, pin)

    # The logic that drives one net, back to flops, ports and constants
    def describe(self, bit, depth=0):
        if bit in ("0", "1"):
            return bit
        cell_name, pin = self.drivers.get(bit, (None, None))
        if cell_name == "port":
            return "port " + pin
        if cell_name is None:
            return "undriven"
        cell = self.cells[cell_name]
        if cell["type"] == "TRELLIS_FF" and pin == "Q":
            return cell_name
        if cell["type"] != "LUT4" or depth > 4:
            return "%s %s" % (cell["type"], cell_name)
        return self.lut(cell, depth, invert=False)

    def lut(self, cell, depth, invert):
        init = cell["parameters"]["INIT"]
        inputs = {pin: cell["connections"][pin][0] for pin in "ABCD"}
        variables = []
        for pin in "ABCD":
            if inputs[pin] not in ("0", "1") and inputs[pin] not in variables:
                variables.append(inputs[pin])
        names = {bit: self.describe(bit, depth + 1) for bit in variables}
        variables.sort(key=lambda bit: names[bit])

        # Truth table from all inputs low, with the first input named as the lowest bit
        table = []
        for index in range(1 << len(variables)):
            value = {bit: (index >> position) & 1 for position, bit in enumerate(variables)}
            address = 0
            for position, pin in enumerate("ABCD"):
                bit = inputs[pin]
                level = int(bit) if bit in ("0", "1") else value[bit]
                address |= level << position
            table.append(int(init[len(init) - 1 - address]) ^ invert)
        if not variables:
            return str(table[0])
        return lut_function(table, [names[bit] for bit in variables])

    # A reset pin is described by the function that asserts it
    def pin(self, cell, pin):
        bit = cell["connections"][pin][0]
        invert = pin == "LSR" and cell["parameters"].get("LSRMUX") == "INV"
        cell_name = self.drivers.get(bit, (None, None))[0]
        if cell_name not in (None, "port") and self.cells[cell_name]["type"] == "LUT4":
            return self.lut(self.cells[cell_name], 0, invert)
        text = self.describe(bit)
        return "not(%s)" % text if invert else text


def command_shape(arguments):
    netlist = Netlist(arguments.netlist)
    pattern = glob_pattern(arguments.capture)
    expected = re.compile("^%s$" % arguments.expected)
    lines = []
    for name in sorted(netlist.cells):
        cell = netlist.cells[name]
        if cell["type"] == "TRELLIS_FF" and pattern.match(name):
            lines.append((name, netlist.pin(cell, arguments.pin)))
    if not lines:
        sys.exit("no flop matches %s" % arguments.capture)
    wrong = 0
    for name, text in lines:
        good = expected.match(text) is not None
        wrong += not good
        print("%s.%s = %s%s" % (name, arguments.pin, text, "" if good else "  (unexpected)"))
    if wrong:
        sys.exit(1)


def command_failures(arguments):
    path = os.path.join(arguments.seed_dir, "crossings.json")
    with open(path) as handle:
        document = json.load(handle)
    failures = document.get("failures")
    if not isinstance(failures, list):
        sys.exit("%s has no failures list" % path)
    places = sorted({str(failure.get("where")) for failure in failures})
    print(" ".join(places) if places else "none")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    pair = commands.add_parser("pair", help="nextpnr's maximum delay for a clock pair")
    pair.add_argument("seed_dir")
    pair.add_argument("from_clock")
    pair.add_argument("to_clock")
    pair.set_defaults(run=command_pair)

    delay = commands.add_parser("delay", help="the check's measured delay of one row")
    delay.add_argument("seed_dir")
    delay.add_argument("crossing")
    delay.set_defaults(run=command_delay)

    rows = commands.add_parser("rows", help="require every table row in the check's JSON")
    rows.add_argument("seed_dir")
    rows.add_argument("table")
    rows.set_defaults(run=command_rows)

    pairs = commands.add_parser("pairs", help="compare every row with its clock pair")
    pairs.add_argument("seed_dir")
    pairs.add_argument("table")
    pairs.add_argument("--tolerance", type=float, default=0.01)
    pairs.set_defaults(run=command_pairs)

    table = commands.add_parser("table", help="copy a table with one bound replaced")
    table.add_argument("table")
    table.add_argument("crossing")
    table.add_argument("bound")
    table.add_argument("output")
    table.set_defaults(run=command_table)

    shape = commands.add_parser("shape", help="require the logic ahead of each capture pin")
    shape.add_argument("netlist")
    shape.add_argument("capture")
    shape.add_argument("pin", choices=["DI", "CE", "LSR"])
    shape.add_argument("expected", help="regular expression for every matched flop")
    shape.set_defaults(run=command_shape)

    failures = commands.add_parser("failures", help="the rows named in the failures list")
    failures.add_argument("seed_dir")
    failures.set_defaults(run=command_failures)

    arguments = parser.parse_args()
    arguments.run(arguments)


if __name__ == "__main__":
    main()
