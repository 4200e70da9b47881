#!/usr/bin/env python3
"""Planted faults: draw faults into a committed table, then run each in a copy of the tree.

`draw` adds rows to tests/faults/table.json and never changes or removes existing ones.
`run` applies each row's fault to a fresh copy of the repository and runs the check that
must catch it; a fault that the check does not catch, or that cannot be applied, fails.
"""

import argparse
import concurrent.futures
import difflib
import json
import os
import random
import re
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
TABLE = os.path.join(ROOT, "tests", "faults", "table.json")


def hold_to_clear(match, following):
    """A register that an if chain holds while a branch's condition is false is cleared instead.

    The condition is repeated as a further branch, so the chain still builds when more
    branches follow. The register is the one that the branch's first line assigns.
    """
    target = re.match(r"\s*(\w+)\s*<=", following or "")
    if not target:
        return None
    indent, condition = match.group(1), match.group(2)
    return "%send else if (!(%s)) begin %s <= '0; end else if (%s) begin" % (
        indent, condition, target.group(1), condition)


def region_to_other_edge(match, following):
    """A region row drawn on the other edge of the die, its columns mirrored."""
    last_column = 126
    edge = {"left": "right", "right": "left"}[match.group(2)]
    x_min, x_max = last_column - int(match.group(5)), last_column - int(match.group(3))
    return "%s,%s,%d,%s,%d,%s,%s" % (match.group(1), edge, x_min, match.group(4), x_max,
                                     match.group(6), match.string[match.end():])


# Fixed list of operators: name, pattern, replacement (a function of the match and the
# next line where the fault needs it)
RTL_OPERATORS = [
    ("eq-to-ne", r"==", "!="),
    ("ne-to-eq", r"!=", "=="),
    ("and-to-or", r"&&", "||"),
    ("or-to-and", r"\|\|", "&&"),
    ("ge-to-gt", r">=", ">"),
    ("gt-to-ge", r"(?<=[\w\)\]]) > (?=[\w\(])", " >= "),
    ("plus-to-minus", r"(?<=[\w\)\]]) \+ (?=[\w\(])", " - "),
    ("minus-to-plus", r"(?<=[\w\)\]]) - (?=[\w\(])", " + "),
    ("one-to-zero", r"1'b1", "1'b0"),
    ("zero-to-one", r"1'b0", "1'b1"),
    ("midpoint-to-left", r"\(8'\((\w+)(\[\w+\])\) \+ 8'\((\w+)(\[\w+\])\)\) >> 1",
     r"(8'(\1\2) + 8'(\1\2)) >> 1"),
    ("hold-to-clear", r"^(\s*)end else if \((.+)\) begin\s*$", hold_to_clear),
]

CONSTRAINT_OPERATORS = [
    ("halve-frequency", r"FREQUENCY (PORT|NET) (\"[^\"]+\") ([0-9.]+) MHz", None),
    ("lvds-to-lvcmos", r"IO_TYPE=LVDS\b", "IO_TYPE=LVCMOS25"),
]

CLOCK_TABLE_OPERATORS = [
    ("halve-table-frequency", r"^\w+,(?:PORT|NET),[^,]+,([0-9.]+),", None),
]

REGION_TABLE_OPERATORS = [
    ("region-to-other-edge", r"^(\w+),(left|right),(\d+),(\d+),(\d+),(\d+),",
     region_to_other_edge),
    ("region-rows-to-other-edge", r"^(\w+),(left|right),(\d+),(\d+),(\d+),(\d+),",
     region_to_other_edge),
]

RAM_SITE_TABLE_OPERATORS = [
    ("ram-sites-to-first-row", r"^([\w ]+),(\d+)(?: \d+)+,", r"\1,\2,"),
]

# Operators that rewrite every line of the table that names the same region as the drawn
# line, so that the table stays consistent and only the geometric tests can see the fault
WHOLE_REGION_OPERATORS = {"region-rows-to-other-edge"}

# Which check must catch a fault in a file, by file name prefix
CHECKS = [
    ("rtl/chip/tc_link", ["make", "test-unit-link"]),
    ("rtl/chip/tc_corner_turn", ["make", "test-unit-core"]),
    ("rtl/chip/tc_lane", ["make", "test-unit-core"]),
    ("rtl/chip/tc_bcast", ["make", "test-unit-core"]),
    ("rtl/chip/tc_stats", ["make", "test-unit-stats"]),
    ("rtl/chip/tc_subint", ["make", "test-unit-stats"]),
    ("rtl/chip/tc_merge", ["make", "test-unit-stats"]),
    ("rtl/chip/tc_readout", ["make", "test-unit-stats"]),
    ("rtl/chip/tc_spi", ["make", "test-unit-io"]),
    ("rtl/chip/tc_regs", ["make", "test-unit-io"]),
    ("rtl/chip/tc_pkt_fifo", ["make", "test-unit-io"]),
    ("rtl/chip/tc_eth", ["make", "test-unit-io"]),
    ("rtl/chip/tc_trace", ["make", "test-unit-trace"]),
    ("rtl/chip/tc_sdram", ["make", "test-unit-trace"]),
    ("constraints/", ["make", "check-constraints"]),
]

