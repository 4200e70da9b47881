import unittest

import numpy as np

from tcmodel import f16


def reference_encode(x):
    if x < 1024:
        return x
    e = x.bit_length() - 1
    return ((e - 9) << 10) | ((x >> (e - 10)) & 0x3FF)


def reference_decode(code):
    exponent, mantissa = code >> 10, code & 0x3FF
    if exponent == 0:
        return mantissa
    return (1024 + mantissa) << (exponent - 1)


class Float16Test(unittest.TestCase):
    def test_edges(self):
        cases = {
            0: 0, 1: 1, 1023: 1023, 1024: 0x400, 1025: 0x401, 2047: 0x7FF,
            2048: 0x800, 2049: 0x800, 2050: 0x801, 3071: 0x9FF,
            (1 << 44) - 1: (34 << 10) | 0x3FF,
        }
        for value, code in cases.items():
            with self.subTest(value=value):
                self.assertEqual(f16.encode(value), code)

    def test_decode(self):
        self.assertEqual(f16.decode(0x3FF), 1023)
        self.assertEqual(f16.decode(0x400), 1024)
        self.assertEqual(f16.decode(0x800), 2048)
        self.assertEqual(f16.decode(0x9FF), 3070)
        self.assertEqual(f16.decode((34 << 10) | 0x3FF), 2047 << 33)

    def test_truncates(self):
        # 11 significant bits survive, the rest is cut
        for value in (2049, 4097, 123457, (1 << 40) + 12345):
            with self.subTest(value=value):
                power = f16.decode(f16.encode(value))
                self.assertLessEqual(power, value)
                self.assertEqual(power, reference_decode(reference_encode(value)))
                self.assertLess(value - power, 1 << (value.bit_length() - 11))

    def test_round_trip_of_codes(self):
        for code in range(0, 35 << 10, 7):
            with self.subTest(code=code):
                self.assertEqual(f16.encode(f16.decode(code)), code)

    def test_arrays(self):
        rng = np.random.default_rng(5)
        values = np.concatenate([np.arange(0, 5000), rng.integers(0, 1 << 44, 3000)]).astype(np.int64)
        codes = f16.encode_array(values)
        self.assertEqual(codes.tolist(), [reference_encode(int(v)) for v in values])
        self.assertEqual(f16.decode_array(codes).tolist(),
                         [reference_decode(int(c)) for c in codes])


if __name__ == "__main__":
    unittest.main()
