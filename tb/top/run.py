#!/usr/bin/env python3
"""Runs the top-level testbench cases against the bit-exact model."""

import argparse
import json
import re
import shutil
import subprocess
import sys
import time
import traceback
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

REPO = Path(__file__).resolve().parents[2]
sys.path.append(str(REPO / "model"))
sys.path.append(str(Path(__file__).resolve().parent))

CASES = REPO / "tests/cases/top"
BUILD = REPO / "build/tb"
TB_FILES = ["tb_code_pkg.sv", "tb_link_sender.sv", "tb_rgmii_monitor.sv", "tb_mdio_phy.sv",
            "tb_reset_keep.sv", "tb_top.sv"]
PS_PER_US = 1.0e6
CELLS = 4352


def default_sources():
    """DUT sources in compile order, packages first."""
    groups = [
        ["rtl/chip/tc_pkg.sv"],
        sorted((REPO / "rtl/lib/common").glob("*.sv")),
        sorted((REPO / "rtl/lib/ecp5").glob("*.sv")),
        sorted((REPO / "sim/ecp5").glob("*.sv")) + sorted((REPO / "sim/ecp5").glob("*.v")),
        sorted((REPO / "rtl/chip").glob("*_pkg.sv")),
        sorted((REPO / "rtl/chip").glob("*.sv")),
        sorted((REPO / "rtl/fpga").glob("*.sv")),
        sorted((REPO / "sim").glob("sdram_model.sv")),
    ]
    sources = []
    for group in groups:
        for path in group:
            path = REPO / path
            if path not in sources:
                sources.append(path)
    return sources


def patch_minimum_hold(sources, cycles, folder):
    """Sources with a copy of tc_pkg.sv whose minimum hold is the given number of link clocks."""
    original = REPO / "rtl/chip/tc_pkg.sv"
    text = original.read_text()
    pattern = re.compile(r"(localparam\b[^;]*\bLINK_MIN_HOLD_CYCLES\s*=\s*)([^;]+);")
    if len(pattern.findall(text)) != 1:
        raise ValueError("LINK_MIN_HOLD_CYCLES not found once in tc_pkg.sv")
    folder.mkdir(parents=True, exist_ok=True)
    patched = folder / "tc_pkg.sv"
    patched.write_text(pattern.sub(lambda m: f"{m.group(1)}{cycles};", text))
    return [patched if Path(s).resolve() == original.resolve() else s for s in sources]


def build(sources, defines, folder, jobs, includes=(), extra=()):
    folder.mkdir(parents=True, exist_ok=True)
    tb_dir = Path(__file__).resolve().parent
    command = [
        "verilator", "--binary", "--timing", "--assert", "-Wno-fatal", "-Wno-lint", "-Wno-style",
        "-Wno-ZERODLY", "-Wno-MULTIDRIVEN",
        "--timescale", "1ns/1ps", "--top-module", "tb_top", "-o", "Vtb_top",
        "--Mdir", str(folder / "obj"), "--build-jobs", str(jobs), "-CFLAGS", "-O2",
        "-I" + str(REPO / "rtl/chip"),
    ] + ["-I" + str(path) for path in includes] + list(extra)
    if not any(s.name == "sdram_model.sv" for s in sources):
        defines = defines + ["TB_NO_SDRAM"]
    command += [f"+define+{d}" for d in defines]
    command += [str(tb_dir / "tb_code_pkg.sv")] + [str(s) for s in sources]
    command += [str(tb_dir / f) for f in TB_FILES[1:]]
    with open(folder / "build.log", "w") as log:
        log.write(" ".join(command) + "\n")
        log.flush()
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    return result.returncode == 0, folder / "obj/Vtb_top"


# Events written by the testbench
class Events:
    def __init__(self, path):
        self.lines = []
        for raw in path.read_text().splitlines():
            words = raw.split()
            if len(words) >= 2 and words[0].isdigit():
                self.lines.append((int(words[0]), words[1], words[2:]))

    def of(self, kind):
        return [(t, args) for t, k, args in self.lines if k == kind]

    def mark(self, name):
        times = [t for t, args in self.of("mark") if args[0] == name]
        return times[0] if times else None


def read_log_packets(path):
    return [bytes.fromhex(line.split()[1]) for line in path.read_text().splitlines()
            if line.startswith("packet ")]


def in_order_subsequence(captured, expected):
    """Index in expected of each captured packet, or None when out of order or unknown."""
    positions = []
    start = 0
    for packet in captured:
        try:
            index = expected.index(packet, start)
        except ValueError:
            return None
        positions.append(index)
        start = index + 1
    return positions


def describe_packet(payload):
    i0 = int.from_bytes(payload[4:12], "big")
    return f"I0={i0} channel={payload[1]}"


def describe_difference(packet, expected):
    """Number of differing bytes and the fields they fall in, first difference first."""
    from tcmodel.packets import PAYLOAD_BYTES, field_at

    length = max(len(packet), len(expected))
    offsets = [i for i in range(length)
               if i >= len(packet) or i >= len(expected) or packet[i] != expected[i]]
    names = []
    for offset in offsets:
        name = field_at(offset) if offset < PAYLOAD_BYTES else "bytes past the payload"
        if name not in names:
            names.append(name)
    plural = "s" if len(offsets) > 1 else ""
    text = f"in {len(offsets)} byte{plural} from offset {offsets[0]}: {', '.join(names[:3])}"
    if len(names) > 3:
        text += f" and {len(names) - 3} more fields"
    if any(offset in (18, 19) for offset in offsets):
        text += (f" (count {int.from_bytes(packet[18:20], 'big')}, "
                 f"expected {int.from_bytes(expected[18:20], 'big')})")
    return text


def same_header(packet, candidates):
    """The candidate with the packet's I0 and channel, to name what differs."""
    return next((c for c in candidates if c[1] == packet[1] and c[4:12] == packet[4:12]), None)


def simulator_errors(folder):
    """Assertion and error lines that the simulator printed, in order."""
    path = folder / "sim.out"
    if not path.exists():
        return ["simulator output missing"]
    lines = path.read_text(errors="replace").splitlines()
    return [line.strip() for line in lines if "%Error" in line or "%Fatal" in line]


