#!/usr/bin/env python3
"""Best catch of independent bursts on cross cells, and what the flag rule catches."""

import argparse
import math
import os
import sys
import time

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import flag_quality  # noqa: E402
from tcmodel import correlator, f16, regs, stimulus  # noqa: E402

SPECTRA = stimulus.SUBINT_SPECTRA
SIGMA = flag_quality.NOISE_SIGMA
BURST_POWER = flag_quality.BURST_POWER
FLAG_K = regs.RESET["flag_k"]
RULE = (FLAG_K, regs.RESET["step_shift"], regs.RESET["mad_floor"], regs.RESET["warmup"])
WARMUP = regs.RESET["warmup"]

# Rounding to 8 bits adds 1/12 LSB^2 to each part, noise and burst alike.
NOISE_VARIANCE = SIGMA ** 2 + 1 / 12
BURST_VARIANCE = (1 + BURST_POWER) * SIGMA ** 2 + 1 / 12

AUTO = flag_quality.AUTO
CROSS = ~AUTO
FIRST = np.tile(correlator.FIRST_INPUT, correlator.CHANNELS)
SECOND = np.tile(correlator.SECOND_INPUT, correlator.CHANNELS)

# One-input bursts, on seeds that no other script uses
BURST_INPUT = 0
ONE_INPUT_SEEDS = (4471, 4472)
ONE_INPUT_CROSSES = CROSS & ((FIRST == BURST_INPUT) | (SECOND == BURST_INPUT))
OTHER_CROSSES = CROSS & ~ONE_INPUT_CROSSES
ONE_INPUT_AUTO = AUTO & (FIRST == BURST_INPUT)

# Probe bursts of the noise runs take their seeds 80 above the run's own
PROBE_OFFSET = 80

SWEEP_KS = (133, 160, 190, 214, 240, 255)


def cross_scale(first_variance, second_variance):
    """E|a|^2 E|b|^2 of one spectrum's product, for per-part variances of the two inputs."""
    return 4.0 * first_variance * second_variance


NOISE_SCALE = cross_scale(NOISE_VARIANCE, NOISE_VARIANCE)
BOTH_SCALE = cross_scale(BURST_VARIANCE, BURST_VARIANCE)
ONE_INPUT_SCALE = cross_scale(BURST_VARIANCE, NOISE_VARIANCE)


# Cross power law
#
# Given one input's spectra, the sum of products is complex Gaussian with variance
# s A, where A is Gamma(32, 1). So P(|V|^2 > u s) = E[exp(-u / A)], which is
# 2 u^16 K_32(2 sqrt(u)) / 31!. We integrate over y = ln A instead of calling a Bessel
# function, which keeps the script on NumPy alone.
LOG_A = np.linspace(-6.0, 9.0, 1501)
LOG_WEIGHT = SPECTRA * LOG_A - np.exp(LOG_A) - math.lgamma(SPECTRA)
STEP = LOG_A[1] - LOG_A[0]


