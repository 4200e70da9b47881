"""Truncating 16-bit float of the statistics unit (6-bit exponent, 10-bit mantissa)."""

import numpy as np

MANTISSA_BITS = 10
MANTISSA_MASK = (1 << MANTISSA_BITS) - 1


def encode(x):
    x = int(x)
    if x < 0:
        raise ValueError("f16 encodes non-negative integers only")
    if x < 1024:
        return x
    e = x.bit_length() - 1
    return ((e - 9) << MANTISSA_BITS) | ((x >> (e - 10)) & MANTISSA_MASK)


def decode(code):
    code = int(code)
    exponent = code >> MANTISSA_BITS
    mantissa = code & MANTISSA_MASK
    if exponent == 0:
        return mantissa
    return (1024 + mantissa) << (exponent - 1)


def floor_log2_array(x):
    value = np.asarray(x, dtype=np.int64).copy()
    result = np.zeros(value.shape, dtype=np.int64)
    for shift in (32, 16, 8, 4, 2, 1):
        step = ((value >> shift) > 0) * np.int64(shift)
        value >>= step
        result += step
    return result


def encode_array(x):
    x = np.asarray(x, dtype=np.int64)
    if np.any(x < 0):
        raise ValueError("f16 encodes non-negative integers only")
    e = floor_log2_array(np.maximum(x, 1))

    # Shift is only meaningful where x >= 1024; clamp it elsewhere to stay defined
    shift = np.maximum(e - 10, 0)
    large = ((e - 9) << MANTISSA_BITS) | ((x >> shift) & MANTISSA_MASK)
    return np.where(x < 1024, x, large)


def decode_array(code):
    code = np.asarray(code, dtype=np.int64)
    exponent = code >> MANTISSA_BITS
    mantissa = code & MANTISSA_MASK

    # Exponents above 53 do not fit in int64; the chip never reaches them (p < 2^44)
    if np.any(exponent > 53):
        raise OverflowError("f16 code too large for the array decoder")
    shift = np.maximum(exponent - 1, 0)
    return np.where(exponent == 0, mantissa, (1024 + mantissa) << shift)
