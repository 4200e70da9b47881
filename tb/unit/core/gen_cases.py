#!/usr/bin/env python3
"""Item streams and expected drained cells for the corner turn and lane array testbench."""

import argparse
import os
import random
import sys

import numpy as np

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "..", "model"))

from tcmodel import cornerturn, correlator  # noqa: E402

LINKS = 4
INPUTS = 16
CHANNELS = 32
SPECTRA = 32
SPECTRUM_CYCLES = 140.8


class Case:
    def __init__(self, name, seed):
        self.name = name
        self.rng = random.Random(seed)
        self.items = [[] for _ in range(LINKS)]
        self.runs = []
        self.start_subint = 0
        self.stats_ready = 0
        self.gap_percent = 0
        self.seed = seed
        self.period_max = 0
        self.payloads = {}

    def payload(self, link, spectrum):
        key = (link, spectrum)
        if key not in self.payloads:
            self.payloads[key] = bytes(self.rng.randrange(256) for _ in range(256))
        return self.payloads[key]

    # A bridge publishes in stream order, so times never go back
    def publish_time(self, link, cycle):
        earlier = [item[0] for item in self.items[link]]
        return max([int(cycle)] + earlier)

    def frame(self, link, spectrum, cycle):
        cycle = self.publish_time(link, cycle)
        self.items[link].append((cycle, "frame", spectrum, self.payload(link, spectrum)))

    def down(self, link, cycle):
        self.items[link].append((self.publish_time(link, cycle), "down"))

    # Every stream ends with its link going down, so a last partial sub-int completes
    def finish(self):
        end = self.last_cycle() + 500
        for link in range(LINKS):
            if not self.items[link] or self.items[link][-1][1] != "down":
                self.down(link, end)

    def paced(self, link, spectra, skew=0, base=0):
        for spectrum in spectra:
            self.frame(link, spectrum, base + (spectrum + skew) * SPECTRUM_CYCLES + 90)

    def last_cycle(self):
        return max(item[0] for stream in self.items for item in stream)