def integrate(u, kernel):
    u = np.atleast_1d(np.asarray(u, dtype=float))
    rows = [(np.exp(LOG_WEIGHT) * kernel(part[:, None] * np.exp(-LOG_A))).sum(1) * STEP
            for part in np.array_split(u, max(1, u.size // 256))]
    return np.concatenate(rows)


def survival(u):
    """P(power > u s) for a cross of scale s."""
    return integrate(u, lambda ratio: np.exp(-ratio))


def distribution(u):
    """P(power <= u s), kept apart from 1 - survival so that tiny values stay exact."""
    return integrate(u, lambda ratio: -np.expm1(-ratio))


def density(u):
    """Density of u = power / s."""
    return integrate(u, lambda ratio: np.exp(-ratio - LOG_A))


class Table:
    """Log-log interpolation of the survival function, for millions of thresholds."""

    def __init__(self, low=1e-8, high=3e4, points=4001):
        self.log_u = np.linspace(math.log(low), math.log(high), points)
        self.log_survival = np.log(survival(np.exp(self.log_u)))
        self.log_distribution = np.log(distribution(np.exp(self.log_u)))

    def _lookup(self, u, values, below_table):
        u = np.asarray(u, dtype=float)
        if np.any(u > math.exp(self.log_u[-1])):
            raise SystemExit(f"threshold {u.max():.0f} s is beyond the survival table")
        low = math.exp(self.log_u[0])
        result = np.exp(np.interp(np.log(np.maximum(u, low)), self.log_u, values))
        return np.where(u <= low, below_table, result)

    def above(self, u):
        return self._lookup(u, self.log_survival, 1.0)

    def below(self, u):
        return self._lookup(u, self.log_distribution, 0.0)

    def inverse(self, probability):
        """u with P(power > u s) = probability."""
        return math.exp(np.interp(math.log(probability), self.log_survival[::-1],
                                  self.log_u[::-1]))


def median_and_mad(table):
    median = table.inverse(0.5)
    low, high = 0.0, median
    for _ in range(60):
        spread = 0.5 * (low + high)
        inside = table.above(max(median - spread, 0.0)) - table.above(median + spread)
        low, high = (spread, high) if inside < 0.5 else (low, spread)
    return median, 0.5 * (low + high)


def bound(table, alpha, ratio):
    """Catch of the best test at false-flag rate alpha, for a burst that scales s by ratio."""
    threshold = table.inverse(alpha)
    return float(table.above(threshold / ratio))


# Model runs

SCALES = {"noise": NOISE_SCALE, "both": BOTH_SCALE, "one": ONE_INPUT_SCALE}


class Tally:
    """Flags of one class of cells, the rule's threshold per cell, and the closed form."""

    def __init__(self):
        self.cells = 0
        self.flagged = 0
        self.low_side = 0
        self.low_armed = 0
        self.limits = np.zeros(flag_quality.BINS, dtype=np.int64)
        self.expected = dict.fromkeys(SCALES, 0.0)
        self.variance = dict.fromkeys(SCALES, 0.0)
        self.mads = []
        self.flagged_mads = []

    def add(self, select, state, power, limit, table):
        median, mad = state[0][select], state[1][select]
        flags = limit[select] > FLAG_K
        self.cells += int(select.sum())
        self.flagged += int(flags.sum())
        self.low_side += int((flags & (power[select] < median)).sum())
        self.limits += np.bincount(limit[select], minlength=flag_quality.BINS)

        upper = median + FLAG_K * mad / 8.0
        lower = median - FLAG_K * mad / 8.0
        self.low_armed += int((lower > 0).sum())
        for name, scale in SCALES.items():
            chance = table.above(upper / scale) + table.below(lower / scale)
            self.expected[name] += float(chance.sum())
            self.variance[name] += float((chance * (1 - chance)).sum())
        self.mads.append((mad / (SPECTRA * NOISE_SCALE)).astype(np.float32))
        self.flagged_mads.append(self.mads[-1][flags])

    def rate(self, flag_k=FLAG_K):
        return int(self.limits[flag_k + 1:].sum()) / self.cells

    def predicted(self, name):
        return self.expected[name] / self.cells

    def score(self, name):
        return (self.flagged - self.expected[name]) / math.sqrt(self.variance[name])


class PowerCheck:
    """How often the model's cross powers pass fixed points of the closed form."""

    def __init__(self, table, probabilities=(0.5, 0.1, 0.01, 1e-3, 1e-4)):
        self.probabilities = probabilities
        self.points = [table.inverse(p) for p in probabilities]
        self.cells = 0
        self.above = np.zeros(len(probabilities), dtype=np.int64)
        self.total = 0.0

    def add(self, power, scale):
        u = power / scale
        self.cells += u.size
        self.total += float(u.sum())
        self.above += np.array([(u > point).sum() for point in self.points])


def one_input_sums(seed, number, burst):
    signal = stimulus.subint_signal(seed, number, SIGMA)
    if burst:
        rng = np.random.default_rng([seed, number, 1])
        shape = (SPECTRA, stimulus.CHANNELS, 2)
        signal[:, :, BURST_INPUT, :] += rng.normal(0.0, SIGMA * math.sqrt(BURST_POWER), shape)
    return sums_of(signal, seed, number)


def both_sums(seed, number):
    signal = stimulus.subint_signal(seed, number, SIGMA, "independent", BURST_POWER)
    return sums_of(signal, seed, number)


def sums_of(signal, seed, number):
    samples, clipped = stimulus.quantize(signal)
    if clipped:
        raise SystemExit(f"seed {seed} sub-int {number}: {clipped} samples clip")
    re, im = correlator.cell_sums(samples)
    return re.reshape(-1).astype(np.int64), im.reshape(-1).astype(np.int64)


def power_of(re, im):
    re = np.asarray(re, dtype=np.int64)
    im = np.asarray(im, dtype=np.int64)
    return f16.decode_array(f16.encode_array(re * re + im * im)).astype(float)


def state_of(stats):
    return f16.decode_array(stats.m).astype(float), f16.decode_array(stats.d).astype(float)


def advance(stats, re, im):
    """One sub-int of the model; returns each cell's smallest unflagged K before the update."""
    limit = flag_quality.thresholds(stats, re, im)
    counted = stats.c >= WARMUP
    flags = stats.update(re, im, np.ones(correlator.CELLS, dtype=bool), RULE)
    if not np.array_equal(flags, (limit > FLAG_K) & counted):
        raise SystemExit("the threshold of a cell disagrees with the model's flag")
    return limit


def simulate(table, noise_seeds, burst_seeds, one_input_seeds, one_input_length):
    names = ("noise", "probe both", "probe one", "both", "both quiet", "one", "one quiet")
    tallies = {name: Tally() for name in names}
    checks = {"noise": PowerCheck(table), "both": PowerCheck(table), "one": PowerCheck(table)}
    autos = {"both": [0, 0], "one": [0, 0]}
    cache = flag_quality.SumCache(keep=False)
    runs = [run for run in flag_quality.MEASUREMENT
            if (run.kind == "noise" and run.seed in noise_seeds)
            or (run.kind == "independent" and run.seed in burst_seeds)]

    for run in runs:
        stats = correlator.Statistics()
        for number in range(run.length):
            re, im = (part.astype(np.int64) for part in cache.sums(run, number))
            power = power_of(re, im)
            burst = run.burst_at(number)
            checks["both" if burst else "noise"].add(power[CROSS], BOTH_SCALE if burst
                                                     else NOISE_SCALE)

            # A probe burst is tested against the state of a noise run and never applied,
            # so it sees the settled state of an isolated burst.
            if run.kind == "noise" and number >= WARMUP:
                state = state_of(stats)
                probe_seed = run.seed + PROBE_OFFSET
                probe = both_sums(probe_seed, number)
                tallies["probe both"].add(CROSS, state, power_of(*probe),
                                          flag_quality.thresholds(stats, *probe), table)
                probe = one_input_sums(probe_seed, number, True)
                tallies["probe one"].add(ONE_INPUT_CROSSES, state, power_of(*probe),
                                         flag_quality.thresholds(stats, *probe), table)

            state = state_of(stats)
            limit = advance(stats, re, im)
            if number < WARMUP:
                continue
            if run.kind == "noise":
                tallies["noise"].add(CROSS, state, power, limit, table)
            elif burst:
                tallies["both"].add(CROSS, state, power, limit, table)
                autos["both"][0] += int((limit[AUTO] > FLAG_K).sum())
                autos["both"][1] += int(AUTO.sum())
            else:
                tallies["both quiet"].add(CROSS, state, power, limit, table)

    # Laid out as the independent runs, with the burst on one input only
    for seed in one_input_seeds:
        stats = correlator.Statistics()
        for number in range(one_input_length):
            burst = number >= 32 and number % 4 == 0
            re, im = one_input_sums(seed, number, burst)
            power = power_of(re, im)
            if burst:
                checks["one"].add(power[ONE_INPUT_CROSSES], ONE_INPUT_SCALE)
            state = state_of(stats)
            limit = advance(stats, re, im)
            if number < WARMUP:
                continue
            if burst:
                tallies["one"].add(ONE_INPUT_CROSSES, state, power, limit, table)
                autos["one"][0] += int((limit[ONE_INPUT_AUTO] > FLAG_K).sum())
                autos["one"][1] += int(ONE_INPUT_AUTO.sum())
            tallies["one quiet"].add(OTHER_CROSSES, state, power, limit, table)
    return tallies, checks, autos


def percent(value, digits=2):
    return f"{100.0 * value:.{digits}f} %"


def report_law(table):
    median, mad = median_and_mad(table)
    mean = SPECTRA
    print(f"noise variance per part {NOISE_VARIANCE:.4f} LSB^2, burst and noise "
          f"{BURST_VARIANCE:.4f} LSB^2")
    print(f"cross scale s: noise {NOISE_SCALE:.1f}, burst on both inputs {BOTH_SCALE:.1f} "
          f"({BOTH_SCALE / NOISE_SCALE:.2f} x), on one input {ONE_INPUT_SCALE:.1f} "
          f"({ONE_INPUT_SCALE / NOISE_SCALE:.2f} x)")
    print(f"noise cross power: mean {mean * NOISE_SCALE:.0f}, median {median * NOISE_SCALE:.0f} "
          f"({median / mean:.4f} of the mean), MAD {mad * NOISE_SCALE:.0f} "
          f"({mad / mean:.4f} of the mean)")

    # A scale family whose ratio f1/f0 rises with the power: one upper threshold is optimal
    grid = np.exp(np.linspace(math.log(0.05), math.log(3000.0), 400))
    for name, scale in (("both", BOTH_SCALE), ("one", ONE_INPUT_SCALE)):
        ratio = scale / NOISE_SCALE
        likelihood = np.log(density(grid / ratio) / ratio) - np.log(density(grid))
        rising = bool(np.all(np.diff(likelihood) > 0))
        print(f"likelihood ratio, burst on {name} input(s), rises with the power on "
              f"0.05 s to 3000 s: {rising}")
        if not rising:
            raise SystemExit("the likelihood ratio is not monotone, a threshold is not optimal")

    oracle = median + FLAG_K / 8 * mad
    print(f"exact median + {FLAG_K}/8 MAD = {oracle / mean:.3f} means: false flags "
          f"{float(table.above(oracle)):.3e}, burst on both inputs caught "
          f"{percent(float(table.above(oracle * NOISE_SCALE / BOTH_SCALE)))}, on one input "
          f"{percent(float(table.above(oracle * NOISE_SCALE / ONE_INPUT_SCALE)))}")
    exponential = math.exp(-oracle / mean)
    print(f"  (an exponential of the same mean would give {exponential:.3e} false flags)")


    print("\n| false flags per cross | best catch, burst on both inputs | on one input |")
    print("|---|---|---|")
    for alpha in (1e-4, 1e-3, 1e-2):
        print(f"| {alpha:.3g} | {percent(bound(table, alpha, BOTH_SCALE / NOISE_SCALE))} "
              f"| {percent(bound(table, alpha, ONE_INPUT_SCALE / NOISE_SCALE))} |")
    need = table.inverse(0.99) * BOTH_SCALE / NOISE_SCALE
    print(f"catching 99 % of both-input bursts needs a threshold of {need / mean:.3f} noise "
          f"means, which flags {percent(float(table.above(need)))} of noise crosses")


def report_runs(table, tallies, checks, autos):
    print("\n| cross powers of the model | cells | mean / s | "
          + " | ".join(f"P > q({p:g})" for p in checks["noise"].probabilities) + " |")
    print("|---|---|---|" + "---|" * len(checks["noise"].probabilities))
    for name, check in checks.items():
        shares = " | ".join(f"{count / check.cells:.5f}" for count in check.above)
        print(f"| {name} | {check.cells} | {check.total / check.cells:.3f} | {shares} |")

    # The burst a row holds, if any, for its z score
    kinds = {"probe both": "both", "both": "both", "probe one": "one", "one": "one"}
    print("\n| crosses after warm-up | cells | flagged | low side armed, flagged | closed form "
          "from the states: noise, both, one | z |")
    print("|---|---|---|---|---|---|")
    for name, tally in tallies.items():
        kind = kinds.get(name, "noise")
        forms = ", ".join(percent(tally.predicted(scale), 3) for scale in SCALES)
        print(f"| {name} | {tally.cells} | {percent(tally.flagged / tally.cells, 3)} "
              f"| {tally.low_armed}, {tally.low_side} | {forms} | {tally.score(kind):+.2f} |")
    states = [tallies[name] for name in ("noise", "both", "both quiet", "one", "one quiet")]
    print(f"median - k MAD above zero in {sum(tally.low_armed for tally in states)} of "
          f"{sum(tally.cells for tally in states)} cross states of the runs")
    for kind, (flagged, cells) in autos.items():
        print(f"autos at {kind}-input bursts: {flagged} of {cells} flagged")

    for name in ("noise", "both"):
        quantiles = np.quantile(np.concatenate(tallies[name].mads), (0.05, 0.5, 0.95))
        print(f"rule's MAD at {name} sub-ints, in noise means: 5 % {quantiles[0]:.3f}, "
              f"median {quantiles[1]:.3f}, 95 % {quantiles[2]:.3f}")
    mads = np.concatenate(tallies["noise"].mads)
    flagged = np.concatenate(tallies["noise"].flagged_mads)
    for share in (0.05, 0.25):
        cut = np.quantile(mads, share)
        print(f"noise crosses with the lowest {percent(share, 0)} of MADs (up to {cut:.3f} "
              f"means) make {percent(float((flagged <= cut).mean()), 1)} of the false flags")

    print("\n| K | false flags | both: best | probe | runs | one: best | probe | runs |")
    print("|---|---|---|---|---|---|---|---|")
    for flag_k in SWEEP_KS:
        alpha = tallies["noise"].rate(flag_k)
        cells = [percent(alpha, 3)]
        for kind, ratio in (("both", BOTH_SCALE), ("one", ONE_INPUT_SCALE)):
            cells += [percent(bound(table, alpha, ratio / NOISE_SCALE)),
                      percent(tallies["probe " + kind].rate(flag_k)),
                      percent(tallies[kind].rate(flag_k))]
        print(f"| {flag_k} | " + " | ".join(cells) + " |")

    for kind, ratio in (("both", BOTH_SCALE), ("one", ONE_INPUT_SCALE)):
        alpha = tallies[kind].predicted("noise")
        print(f"at the states of the {kind}-input bursts of the runs the rule would flag "
              f"{percent(alpha, 3)} of noise, and the best test at that rate catches "
              f"{percent(bound(table, alpha, ratio / NOISE_SCALE))}")


def main(argv):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--law-only", action="store_true",
                        help="closed forms only, without the model runs")
    arguments = parser.parse_args(argv)

    began = time.time()
    table = Table()
    report_law(table)
    if not arguments.law_only:
        noise_seeds = range(4401, 4417)
        burst_seeds = (4431, 4432)
        print(f"\nmodel runs: noise seeds {noise_seeds.start} to {noise_seeds.stop - 1}, "
              f"with probe bursts {noise_seeds.start + PROBE_OFFSET} to "
              f"{noise_seeds.stop - 1 + PROBE_OFFSET}, "
              f"independent bursts {burst_seeds[0]} and {burst_seeds[1]}, one-input bursts "
              f"on input {BURST_INPUT} {ONE_INPUT_SEEDS[0]} and {ONE_INPUT_SEEDS[1]}, "
              f"K={RULE[0]} S={RULE[1]} F={RULE[2]} W={RULE[3]}")
        report_runs(table, *simulate(table, noise_seeds, burst_seeds, ONE_INPUT_SEEDS, 432))
    print(f"\nrun time {time.time() - began:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
