"""Eye edges that training should find on a pair, from the sender's delay and the capture models."""

import math
import re
from pathlib import Path

REPO = Path(__file__).resolve().parents[2]
BIT_RATE_MBPS = 480.0


def capture_figures():
    """Tap delay, tap count and initial tap of DELAYF, and the IDDRX2F window, from the models."""
    delay_text = (REPO / "sim/ecp5/DELAYF.v").read_text()
    iddr_text = (REPO / "sim/ecp5/IDDRX2F.v").read_text()
    io_text = (REPO / "rtl/fpga/tc_link_io.sv").read_text()
    patterns = [
        ("tap_ps", delay_text, r"localparam\s+realtime\s+TAP\s*=\s*(\d+)\s*ps"),
        ("last_tap", delay_text, r"DEL_VALUE\s*>\s*(\d+)"),
        ("setup_ps", iddr_text, r"parameter\s+SETUP_PS\s*=\s*(\d+)"),
        ("hold_ps", iddr_text, r"parameter\s+HOLD_PS\s*=\s*(\d+)"),
        ("initial_tap", io_text, r"DELAYF\s*#\s*\(.*?\.DEL_VALUE\((\d+)\)"),
    ]
    figures = {}
    for name, text, pattern in patterns:
        match = re.search(pattern, text, re.S)
        if not match:
            raise ValueError(f"{name} not found in the capture models ({pattern})")
        figures[name] = int(match.group(1))
    figures["taps"] = figures.pop("last_tap") + 1
    return figures


def unit_interval_ps(ppm=0.0):
    return 1.0e6 / BIT_RATE_MBPS / (1.0 + ppm * 1.0e-6)


def passes(tap, delay_ps, figures, ppm=0.0):
    """Whether every data edge of the pair stays out of the capture window at this tap.

    The sender changes data half a bit before each clock edge, later by its delay, and the
    line adds tap x tap_ps. The edge then lies a phase after the clock edge before it:

        phase = (UI / 2 + delay + tap x tap_ps) mod UI

    and it is clear of the window when hold < phase < UI - setup.
    """
    unit = unit_interval_ps(ppm)
    phase = math.fmod(unit / 2.0 + delay_ps + tap * figures["tap_ps"], unit)
    return figures["hold_ps"] < phase < unit - figures["setup_ps"]


def eyes(delay_ps, figures, ppm=0.0):
    """Runs of consecutive passing taps as (left, right), lowest first."""
    runs = []
    for tap in range(figures["taps"]):
        if not passes(tap, delay_ps, figures, ppm):
            continue
        if runs and runs[-1][1] == tap - 1:
            runs[-1] = (runs[-1][0], tap)
        else:
            runs.append((tap, tap))
    return runs


def edge_jitter(jitter_ps, clock_jitter_ps=0.0):
    """Peak movement of a data edge against the capture edge.

    The sender draws the data edges and the forwarded clock's edges independently, so the
    two peaks add.
    """
    return jitter_ps + clock_jitter_ps


def expected_eye(delay_ps, figures, step, jitter_ps=0.0, ppm=0.0, clock_jitter_ps=0.0):
    """Left edge, right edge and chosen tap of the widest run, with the tolerance in taps.

    The trainer only visits multiples of STEP and jitter closes the eye by up to its peak on
    each side, so a measured edge may lie one STEP plus the jitter in taps from the values
    here. Two runs whose widths lie within twice that tolerance cannot be told apart, and
    such a delay is refused, because the trainer could rightly pick either.
    """
    runs = eyes(delay_ps, figures, ppm)
    tolerance = step + math.ceil(edge_jitter(jitter_ps, clock_jitter_ps) / figures["tap_ps"])
    if not runs:
        raise ValueError(f"no eye at a delay of {delay_ps} ps")
    ranked = sorted(runs, key=lambda run: (-(run[1] - run[0]), run[0]))
    left, right = ranked[0]
    if len(ranked) > 1:
        second = ranked[1][1] - ranked[1][0]
        if right - left - second <= 2 * tolerance:
            raise ValueError(f"delay {delay_ps} ps gives eyes {ranked[0]} and {ranked[1]} of "
                             f"nearly equal width")
    return {"left": left, "right": right, "chosen": (left + right) // 2, "tolerance": tolerance,
            "runs": runs}


def fixed_delay_passes(delay_ps, figures, jitter_ps=0.0, ppm=0.0, clock_jitter_ps=0.0):
    """Whether the untrained initial tap keeps the pair's data edges out of the window."""
    unit = unit_interval_ps(ppm)
    phase = math.fmod(unit / 2.0 + delay_ps + figures["initial_tap"] * figures["tap_ps"], unit)
    jitter = edge_jitter(jitter_ps, clock_jitter_ps)
    return figures["hold_ps"] + jitter < phase < unit - figures["setup_ps"] - jitter


def decode(word):
    """Fields of a PAIR_EYE word."""
    return {"left": word & 0x7F, "right": word >> 8 & 0x7F, "chosen": word >> 16 & 0x7F,
            "passed": word >> 23 & 1, "failures": word >> 24 & 0xFF}


if __name__ == "__main__":
    import sys

    figures = capture_figures()
    print(figures)
    for text in sys.argv[1:]:
        delay = float(text)
        try:
            print(delay, expected_eye(delay, figures, 2))
        except ValueError as exc:
            print(delay, exc)