def check_run(case, folder, returncode, reference=None):
    """Checks of one simulation; returns failure reasons and figures for the report.

    With a reference folder (a netlist run) the expected packets are those of the RTL run
    of the same case, and the checks that need the chip's internal probes are left out.
    """
    from tcmodel import run as model_run
    from tcmodel import packets as model_packets

    expect = case.get("expect", {})
    failures = []
    figures = {}

    # A failed assertion stops Verilator at once, so its message is the first reason
    errors = simulator_errors(folder)
    if errors:
        failures.append("simulator: " + " / ".join(errors[:2]))

    events_path = folder / "events.txt"
    if not events_path.exists():
        return failures + [f"simulation exited with {returncode} and wrote no events"], figures
    events = Events(events_path)
    ends = events.of("end")
    if not ends:
        failures.append(f"simulation did not finish (exit {returncode})")
    if returncode != 0:
        failures.append(f"simulation exit code {returncode}")
    if ends:
        end_fields = dict(zip(ends[0][1][0::2], ends[0][1][1::2]))
        if "sdram_errors" not in end_fields:
            failures.append("no SDRAM model in the build")
        elif int(end_fields["sdram_errors"]) != 0:
            failures.append(f"SDRAM model reported {end_fields['sdram_errors']} protocol faults")
    for t, args in events.of("error"):
        failures.append(f"testbench at {t / PS_PER_US:.2f} us: {' '.join(args)}")
    if len(failures) > 6:
        failures = failures[:6] + [f"and {len(failures) - 6} more"]

    # Model on the log
    captured = read_log_packets(folder / "tb.log")
    if reference is None:
        result = model_run.run_log(str(folder / "tb.log"))
        expected = list(result.payloads)
    else:
        result = None
        if not reference.exists():
            return failures + [f"reference log {reference} missing"], figures
        expected = read_log_packets(reference)
    figures["packets"] = len(captured)
    figures["model_packets"] = len(expected)

    if expect.get("allow_missing_packets"):
        positions = in_order_subsequence(captured, expected)
        if positions is None:
            bad = next((p for p in captured if p not in expected), captured[0] if captured else b"")
            text = f"captured packet {describe_packet(bad)} is not a model packet in order"
            twin = same_header(bad, expected)
            if bad and twin is not None and twin != bad:
                text += f", it differs from the model's {describe_difference(bad, twin)}"
            failures.append(text)
        else:
            figures["packets_missing"] = (positions[-1] + 1 - len(captured)) if positions else 0
    else:
        for index, packet in enumerate(captured):
            if index >= len(expected):
                failures.append(f"packet {index} ({describe_packet(packet)}) beyond the model's "
                                f"{len(expected)}")
                break
            if packet != expected[index]:
                failures.append(f"packet {index} ({describe_packet(packet)}) differs from the model "
                                f"({describe_packet(expected[index])}) "
                                f"{describe_difference(packet, expected[index])}")
                break
        # the readout of the last closed integration may still be running at the end
        if len(expected) - len(captured) > 64:
            failures.append(f"{len(expected) - len(captured)} model packets never captured")
    if len(captured) < expect.get("packets_min", 32):
        failures.append(f"only {len(captured)} packets captured, "
                        f"{expect.get('packets_min', 32)} expected")

    if result is None:
        failures += check_common(case, events, folder, expect, figures)
        failures += check_flag_counts(expect, captured, model_run.run_log(str(reference)),
                                      reference, figures)
        return failures, figures

    # Full Ethernet frames against the model's header builder
    for t, args in events.of("packet"):
        frame = bytes.fromhex(args[2])
        payload = frame[42:42 + 1392]
        if payload not in expected:
            continue
        regs = result.packet_regs[expected.index(payload)]
        if model_packets.ethernet_frame(payload, regs) != frame:
            failures.append(f"Ethernet frame at {t / PS_PER_US:.1f} us differs from the model")
            break

    # Sub-ints and link-valid masks
    # compared per reset segment, since a reset may cut the last sub-ints the model processed
    releases = [t for t, _ in events.of("reset_release")]
    observed = {}
    for t, a in events.of("subint"):
        segment = sum(1 for r in releases if r < t)
        observed.setdefault(segment, []).append((int(a[0]), int(a[1])))
    modelled = {}
    for (sigma, mask), segment in zip(result.subints, result.segment_of_subint):
        modelled.setdefault(segment, []).append((int(sigma), int(mask)))
    figures["subints"] = sum(len(v) for v in observed.values())
    for segment in sorted(set(observed) | set(modelled)):
        seen, model_list = observed.get(segment, []), modelled.get(segment, [])
        if seen != model_list[:len(seen)]:
            index = next(i for i in range(len(model_list) + 1)
                         if i >= len(seen) or i >= len(model_list) or seen[i] != model_list[i])
            got = seen[index] if index < len(seen) else "nothing"
            want = model_list[index] if index < len(model_list) else "nothing"
            failures.append(f"sub-int {index} after reset {segment}: observed {got}, model {want}")
        elif len(model_list) - len(seen) > 3:
            failures.append(f"model processed {len(model_list)} sub-ints after reset {segment}, "
                            f"{len(seen)} observed")

    failures += check_common(case, events, folder, expect, figures)
    failures += check_skew(case, events, figures)
    failures += check_minimum_hold(events, figures)
    failures += check_holds(expect, events, figures)
    failures += check_down_period(expect, events, figures)
    failures += check_wire_rate(expect, events, captured, expected, figures)
    failures += check_trace(case, events, folder, expect, figures)
    failures += check_first_cycle(case, events, expect, figures)
    failures += check_training(case, events, folder, expect, figures)

    # Link downs
    downs = {link: [t for t, a in events.of("item") if a[0] == str(link) and a[2] == "down"]
             for link in range(4)}
    no_down = expect.get("no_down", [])
    if no_down == "all":
        no_down = [0, 1, 2, 3]
    for link in no_down:
        # a link whose stream has ended is taken down by the frame timeout
        sent = [t for t, a in events.of("sent") if a[0] == str(link)]
        stream_end = sent[-1] if sent else 0
        if events.mark("senders_stopped") is not None:
            stream_end = min(stream_end, events.mark("senders_stopped"))
        early = [t for t in downs[link] if t < stream_end]
        if early:
            failures.append(f"link {link} went down at {early[0] / PS_PER_US:.1f} us")
    for link, count in expect.get("downs_min", {}).items():
        if len(downs[int(link)]) < count:
            failures.append(f"link {link}: {len(downs[int(link)])} down items, at least {count} "
                            f"expected")

    # No published frame lost
    end_time = ends[0][0] if ends else 0
    items = {link: set() for link in range(4)}
    for _, a in events.of("item"):
        if a[2] == "frame":
            items[int(a[0])].add(int(a[3]))
    margin = expect.get("lost_margin_us", 150.0) * PS_PER_US
    for link in expect.get("no_lost_frames", []):
        sent = [(t, int(a[1])) for t, a in events.of("sent") if a[0] == str(link) and a[2] == "1"]
        window = expect.get("lost_window", {}).get(str(link))
        lost = [s for t, s in sent if t < end_time - margin and s not in items[link]
                and not (window and events.mark(window[0]) is not None
                         and events.mark(window[0]) <= t <= events.mark(window[1]))]
        if lost:
            failures.append(f"link {link}: {len(lost)} frames sent whole never reached the corner "
                            f"turn, first {lost[0]}")

    # Realignment and rejoin times
    subint_events = [(t, int(a[0]), int(a[1])) for t, a in events.of("subint")]
    for rule in expect.get("realign", []):
        if "from_frame" in rule:
            # time the sender finished the damaged frame
            link, spectrum = rule["from_frame"]
            rule = dict(rule, **{"from": f"frame{spectrum}"})
            start = next((t for t, a in events.of("sent")
                          if a[0] == str(link) and a[1] == str(spectrum)), None)
        else:
            start = events.mark(rule["from"])
        if start is None:
            failures.append(f"start of {rule['from']} missing")
            continue
        link = rule["link"]
        # the fault must cost the link a sub-int, then the link must be valid again
        after = [(t, m >> link & 1) for t, _, m in subint_events if t > start]
        lost = next((i for i, (_, valid) in enumerate(after) if not valid), None)
        rejoin = None if lost is None else next((t for t, valid in after[lost:] if valid), None)
        down = next((t for t, a in events.of("item")
                     if t > start and a[0] == str(link) and a[2] == "down"), None)
        first_item = None if down is None else next(
            (t for t, a in events.of("item") if t > down and a[0] == str(link) and a[2] == "frame"),
            None)
        if lost is None:
            failures.append(f"link {link} stayed valid after {rule['from']}")
            continue
        limit = rule.get("max_us", 1000.0)
        if rejoin is None:
            failures.append(f"link {link} not valid again after {rule['from']}")
            continue
        rejoin_us = (rejoin - start) / PS_PER_US
        figures[f"rejoin_{rule['from']}_us"] = round(rejoin_us, 1)
        if first_item is not None:
            figures[f"first_frame_{rule['from']}_us"] = round((first_item - start) / PS_PER_US, 1)
        if rejoin_us > limit:
            failures.append(f"link {link} valid again {rejoin_us:.1f} us after {rule['from']}, "
                            f"limit {limit} us")

    resume = expect.get("corner_resume")
    if resume:
        start = events.mark(resume["from"])
        lost_from = events.mark(resume.get("lost_from", resume["from"]))
        after = [(t, m) for t, _, m in subint_events if lost_from is not None and t > lost_from]
        cut = next((i for i, (_, m) in enumerate(after) if m != 0xF), None)
        full = None if cut is None else next((t for t, m in after[cut:] if m == 0xF and t > start),
                                             None)
        if full is None:
            failures.append(f"no sub-int with every link valid after {resume['from']}")
        else:
            figures["corner_resume_us"] = round((full - start) / PS_PER_US, 1)
            if full - start > resume.get("max_us", 1000.0) * PS_PER_US:
                failures.append(f"corner turn resumed {figures['corner_resume_us']} us after "
                                f"{resume['from']}")

    # Sustained rate
    rate = expect.get("min_rate")
    if rate:
        tail = subint_events[rate.get("from_subint", 2):]
        if len(tail) < 3:
            failures.append(f"only {len(tail)} sub-ints for the rate measurement")
        else:
            sigmas = [s for _, s, _ in tail]
            if any(b != a + 1 for a, b in zip(sigmas, sigmas[1:])):
                failures.append("sub-ints skipped during the rate measurement")
            if any(m != 0xF for _, _, m in tail):
                failures.append("a link was invalid during the rate measurement")
            seconds = (tail[-1][0] - tail[0][0]) / 1.0e12
            spectra_per_s = 32 * (len(tail) - 1) / seconds
            figures["spectra_per_s"] = round(spectra_per_s)
            figures["mbit_per_link"] = round(spectra_per_s * 2048 / 1.0e6, 1)
            if spectra_per_s < rate.get("spectra_per_s", 390625):
                failures.append(f"sustained {spectra_per_s:.0f} spectra/s, below "
                                f"{rate.get('spectra_per_s', 390625)}")

    # Pause
    pauses = {link: [(t, int(a[1])) for t, a in events.of("pause") if a[0] == str(link)]
              for link in range(4)}
    for link in expect.get("pause_seen", []):
        if not any(v == 1 and t > 50 * PS_PER_US for t, v in pauses[link]):
            failures.append(f"link {link} never paused its sender")
    for link in expect.get("pause_during_reset", []):
        on, off = events.mark(f"reset_link{link}_on"), events.mark(f"reset_link{link}_off")
        if on is None or off is None:
            failures.append(f"link {link} reset marks missing")
            continue
        level = 0
        for t, v in pauses[link]:
            if t <= on + 2 * PS_PER_US:
                level = v
        changes = [v for t, v in pauses[link] if on + 2 * PS_PER_US < t <= off]
        if level != 1 or 0 in changes:
            failures.append(f"link {link} pause not held while the link was in reset")
        accepted = [int(a[1]) for t, a in events.of("sent") if a[0] == str(link)
                    and on + 2 * PS_PER_US < t <= off and int(a[1]) in items[link]]
        if accepted:
            failures.append(f"link {link}: frame {accepted[0]} sent during reset was accepted")

    # Ethernet frames cut by a reset
    truncated = events.of("truncated")
    figures["truncated"] = len(truncated)
    if len(truncated) > expect.get("truncated_max", 0):
        failures.append(f"{len(truncated)} Ethernet frames cut on the wire")

    # Preconditions on the model, so the case shows what it is meant to
    flags = result.flags
    for rule in expect.get("model_flags", []):
        sigma = rule["subint"]
        count = int(flags[sigma].sum()) if sigma in flags else 0
        figures[f"flags_{sigma}"] = count
        if count < rule.get("min", 1):
            failures.append(f"model flags {count} cells in sub-int {sigma}, the case needs "
                            f"{rule.get('min', 1)}")
    failures += check_flag_counts(expect, captured, result, folder / "tb.log", figures)

    rule = expect.get("flag_rate")
    if rule:
        figures["peak_flag_rate"] = max((float(f.sum()) / CELLS for f in flags.values()), default=None)
        late = [s for s in flags if s >= rule["from_subint"]]
        if not late:
            failures.append(f"no sub-int from {rule['from_subint']} for the flag rate")
        else:
            mean = sum(float(flags[s].sum()) for s in late) / (CELLS * len(late))
            figures["late_flag_rate"] = round(mean, 5)
            if mean >= rule.get("max", 0.01):
                failures.append(f"mean flag rate {mean:.4f} over sub-ints {late[0]} to {late[-1]}")

    return failures, figures


def header_count(packet):
    """Channel, I0, N, merged sub-ints, flagged-cell count and weight sum of one packet."""
    from tcmodel.packets import BASELINES, CELL_BYTES, HEADER_BYTES

    weights = sum(int.from_bytes(packet[at + 8:at + 10], "big")
                  for at in range(HEADER_BYTES, HEADER_BYTES + BASELINES * CELL_BYTES, CELL_BYTES))
    return {"channel": packet[1], "length": int.from_bytes(packet[2:4], "big"),
            "i0": int.from_bytes(packet[4:12], "big"), "merged": int.from_bytes(packet[12:14], "big"),
            "count": int.from_bytes(packet[18:20], "big"), "weights": weights}


def model_segments(result, log_path):
    """Model results of each core reset segment, whose sub-int numbers a reset can repeat."""
    if len(set(result.segment_of_subint)) <= 1:
        return [result]
    from tcmodel import run as model_run

    with open(log_path) as log:
        segments, _, _ = model_run.parse_log(log)
    parts = []
    for number, segment in enumerate(segments):
        part = model_run.ModelResult()
        model_run.run_segment(segment, part, number)
        parts.append(part)
    return parts


