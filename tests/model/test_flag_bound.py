import functools
import math
import pathlib
import re as regex
import unittest

import numpy as np

import flag_bound
from tcmodel import correlator

DOC = pathlib.Path(__file__).resolve().parents[2] / "doc"
BOTH = flag_bound.BOTH_SCALE / flag_bound.NOISE_SCALE
ONE = flag_bound.ONE_INPUT_SCALE / flag_bound.NOISE_SCALE

# Seeds of these tests only
LAW_SEEDS = (4501, 4502)
RULE_SEED = 4511


def trapezoid(values, points):
    return float(((values[1:] + values[:-1]) * np.diff(points)).sum() / 2)


@functools.lru_cache(maxsize=None)
def law_table():
    return flag_bound.Table()


def section():
    text = (DOC / "specification.rst").read_text()
    start = text.index("Bursts independent on each input\n~~~")
    return text[start:text.index("\nMerge and readout\n---", start)]


class CrossLawTest(unittest.TestCase):
    @classmethod
    def setUpClass(cls):
        cls.table = law_table()

    def test_moments(self):
        # On a log grid, so that the integrals converge as fast as the law decays
        log_u = np.linspace(math.log(1e-9), math.log(3000.0), 1501)
        u = np.exp(log_u)
        density = flag_bound.density(u)
        self.assertAlmostEqual(trapezoid(u * density, log_u), 1.0, places=8)
        self.assertAlmostEqual(trapezoid(u * u * density, log_u), flag_bound.SPECTRA, places=8)
        self.assertAlmostEqual(trapezoid(u * flag_bound.survival(u), log_u), flag_bound.SPECTRA,
                               places=7)

    def test_bessel_form(self):
        # K_32 from its own integral, exp(-x cosh t) cosh(32 t) over t, in logs
        t = np.linspace(0.0, 12.0, 24001)
        for u in (0.01, 1.0, 32.0, 300.0, 2000.0):
            x = 2 * math.sqrt(u)
            terms = -x * np.cosh(t) + 32 * t + np.log1p(np.exp(-64 * t)) - math.log(2)
            peak = terms.max()
            log_bessel = peak + math.log(trapezoid(np.exp(terms - peak), t))
            expected = math.log(2) + 16 * math.log(u) + log_bessel - math.lgamma(32)
            with self.subTest(u=u):
                self.assertAlmostEqual(math.log(flag_bound.survival(u)[0]), expected, places=7)
                self.assertAlmostEqual(math.log(self.table.above(u)), expected, places=4)

    def test_model_powers_follow_law(self):
        points = {p: self.table.inverse(p) for p in (0.5, 0.1, 0.01)}
        for kind, scale in (("noise", flag_bound.NOISE_SCALE), ("both", flag_bound.BOTH_SCALE)):
            above = dict.fromkeys(points, 0)
            cells = 0
            for seed in LAW_SEEDS:
                for number in range(12):
                    if kind == "noise":
                        re, im = flag_bound.sums_of(
                            flag_bound.stimulus.subint_signal(seed, number, flag_bound.SIGMA),
                            seed, number)
                    else:
                        re, im = flag_bound.both_sums(seed, number)
                    u = flag_bound.power_of(re, im)[flag_bound.CROSS] / scale
                    cells += u.size
                    for p, point in points.items():
                        above[p] += int((u > point).sum())

            # Crosses that share an input are weakly correlated, so allow six sigma
            for p, count in above.items():
                with self.subTest(kind=kind, probability=p):
                    spread = math.sqrt(cells * p * (1 - p))
                    self.assertLess(abs(count - cells * p), 6 * spread)

    def test_rule_against_closed_form(self):
        stats = correlator.Statistics()
        noise = flag_bound.Tally()
        probe = flag_bound.Tally()
        for number in range(flag_bound.WARMUP + 40):
            signal = flag_bound.stimulus.subint_signal(RULE_SEED, number, flag_bound.SIGMA)
            re, im = flag_bound.sums_of(signal, RULE_SEED, number)
            state = flag_bound.state_of(stats)
            if number >= flag_bound.WARMUP:
                burst = flag_bound.both_sums(RULE_SEED + flag_bound.PROBE_OFFSET, number)
                probe.add(flag_bound.CROSS, state, flag_bound.power_of(*burst),
                          flag_bound.flag_quality.thresholds(stats, *burst), self.table)
            limit = flag_bound.advance(stats, re, im)
            if number >= flag_bound.WARMUP:
                noise.add(flag_bound.CROSS, state, flag_bound.power_of(re, im), limit,
                          self.table)
        self.assertLess(abs(probe.score("both")), 5)
        self.assertLess(abs(noise.score("noise")), 5)
        self.assertEqual(probe.low_armed, 0)

    def test_no_cell_rule_reaches_target(self):
        self.assertLess(flag_bound.bound(self.table, 0.01, BOTH), 0.99)


class SpecificationTest(unittest.TestCase):
    @classmethod
    def setUpClass(cls):
        cls.table = law_table()
        cls.text = section()

    def test_bound_table(self):
        rows = regex.findall(r"\* - ([\d.]+) %\n\s+- ([\d.]+) %\n\s+- ([\d.]+) %\n", self.text)
        self.assertEqual(len(rows), 3)
        for alpha, both, one in rows:
            with self.subTest(alpha=alpha):
                rate = float(alpha) / 100
                self.assertEqual(f"{100 * flag_bound.bound(self.table, rate, BOTH):.1f}", both)
                self.assertEqual(f"{100 * flag_bound.bound(self.table, rate, ONE):.1f}", one)

    def test_law_table(self):
        for scale in (flag_bound.NOISE_SCALE, flag_bound.ONE_INPUT_SCALE, flag_bound.BOTH_SCALE):
            self.assertIn(f"{round(scale):,}", self.text)
        median, mad = flag_bound.median_and_mad(self.table)
        self.assertIn(f"{round(median * flag_bound.NOISE_SCALE):,}", self.text)
        self.assertIn(f"{round(mad * flag_bound.NOISE_SCALE):,}", self.text)


if __name__ == "__main__":
    unittest.main()