# Independent reference: epochs, B, kept frames, processed sub-ints
def reference(case):
    epochs = [[] for _ in range(LINKS)]
    for link in range(LINKS):
        start = case.start_subint
        restarts = sorted(cycle for cycle, value in case.runs if value == 1)
        stops = sorted(cycle for cycle, value in case.runs if value == 0)
        epoch = None
        newest = None
        marks = [(cycle, "restart") for cycle in restarts] + [(cycle, "stop") for cycle in stops]
        events = sorted([(item[0], 1, item) for item in case.items[link]]
                        + [(cycle, 0, kind) for cycle, kind in marks],
                        key=lambda event: (event[0], event[1]))
        stopped = False
        for _, order, what in events:
            if order == 0:
                epoch = None
                stopped = what == "stop"
                if what == "restart":
                    start = case.restart_start
                continue
            if what[1] == "down":
                epoch = None
                continue
            if stopped:
                continue
            spectrum = what[2]
            if epoch is None:
                first = max(32 * start, 32 * -(-(spectrum + 32) // 32))
                epoch = {"first": first, "kept": {}}
                epochs[link].append(epoch)
                newest = None
            if spectrum >= epoch["first"] and (newest is None or spectrum > newest):
                epoch["kept"][spectrum] = what[3]
            newest = spectrum if newest is None else max(newest, spectrum)

    subints = set()
    for link in range(LINKS):
        for epoch in epochs[link]:
            for spectrum in epoch["kept"]:
                if epoch["first"] <= 32 * (spectrum // 32):
                    subints.add(spectrum // 32)

    results = []
    for sigma in sorted(subints):
        samples = np.zeros((SPECTRA, CHANNELS, INPUTS, 2), dtype=np.int64)
        mask = 0
        for link in range(LINKS):
            for epoch in epochs[link]:
                if epoch["first"] > 32 * sigma:
                    continue
                if all(32 * sigma + t in epoch["kept"] for t in range(SPECTRA)):
                    for t in range(SPECTRA):
                        raw = np.frombuffer(epoch["kept"][32 * sigma + t], dtype=np.int8)
                        samples[t, :, 4 * link:4 * link + 4, :] = raw.reshape(CHANNELS, 4, 2)
                    mask |= 1 << link
        re = np.zeros((CHANNELS, 136), dtype=np.int64)
        im = np.zeros((CHANNELS, 136), dtype=np.int64)
        b = 0
        for i in range(INPUTS):
            for j in range(i, INPUTS):
                xr, xi = samples[:, :, i, 0], samples[:, :, i, 1]
                yr, yi = samples[:, :, j, 0], samples[:, :, j, 1]
                re[:, b] = (xr * yr + xi * yi).sum(axis=0)
                im[:, b] = (xi * yr - xr * yi).sum(axis=0)
                b += 1
        results.append((sigma, mask, re, im))
    return results


# Same streams through the project model
def model_results(case):
    streams = []
    for link in range(LINKS):
        marks = [(cycle, 0, ("stop",) if value == 0 else ("restart", case.restart_start))
                 for cycle, value in case.runs]
        events = sorted([(item[0], 1, ("frame", item[2], item[3]) if item[1] == "frame"
                          else ("down",)) for item in case.items[link]] + marks,
                        key=lambda event: (event[0], event[1]))
        streams.append([event[2] for event in events])
    out = []
    for subint in cornerturn.corner_turn(streams, case.start_subint):
        re, im = correlator.cell_sums(subint.samples)
        out.append((subint.sigma, subint.link_valid, re, im))
    return out


def write_case(case, folder):
    os.makedirs(folder, exist_ok=True)
    ours = reference(case)
    limit = max(case.last_cycle(), case.stats_ready) + (len(ours) + 3) * 4600
    lines = [f"C start_subint {case.start_subint}", f"C stats_ready {case.stats_ready}",
             f"C gap_percent {case.gap_percent}", f"C seed {case.seed}",
             f"C period_max {case.period_max}", f"C limit {limit}"]
    for cycle, value in case.runs:
        lines.append(f"R {cycle} {value} {case.restart_start if value else 0}")
    for link in range(LINKS):
        for item in case.items[link]:
            if item[1] == "down":
                lines.append(f"I {link} {item[0]} D")
            else:
                words = [int.from_bytes(item[3][4 * k:4 * k + 4], "little") for k in range(64)]
                text = "".join(f"{word:08x}" for word in reversed(words))
                lines.append(f"I {link} {item[0]} F {item[2]} {text}")
    with open(os.path.join(folder, "stimulus.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\nE\n")

    theirs = model_results(case)
    if [(s, m) for s, m, _, _ in ours] != [(s, m) for s, m, _, _ in theirs]:
        raise SystemExit(f"{case.name}: reference and model disagree on sub-ints: "
                         f"{[(s, m) for s, m, _, _ in ours]} vs {[(s, m) for s, m, _, _ in theirs]}")
    for (sigma, mask, re, im), (_, _, model_re, model_im) in zip(ours, theirs):
        ok = correlator.cell_ok(mask)
        if not (np.array_equal(re[:, ok], model_re[:, ok]) and np.array_equal(im[:, ok], model_im[:, ok])):
            raise SystemExit(f"{case.name}: reference and model disagree on sub-int {sigma}")

    with open(os.path.join(folder, "expected.txt"), "w") as handle:
        for sigma, mask, re, im in ours:
            ok = correlator.cell_ok(mask)
            handle.write(f"S {sigma} {mask}\n")
            for channel in range(CHANNELS):
                for b in range(136):
                    handle.write(f"{re[channel, b]} {im[channel, b]} {int(ok[b])}\n")
        handle.write("E\n")
    return [(sigma, mask) for sigma, mask, _, _ in ours]


# Scenarios
def full_load():
    case = Case("full_load", 1)
    for link in range(LINKS):
        for spectrum in range(32 * 10):
            case.frame(link, spectrum, 0)
    case.period_max = 4352 + 8
    return case


def paced_skew():
    case = Case("paced_skew", 2)
    case.gap_percent = 20
    for link, skew in enumerate((0, 16, 5, 11)):
        case.paced(link, range(3, 32 * 7), skew)
    return case


def missing_late_duplicate(backlog):
    case = Case("missing_late_duplicate" + ("_backlog" if backlog else ""), 3)
    case.gap_percent = 10
    for link in range(LINKS):
        spectra = list(range(0, 32 * 7))
        if link == 1:
            spectra.remove(70)
        if link == 2:
            spectra.insert(spectra.index(101) + 1, 100)
            spectra.insert(spectra.index(130) + 1, 95)
            spectra.insert(spectra.index(131) + 1, 131)
        if link == 3:
            spectra = [s for s in spectra if not 136 <= s < 144]
        for spectrum in spectra:
            cycle = 0 if backlog else spectrum * SPECTRUM_CYCLES + 90 + 300 * link
            case.frame(link, spectrum, cycle)
    return case


def down_rejoin(backlog):
    case = Case("down_rejoin" + ("_backlog" if backlog else ""), 4)
    case.gap_percent = 15

    def put(link, spectrum):
        case.frame(link, spectrum, 0 if backlog else spectrum * SPECTRUM_CYCLES + 90 + 200 * link)

    def down(link, after):
        case.down(link, 0 if backlog else after * SPECTRUM_CYCLES + 150 + 200 * link)

    for spectrum in range(32 * 11):
        put(0, spectrum)
        put(3, spectrum)
    # Link 1 goes down mid sub-int 4 and comes back with a new epoch at 200
    for spectrum in range(0, 151):
        put(1, spectrum)
    down(1, 150)
    for spectrum in range(200, 32 * 11):
        put(1, spectrum)
    # Link 2 goes down exactly at a boundary, twice
    for spectrum in range(0, 192):
        put(2, spectrum)
    down(2, 191)
    down(2, 191)
    for spectrum in range(192, 32 * 11):
        put(2, spectrum)
    return case


def start_register():
    case = Case("start_register", 5)
    case.start_subint = 6
    case.gap_percent = 5
    for link, first in enumerate((0, 5, 40, 33)):
        case.paced(link, range(first, 32 * 10), 3 * link)
    return case


def idle_and_jump():
    case = Case("idle_and_jump", 6)
    case.gap_percent = 5
    # Sub-ints 1 to 3, a common gap to sub-int 10, then every link goes down
    for link in range(LINKS):
        spectra = list(range(0, 128)) + list(range(330, 32 * 13))
        for spectrum in spectra:
            case.frame(link, spectrum, spectrum * SPECTRUM_CYCLES + 90 + 100 * link)
        case.down(link, 32 * 13 * SPECTRUM_CYCLES + 300 + 100 * link)
    # New epochs much later, after an idle stretch
    base = 32 * 13 * SPECTRUM_CYCLES + 8000
    for link, first in enumerate((1000, 1003, 1001, 1030)):
        for spectrum in range(first, 1000 + 32 * 4):
            case.frame(link, spectrum, base + (spectrum - 1000) * SPECTRUM_CYCLES + 50 * link)
    return case


def restart():
    case = Case("restart", 7)
    case.gap_percent = 5
    # Streams stop in sub-int 5, run is cleared while the corner turn waits, then set again
    for link in range(LINKS):
        case.paced(link, range(0, 32 * 5 + 21), link)
    stop = int((32 * 5 + 24) * SPECTRUM_CYCLES + 3000)
    case.runs = [(stop, 0), (stop + 2000, 1)]
    case.restart_start = 12
    base = stop + 3000 - 300 * SPECTRUM_CYCLES
    for link in range(LINKS):
        case.paced(link, range(300, 32 * 16), link, base)
    return case


def stats_wait():
    case = Case("stats_wait", 8)
    case.stats_ready = 25000
    for link in range(LINKS):
        for spectrum in range(32 * 5):
            case.frame(link, spectrum, 0)
    return case


# Cases from the link protocol model's counterexamples

def staggered_start():
    # Links start within the skew at different spectra, so their B differ
    case = Case("staggered_start", 9)
    case.gap_percent = 5
    for link, first in enumerate((0, 16, 8, 8)):
        case.paced(link, range(first, 32 * 6), 0)
    return case


def late_first_at_boundary():
    # Link 1 joins at B = 96, but its frames from 96 on arrive ten spectra late, so the
    # corner turn must wait for its head at the boundary instead of jumping past it
    case = Case("late_first_at_boundary", 10)
    case.gap_percent = 5
    for link in (0, 2, 3):
        case.paced(link, range(0, 32 * 7), 0)
    case.paced(1, range(40, 96), 0)
    case.paced(1, range(96, 32 * 7), 10)
    return case


def resend_and_gap():
    # One link resends 63 and then jumps to 128; the stale head must not start sub-int 2
    case = Case("resend_and_gap", 11)
    case.gap_percent = 5
    case.paced(0, range(0, 64), 0)
    case.frame(0, 63, 64 * SPECTRUM_CYCLES + 90)
    case.paced(0, range(128, 192), 0)
    return case


CASES = {
    "full_load": full_load,
    "paced_skew": paced_skew,
    "missing_late_duplicate": lambda: missing_late_duplicate(False),
    "missing_late_duplicate_backlog": lambda: missing_late_duplicate(True),
    "down_rejoin": lambda: down_rejoin(False),
    "down_rejoin_backlog": lambda: down_rejoin(True),
    "start_register": start_register,
    "idle_and_jump": idle_and_jump,
    "restart": restart,
    "stats_wait": stats_wait,
    "staggered_start": staggered_start,
    "late_first_at_boundary": late_first_at_boundary,
    "resend_and_gap": resend_and_gap,
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("out", help="output folder, one sub-folder per case")
    parser.add_argument("cases", nargs="*", help="case names (default all)")
    args = parser.parse_args()
    for name in args.cases or CASES:
        case = CASES[name]()
        case.finish()
        if not hasattr(case, "restart_start"):
            case.restart_start = case.start_subint
        subints = write_case(case, os.path.join(args.out, name))
        print(f"{name}: {len(subints)} sub-ints {subints}")


if __name__ == "__main__":
    main()