def check_flag_counts(expect, captured, result, log_path, figures):
    """Flagged-cell counts of the captured packets, rebuilt from the model's per-cell flags.

    Every count must equal the flags of its channel summed over the integration's drained
    sub-ints, and flagged plus accepted plus invalid cells must fill every merged sub-int.
    Neither check reads the model's own count, so a count lost in both still fails.
    """
    from tcmodel.correlator import BASELINES, CHANNELS, cell_ok

    failures = []
    parts = model_segments(result, log_path)

    def cells(channel):
        return slice(channel * BASELINES, (channel + 1) * BASELINES)

    def drained_in(sigma):
        return [part for part in parts if sigma in dict(part.subints)]

    # Every packet, against the segment whose model closed its integration
    headers = [header_count(packet) for packet in captured]
    wrong = []
    for header in headers:
        channel, i0 = header["channel"], header["i0"]
        name = f"I0={i0} channel={channel}"
        owners = [part for part in parts if any(i.i0 == i0 for i in part.integrations)]
        if len(owners) != 1:
            wrong.append(f"packet {name}: {len(owners)} model segments closed its integration")
            continue
        masks, flags = dict(owners[0].subints), owners[0].flags
        drained = [s for s in range(i0, i0 + header["length"]) if s in masks]
        flagged = sum(int(flags[s][cells(channel)].sum()) for s in drained)
        invalid = sum(BASELINES - int(cell_ok(masks[s]).sum()) for s in drained)
        rest = BASELINES * header["merged"] - header["weights"] - header["count"]
        if header["merged"] != len(drained):
            wrong.append(f"packet {name} merged {header['merged']} sub-ints, "
                         f"{len(drained)} were drained")
        elif header["count"] != flagged:
            wrong.append(f"packet {name} counts {header['count']} flagged cells, "
                         f"the model flagged {flagged}")
        elif rest != invalid:
            wrong.append(f"packet {name}: {rest} cells neither accepted nor counted, "
                         f"{invalid} were invalid")
    failures += wrong[:3]
    if len(wrong) > 3:
        failures.append(f"and {len(wrong) - 3} more packets with a wrong count")
    figures["counts_checked"] = len(headers)
    figures["count_max"] = max((h["count"] for h in headers), default=None)
    if "count_max" in expect and figures["count_max"] != expect["count_max"]:
        failures.append(f"largest count {figures['count_max']}, the case needs "
                        f"{expect['count_max']}")

    # Sub-ints the case is about
    for rule in expect.get("flag_counts", []):
        sigma = rule["subint"]
        owners = drained_in(sigma)
        if len(owners) != 1:
            failures.append(f"sub-int {sigma} was drained in {len(owners)} segments")
            continue
        masks = dict(owners[0].subints)
        link = rule.get("invalid_link")
        if link is not None and masks[sigma] >> link & 1:
            failures.append(f"link {link} was valid in sub-int {sigma}")
        channel = rule.get("channel")
        flags = owners[0].flags[sigma]
        flagged = int(flags.sum() if channel is None else flags[cells(channel)].sum())
        covering = [h for h in headers if h["i0"] <= sigma < h["i0"] + h["length"]
                    and (channel is None or h["channel"] == channel)]
        where = "" if channel is None else f" of channel {channel}"
        key = f"{sigma}" if channel is None else f"{sigma}_channel{channel}"
        figures[f"flags_{key}"] = flagged
        if flagged == 0:
            failures.append(f"model flags no cell{where} in sub-int {sigma}, the case needs one")
        if rule.get("skipped"):
            if covering:
                failures.append(f"sub-int {sigma} was skipped but packet I0={covering[0]['i0']} "
                                f"covers it")
            continue
        if not covering:
            failures.append(f"no packet{where} covers sub-int {sigma}")
            continue
        figures[f"count_{key}"] = [h["count"] for h in covering]
        if any(h["count"] < flagged for h in covering if channel is not None):
            failures.append(f"count {covering[0]['count']}{where} misses the {flagged} flags "
                            f"of sub-int {sigma}")

    # Bursts in one channel: only that channel's packets of their integrations count
    rule = expect.get("confined_burst")
    if rule:
        channel = rule["channel"]
        integrations = set()
        for sigma in rule["subints"]:
            owners = drained_in(sigma)
            if len(owners) != 1:
                failures.append(f"sub-int {sigma} was drained in {len(owners)} segments")
                continue
            per_channel = owners[0].flags[sigma].reshape(CHANNELS, BASELINES).sum(axis=1)
            outside = int(per_channel.sum() - per_channel[channel])
            if per_channel[channel] == 0 or outside:
                failures.append(f"model flags {per_channel[channel]} cells of channel {channel} "
                                f"and {outside} of the others in sub-int {sigma}")
            covering = {h["i0"] for h in headers if h["i0"] <= sigma < h["i0"] + h["length"]}
            if not covering:
                failures.append(f"no packet covers sub-int {sigma}")
            integrations |= covering
        for i0 in sorted(integrations):
            packets = [h for h in headers if h["i0"] == i0]
            counted = sorted(h["channel"] for h in packets if h["count"])
            figures[f"confined_counts_{i0}"] = {h["channel"]: h["count"] for h in packets
                                                if h["count"]}
            if len(packets) != CHANNELS or counted != [channel]:
                failures.append(f"integration {i0}: {len(packets)} packets, counts in channels "
                                f"{counted}, expected {CHANNELS} packets and counts in channel "
                                f"{channel} only")
    return failures


def check_common(case, events, folder, expect, figures):
    """Checks that need nothing but the pins: counters read over SPI."""
    failures = []
    # Counters read over SPI
    reads = {a[0]: int(a[1]) for _, a in events.of("read")}
    read_times = {a[0]: t for t, a in events.of("read")}
    for tag, (op, value) in expect.get("counters", {}).items():
        if value == "sent" and tag in read_times:
            # good frames the link's sender finished before the read
            link = tag[-1]
            value = sum(1 for t, a in events.of("sent")
                        if a[0] == link and a[2] == "1" and t < read_times[tag])
        if tag not in reads:
            failures.append(f"counter {tag} was not read")
            continue
        got = reads[tag]
        ok = {"eq": got == value, "ge": got >= value, "le": got <= value, "gt": got > value}[op]
        if not ok:
            failures.append(f"counter {tag} = {got}, expected {op} {value}")
    figures["reads"] = reads
    failures += check_registers(expect, reads)

    # MDIO frames as the PHY saw them on the pins
    if "mdio_frames" in expect:
        seen = [(a[0], int(a[1]), int(a[2]), int(a[3], 16)) for _, a in events.of("mdio")]
        wanted = [(op, phy, register, int(str(data), 0))
                  for op, phy, register, data in expect["mdio_frames"]]
        figures["mdio_frames"] = len(seen)
        for index in range(max(len(seen), len(wanted))):
            got = seen[index] if index < len(seen) else "nothing"
            want = wanted[index] if index < len(wanted) else "nothing"
            if got != want:
                failures.append(f"MDIO frame {index}: seen {got}, expected {want}")
                break

    return failures


def shown(value):
    return f"{value} ({value:#x})" if value > 0xFFFF else str(value)


def check_registers(expect, reads):
    """Register words read over SPI, each rule on one read: a field of it equal to a number or
    to the same field of another read, within a range, or risen by a set amount since
    another read."""
    failures = []
    for rule in expect.get("registers", []):
        msb, lsb = rule.get("bits", [31, 0])
        name = rule["register"] + (f" [{msb}:{lsb}]" if (msb, lsb) != (31, 0) else "")
        tag = rule["read"]
        others = [other for other in (rule.get("eq"), rule.get("rise", [None])[0])
                  if isinstance(other, str)]
        missing = [t for t in [tag] + others if t not in reads]
        if missing:
            failures.append(f"{name}: read {missing[0]} missing")
            continue

        def field(at):
            return reads[at] >> lsb & ((1 << (msb - lsb + 1)) - 1)

        got = field(tag)
        text = f"{name} read {shown(got)} at {tag}"
        if isinstance(rule.get("eq"), str):
            want = field(rule["eq"])
            if got != want:
                failures.append(f"{text}, expected {shown(want)} as read at {rule['eq']}")
        elif "eq" in rule:
            if got != rule["eq"]:
                failures.append(f"{text}, expected {shown(rule['eq'])}")
        elif "range" in rule:
            low, high = rule["range"]
            if not low <= got <= high:
                failures.append(f"{text}, expected {shown(low)} to {shown(high)}")
        elif "rise" in rule:
            since, step = rule["rise"]
            rise = got - field(since)
            if rise != step:
                failures.append(f"{text}, a rise of {rise} since {since}, expected a rise of "
                                f"{step} (value {shown(field(since) + step)})")
        else:
            failures.append(f"{name} at {tag}: rule without eq, range or rise")
    return failures


SKEW_LIMIT = 16
HOLDOFF_US = 100.0
MINIMUM_HOLD_US = 128.0
# a sender clock 100 ppm fast makes the 15,360 link clocks 13 ns shorter
HOLD_TOLERANCE_US = 0.05


def check_skew(case, events, figures):
    """Link skew at every publish: no link publishes a frame more than 16 spectra (or the
    case's own bound) below the newest frame already published on any link since the last
    core reset. A case can also require the largest skew to reach a least value."""
    expect = case.get("expect", {})
    bound = expect.get("link_skew_bound", SKEW_LIMIT)
    least = expect.get("link_skew_min")
    failures = []
    sent = {link: set() for link in range(4)}
    for _, args in events.of("sent"):
        if args[2] == "1":
            sent[int(args[0])].add(int(args[1]))

    newest = None
    largest = None
    over = []
    unknown = []
    published = 0
    for t, kind, args in events.lines:
        if kind == "reset_assert":
            newest = None
        elif kind == "publish":
            link, spectrum = int(args[0]), int(args[1])
            published += 1
            if spectrum not in sent[link]:
                unknown.append((t, link, spectrum))
            if newest is not None:
                skew = newest[0] - spectrum
                if largest is None or skew > largest[0]:
                    largest = (skew, link, spectrum, t, newest[1])
                if skew > bound:
                    over.append((t, link, spectrum, newest))
            if newest is None or spectrum > newest[0]:
                newest = (spectrum, link)

    sent_total = sum(len(s) for s in sent.values())
    figures["published"] = published
    if published == 0:
        if sent_total:
            failures.append(f"link skew: no publish seen of the {sent_total} frames sent whole")
        figures["skew"] = "no frames"
        return failures
    if unknown:
        t, link, spectrum = unknown[0]
        failures.append(f"link skew: link {link} published spectrum {spectrum} at "
                        f"{t / PS_PER_US:.1f} us, which its sender never sent whole "
                        f"({len(unknown)} such publishes)")
    if largest is None:
        figures["skew_max"] = 0
        figures["skew"] = "largest link skew 0 spectra (one frame published)"
    else:
        skew, link, spectrum, t, ahead = largest
        figures["skew_max"] = skew
        figures["skew"] = (f"largest link skew {skew} spectra (link {link} published {spectrum} "
                           f"at {t / PS_PER_US:.1f} us against {spectrum + skew} of link {ahead})")
    if bound != SKEW_LIMIT:
        figures["skew"] += f", bound {bound} of the case"
    if over:
        t, link, spectrum, (top, ahead) = over[0]
        text = (f"link skew: link {link} published {spectrum} at {t / PS_PER_US:.1f} us, "
                f"{top - spectrum} below {top} of link {ahead} ({len(over)} publishes over "
                f"{bound})")
        if case.get("skew_exception"):
            figures["skew"] += f", exception: {case['skew_exception']}"
        else:
            failures.append(text)
    elif case.get("skew_exception"):
        figures["skew"] += f", within {bound} despite the exception"
    if least is not None and figures["skew_max"] < least:
        failures.append(f"link skew: largest {figures['skew_max']} spectra, the case needs at "
                        f"least {least}")
    return failures


