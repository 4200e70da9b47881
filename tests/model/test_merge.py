import types
import unittest

import numpy as np

from tcmodel import correlator

BASE_REGS = {"run": 1, "start_subint": 0, "int_length": 16, "flag_k": 255, "step_shift": 2,
             "mad_floor": 128, "warmup": 15, "link_enable": 0xF,
             "eth_dst_mac": 0xFFFFFFFFFFFF, "eth_src_mac": 0x020000000001,
             "ip_src": 0xC0A8010A, "ip_dst": 0xC0A80101, "udp_src_port": 4660, "udp_dst_port": 4660}


def subint(sigma, mask=0xF, level=1):
    # the sign alternates with sigma so the powers stay steady and nothing is flagged
    samples = np.zeros((32, 32, 16, 2), dtype=np.int64)
    samples[..., 0] = level * (-1) ** sigma
    samples[..., 1] = np.arange(16) % 3 - 1
    for link in range(4):
        if not mask >> link & 1:
            samples[:, :, 4 * link:4 * link + 4, :] = 0
    return types.SimpleNamespace(sigma=sigma, link_valid=mask, samples=samples)


def sums(sub):
    re, im = correlator.cell_sums(sub.samples)
    return re.reshape(-1), im.reshape(-1)


def run(correlator_, sigmas, regs_at=lambda sigma: BASE_REGS, masks=None):
    closed = []
    for sigma in sigmas:
        mask = masks(sigma) if masks else 0xF
        closed += correlator_.process(subint(sigma, mask), dict(regs_at(sigma)))
    return closed


class MergeTest(unittest.TestCase):
    def test_integration_starts_on_a_multiple_of_n(self):
        result = run(correlator.Correlator(), range(3, 48))
        self.assertEqual([(i.i0, i.na, i.msub) for i in result], [(16, 16, 16), (32, 16, 16)])
        first = result[0]
        re = sum(sums(subint(s))[0] for s in range(16, 32))
        im = sum(sums(subint(s))[1] for s in range(16, 32))
        self.assertTrue(np.array_equal(first.re, re))
        self.assertTrue(np.array_equal(first.im, im))
        self.assertTrue(np.all(first.weight == 16))

    def test_close_is_returned_by_the_last_subint(self):
        machine = correlator.Correlator()
        self.assertEqual(run(machine, range(0, 15)), [])
        closed = run(machine, [15])
        self.assertEqual([(i.i0, i.na) for i in closed], [(0, 16)])

    def test_rejected_cells_in_the_first_subint_are_written(self):
        # link 1 invalid in sub-int 32, the first of the second integration
        result = run(correlator.Correlator(), range(0, 48),
                     masks=lambda sigma: 0xD if sigma == 32 else 0xF)
        second = result[2] if len(result) > 2 else result[-1]
        self.assertEqual(second.i0, 32)
        ok = np.tile(correlator.cell_ok(0xD), 32)
        re = sum(sums(subint(s))[0] for s in range(33, 48))
        self.assertTrue(np.array_equal(second.weight[~ok], np.full((~ok).sum(), 15)))
        self.assertTrue(np.array_equal(second.re[~ok], re[~ok]))
        self.assertTrue(np.all(second.weight[ok] == 16))

    def test_change_of_n(self):
        regs = dict(BASE_REGS)

        def regs_at(sigma):
            regs["int_length"] = 20 if sigma >= 20 else 16
            return regs

        machine = correlator.Correlator()
        result = run(machine, range(16, 32), regs_at)
        self.assertEqual([(i.i0, i.na) for i in result], [(16, 16)])
        kept = (result[0].re.copy(), result[0].im.copy(), result[0].weight.copy())
        # 32 to 39 are not merged: the next integration starts at 40, divisible by 20
        later = run(machine, range(32, 60), regs_at)
        self.assertEqual([(i.i0, i.na, i.msub) for i in later], [(40, 20, 20)])
        re = sum(sums(subint(s))[0] for s in range(40, 60))
        self.assertTrue(np.array_equal(later[0].re, re))
        self.assertTrue(np.array_equal(result[0].re, kept[0]))
        self.assertTrue(np.array_equal(result[0].im, kept[1]))
        self.assertTrue(np.array_equal(result[0].weight, kept[2]))

    def test_short_n_is_stored_as_16(self):
        regs = dict(BASE_REGS, int_length=5)
        result = run(correlator.Correlator(), range(0, 32), lambda sigma: regs)
        self.assertEqual([(i.i0, i.na) for i in result], [(0, 16), (16, 16)])

    def test_k_and_n_changed_mid_integration_wait_for_the_next(self):
        from test_correlator import ReferenceStatistics

        rng = np.random.default_rng(21)
        regs = dict(BASE_REGS, flag_k=8, step_shift=1, mad_floor=16, warmup=2)

        def regs_at(sigma):
            if sigma >= 24:
                regs.update(flag_k=255, int_length=32)
            return regs

        machine = correlator.Correlator()
        ref = ReferenceStatistics(4352)
        shadow = None
        closed = []
        for sigma in range(16, 64):
            sub = subint(sigma)
            sub.samples[..., 0] = rng.integers(-6, 7, size=(32, 32, 16))
            values = regs_at(sigma)
            idle = shadow is None or sigma >= shadow[0] + shadow[1]
            if idle and sigma % values["int_length"] == 0:
                shadow = (sigma, values["int_length"], values["flag_k"])
            closed += machine.process(sub, dict(values))
            re, im = sums(sub)
            expected = np.array([ref.update(cell, int(re[cell]), int(im[cell]), True,
                                            shadow[2], 1, 16, 2) for cell in range(4352)])
            with self.subTest(sigma=sigma):
                self.assertTrue(np.array_equal(machine.last_flags, expected))
        self.assertEqual([(i.i0, i.na) for i in closed], [(16, 16), (32, 32)])
        self.assertEqual(closed[0].params["flag_k"], 8)
        self.assertEqual(closed[1].params["flag_k"], 255)
        self.assertTrue(closed[0].weight.min() < 16)

    def test_weights_count_accepted_subints(self):
        masks = {18: 0xE, 19: 0xE, 25: 0x7}
        result = run(correlator.Correlator(), range(16, 32), masks=lambda s: masks.get(s, 0xF))
        weight = np.zeros(4352, dtype=np.int64)
        for sigma in range(16, 32):
            weight += np.tile(correlator.cell_ok(masks.get(sigma, 0xF)), 32)
        self.assertTrue(np.array_equal(result[0].weight, weight))
        self.assertEqual(result[0].msub, 16)


if __name__ == "__main__":
    unittest.main()
