#!/usr/bin/env python3
"""Print a rumur error trace of either link skew model as one line per step."""

import re
import sys

SPECTRUM_US = 2.56


def read_blocks(path):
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
    return failure, blocks


def read_trace(path):
    failure, blocks = read_blocks(path)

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


STEP_US = SPECTRUM_US / 4


def block_steps(blocks):
    # One entry per quarter step, with the events before it. The failing step stops
    # before its move to the next quarter.
    state = {}
    steps = []
    events = []
    spectra = 0
    for index, (name, changes) in enumerate(blocks):
        before = dict(state)
        state.update(changes)
        if name == "next quarter spectrum":
            last = index == len(blocks) - 1
            after = spectra + (not last and state.get("quarter") == "0")
            steps.append((len(steps), spectra, after, before, dict(state), changes, events,
                          last))
            events = []
            spectra = after
        elif name != "start":
            events.append(name)
    return steps


def block_link(before, state, changes, link, spectra, after, quarter, last):
    prefix = f"ln[link_t_{link}]"

    def field(name, source=state):
        return source.get(f"{prefix}.{name}")

    align = field("align") or "?"
    if field("silent") == "true":
        align = "SILENT"
    count = int(field("count") or 0)
    head = field("head")
    queue = "-"
    if count and head not in (None, "Undefined"):
        low = int(head) + after
        queue = f"{low}..{low + count - 1}"

    # a start shows as the spacing counter set in this step
    frame = ""
    if changes.get(f"{prefix}.gap") == "3" or (field("gap") == "3" and last):
        lag = int(field("lag"))
        due = -lag if quarter >= int(field("arrival")) else -1 - lag
        owed = int(field("owed"))
        number = due - owed + spectra
        lost = field("silent", before) == "true" or align == "HELD"
        frame = f" {'x' if lost else '>'}{number}"
    taking = "t" if field("take") not in ("0", None) else " "
    return (f"{align:<6} n{count:>2} {queue:>9} owed {field('owed') or '?':>2} "
            f"done {field('done') or '?'}{taking} to {field('timeout') or '?':>2}{frame:<6}")


def print_blocks(failure, blocks):
    steps = block_steps(blocks)
    print(f"fails: {failure}")
    start = steps[0][4] if steps else {}
    for link in range(3):
        prefix = f"ln[link_t_{link}]"
        print(f"L{link}: lag {start.get(prefix + '.lag')}, arrival quarter "
              f"{start.get(prefix + '.arrival')}")
    print("step, time, spectrum.quarter, corner turn (state, block, full buffers, broadcast "
          "and drain left), newest, then per link: state, frames held, spectra owed, block "
          "progress, frame timeout, frame started (> published, x lost)")
    for number, spectra, after, before, state, changes, events, last in steps:
        for event in events:
            print(f"    {event}")
        quarter = int(before.get("quarter", 0))
        pos = state.get("pos")
        pos = "-" if pos in (None, "Undefined") else str(int(pos) + after)
        newest = state.get("newest")
        newest = "-" if newest in (None, "Undefined") else str(int(newest) + after)
        queued = "q" if state.get("queued") == "true" else " "
        corner = (f"{state.get('fill', '?'):<9} {pos:>4} f{state.get('full', '?')} "
                  f"b{state.get('bcast', '?'):>2} d{state.get('drain', '?'):>3}{queued}")
        links = " | ".join(block_link(before, state, changes, link, spectra, after, quarter,
                                      last) for link in range(3))
        print(f"{number:>4} {number * STEP_US:7.2f} us {spectra:>3}.{quarter} {corner} "
              f"new {newest:>4} | {links}")


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: skew_trace.py LOG")
    with open(sys.argv[1]) as log:
        blocks_model = "quarter:" in log.read()
    if blocks_model:
        print_blocks(*read_blocks(sys.argv[1]))
        return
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