# A sender samples pause once a slot (20.8 ns), so it can miss a shorter release
RELEASE_MIN_PS = 21000


def pause_interval(events, link, at):
    """Rise and fall of the link's pause around a time, or None if pause was low then. The
    fall is None while pause is still high at the end. Releases shorter than a slot do not
    end a hold."""
    spans = []
    for t, args in events.of("pause"):
        if args[0] != str(link):
            continue
        if args[1] == "1" and (not spans or spans[-1][1] is not None):
            if spans and t - spans[-1][1] < RELEASE_MIN_PS:
                spans[-1][1] = None
            else:
                spans.append([t, None])
        elif args[1] == "0" and spans and spans[-1][1] is None:
            spans[-1][1] = t
    return next(((rise, fall) for rise, fall in spans
                 if rise <= at and (fall is None or fall > at)), None)


def check_holds(expect, events, figures):
    """Holds of the listed senders, one for each listed link's frame timeout, each under the
    hold-off. A hold runs from pause rising to pause falling at the sender's pins and must be
    in progress when the timed-out link raises its own pause."""
    rule = expect.get("holds")
    if not rule:
        return []
    start = events.mark(rule["from"])
    if start is None:
        return [f"start of {rule['from']} missing"]
    limit = rule.get("max_us", HOLDOFF_US)
    failures = []
    holds = {link: [] for link in rule["links"]}
    for timed_out in rule["timeouts"]:
        down = next((t for t, a in events.of("pause")
                     if t > start and a[0] == str(timed_out) and a[1] == "1"), None)
        if down is None:
            failures.append(f"link {timed_out} never raised pause after {rule['from']}")
            continue
        for link in rule["links"]:
            interval = pause_interval(events, link, down)
            if interval is None:
                failures.append(f"link {link} was not held when link {timed_out} went down at "
                                f"{down / PS_PER_US:.1f} us")
                continue
            rise, fall = interval
            if fall is None:
                failures.append(f"link {link} still held at the end, from {rise / PS_PER_US:.1f} "
                                f"us")
                continue
            if holds[link] and holds[link][-1][0] == rise:
                failures.append(f"link {link} held once through the timeouts of links "
                                f"{rule['timeouts']}, from {rise / PS_PER_US:.1f} us")
                continue
            held = (fall - rise) / PS_PER_US
            holds[link].append((rise, held))
            if held >= limit:
                failures.append(f"link {link} held {held:.1f} us from {rise / PS_PER_US:.1f} us "
                                f"over the timeout of link {timed_out}, limit under {limit:g} us")
    figures["holds_us"] = {link: [round(held, 1) for _, held in found]
                           for link, found in holds.items()}
    return failures


def check_minimum_hold(events, figures):
    """Pause held for the minimum hold after every release of a link reset."""
    failures = []
    shortest = None
    for link in range(4):
        releases = [t for t, a in events.of("link_reset_release") if a[0] == str(link)]
        falls = [t for t, a in events.of("pause") if a[0] == str(link) and a[1] == "0"]
        for release in releases:
            fall = next((t for t in falls if t > release), None)
            if fall is None:
                continue
            held = (fall - release) / PS_PER_US
            if shortest is None or held < shortest[0]:
                shortest = (held, link)
            if held < MINIMUM_HOLD_US - HOLD_TOLERANCE_US:
                failures.append(f"link {link}: pause fell {held:.1f} us after the link reset "
                                f"released at {release / PS_PER_US:.1f} us, below the minimum "
                                f"hold of {MINIMUM_HOLD_US:g} us")
                break
    if shortest is not None:
        figures["shortest_hold_us"] = round(shortest[0], 2)
    return failures


def check_down_period(expect, events, figures):
    """A link that keeps going down does so at a set period, within a tolerance."""
    rule = expect.get("down_period")
    if not rule:
        return []
    failures = []
    link = rule["link"]
    start = events.mark(rule["from"]) if "from" in rule else 0
    if start is None:
        return [f"start of {rule['from']} missing"]
    releases = [t for t, a in events.of("link_reset_release")
                if a[0] == str(link) and t > start]
    gaps = [(b - a) / PS_PER_US for a, b in zip(releases, releases[1:])]
    figures["down_periods_us"] = [round(g, 1) for g in gaps]
    if len(gaps) < rule.get("periods_min", 2):
        failures.append(f"link {link}: {len(gaps)} periods between link reset releases, at least "
                        f"{rule.get('periods_min', 2)} expected")
    wrong = [g for g in gaps if abs(g - rule["period_us"]) > rule["tolerance_us"]]
    if wrong:
        failures.append(f"link {link}: period {wrong[0]:.1f} us between link reset releases, "
                        f"expected {rule['period_us']} +- {rule['tolerance_us']} us")
    return failures


def check_wire_rate(expect, events, captured, expected, figures):
    """Ethernet rates at the RGMII pins over whole integrations, one report line per check."""
    rule = expect.get("wire_rate")
    if not rule:
        return []
    failures = []
    lines = figures.setdefault("report", [])

    def verdict(ok, text):
        lines.append(f"{'PASS' if ok else 'FAIL'} {text}")
        if not ok:
            failures.append(text)

    # Frames as the monitor saw them, paired in order with the packet lines
    wires = [(int(a[0]), int(a[1]), int(a[2])) for _, a in events.of("wire")]
    frames = [bytes.fromhex(a[2]) for _, a in events.of("packet")]
    if len(wires) != len(frames) or len(frames) != len(captured):
        verdict(False, f"{len(wires)} wire lines, {len(frames)} frames and {len(captured)} "
                       f"logged packets do not pair up")
        return failures

    # Packets grouped by integration, in order of I0
    integrations = []
    for index, frame in enumerate(frames):
        payload = frame[42:42 + 1392]
        first_subint = int.from_bytes(payload[4:12], "big")
        if not integrations or integrations[-1][0] != first_subint:
            integrations.append((first_subint, []))
        integrations[-1][1].append(index)

    first = rule.get("from_integration", 1)
    count = rule.get("integrations", 8)
    length = rule.get("int_length", 16)
    if len(integrations) < first + count + 1:
        verdict(False, f"{len(integrations)} integrations sent, {first + count + 1} needed")
        return failures
    measured = integrations[first:first + count]

    # Every integration whole, consecutive and equal to the model
    subints = [i0 for i0, _ in integrations[first:first + count + 1]]
    verdict(all(b - a == length for a, b in zip(subints, subints[1:])),
            f"integrations {subints[0]} to {subints[-1]} follow one another at N = {length}")
    for i0, indices in measured:
        channels = [frames[i][42 + 1] for i in indices]
        equal = sum(1 for i in indices if i < len(expected) and captured[i] == expected[i])
        verdict(channels == list(range(32)) and equal == 32,
                f"integration {i0}: {len(indices)} packets, {equal} equal to the model")

    # Rates over the span of whole integration periods
    indices = [i for _, group in measured for i in group]
    span = wires[integrations[first + count][1][0]][0] - wires[measured[0][1][0]][0]
    in_burst = [wires[i][2] for _, group in measured for i in group[1:]]
    gap = min(in_burst)
    frame_bytes = sum(wires[i][1] for i in indices)
    wire_bits = 8 * (frame_bytes + gap * len(indices))
    payload_bits = 8 * 1392 * len(indices)
    wire_mbps = wire_bits / (span / 1.0e12) / 1.0e6
    payload_mbps = payload_bits / (span / 1.0e12) / 1.0e6
    limit = rule.get("max_mbps", 300.0)
    figures["wire_mbps"] = round(wire_mbps, 2)
    figures["udp_payload_mbps"] = round(payload_mbps, 2)
    lines.append(f"{len(indices)} frames of {frame_bytes // len(indices)} bytes from preamble to "
                 f"FCS, gap {gap} bytes, over {span / PS_PER_US:.1f} us "
                 f"({span / PS_PER_US / count:.2f} us an integration)")
    verdict(wire_mbps < limit, f"wire rate {wire_mbps:.2f} Mb/s, limit under {limit:g} Mb/s")
    verdict(payload_mbps < limit,
            f"UDP payload rate {payload_mbps:.2f} Mb/s, limit under {limit:g} Mb/s")
    return failures


def stream_payloads(folder, link):
    """Payload bytes of every frame in a link's stimulus file, by spectrum."""
    payloads = {}
    for line in (folder / f"link{link}.txt").read_text().splitlines():
        words = line.split()
        payloads[int(words[0])] = bytes.fromhex(words[7])[8:264]
    return payloads