SKIP_LINE = re.compile(r"^\s*(//|`|import|localparam|parameter|\$display|\$error|assert)")


def check_for(path):
    for prefix, command in CHECKS:
        if path.startswith(prefix):
            return command
    return None


def load_table():
    if not os.path.exists(TABLE):
        return []
    with open(TABLE) as handle:
        return json.load(handle)


def save_table(rows):
    os.makedirs(os.path.dirname(TABLE), exist_ok=True)
    with open(TABLE, "w") as handle:
        json.dump(rows, handle, indent=2)
        handle.write("\n")


def candidates(paths, operators):
    found = []
    for path in paths:
        with open(os.path.join(ROOT, path)) as handle:
            lines = handle.read().splitlines()
        for number, line in enumerate(lines):
            if SKIP_LINE.match(line):
                continue
            code = line.split("//")[0]
            following = lines[number + 1] if number + 1 < len(lines) else None
            for name, pattern, replacement in operators:
                match = re.search(pattern, code)
                if match and (not callable(replacement) or replacement(match, following)):
                    found.append((path, number, name))
    return found


def added_lines(revision):
    """Numbers (from 0) of the lines of each file added since a commit."""
    diff = subprocess.run(["git", "diff", "-U0", revision], cwd=ROOT, capture_output=True,
                          text=True, check=True).stdout
    added = set()
    path = None
    for line in diff.splitlines():
        if line.startswith("+++ "):
            path = line[6:] if line.startswith("+++ b/") else None
        elif line.startswith("@@") and path:
            match = re.search(r"\+(\d+)(?:,(\d+))?", line)
            start, count = int(match.group(1)), int(match.group(2) or 1)
            added.update((path, number) for number in range(start - 1, start - 1 + count))
    return added


def line_at(path, number):
    with open(os.path.join(ROOT, path)) as handle:
        return handle.read().splitlines()[number]


def draw(args):
    rows = load_table()
    rng = random.Random(args.seed)
    rtl = sorted(p for p in tracked_files() if check_for(p) and p.endswith(".sv"))
    constraints = sorted(p for p in tracked_files() if p.startswith("constraints/")
                         and p.endswith(".lpf"))
    clock_tables = [p for p in tracked_files() if p == "constraints/clock_table.csv"]
    region_tables = [p for p in tracked_files() if p == "constraints/regions.csv"]
    ram_site_tables = [p for p in tracked_files() if p == "constraints/ram_sites.csv"]
    added = added_lines(args.changed_since) if args.changed_since else None
    taken = {(r["file"], r["line_text"], r["operator"]) for r in rows}
    new_rows = []

    def pick(pool, count):
        rng.shuffle(pool)
        picked = 0
        for path, number, name in pool:
            if picked >= count:
                break
            with open(os.path.join(ROOT, path)) as handle:
                text = handle.read().splitlines()[number].strip()
            if (path, text, name) in taken:
                continue
            taken.add((path, text, name))
            new_rows.append({"file": path, "line_text": text, "operator": name})
            picked += 1

    def pool(paths, operators):
        if args.operator:
            operators = [op for op in operators if op[0] in args.operator]
        found = candidates(paths, operators)
        if args.changed_since:
            found = [(path, number, name) for path, number, name in found
                     if (path, number) in added]
        return found

    # A named line gets one fault, its operator drawn from those that apply to it
    for text in args.on:
        pick([c for c in pool(rtl, RTL_OPERATORS) if text in line_at(c[0], c[1])], 1)

    pick(pool(rtl, RTL_OPERATORS), args.rtl)
    pick(pool(constraints, CONSTRAINT_OPERATORS), args.constraints)
    pick(pool(clock_tables, CLOCK_TABLE_OPERATORS), args.clock_table)
    pick(pool(region_tables, REGION_TABLE_OPERATORS), args.region_table)
    pick(pool(ram_site_tables, RAM_SITE_TABLE_OPERATORS), args.ram_site_table)

    next_id = max([r["id"] for r in rows], default=0) + 1
    for row in new_rows:
        row["id"] = next_id
        row["check"] = check_for(row["file"])
        row["status"] = "active"
        row["note"] = ""
        next_id += 1
        rows.append(row)
        print("drew fault %d: %s %s on: %s" % (row["id"], row["file"], row["operator"],
                                               row["line_text"]))
    save_table(rows)


def tracked_files():
    output = subprocess.run(["git", "ls-files"], cwd=ROOT, capture_output=True, text=True,
                            check=True).stdout
    return output.split()


def locate(lines, row):
    """Find the row's line again, even if it moved or was lightly rewritten."""
    target = row["line_text"]
    exact = [i for i, line in enumerate(lines) if line.strip() == target]
    if exact:
        return exact[0]
    best, best_ratio = None, 0.0
    for i, line in enumerate(lines):
        ratio = difflib.SequenceMatcher(None, line.strip(), target).ratio()
        if ratio > best_ratio:
            best, best_ratio = i, ratio
    return best if best_ratio >= 0.75 else None


