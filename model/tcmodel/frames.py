"""Link frames: header, payload layout, CRC and the 69 slots on the wire."""

import zlib

import numpy as np

CHANNELS = 32
INPUTS_PER_LINK = 4
HEADER_BYTES = 8
PAYLOAD_BYTES = 256
CRC_BYTES = 4
FRAME_BYTES = HEADER_BYTES + PAYLOAD_BYTES + CRC_BYTES
FRAME_SLOTS = 69
VERSION = 0x01

K_START = 0xFB
K_END = 0xFD
K_IDLE = 0xBC


def crc32(data):
    return zlib.crc32(bytes(data)) & 0xFFFFFFFF


def header(spectrum, link, version=VERSION):
    if not 0 <= spectrum < (1 << 48):
        raise ValueError("spectrum number must fit in 48 bits")
    return spectrum.to_bytes(6, "big") + bytes([link & 0xFF, version & 0xFF])


def build_frame(spectrum, link, payload, version=VERSION):
    """Data of slots 1..67: header, payload and CRC (least significant byte first)."""
    payload = bytes(payload)
    if len(payload) != PAYLOAD_BYTES:
        raise ValueError(f"payload must be {PAYLOAD_BYTES} bytes")
    body = header(int(spectrum), int(link), version) + payload
    return body + crc32(body).to_bytes(4, "little")


def frame_slots(frame):
    frame = bytes(frame)
    if len(frame) != FRAME_BYTES:
        raise ValueError(f"frame must be {FRAME_BYTES} bytes")
    slots = [[(K_START, True)] * 4]
    for offset in range(0, FRAME_BYTES, 4):
        slots.append([(byte, False) for byte in frame[offset:offset + 4]])
    slots.append([(K_END, True)] * 4)
    return slots


def parse_frame(frame, link):
    frame = bytes(frame)
    if len(frame) != FRAME_BYTES:
        return None
    body = frame[:HEADER_BYTES + PAYLOAD_BYTES]
    if crc32(body) != int.from_bytes(frame[-CRC_BYTES:], "little"):
        return None
    if frame[6] != link or frame[7] != VERSION:
        return None
    return int.from_bytes(frame[:6], "big"), frame[HEADER_BYTES:HEADER_BYTES + PAYLOAD_BYTES]


def payload_from_samples(samples):
    """Samples (32 channels, 4 inputs, [re, im]) to the 256 payload bytes."""
    samples = np.asarray(samples)
    if samples.shape != (CHANNELS, INPUTS_PER_LINK, 2):
        raise ValueError("samples must have shape (32, 4, 2)")
    if samples.min() < -128 or samples.max() > 127:
        raise ValueError("samples must fit in 8 bits")
    return samples.astype(np.int8).tobytes()


def samples_from_payload(payload):
    payload = bytes(payload)
    if len(payload) != PAYLOAD_BYTES:
        raise ValueError(f"payload must be {PAYLOAD_BYTES} bytes")
    array = np.frombuffer(payload, dtype=np.int8).astype(np.int64)
    return array.reshape(CHANNELS, INPUTS_PER_LINK, 2)