def check_trace(case, events, folder, expect, figures):
    """Trace records read through the window against the frames the corner turn took."""
    failures = []
    for rule in expect.get("trace", []):
        tag, link = rule["tag"], rule["link"]
        dumps = [(t, a) for t, a in events.of("trace") if a[0] == tag]
        if not dumps:
            failures.append(f"trace {tag} was not read")
            continue
        dump_time, args = dumps[0]
        fields = {args[i]: int(args[i + 1]) for i in range(1, len(args) - 1, 2)}
        status, frames, stop = fields["status"], fields["frames"], fields["stop"]
        state, latched, reason = status & 3, status >> 4 & 3, status >> 8 & 7
        figures[f"trace_{tag}"] = {"frames": frames, "stop": stop, "reason": reason}
        if state != 3 or latched != link or reason != rule["reason"]:
            failures.append(f"trace {tag}: status {status:#x} (state {state}, link {latched}, "
                            f"reason {reason}), expected done, link {link}, reason {rule['reason']}")
        if frames < rule.get("frames_min", 1):
            failures.append(f"trace {tag}: {frames} records, at least {rule.get('frames_min', 1)} "
                            f"expected")
        if not rule.get("compare", True):
            continue

        arms = [t for t, a in events.of("mark") if a[0] == f"trace_arm{link}" and t < dump_time]
        if not arms:
            failures.append(f"trace {tag}: arm mark missing")
            continue
        takes = [int(a[3]) for t, a in events.of("item")
                 if arms[-1] < t < dump_time and a[0] == str(link) and a[1] == "take"
                 and a[2] == "frame" and int(a[3]) >= rule["start"]]
        if not takes or len(takes) < frames:
            failures.append(f"trace {tag}: {frames} records but only {len(takes)} takes")
            continue
        first = takes[0] if takes else None
        if takes[:frames] != list(range(first, first + frames)):
            failures.append(f"trace {tag}: the takes are not consecutive within the records")
        if reason == 2:
            if len(takes) <= frames or takes[frames] == first + frames:
                failures.append(f"trace {tag}: stopped on a gap that the takes do not show")
            elif stop != takes[frames]:
                failures.append(f"trace {tag}: stop spectrum {stop}, refused take {takes[frames]}")
        elif stop != first + frames:
            failures.append(f"trace {tag}: stop spectrum {stop}, expected {first + frames}")

        # The dump arrives in lines of up to 66 words. Join them, then split off the
        # spectrum number of the first record and the 64-word records.
        payloads = stream_payloads(folder, link)
        lines = {int(a[1]): [int(w, 16) for w in a[2:]]
                 for _, a in events.of("trace_record") if a[0] == tag}
        words = [w for index in sorted(lines) for w in lines[index]]
        records = {index: words[2 + 64 * index:66 + 64 * index]
                   for index in range((len(words) - 2) // 64)}
        # A dump reads every stored record unless the case names a shorter length
        wanted = min(frames, rule["records"]) if "records" in rule else frames
        figures[f"trace_{tag}"]["records_read"] = len(records)
        if len(records) != wanted or len(words) != 2 + 64 * len(records):
            failures.append(f"trace {tag}: {len(words)} words read, {len(records)} whole records, "
                            f"{wanted} expected of {frames} stored")
        wrong = 0
        if not records:
            failures.append(f"trace {tag}: no records read")
        elif words[:2] != [first & 0xFFFFFFFF, first >> 32]:
            failures.append(f"trace {tag}: first spectrum number {words[1] << 32 | words[0]} in "
                            f"words 0 and 1, the first take was {first}")
        for index in range(min(frames, len(records))):
            spectrum = first + index
            payload = payloads[spectrum]
            want = [int.from_bytes(payload[4 * j:4 * j + 4], "little") for j in range(64)]
            got = records.get(index)
            if got != want:
                wrong += 1
                if wrong == 1:
                    differ = sum(a != b for a, b in zip(got, want))
                    failures.append(f"trace {tag}: record {index} (spectrum {spectrum}) differs "
                                    f"in {differ} words")
        figures[f"trace_{tag}"]["records_checked"] = min(frames, len(records)) - wrong
    return failures


def check_first_cycle(case, events, expect, figures):
    """Timing of the accesses placed at the end of an eth or link reset."""
    failures = []
    rule = expect.get("link_release")
    if rule:
        link = str(rule["link"])
        releases = [t for t, a in events.of("link_reset_release") if a[0] == link]
        off = events.mark(f"reset_link{link}_off")
        release = next((t for t in releases if off is not None and t > off - 10 * PS_PER_US),
                       None)
        start = None if release is None else next(
            (t for t, a in events.of("start") if a[0] == link and t > release - 50000), None)
        if release is None or start is None:
            failures.append(f"link {link}: reset release or frame start not seen")
        else:
            # link clock of 120 MHz, 8333 ps
            figures["start_after_release_link_cycles"] = round((start - release) / 8333.3, 2)
    if "eth_boundary" in expect:
        marks = events.of("eth_boundary")
        if not marks:
            failures.append("eth boundary not reached")
        else:
            args = marks[0][1]
            target, accept, first_write = int(args[1]), int(args[3]), int(args[5])
            figures["eth_accept_offset"] = accept
            figures["eth_first_write_offset"] = first_write
            if first_write == -1000000:
                figures["eth_outcome"] = "skipped"
            else:
                figures["eth_outcome"] = "sent"
                if first_write < accept:
                    failures.append("readout wrote before the packet FIFO accepted")
    return failures


def training_settings(case):
    """STEP and MIN_EYE that the last training used, from the case's own register writes."""
    step, min_eye = 2, 16
    for line in case["script"]:
        words = line.split()
        if words[:2] == ["reset", "core"]:
            step, min_eye = 2, 16
        elif words[:2] == ["train_set", "step"]:
            step = min(max(int(words[2], 0), 2), 16)
        elif words[:2] == ["train_set", "min_eye"]:
            min_eye = min(max(int(words[2], 0), 1), 127)
    return step, min_eye


def sender_timing(folder, events):
    """Per link: ppm, jitter and each pair's delay as it stood at the end of the run."""
    timing = {link: {"delays": [0.0] * 4, "jitter": 0.0, "clock_jitter": 0.0, "ppm": 0.0}
              for link in range(4)}
    for line in (folder / "config.txt").read_text().splitlines():
        words = line.split()
        link = int(words[0])
        if words[1] == "pair_delay":
            timing[link]["delays"] = [float(w) for w in words[2:6]]
        elif words[1] in ("jitter", "clock_jitter", "ppm"):
            timing[link][words[1]] = float(words[2])
    for _, args in events.of("script"):
        if args[0] == "pair_delay":
            timing[int(args[1])]["delays"][int(args[2])] = float(args[3])
    for _, args in events.of("drift"):
        timing[int(args[0])]["delays"][int(args[1])] = float(args[5])
    return timing


def training_windows(events, link, extra):
    """Times in which frames of a link may be lost: every pause longer than 10 us (a down and
    its training), from 2 us before it rises, and the case's own windows."""
    windows = []
    rise = None
    for t, args in events.of("pause"):
        if args[0] != str(link):
            continue
        if args[1] == "1" and rise is None:
            rise = t
        elif args[1] == "0" and rise is not None:
            if t - rise > 10 * PS_PER_US:
                windows.append((rise - 2 * PS_PER_US, t))
            rise = None
    if rise is not None:
        windows.append((rise - 2 * PS_PER_US, float("inf")))
    for rule in extra:
        if rule.get("link", link) == link and case_window(events, rule):
            windows.append(case_window(events, rule))
    return windows


def case_window(events, rule):
    """From a mark to the first later mark of the other name, or None."""
    start = events.mark(rule["from"])
    end = None if start is None else next(
        (t for t, a in events.of("mark") if a[0] == rule["to"] and t > start), None)
    return None if end is None else (start, end)


def check_training(case, events, folder, expect, figures):
    """Trained capture: frames kept, downs explained, no errors after training, edges found."""
    rule = expect.get("training")
    if rule is None:
        return []
    import eye

    failures = []
    reads = {a[0]: int(a[1]) for _, a in events.of("read")}
    end_time = max((t for t, _, _ in events.lines), default=0)

    def word(tag):
        if tag not in reads:
            failures.append(f"register read {tag} missing")
            return None
        return reads[tag]

    # No frame sent whole is lost outside the training windows
    for window in rule.get("windows", []):
        if case_window(events, window) is None:
            failures.append(f"loss window {window['from']} to {window['to']} not found")
    items = {link: set() for link in range(4)}
    for _, a in events.of("item"):
        if a[2] == "frame":
            items[int(a[0])].add(int(a[3]))
    starts = {(a[0], a[1]): t for t, a in events.of("start")}
    margin = expect.get("lost_margin_us", 150.0) * PS_PER_US
    core_resets = [t for t, _ in events.of("reset_assert")]
    lost_total = {}
    for link in range(4):
        windows = training_windows(events, link, rule.get("windows", []))
        sent = [(starts.get((a[0], a[1]), t), t, int(a[1])) for t, a in events.of("sent")
                if a[0] == str(link) and a[2] == "1"]
        # a core reset empties the bridge FIFO, so the frames still queued there are gone
        queued = set()
        for reset in core_resets:
            read = max((int(a[3]) for t, a in events.of("item")
                        if t < reset and a[0] == str(link) and a[2] == "frame"), default=-1)
            queued |= {s for _, end, s in sent if end < reset and s > read}
        lost = [s for begin, end, s in sent if end < end_time - margin and s not in items[link]
                and s not in queued
                and not any(w0 <= end and begin <= w1 for w0, w1 in windows)]
        lost_total[link] = len(lost)
        if lost:
            failures.append(f"link {link}: {len(lost)} frames sent whole outside training never "
                            f"reached the corner turn, first {lost[0]}")
    figures["frames_lost_outside_training"] = lost_total

    # Downs and their cause, from LINK_DOWNS and LINK_STATE read at the end
    downs = rule.get("downs", {})
    causes = rule.get("cause", {})
    for link in range(4):
        count = word(f"link{link}_end_3")
        state = word(f"link{link}_end_5")
        if count is None or state is None:
            continue
        figures[f"downs{link}"] = count
        wanted = downs.get(str(link), 0)
        if isinstance(wanted, list):
            ok = wanted[0] <= count <= wanted[1]
        else:
            ok = count == wanted
        if not ok:
            failures.append(f"link {link}: LINK_DOWNS {count}, expected {wanted}")
        cause = state >> 8 & 0xF
        if str(link) in causes and cause != causes[str(link)]:
            failures.append(f"link {link}: cause of the last down {cause}, expected "
                            f"{causes[str(link)]}")
        if state & 1 == 0:
            failures.append(f"link {link} not up at the end (LINK_STATE {state:#x})")

    # Trainings completed and failed, from LINK_TRAININGS at the end
    for link, (completed, failed) in rule.get("trainings", {}).items():
        value = word(f"link{link}_end_6")
        if value is None:
            continue
        got = (value & 0xFFFF, value >> 16)
        figures[f"trainings{link}"] = list(got)
        if got[0] != completed or not (failed[0] <= got[1] <= failed[1]
                                       if isinstance(failed, list) else got[1] == failed):
            failures.append(f"link {link}: trainings {got[0]} completed, {got[1]} failed, "
                            f"expected {completed} and {failed}")

    # No code error once the last training has completed
    tag = rule.get("errors_from")
    if tag:
        for link in range(4):
            before, after = word(f"link{link}_{tag}_2"), word(f"link{link}_end_2")
            if before is not None and after is not None and after != before:
                failures.append(f"link {link}: {after - before} code errors after training")

    # Exact register values and values kept across a reset
    for tag, value in rule.get("reads", {}).items():
        got = word(tag)
        if got is not None and got != value:
            failures.append(f"{tag} read {got:#x}, expected {value:#x}")
    for first, second in rule.get("same", []):
        pairs = [(t, t.replace(first, second, 1)) for t in reads if t.startswith(first + "_")]
        if not pairs:
            failures.append(f"no reads tagged {first}")
        for tag, other in pairs:
            if word(other) is not None and reads[tag] != reads[other]:
                failures.append(f"{other} read {reads[other]:#x}, {tag} read {reads[tag]:#x}")

    # First-cycle reads start one core cycle (18.2 ns) after the reset ends
    for when in ("core", "link0", "link1", "link2", "link3"):
        mark = events.mark(f"{when}_released")
        if mark is None:
            continue
        ends = [t for t, a in events.of("reset_release") if t <= mark] if when == "core" else \
            [t for t, a in events.of("link_reset_release") if a[0] == when[4:] and t <= mark]
        if not ends or mark - ends[-1] > 2 * 18182:
            failures.append(f"the read after the {when} reset started "
                            f"{(mark - ends[-1]) / 1000.0 if ends else float('nan'):.1f} ns after it")

    # Hold-off: the listed links drop and resume, the others never hold off that long
    holdoff = rule.get("holdoff")
    if holdoff:
        start = events.mark(holdoff["from"])
        resumed = {int(a[0]) for t, a in events.of("holdoff_resume")
                   if start is not None and t > start and int(a[1]) > 0}
        figures["holdoff_links"] = sorted(resumed)
        if start is None or resumed != set(holdoff["links"]):
            failures.append(f"links {sorted(resumed)} dropped spectra after a long hold-off, "
                            f"expected {holdoff['links']}")

    # Valid within the limit of a reset or a returning pair
    subints = [(t, int(a[1])) for t, a in events.of("subint")]
    for check in rule.get("valid_within", []):
        start = events.mark(check["from"])
        link = check["link"]
        valid = None if start is None else next(
            (t for t, mask in subints if t > start and mask >> link & 1), None)
        if valid is None:
            failures.append(f"link {link} never valid after {check['from']}")
            continue
        figures[f"valid_{check['from']}_link{link}_us"] = round((valid - start) / PS_PER_US, 1)
        if valid - start > check.get("max_us", 1000.0) * PS_PER_US:
            failures.append(f"link {link} valid {(valid - start) / PS_PER_US:.1f} us after "
                            f"{check['from']}")

    # Edges and chosen tap of every pair against the programmed delay
    check = rule.get("eyes")
    if check:
        step, min_eye = training_settings(case)
        step = rule.get("step", step)
        capture = eye.capture_figures()
        timing = sender_timing(folder, events)
        table = {}
        for link in check["links"]:
            for pair in range(4):
                value = word(f"eyes_{check['tag']}_{4 * link + pair}")
                if value is None:
                    continue
                got = eye.decode(value)
                sender = timing[link]
                name = f"{link}.{pair}"
                try:
                    want = eye.expected_eye(sender["delays"][pair], capture, step,
                                            sender["jitter"], sender["ppm"],
                                            sender["clock_jitter"])
                except ValueError as exc:
                    failures.append(f"pair {name}: {exc}")
                    continue
                table[name] = [got["left"], got["right"], got["chosen"], want["left"],
                               want["right"], want["chosen"]]
                width = got["right"] - got["left"] + step
                wrong = []
                if not got["passed"]:
                    wrong.append("not passed")
                if got["failures"] != check.get("failures", {}).get(name, 0):
                    wrong.append(f"{got['failures']} failed trainings, expected "
                                 f"{check.get('failures', {}).get(name, 0)}")
                if got["passed"] != (width >= min_eye):
                    wrong.append(f"passed bit {got['passed']} for a run {width} taps wide")
                if got["left"] % step or got["right"] % step:
                    wrong.append(f"edges off the grid of STEP {step}")
                if got["chosen"] != (got["left"] + got["right"]) // 2:
                    wrong.append("chosen tap not the middle of its edges")
                for field in ("left", "right", "chosen"):
                    if abs(got[field] - want[field]) > want["tolerance"]:
                        wrong.append(f"{field} {got[field]} against {want[field]} "
                                     f"+-{want['tolerance']}")
                if wrong:
                    failures.append(f"pair {name} (delay {sender['delays'][pair]:.0f} ps): "
                                    f"{', '.join(wrong)}")
        figures["eyes"] = table

        # A STEP written during a training must not reach it, so some edge is off its grid
        kept = check.get("kept_step")
        if kept:
            edges = [v for name, row in table.items() if int(name[0]) in kept["links"]
                     for v in row[:2]]
            if not edges or all(v % kept["written"] == 0 for v in edges):
                failures.append(f"every edge of links {kept['links']} is a multiple of the STEP "
                                f"{kept['written']} written during the training")
    return failures


def sender_capacity():
    """Frames a link sender can hold, from its declaration."""
    text = (Path(__file__).resolve().parent / "tb_link_sender.sv").read_text()
    match = re.search(r"localparam\s+int\s+MAX_FRAMES\s*=\s*(\d+)", text)
    if not match:
        raise ValueError("MAX_FRAMES not found in tb_link_sender.sv")
    return int(match.group(1))


def run_case(name, case, binary, limit_seconds, build_dir, reference=None, plusargs=()):
    variants = case.get("variants", [{"name": ""}])
    runs = []
    reasons = []
    started = time.time()
    import stimulus
    for variant in variants:
        folder = build_dir / name / variant["name"] if variant["name"] else build_dir / name
        if folder.exists():
            shutil.rmtree(folder)
        try:
            stimulus.prepare(case, variant, folder)
            # a sender silently wraps a longer stream onto its first frames
            capacity = sender_capacity()
            for link in range(4):
                frames = len((folder / f"link{link}.txt").read_text().splitlines())
                if frames > capacity:
                    raise ValueError(f"link {link} has {frames} frames, the sender holds "
                                     f"{capacity}")
        except Exception as exc:
            reasons.append(f"stimulus: {exc}")
            break
        command = [str(binary), f"+dir={folder}", f"+max_us={case.get('max_us', 8000)}",
                   f"+verilator+coverage+file+{folder / 'coverage.dat'}"]
        if "capture_seed" in case:
            command.append(f"+iddr_seed={int(case['capture_seed'])}")
        command += case.get("plusargs", []) + variant.get("plusargs", []) + list(plusargs)
        try:
            with open(folder / "sim.out", "w") as out:
                proc = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT,
                                      timeout=limit_seconds)
            returncode = proc.returncode
        except subprocess.TimeoutExpired:
            reasons.append(f"simulation time-out after {limit_seconds} s")
            break
        try:
            reference_log = None if reference is None else \
                reference / folder.relative_to(build_dir) / "tb.log"
            failures, figures = check_run(case, folder, returncode, reference_log)
            figures["exit_code"] = returncode
        except Exception as exc:
            failures = [f"check crashed: {type(exc).__name__}: {exc}"]
            figures = {}
            (folder / "check.err").write_text(traceback.format_exc())
        label = f"[{variant['name']}] " if variant["name"] else ""
        reasons += [label + f for f in failures]
        runs.append((folder, figures))

    if case.get("expect", {}).get("same_packets") and len(runs) == len(variants) > 1:
        packet_sets = [read_log_packets(folder / "tb.log") for folder, _ in runs]
        shortest = min(len(p) for p in packet_sets)
        if shortest == 0:
            reasons.append("no packets to compare between the timings")
        for index in range(shortest):
            if len({p[index] for p in packet_sets}) != 1:
                other = next(p[index] for p in packet_sets if p[index] != packet_sets[0][index])
                reasons.append(f"packet {index} differs between the timings "
                               f"{describe_difference(other, packet_sets[0][index])}")
                break
    elapsed = time.time() - started
    return name, reasons, [f for _, f in runs], elapsed


def load_cases(suite, names):
    cases = {}
    for path in sorted(CASES.glob("*.json")):
        case = json.loads(path.read_text())
        cases[path.stem] = case
    if names:
        missing = [n for n in names if n not in cases]
        selected = {n: cases[n] for n in names if n in cases}
        return selected, missing
    if suite == "all":
        return cases, []
    return {n: c for n, c in cases.items() if suite in c.get("suites", ["release"])}, []


def self_test():
    """The trace, simulator, skew, hold, down period and register checks on made-up runs,
    each of which must pass or fail."""
    import tempfile

    link, first, stored = 2, 4190, 3
    frames = {s: bytes((s + i) & 0xFF for i in range(268))
              for s in range(first, first + stored + 1)}
    words = [first & 0xFFFFFFFF, first >> 32]
    for spectrum in range(first, first + stored):
        payload = frames[spectrum][8:264]
        words += [int.from_bytes(payload[4 * j:4 * j + 4], "little") for j in range(64)]
    damaged = list(words)
    damaged[2 + 64 + 5] ^= 1
    rule = {"tag": "self", "link": link, "start": first, "reason": 3}

    def events_text(dumped):
        lines = [f"100 mark trace_arm{link}"]
        lines += [f"{200 + i} item {link} take frame {s}" for i, s in enumerate(sorted(frames))]
        status = 3 | link << 4 | 3 << 8
        lines.append(f"1000 trace self status {status} frames {stored} stop {first + stored}")
        for index in range(0, len(dumped), 66):
            text = " ".join(f"{w:08x}" for w in dumped[index:index + 66])
            lines.append(f"1001 trace_record self {index // 66} {text}")
        return "\n".join(lines) + "\n"

    trials = [
        ("whole dump", words, rule, True),
        ("dump one record short", words[:-64], rule, False),
        ("dump ending inside a record", words[:-10], rule, False),
        ("word of record 1 changed", damaged, rule, False),
        ("short dump of a case that names its length", words[:2 + 64 * 2],
         dict(rule, records=2), True),
    ]
    passed = failed = 0
    with tempfile.TemporaryDirectory() as scratch:
        folder = Path(scratch)
        (folder / f"link{link}.txt").write_text(
            "".join(f"{s} 1 0 -1 0 0 0 {b.hex()}\n" for s, b in frames.items()))
        outcomes = []
        for name, dumped, trial_rule, should_pass in trials:
            (folder / "events.txt").write_text(events_text(dumped))
            reasons = check_trace({}, Events(folder / "events.txt"), folder,
                                  {"trace": [trial_rule]}, {})
            outcomes.append((f"trace check, {name}", reasons, should_pass))

        # Verilator's message for a failed immediate assertion, without an end line
        (folder / "events.txt").unlink()
        (folder / "sim.out").write_text(
            "[2071500000] %Error: tc_pkt_fifo.sv:261: Assertion failed in "
            "tb_top.dut.u_chip.u_eth.u_fifo: packet FIFO: read at the published pointer 12\n"
            "%Error: /rtl/chip/tc_pkt_fifo.sv:261: Verilog $stop\nAborting...\n")
        reasons, _ = check_run({}, folder, 1)
        named = reasons[:1] if reasons and "Assertion failed" in reasons[0] else []
        outcomes.append(("simulator check, failed assertion named first", named, False))

    # Link skew and minimum hold on made-up event lines
    def publishes(spectra, reset_before=None):
        lines = [f"{10 + i} sent {link} {spectrum} 1" for i, (link, spectrum) in enumerate(spectra)]
        for i, (link, spectrum) in enumerate(spectra):
            if i == reset_before:
                lines.append(f"{100 + 2 * i} reset_assert core")
            lines.append(f"{101 + 2 * i} publish {link} {spectrum}")
        return lines

    skew_trials = [
        ("link skew of 16", publishes([(0, 100), (1, 84), (2, 101), (1, 85)]), {}, True),
        ("link skew of 17", publishes([(0, 100), (1, 83), (2, 101)]), {}, False),
        ("link skew of 17 in a case with an exception", publishes([(0, 100), (1, 83)]),
         {"skew_exception": "made up"}, True),
        ("link skew of 17 across a core reset", publishes([(0, 100), (1, 83)], reset_before=1),
         {}, True),
        ("publish of a frame never sent", publishes([(0, 100)]) + ["300 publish 1 99"], {}, False),
        ("no publish of frames sent", ["10 sent 0 100 1"], {}, False),
        ("link skew of 20 against the case's bound of 20", publishes([(0, 100), (1, 80)]),
         {"expect": {"link_skew_bound": 20}}, True),
        ("link skew of 21 against the case's bound of 20", publishes([(0, 100), (1, 79)]),
         {"expect": {"link_skew_bound": 20}}, False),
        ("link skew of 17 where the case needs 17", publishes([(0, 100), (1, 83)]),
         {"expect": {"link_skew_bound": 20, "link_skew_min": 17}}, True),
        ("link skew of 16 where the case needs 17", publishes([(0, 100), (1, 84)]),
         {"expect": {"link_skew_bound": 20, "link_skew_min": 17}}, False),
    ]
    with tempfile.TemporaryDirectory() as scratch:
        path = Path(scratch) / "events.txt"
        for name, lines, case, should_pass in skew_trials:
            path.write_text("\n".join(lines) + "\n")
            outcomes.append((f"skew check, {name}", check_skew(case, Events(path), {}),
                             should_pass))
        for held, should_pass in ((128.0, True), (127.5, False)):
            release = 500 * PS_PER_US
            path.write_text(f"{release:.0f} link_reset_release 2\n"
                            f"{release + held * PS_PER_US:.0f} pause 2 0\n")
            outcomes.append((f"minimum hold check, pause held {held} us",
                             check_minimum_hold(Events(path), {}), should_pass))

        # Link 0 held over the timeouts of links 2 and 1, in us: rise, fall
        def held(spans, downs=((2, 60.0), (1, 120.0))):
            lines = ["1 mark hold2"]
            lines += [f"{at * PS_PER_US:.0f} pause 0 {level}" for rise, fall in spans
                      for at, level in ((rise, 1), (fall, 0))]
            lines += [f"{at * PS_PER_US:.0f} pause {link} 1" for link, at in downs]
            return sorted(lines, key=lambda line: int(line.split()[0]))

        rule = {"links": [0], "timeouts": [2, 1], "from": "hold2"}
        hold_trials = [
            ("two holds under the hold-off", held([(40, 65), (71, 121)]), rule, True),
            ("second hold of 100 us", held([(40, 65), (70, 170)], ((2, 60.0), (1, 160.0))),
             rule, False),
            ("one hold through both timeouts", held([(40, 125)]), rule, False),
            ("release of 10 ns between the timeouts", held([(40, 65), (65.01, 121)]), rule,
             False),
            ("no hold over the first timeout", held([(71, 121)]), rule, False),
            ("still held at the end", held([(40, 65)]) + [f"{71 * PS_PER_US:.0f} pause 0 1"],
             rule, False),
            ("holds of 25 and 50 us against a limit of 40 us", held([(40, 65), (71, 121)]),
             dict(rule, max_us=40.0), False),
        ]
        for name, lines, trial_rule, should_pass in hold_trials:
            path.write_text("\n".join(lines) + "\n")
            outcomes.append((f"hold check, {name}",
                             check_holds({"holds": trial_rule}, Events(path), {}), should_pass))

        # Link 3 released from reset every 266 us
        def releases(times):
            return "".join(f"{at * PS_PER_US:.0f} link_reset_release 3\n" for at in times)

        period = {"down_period": {"link": 3, "period_us": 266.0, "tolerance_us": 5.0,
                                  "periods_min": 3}}
        down_trials = [
            ("three periods of 266 us", [100, 366, 632, 898], True),
            ("two periods where three are needed", [100, 366, 632], False),
            ("periods of 376 us where 266 are expected", [100, 476, 852, 1228], False),
            ("one period of 272 us among three", [100, 366, 638, 904], False),
        ]
        for name, times, should_pass in down_trials:
            path.write_text(releases(times))
            outcomes.append((f"down period check, {name}",
                             check_down_period(period, Events(path), {}), should_pass))

    # Register reads, TRACE_STATUS with its count in [31:16]
    reads = {"armed": 0x0003_0001, "one": 0x0004_0001, "two": 0x0006_0001,
             "low": 0xFFFF_FFFF, "high": 0, "high_again": 1}
    status = {"register": "TRACE_STATUS", "bits": [31, 16]}
    register_trials = [
        ("count risen by 1", dict(status, read="one", rise=["armed", 1]), True),
        ("count risen by 2 where 1 is expected", dict(status, read="two", rise=["one", 1]),
         False),
        ("state of 1 where 1 is expected", {"register": "TRACE_STATUS", "bits": [1, 0],
                                            "read": "two", "eq": 1}, True),
        ("word of ones", {"register": "SUBINT_LO", "read": "low", "eq": 0xFFFFFFFF}, True),
        ("upper half of 1 where it must match an earlier 0",
         {"register": "SUBINT_HI", "read": "high_again", "eq": "high"}, False),
        ("word of ones outside 0 to 8", {"register": "SUBINT_LO", "read": "low",
                                         "range": [0, 8]}, False),
        ("read that never happened", {"register": "SUBINT_HI", "read": "late", "eq": 0}, False),
    ]
    for name, rule, should_pass in register_trials:
        outcomes.append((f"register check, {name}",
                         check_registers({"registers": [rule]}, reads), should_pass))

    for name, reasons, should_pass in outcomes:
        ok = not reasons if should_pass else bool(reasons)
        passed, failed = passed + ok, failed + (not ok)
        verdict = "passes" if not reasons else f"fails ({reasons[0]})"
        print(f"{'PASS' if ok else 'FAIL'} {name}: {verdict}")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


# A retrain into a training of about 80 us: without the minimum hold the sender keeps its
# spectra and returns more than 16 spectra behind
HOLD_SELF_TEST_CASE = "train_step4_window64"
HOLD_SELF_TEST_CYCLES = 64


def hold_self_test(jobs, timeout):
    """The skew check on a build whose minimum hold is cut to a few link clocks: the case
    must fail on the link skew."""
    build_dir = BUILD.parent / "tb_hold_self_test"
    cases, missing = load_cases("all", [HOLD_SELF_TEST_CASE])
    outcome = None
    if missing:
        outcome = f"case {HOLD_SELF_TEST_CASE} missing"
    else:
        try:
            sources = patch_minimum_hold(default_sources(), HOLD_SELF_TEST_CYCLES,
                                         build_dir / "patched")
        except ValueError as exc:
            outcome = str(exc)
    if outcome is None:
        start = time.time()
        ok, binary = build(sources, [], build_dir, min(jobs, 6))
        print(f"build with LINK_MIN_HOLD_CYCLES = {HOLD_SELF_TEST_CYCLES} "
              f"{'done' if ok else 'failed'} in {time.time() - start:.0f} s", flush=True)
        if not ok:
            outcome = f"build failed, see {build_dir / 'build.log'}"
    if outcome is None:
        _, reasons, figures, elapsed = run_case(HOLD_SELF_TEST_CASE, cases[HOLD_SELF_TEST_CASE],
                                                binary, timeout, build_dir)
        for run in figures:
            print(f"  {run.get('skew', 'link skew not checked')}")
        skew = [r for r in reasons if r.startswith("link skew: link ")]
        print(f"  {len(reasons)} reasons in {elapsed:.0f} s: {'; '.join(reasons[:4])}")
        if skew:
            print(f"PASS skew check without the minimum hold: {HOLD_SELF_TEST_CASE} fails "
                  f"({skew[0]})")
            print("1 passed, 0 failed")
            return 0
        outcome = f"{HOLD_SELF_TEST_CASE} did not fail on the link skew"
    print(f"FAIL skew check without the minimum hold: {outcome}")
    print("0 passed, 1 failed")
    return 1


def plain_build(folder, jobs):
    """The unchanged design and testbench built in a folder of its own, or a reason."""
    start = time.time()
    ok, binary = build(default_sources(), [], folder, min(jobs, 6))
    print(f"build {'done' if ok else 'failed'} in {time.time() - start:.0f} s", flush=True)
    return (binary, None) if ok else (None, f"build failed, see {folder / 'build.log'}")


def verdicts(outcomes):
    """Prints one line per trial and the total; 1 if any trial went the wrong way."""
    passed = failed = 0
    for name, ok, text in outcomes:
        passed, failed = passed + ok, failed + (not ok)
        print(f"{'PASS' if ok else 'FAIL'} {name}: {text}")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


RGMII_SELF_TEST_CASE = "smoke"
RGMII_SHIFTS = [("unshifted", 0), ("TXC 1 ns earlier", -1000), ("TXC 1 ns later", 1000)]


def rgmii_self_test(jobs, timeout):
    """The PHY-side RGMII skew check on one short case with TXC moved 1 ns either way, which
    must fail on that check, and unshifted, which must pass."""
    build_dir = BUILD.parent / "tb_rgmii_self_test"
    cases, missing = load_cases("all", [RGMII_SELF_TEST_CASE])
    binary, reason = (None, f"case {RGMII_SELF_TEST_CASE} missing") if missing else \
        plain_build(build_dir, jobs)
    if reason:
        return verdicts([(f"RGMII skew check, {label}", False, reason)
                         for label, _ in RGMII_SHIFTS])

    case = cases[RGMII_SELF_TEST_CASE]
    with ThreadPoolExecutor(max_workers=min(jobs, len(RGMII_SHIFTS))) as pool:
        futures = [pool.submit(run_case, f"{RGMII_SELF_TEST_CASE}_shift{shift}", case, binary,
                               timeout, build_dir, None,
                               [f"+rgmii_txc_shift_ps={shift}"] if shift else [])
                   for _, shift in RGMII_SHIFTS]
        results = [future.result() for future in futures]

    outcomes = []
    for (label, shift), (name, reasons, _, elapsed) in zip(RGMII_SHIFTS, results):
        summary = [line.strip() for line in
                   (build_dir / name / "sim.out").read_text(errors="replace").splitlines()
                   if line.startswith("rgmii skew:")] if (build_dir / name / "sim.out").exists() \
            else []
        print(f"  {label}: {summary[0] if summary else 'no skew summary'} ({elapsed:.0f} s)")
        skew = [r for r in reasons if "data to TXC skew" in r]
        if shift == 0:
            ok = not reasons
            text = "passes" if ok else f"fails ({'; '.join(reasons[:3])})"
        else:
            ok = bool(skew)
            text = f"fails ({skew[0]})" if ok else \
                f"not failed by the skew check ({'; '.join(reasons[:3]) or 'passes'})"
        outcomes.append((f"RGMII skew check, {RGMII_SELF_TEST_CASE}, {label}", ok, text))
    return verdicts(outcomes)


TWO_TIMEOUT_CASE = "frame_timeout_two_in_turn"


def two_timeout_self_test(jobs, timeout):
    """Runs the two-timeout case, which must pass, then judges the same run again with the
    skew bound at 16, a least skew above the largest seen and a hold limit below the longest
    hold, each of which must fail on that requirement."""
    build_dir = BUILD.parent / "tb_two_timeout_self_test"
    cases, missing = load_cases("all", [TWO_TIMEOUT_CASE])
    binary, reason = (None, f"case {TWO_TIMEOUT_CASE} missing") if missing else \
        plain_build(build_dir, jobs)
    if reason:
        return verdicts([(f"{TWO_TIMEOUT_CASE} as written", False, reason)])

    case = cases[TWO_TIMEOUT_CASE]
    name, reasons, figures, elapsed = run_case(TWO_TIMEOUT_CASE, case, binary, timeout, build_dir)
    run = figures[0] if figures else {}
    print(f"  {run.get('skew', 'link skew not checked')}")
    print(f"  holds {run.get('holds_us')} us, {run.get('packets')} packets against the model's "
          f"{run.get('model_packets')} ({elapsed:.0f} s)")
    outcomes = [(f"{name} as written", not reasons,
                 "passes" if not reasons else f"fails ({'; '.join(reasons[:3])})")]
    holds = [held for found in run.get("holds_us", {}).values() for held in found]
    if reasons or "skew_max" not in run or not holds:
        return verdicts(outcomes + [("settings below what the run shows", False,
                                     "no passing run to judge again")])

    def judged(label, change, wanted):
        expect = json.loads(json.dumps(case["expect"]))
        change(expect)
        again, _ = check_run(dict(case, expect=expect), build_dir / name, run.get("exit_code", 0))
        hits = [r for r in again if wanted in r]
        outcomes.append((f"{name} with {label}", bool(hits),
                         f"fails ({hits[0]})" if hits else
                         f"not failed on it ({'; '.join(again[:3]) or 'passes'})"))

    largest, longest = run["skew_max"], max(holds)
    judged("the skew bound at 16", lambda e: e.update(link_skew_bound=16), "publishes over 16")
    judged(f"a least skew of {largest + 1}", lambda e: e.update(link_skew_min=largest + 1),
           f"needs at least {largest + 1}")
    limit = float(int(longest))
    judged(f"a hold limit of {limit:g} us", lambda e: e["holds"].update(max_us=limit),
           f"limit under {limit:g} us")
    return verdicts(outcomes)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("cases", nargs="*", help="case names (default: the suite)")
    parser.add_argument("--suite", default="ci", choices=["ci", "release", "all"])
    parser.add_argument("--jobs", type=int, default=6)
    parser.add_argument("--sources", help="file with the DUT sources, one a line")
    parser.add_argument("--define", action="append", default=[])
    parser.add_argument("--no-build", action="store_true")
    parser.add_argument("--timeout", type=int, default=1500, help="wall seconds per simulation")
    parser.add_argument("--list", action="store_true")
    parser.add_argument("--build-dir", type=Path, default=BUILD, help="build and case folders")
    parser.add_argument("--include", action="append", default=[], help="include folder")
    parser.add_argument("--coverage", action="store_true", help="build with line coverage")
    parser.add_argument("--opt-level", choices=["0", "1", "2", "g", "s"],
                        help="C++ optimization of the build in place of -O2, for a large netlist")
    parser.add_argument("--reference", type=Path,
                        help="build folder of an RTL run whose packets are expected")
    parser.add_argument("--self-test", action="store_true",
                        help="run the trace, simulator, skew and hold checks on made-up runs")
    parser.add_argument("--min-hold", type=int, metavar="CYCLES",
                        help="build with LINK_MIN_HOLD_CYCLES set to this many link clocks")
    parser.add_argument("--hold-self-test", action="store_true",
                        help="show that the skew check fails a case with the minimum hold cut")
    parser.add_argument("--rgmii-self-test", action="store_true",
                        help="show that the RGMII skew check fails with TXC shifted by 1 ns")
    parser.add_argument("--two-timeout-self-test", action="store_true",
                        help=f"run {TWO_TIMEOUT_CASE} and show each of its skew and hold "
                             f"requirements failing on a setting below what it measured")
    parser.add_argument("--plusarg", action="append", default=[],
                        help="plusarg for every simulation, for example +rgmii_txc_shift_ps=1000")
    args = parser.parse_args()
    if args.self_test:
        return self_test()
    if args.hold_self_test:
        return hold_self_test(min(args.jobs, 4), args.timeout)
    if args.rgmii_self_test:
        return rgmii_self_test(min(args.jobs, 4), args.timeout)
    if args.two_timeout_self_test:
        return two_timeout_self_test(min(args.jobs, 4), args.timeout)
    build_dir = args.build_dir.resolve()

    cases, missing = load_cases(args.suite, args.cases)
    if args.list:
        for name, case in cases.items():
            print(f"{name:40s} {','.join(case.get('suites', ['release'])):12s} "
                  f"{case.get('description', '')}")
        return 0

    failed = [(name, "no such case") for name in missing]
    passed = 0
    for name, reason in failed:
        print(f"FAIL {name}: {reason}")

    if args.sources:
        sources = [Path(line.strip()) for line in Path(args.sources).read_text().splitlines()
                   if line.strip() and not line.startswith("#")]
    else:
        sources = default_sources()
    if args.min_hold is not None:
        try:
            sources = patch_minimum_hold(sources, args.min_hold, build_dir / "patched")
        except ValueError as exc:
            for name in cases:
                print(f"FAIL {name}: {exc}")
            print(f"0 passed, {len(cases) + len(failed)} failed")
            return 1
    binary = build_dir / "obj/Vtb_top"
    if not args.no_build:
        absent = [str(s) for s in sources if not s.exists()]
        if absent:
            ok = False
            reason = f"missing source {absent[0]}"
        else:
            start = time.time()
            # Verilator 5.046 splits the large initial block of tb_top once the coverage
            # counters are in, and the split leaves a fork's sync variable undeclared
            extra = ["--coverage-line", "--output-split-cfuncs", "0"] if args.coverage else []
            if args.opt_level:
                extra += ["-CFLAGS", f"-O{args.opt_level}"]
            ok, binary = build(sources, args.define, build_dir, min(args.jobs, 6), args.include,
                               extra)
            reason = f"build failed, see {build_dir / 'build.log'}"
            print(f"build {'done' if ok else 'failed'} in {time.time() - start:.0f} s", flush=True)
        if not ok:
            for name in cases:
                print(f"FAIL {name}: {reason}")
            print(f"0 passed, {len(cases) + len(failed)} failed")
            return 1

    try:
        import stimulus  # noqa: F401
        from tcmodel import run as _  # noqa: F401
    except Exception as exc:
        for name in cases:
            print(f"FAIL {name}: model or stimulus cannot be loaded: {exc}")
        print(f"0 passed, {len(cases) + len(failed)} failed")
        return 1

    summary = []
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = [pool.submit(run_case, name, case, binary, args.timeout, build_dir,
                               args.reference.resolve() if args.reference else None,
                               args.plusarg)
                   for name, case in cases.items()]
        for future in futures:
            try:
                name, reasons, figures, elapsed = future.result()
            except Exception as exc:
                name, reasons, figures, elapsed = "?", [f"runner crashed: {exc}"], [], 0.0
            summary.append({"case": name, "reasons": reasons, "figures": figures,
                            "seconds": round(elapsed, 1)})
            if reasons:
                failed.append((name, reasons[0]))
                print(f"FAIL {name}: {'; '.join(reasons)}", flush=True)
            else:
                passed += 1
                print(f"PASS {name}", flush=True)
            for run in figures:
                print(f"  {run.get('skew', 'link skew not checked')}", flush=True)
            report = [line for run in figures for line in run.get("report", [])]
            for line in report:
                print(f"  {line}", flush=True)
            if report:
                (build_dir / name / "report.txt").write_text("\n".join(report) + "\n")

    (build_dir / "summary.json").write_text(json.dumps(summary, indent=1, default=str))
    print(f"{passed} passed, {len(failed)} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