def mutate(line, operator, following=None):
    for name, pattern, replacement in RTL_OPERATORS + CONSTRAINT_OPERATORS + \
            CLOCK_TABLE_OPERATORS + REGION_TABLE_OPERATORS + RAM_SITE_TABLE_OPERATORS:
        if name != operator:
            continue
        code, sep, comment = line.partition("//")
        if callable(replacement):
            match = re.search(pattern, code)
            new = replacement(match, following) if match else None
            if new is None:
                return None
        elif replacement is None:
            match = re.search(pattern, code)
            if not match:
                return None
            last = match.lastindex
            value = float(match.group(last)) / 2
            new = code[:match.start(last)] + ("%g" % value) + code[match.end(last):]
        else:
            new, count = re.subn(pattern, replacement, code, count=1)
            if count == 0:
                return None
        return new + sep + comment
    raise ValueError("unknown operator %s" % operator)


def run_row(row, work, timeout):
    """Apply one row's fault to a fresh copy and run its check; a line of text and a verdict."""
    tree = os.path.join(work, "fault%d" % row["id"])
    if os.path.exists(tree):
        shutil.rmtree(tree)
    shutil.copytree(ROOT, tree, symlinks=False,
                    ignore=shutil.ignore_patterns("build", ".git", "__pycache__"))
    os.makedirs(os.path.join(tree, "build"))
    path = os.path.join(tree, row["file"])
    with open(path) as handle:
        lines = handle.read().split("\n")
    index = locate(lines, row)
    if index is None:
        return ("FAIL fault %d: line not found in %s: %s" % (row["id"], row["file"],
                                                           row["line_text"]), False)
    if row["operator"] in WHOLE_REGION_OPERATORS:
        region = lines[index].split(",")[0]
        targets = [i for i, line in enumerate(lines) if line.split(",")[0] == region]
    else:
        targets = [index]
    for target in targets:
        new = mutate(lines[target], row["operator"],
                     lines[target + 1] if target + 1 < len(lines) else None)
        if new is None or new == lines[target]:
            return ("FAIL fault %d: operator %s does not apply to: %s" %
                    (row["id"], row["operator"], lines[target].strip()), False)
        lines[target] = new
    with open(path, "w") as handle:
        handle.write("\n".join(lines))
    log_path = os.path.join(work, "fault%d.log" % row["id"])
    with open(log_path, "w") as log:
        try:
            code = subprocess.run(row["check"], cwd=tree, stdout=log,
                                  stderr=subprocess.STDOUT, timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            code = None
    if code is None:
        return ("FAIL fault %d: check %s timed out" % (row["id"], " ".join(row["check"])), False)
    if code != 0:
        return ("PASS fault %d caught by %s: %s %s" % (row["id"], " ".join(row["check"]),
                                                      row["file"], row["operator"]), True)
    return ("FAIL fault %d not caught by %s: %s %s on: %s" %
            (row["id"], " ".join(row["check"]), row["file"], row["operator"],
             row["line_text"]), False)


def run(args):
    rows = [r for r in load_table() if r["status"] == "active"]
    if len(rows) < 3:
        print("fewer than three active planted faults in the table")
        print("0 passed, 1 failed")
        return 1
    work = os.path.join(ROOT, "build", "faults")
    rows = [r for r in rows if not args.only or r["id"] in args.only]

    # Each fault has its own copy of the tree, so they can run side by side
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(lambda row: run_row(row, work, args.timeout), rows))
    for text, _ in results:
        print(text)
    caught = sum(1 for _, ok in results if ok)
    missed = len(results) - caught
    print("%d passed, %d failed" % (caught, missed))
    return 0 if missed == 0 else 1


def main():
    parser = argparse.ArgumentParser()
    sub = parser.add_subparsers(dest="command", required=True)
    draw_parser = sub.add_parser("draw")
    draw_parser.add_argument("--seed", type=int, required=True)
    draw_parser.add_argument("--rtl", type=int, default=2)
    draw_parser.add_argument("--constraints", type=int, default=1)
    draw_parser.add_argument("--clock-table", type=int, default=0)
    draw_parser.add_argument("--region-table", type=int, default=0)
    draw_parser.add_argument("--ram-site-table", type=int, default=0)
    draw_parser.add_argument("--changed-since", metavar="COMMIT",
                             help="draw only from lines added since this commit")
    draw_parser.add_argument("--on", metavar="TEXT", action="append", default=[],
                             help="draw one fault on a line containing TEXT (repeatable)")
    draw_parser.add_argument("--operator", action="append", default=[],
                             help="draw only with these operators (repeatable)")
    run_parser = sub.add_parser("run")
    run_parser.add_argument("--only", type=int, nargs="*")
    run_parser.add_argument("--timeout", type=int, default=1500)
    run_parser.add_argument("--jobs", type=int, default=1)
    args = parser.parse_args()
    if args.command == "draw":
        draw(args)
        return 0
    return run(args)


if __name__ == "__main__":
    sys.exit(main())
