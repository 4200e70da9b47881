#!/usr/bin/env python3
"""Print a rumur error trace of the link skew model as one line per spectrum."""

import re
import sys

SPECTRUM_US = 2.56


def read_trace(path):
    failure = None
    blocks = []
    with open(path) as log:
        for line in log:
            line = line.strip()
            if line.startswith("Assertion failed"):
                failure = line.split(": ", 2)[-1]
            elif line.startswith("Startstate"):
                blocks = [("start", {})]
            elif line.startswith("End of the error trace"):
                break
            elif blocks:
                rule = re.match(r'Rule "(.*?)"(, (.*))? fired\.', line)
                field = re.match(r"([A-Za-z_][\w\[\]\.]*):(.*)$", line)
                if rule:
                    name = rule.group(1) + (" " + rule.group(3) if rule.group(3) else "")
                    blocks.append((name, {}))
                elif field:
                    blocks[-1][1][field.group(1)] = field.group(2)
    if failure is None or not blocks:
        sys.exit(f"{path}: no error trace in the log")

    # One entry per spectrum, with the events that came before it. The failing step
    # stops before its shift, so its spectra are one lower.
    state = {}
    steps = []
    events = []
    shifts = 0
    for index, (name, changes) in enumerate(blocks):
        state.update(changes)
        if name == "next spectrum":
            shifts += 1
            offset = shifts - 1 if index == len(blocks) - 1 else shifts
            steps.append((offset, events, dict(state)))
            events = []
        elif name != "start":
            events.append(name)
    if events:
        steps.append((shifts, events, dict(state)))
    return failure, steps


def absolute(value, shifts):
    if value in (None, "Undefined"):
        return "-"
    return str(int(value) + shifts)


def link_text(state, link, shifts):
    prefix = f"ln[link_t_{link}]"
    count = int(state.get(f"{prefix}.count", 0))
    items = []
    for i in range(count):
        if state.get(f"{prefix}.q[{i}].down") == "true":
            items.append("D")
        else:
            items.append(absolute(state.get(f"{prefix}.q[{i}].spec"), shifts))
    if len(items) > 3:
        items = [items[0], "..", items[-1]]
    flags = state.get(f"{prefix}.align", "?")
    if state.get(f"{prefix}.silent") == "true":
        flags += " silent"
    return (f"L{link} {flags:<10} {state.get(f'{prefix}.state', '?'):<8} "
            f"B {absolute(state.get(f'{prefix}.bnd'), shifts):>4} "
            f"held {state.get(f'{prefix}.held', '?'):>2} owed {state.get(f'{prefix}.owed', '?'):>2} "
            f"q{count:>2} [{' '.join(items)}]")


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: skew_trace.py LOG")
    failure, steps = read_trace(sys.argv[1])
    print(f"fails: {failure}")
    print("step, time, corner turn, then per link: state, boundary, hold, owed spectra, queue")
    for shifts, rules, state in steps:
        for rule in rules:
            print(f"    {rule}")
        links = "  ".join(link_text(state, link, shifts) for link in range(3))
        print(f"{shifts:>4} {shifts * SPECTRUM_US:7.1f} us  "
              f"{state.get('mode', '?'):<7} pos {absolute(state.get('pos'), shifts):>4} "
              f"decided {absolute(state.get('decided'), shifts):>4}  {links}")


if __name__ == "__main__":
    main()
