import unittest
import zlib

import numpy as np

from tcmodel import frames


def samples_of(seed):
    rng = np.random.default_rng(seed)
    return rng.integers(-128, 128, size=(32, 4, 2)).astype(np.int64)


def reference_payload(samples):
    out = bytearray()
    for channel in range(32):
        for inp in range(4):
            for part in range(2):
                out.append(int(samples[channel, inp, part]) & 0xFF)
    return bytes(out)


class FrameTest(unittest.TestCase):
    def test_crc_is_zlib(self):
        self.assertEqual(frames.crc32(b"123456789"), 0xCBF43926)
        data = bytes(range(256)) * 3
        self.assertEqual(frames.crc32(data), zlib.crc32(data))

    def test_payload_layout(self):
        samples = samples_of(1)
        samples[0, 0] = (-1, 2)
        samples[0, 3] = (-128, 127)
        payload = frames.payload_from_samples(samples)
        self.assertEqual(payload, reference_payload(samples))
        self.assertEqual(payload[:2], bytes([0xFF, 0x02]))
        self.assertEqual(payload[6:8], bytes([0x80, 0x7F]))
        self.assertTrue(np.array_equal(frames.samples_from_payload(payload), samples))

    def test_frame_bytes(self):
        payload = reference_payload(samples_of(2))
        spectrum = 0x0123456789AB
        frame = frames.build_frame(spectrum, 2, payload)
        # 8 header + 256 payload + 4 CRC, the data of slots 1 to 67
        self.assertEqual(len(frame), 268)
        self.assertEqual(frame[:8], bytes([0x01, 0x23, 0x45, 0x67, 0x89, 0xAB, 2, 1]))
        self.assertEqual(frame[8:264], payload)
        crc = zlib.crc32(frame[:264])
        self.assertEqual(frame[264:], bytes([crc & 0xFF, (crc >> 8) & 0xFF,
                                             (crc >> 16) & 0xFF, crc >> 24]))

    def test_slots(self):
        payload = reference_payload(samples_of(3))
        frame = frames.build_frame(77, 1, payload)
        slots = frames.frame_slots(frame)
        self.assertEqual(len(slots), 69)
        self.assertEqual([tuple(s) for s in slots[0]], [(0xFB, True)] * 4)
        self.assertEqual([tuple(s) for s in slots[68]], [(0xFD, True)] * 4)
        data = [(b, False) for b in frame]
        for slot in range(1, 68):
            with self.subTest(slot=slot):
                self.assertEqual([tuple(s) for s in slots[slot]],
                                 data[4 * (slot - 1):4 * slot])
        # channel c at slots 3 + 2c (inputs 0, 1) and 4 + 2c (inputs 2, 3)
        self.assertEqual([b for b, _ in slots[3 + 2 * 5]], list(payload[40:44]))
        self.assertEqual([b for b, _ in slots[4 + 2 * 5]], list(payload[44:48]))
        self.assertEqual([b for b, _ in slots[2]], [0, 77, 1, 1])

    def test_parse(self):
        samples = samples_of(4)
        payload = reference_payload(samples)
        frame = frames.build_frame(1000, 3, payload)
        self.assertEqual(frames.parse_frame(frame, 3), (1000, payload))
        self.assertIsNone(frames.parse_frame(frame, 2))

        corrupt = bytearray(frame)
        corrupt[100] ^= 0x10
        self.assertIsNone(frames.parse_frame(bytes(corrupt), 3))

        corrupt = bytearray(frame)
        corrupt[264] ^= 0x01
        self.assertIsNone(frames.parse_frame(bytes(corrupt), 3))

        wrong_version = frames.build_frame(1000, 3, payload, version=2)
        self.assertEqual(wrong_version[7], 2)
        self.assertIsNone(frames.parse_frame(wrong_version, 3))


if __name__ == "__main__":
    unittest.main()
