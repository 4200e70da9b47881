#!/usr/bin/env python3
"""Read nextpnr's clock-pair figures and the crossing check's JSON for the crossing tests."""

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

    arguments = parser.parse_args()
    arguments.run(arguments)


if __name__ == "__main__":
    main()
