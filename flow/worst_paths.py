#!/usr/bin/env python3
"""Worst routed path of each clock from nextpnr logs, with its end cells and tiles."""

import argparse
import os
import re
import sys

HEADER = re.compile(r"^Info: Critical path report for clock '([^']+)' \(posedge -> posedge\):")
STEP = re.compile(r"^Info:\s+(clk-to-q|routing|logic|setup)\s+([0-9.]+)\s+([0-9.]+) (?:Source|Net) (\S+)"
                  r"(?: \((\d+),(\d+)\) -> \((\d+),(\d+)\))?")
SUMMARY = re.compile(r"^Info: ([0-9.]+) ns logic, ([0-9.]+) ns routing")


def last_reports(log_path):
    """The final critical path of each clock, as a list of steps."""
    with open(log_path, errors="replace") as handle:
        lines = handle.read().splitlines()
    reports = {}
    index = 0
    while index < len(lines):
        header = HEADER.match(lines[index])
        if not header:
            index += 1
            continue
        clock = header.group(1).replace("$glbnet$", "")
        steps, split = [], None
        index += 1
        while index < len(lines) and not lines[index].startswith("Info: Critical path report"):
            summary = SUMMARY.match(lines[index])
            if summary:
                split = (float(summary.group(1)), float(summary.group(2)))
                break
            step = STEP.match(lines[index])
            if step:
                steps.append(step.groups())
            index += 1
        if split is None or not steps:
            raise ValueError("%s: path of %s could not be read" % (log_path, clock))
        reports[clock] = (steps, split)
    return reports


def describe(steps, split):
    nets = [s for s in steps if s[0] == "routing" and s[4] is not None]
    if not nets:
        raise ValueError("path without routed nets")
    start = steps[0][3].rsplit(".", 1)[0]
    end = steps[-1][3].rsplit(".", 1)[0]
    first, last = nets[0], nets[-1]
    return {
        "start": start, "start_tile": (int(first[4]), int(first[5])),
        "end": end, "end_tile": (int(last[6]), int(last[7])),
        "levels": sum(1 for s in steps if s[0] == "logic"),
        "delay": float(steps[-1][2]), "logic": split[0], "routing": split[1],
        "columns": (min(min(int(n[4]), int(n[6])) for n in nets),
                    max(max(int(n[4]), int(n[6])) for n in nets)),
    }


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--clock", default=r"link_div_clk")
    parser.add_argument("logs", nargs="+")
    args = parser.parse_args()

    failed = 0
    for log in args.logs:
        try:
            reports = last_reports(log)
        except (OSError, ValueError) as error:
            print("FAIL %s" % error)
            failed += 1
            continue
        chosen = sorted(c for c in reports if re.search(args.clock, c))
        if not chosen:
            print("FAIL %s: no path report for %s" % (log, args.clock))
            failed += 1
            continue
        print("== %s" % os.path.dirname(log))
        for clock in chosen:
            path = describe(*reports[clock])
            print("%s: %.2f ns (%.2f logic, %.2f routing), %d levels, columns %d to %d" %
                  (clock, path["delay"], path["logic"], path["routing"], path["levels"],
                   path["columns"][0], path["columns"][1]))
            print("  from %s at %s" % (path["start"], path["start_tile"]))
            print("  to   %s at %s" % (path["end"], path["end_tile"]))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
