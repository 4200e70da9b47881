import os
import tempfile
import unittest

import numpy as np

from tcmodel import cornerturn, frames, run


def samples_for(link, spectrum, variant=0):
    # every frame carries a pattern that names its link, spectrum and variant
    channel = np.arange(32).reshape(32, 1, 1)
    inp = np.arange(4).reshape(1, 4, 1)
    part = np.arange(2).reshape(1, 1, 2)
    value = (spectrum * 7 + link * 31 + variant * 50 + channel * 3 + inp * 5 + part) % 256
    return (value - 128).astype(np.int64) * np.ones((32, 4, 2), dtype=np.int64)


def frame(link, spectrum, variant=0):
    return ("frame", spectrum, frames.payload_from_samples(samples_for(link, spectrum, variant)))


def stream(link, spectra):
    return [frame(link, s) for s in spectra]


def summary(subints):
    return [(s.sigma, s.link_valid) for s in subints]


class CornerTurnTest(unittest.TestCase):
    def test_first_boundary(self):
        # f0 = 0 gives B = 32, so sub-int 0 is never processed
        streams = [stream(link, range(0, 96)) for link in range(4)]
        result = cornerturn.corner_turn(streams)
        self.assertEqual(summary(result), [(1, 0xF), (2, 0xF)])
        samples = result[0].samples
        self.assertEqual(samples.shape, (32, 32, 16, 2))
        for link in range(4):
            for t in (0, 17, 31):
                self.assertTrue(np.array_equal(samples[t, :, 4 * link:4 * link + 4, :],
                                               samples_for(link, 32 + t)))

    def test_start_register(self):
        streams = [stream(link, range(0, 96)) for link in range(4)]
        self.assertEqual(summary(cornerturn.corner_turn(streams, start_subint=2)), [(2, 0xF)])
        # B = max(32 START, 32 ceil((f0 + 32) / 32)); f0 = 31 gives 64 without START
        streams = [stream(link, range(31, 128)) for link in range(4)]
        self.assertEqual(summary(cornerturn.corner_turn(streams, start_subint=1)),
                         [(2, 0xF), (3, 0xF)])

    def test_late_first_frame(self):
        # link 0 starts at 5: B = 32 ceil(37 / 32) = 64
        streams = [stream(0, range(5, 96))] + [stream(link, range(0, 96)) for link in (1, 2, 3)]
        self.assertEqual(summary(cornerturn.corner_turn(streams)), [(1, 0xE), (2, 0xF)])

    def test_missing_frame_zeroes_the_link(self):
        spectra = [s for s in range(0, 96) if s != 40]
        streams = [stream(0, range(96)), stream(1, spectra), stream(2, range(96)), stream(3, range(96))]
        result = cornerturn.corner_turn(streams)
        self.assertEqual(summary(result), [(1, 0xD), (2, 0xF)])
        self.assertFalse(result[0].samples[:, :, 4:8, :].any())
        self.assertTrue(np.array_equal(result[0].samples[3, :, 0:4, :], samples_for(0, 35)))

    def test_duplicate_and_late_frames(self):
        items = stream(2, range(0, 42))
        items.append(frame(2, 40, variant=1))
        items.append(frame(2, 12, variant=1))
        items += stream(2, range(42, 96))
        streams = [stream(link, range(96)) if link != 2 else items for link in range(4)]
        result = cornerturn.corner_turn(streams)
        self.assertEqual(summary(result), [(1, 0xF), (2, 0xF)])
        self.assertTrue(np.array_equal(result[0].samples[8, :, 8:12, :], samples_for(2, 40)))

    def test_bad_frame_is_a_missing_frame(self):
        # the bridge drops a bad frame whole, so the item stream just lacks it
        good = frames.build_frame(70, 3, frames.payload_from_samples(samples_for(3, 70)))
        corrupt = bytearray(good)
        corrupt[20] ^= 1
        self.assertIsNone(frames.parse_frame(bytes(corrupt), 3))
        streams = [stream(link, range(96)) for link in range(3)] + \
                  [stream(3, [s for s in range(96) if s != 70])]
        self.assertEqual(summary(cornerturn.corner_turn(streams)), [(1, 0xF), (2, 0x7)])

    def test_down_mid_subint(self):
        # new epoch f0 = 51 gives B = 96
        items = stream(3, range(0, 51)) + [("down",)] + stream(3, range(51, 128))
        streams = [stream(link, range(128)) for link in range(3)] + [items]
        result = cornerturn.corner_turn(streams)
        self.assertEqual(summary(result), [(1, 0x7), (2, 0x7), (3, 0xF)])
        self.assertFalse(result[0].samples[:, :, 12:16, :].any())

    def test_jump_over_a_gap(self):
        streams = [stream(link, list(range(0, 41)) + list(range(200, 300))) for link in range(4)]
        self.assertEqual(summary(cornerturn.corner_turn(streams)),
                         [(1, 0), (6, 0), (7, 0xF), (8, 0xF), (9, 0)])

    def test_idle_after_all_links_down(self):
        # after the downs f0 = 200, B = 256, and sub-int 9 holds only 288 to 299
        streams = [stream(link, range(0, 41)) + [("down",)] + stream(link, range(200, 300))
                   for link in range(4)]
        self.assertEqual(summary(cornerturn.corner_turn(streams)), [(1, 0), (8, 0xF), (9, 0)])

    def test_restart(self):
        # the restart ends every epoch inside sub-int 1
        streams = [stream(link, range(0, 50)) + [("restart", 3)] + stream(link, range(50, 160))
                   for link in range(4)]
        self.assertEqual(summary(cornerturn.corner_turn(streams)), [(1, 0), (3, 0xF), (4, 0xF)])

    def test_interleaving_does_not_matter(self):
        # long enough to close the integration of sub-ints 16 to 31
        per_link = [stream(0, range(0, 1040)),
                    stream(1, range(3, 60)) + [("down",)] + stream(1, range(70, 1040)),
                    stream(2, [s for s in range(0, 1040) if s % 37 != 5]),
                    stream(3, range(10, 1040))]

        def line(link, item):
            if item[0] == "down":
                return f"item {link} down\n"
            return f"item {link} frame {item[1]} {item[2].hex()}\n"

        rng = np.random.default_rng(11)
        results = []
        for order in ("by link", "round robin", "random"):
            cursors = [0] * 4
            lines = []
            while any(cursors[l] < len(per_link[l]) for l in range(4)):
                live = [l for l in range(4) if cursors[l] < len(per_link[l])]
                if order == "by link":
                    chosen = live[:1]
                elif order == "round robin":
                    chosen = live
                else:
                    chosen = [live[int(rng.integers(len(live)))]]
                for link in chosen:
                    lines.append(line(link, per_link[link][cursors[link]]))
                    cursors[link] += 1
            with tempfile.NamedTemporaryFile("w", suffix=".log", delete=False) as handle:
                handle.writelines(lines)
                path = handle.name
            try:
                results.append(run.run_log(path))
            finally:
                os.unlink(path)
        direct = summary(cornerturn.corner_turn(per_link))
        self.assertEqual(len(results[0].payloads), 32)
        for result in results:
            self.assertEqual(result.subints, direct)
            self.assertEqual(result.payloads, results[0].payloads)
            self.assertEqual(sorted(result.flags), sorted(results[0].flags))
            for sigma in result.flags:
                self.assertTrue(np.array_equal(result.flags[sigma], results[0].flags[sigma]))


if __name__ == "__main__":
    unittest.main()
