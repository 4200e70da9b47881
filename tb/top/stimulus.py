"""Stimulus files of one top-level case: link frames, sender settings and director script."""

import re
from pathlib import Path

import numpy as np

from tcmodel import frames

REPO = Path(__file__).resolve().parents[2]
NUM_LINKS = 4
SPECTRA_PER_SUBINT = 32

# Sender timing defaults; a case overrides any of them per link
LINK_DEFAULTS = {
    "ppm": [35.0, -60.0, 100.0, -100.0],
    "skew": [[0, 3, 7, 1], [5, 0, 2, 9], [0, 12, 4, 6], [8, 8, 0, 3]],
    "latency": [16, 24, 32, 8],
    "paced": [1, 1, 1, 1],
    "idle": [2, 2, 2, 2],
    "delay": [0.0, 1300.0, 2700.0, 4100.0],
}


def register_addresses():
    """Word addresses of tc_pkg, keyed by the name without the REG_ prefix."""
    text = (REPO / "rtl/chip/tc_pkg.sv").read_text()
    found = re.findall(r"localparam\s+logic\s*\[15:0\]\s+REG_(\w+)\s*=\s*16'h([0-9A-Fa-f_]+)", text)
    return {name: int(value.replace("_", ""), 16) for name, value in found}


def link_constant(name):
    text = (REPO / "rtl/chip/tc_pkg.sv").read_text()
    match = re.search(r"localparam\s+int\s+" + name + r"\s*=\s*(\d+)", text)
    if not match:
        raise KeyError(name)
    return int(match.group(1))


ADDRESS = register_addresses()

# Register writes: model name -> list of (address, value function)
REGISTER_WORDS = {
    "run": [("CONTROL", lambda v: v & 1)],
    "start_subint": [("START_LO", lambda v: v & 0xFFFFFFFF), ("START_HI", lambda v: v >> 32)],
    "int_length": [("INT_LENGTH", lambda v: v)],
    "flag_k": [("FLAG_K", lambda v: v)],
    "step_shift": [("STEP_SHIFT", lambda v: v)],
    "mad_floor": [("MAD_FLOOR", lambda v: v)],
    "warmup": [("WARMUP", lambda v: v)],
    "link_enable": [("LINK_ENABLE", lambda v: v)],
    "eth_dst_mac": [("ETH_DST_MAC_HI", lambda v: v >> 32), ("ETH_DST_MAC_LO", lambda v: v & 0xFFFFFFFF)],
    "eth_src_mac": [("ETH_SRC_MAC_HI", lambda v: v >> 32), ("ETH_SRC_MAC_LO", lambda v: v & 0xFFFFFFFF)],
    "ip_src": [("IP_SRC", lambda v: v)],
    "ip_dst": [("IP_DST", lambda v: v)],
}
UDP_PORTS = ("udp_src_port", "udp_dst_port")
WRITE_ONLY = {"frame_timeout": "FRAME_TIMEOUT"}

# Bits of the RESET register
RESET_BITS = {"core": 0, "link0": 4, "link1": 5, "link2": 6, "link3": 7, "eth": 8, "sdram": 9}

# TRACE_CONTROL arm bit, and TRACE_STATUS (mask, value) pairs to wait for
TRACE_ARM = 1 << 31
TRACE_WAIT = {"ready": (0x4, 0x4), "idle": (0x3, 0x0), "armed": (0x3, 0x1),
              "capturing": (0x3, 0x2), "done": (0x3, 0x3)}

COUNTERS = {
    "frames_good": "LINK_FRAMES_GOOD",
    "frames_bad": "LINK_FRAMES_BAD",
    "code_errors": "LINK_CODE_ERRORS",
    "downs": "LINK_DOWNS",
    "frames_dropped": "LINK_FRAMES_DROPPED",
    "link_state": "LINK_STATE",
}
GLOBAL_COUNTERS = {
    "status": "STATUS",
    "subints_done": "SUBINTS_DONE",
    "packets_sent": "PACKETS_SENT",
    "packets_lost": "PACKETS_LOST",
    "packets_skipped": "PACKETS_SKIPPED",
    "id": "ID",
    "trace_status": "TRACE_STATUS",
    "trace_frames": "TRACE_FRAMES",
    "mdio_status": "MDIO_STATUS",
    "frame_timeout": "FRAME_TIMEOUT",
}

MDIO_OPS = {"write": 0b01, "read": 0b10}
MDIO_BUSY = 1 << 16


def spectrum_samples(seed, spectrum, data):
    """Samples of every input for one spectrum, shape (32 channels, 16 inputs, 2)."""
    rng = np.random.default_rng([seed, spectrum])
    sigma = data.get("sigma", 10.0)
    values = rng.normal(0.0, sigma, size=(32, 16, 2))
    burst = data.get("burst")
    if burst is not None and spectrum // SPECTRA_PER_SUBINT in burst["subints"]:
        common = rng.normal(0.0, sigma * np.sqrt(burst.get("power", 10.0)), size=(32, 1, 2))
        if "channels" in burst:
            confined = np.zeros((32, 1, 1))
            confined[burst["channels"]] = 1.0
            common = common * confined
        values = values + common
    samples = np.clip(np.rint(values), -128, 127).astype(np.int64)
    for zero in data.get("zero_inputs", []):
        if spectrum < zero["until"]:
            samples[:, zero["input"], :] = 0

    # One channel alternates between a constant sample and zero from one sub-int to the next
    square = data.get("square")
    if square is not None:
        level = square["level"] if spectrum // SPECTRA_PER_SUBINT % 2 == 0 else 0
        samples[square["channel"], :, :] = [level, 0]
    return samples


def build_streams(case):
    """Frames per link as dicts with spectrum, bytes, good flag and fault fields."""
    seed = case.get("seed", 1)
    data = case.get("data", {})
    first = case["first_spectrum"]
    count = case["spectra"]
    offsets = case.get("link_first_offset", [0, 0, 0, 0])
    faults = case.get("faults", [])

    omitted = [set() for _ in range(NUM_LINKS)]
    for fault in faults:
        if fault["type"] == "omit":
            omitted[fault["link"]].update(range(fault["from"], fault["to"]))

    cache = {}
    streams = []
    for link in range(NUM_LINKS):
        stream = []
        for spectrum in range(first + offsets[link], first + count):
            if spectrum in omitted[link]:
                continue
            if spectrum not in cache:
                cache[spectrum] = spectrum_samples(seed, spectrum, data)
            payload = frames.payload_from_samples(cache[spectrum][:, 4 * link:4 * link + 4, :])
            stream.append({
                "spectrum": spectrum,
                "bytes": bytearray(frames.build_frame(spectrum, link, payload)),
                "good": 1, "gap": 0, "slot": -1, "pair": 0, "bit": 0, "slip": 0,
            })
        streams.append(stream)

    for fault in faults:
        if fault["type"] == "omit":
            continue
        stream = streams[fault["link"]]
        frame = next((f for f in stream if f["spectrum"] == fault["spectrum"]), None)
        if frame is None:
            raise ValueError(f"fault on spectrum {fault['spectrum']} that is not sent")
        if fault["type"] == "crc":
            frame["bytes"][-1] ^= 0x01
            frame["good"] = 0
        elif fault["type"] == "bit":
            frame["slot"], frame["pair"], frame["bit"] = fault["slot"], fault["pair"], fault["bit"]
            frame["good"] = 0
        elif fault["type"] == "gap":
            frame["gap"] = fault["idles"]
        elif fault["type"] == "slip":
            frame["slip"] = 1
            frame["good"] = 0
        elif fault["type"] == "version":
            frame["bytes"][7] = 2
            body = bytes(frame["bytes"][:264])
            frame["bytes"][264:] = frames.crc32(body).to_bytes(4, "little")
            frame["good"] = 0
        else:
            raise ValueError(f"unknown fault {fault['type']}")
    return streams


def write_streams(streams, folder):
    for link, stream in enumerate(streams):
        with open(folder / f"link{link}.txt", "w") as out:
            for f in stream:
                out.write(f"{f['spectrum']} {f['good']} {f['gap']} {f['slot']} {f['pair']} "
                          f"{f['bit']} {f['slip']} {bytes(f['bytes']).hex()}\n")


def write_config(case, variant, folder):
    settings = {key: list(value) for key, value in LINK_DEFAULTS.items()}
    for source in (case.get("links", {}), variant.get("links", {})):
        for key, value in source.items():
            settings[key] = list(value)
    with open(folder / "config.txt", "w") as out:
        for link in range(NUM_LINKS):
            for key in ("ppm", "latency", "paced", "idle"):
                out.write(f"{link} {key} {settings[key][link]}\n")
            out.write(f"{link} delay {settings['delay'][link] * 1.0}\n")
            skew = " ".join(str(s) for s in settings["skew"][link])
            out.write(f"{link} skew {skew}\n")
        if case.get("sender_limiter", True) is False:
            out.write("0 skew_limit -1\n")
        elif "sender_skew_limit" in case:
            out.write(f"0 skew_limit {case['sender_skew_limit']}\n")
    return settings


class ScriptWriter:
    """Turns the readable script of a case into director commands."""

    def __init__(self, streams):
        self.streams = streams
        self.reset_value = 0
        self.ports = {"udp_src_port": 4660, "udp_dst_port": 4660}
        self.lines = []

    def register(self, name, value):
        words = [(ADDRESS[address], function(value)) for address, function in REGISTER_WORDS[name]]
        pairs = " ".join(f"{address:x} {word:x}" for address, word in words)
        return f"reg {name} {value} {pairs}"

    def counter(self, name, link=None):
        if name in GLOBAL_COUNTERS:
            return ADDRESS[GLOBAL_COUNTERS[name]], name
        return ADDRESS["LINK_BASE"] + 8 * link + link_constant(COUNTERS[name]), f"{name}{link}"

    def frame_index(self, link, spectrum):
        index = -1
        for position, frame in enumerate(self.streams[link]):
            if frame["spectrum"] <= spectrum:
                index = position
        return index

    def add(self, text):
        if training_step(self, text):
            return
        words = text.split()
        op, args = words[0], words[1:]
        out = self.lines
        if op in ("wait_us", "pin_reset", "mark", "finish"):
            out.append(text)
        elif op == "wait_subints":
            out.append(f"wait_subints {args[0]} {args[1] if len(args) > 1 else 3000}")
        elif op == "wait_packets":
            out.append(f"wait_packets {args[0]} {args[1] if len(args) > 1 else 3000}")
        elif op == "enable":
            # clocks and idles first, so every link is aligned before its first frame
            links = range(NUM_LINKS) if args == ["all"] else [int(a) for a in args]
            out.extend(f"sender {link} hold 1" for link in links)
            out.extend(f"sender {link} enable 1" for link in links)
            out.append("wait_us 30")
            out.append(f"wait_first_training {sum(1 << link for link in links):x} 1500")
            out.extend(f"sender {link} hold 0" for link in links)
        elif op == "stop_senders":
            out.extend(f"sender {link} hold 1" for link in range(NUM_LINKS))
            out.append("mark senders_stopped")
        elif op == "set":
            name, value = args[0], int(args[1], 0)
            if name in UDP_PORTS:
                # both ports share one word, source in the upper half
                self.ports[name] = value
                word = self.ports["udp_src_port"] << 16 | self.ports["udp_dst_port"]
                out.append(f"reg {name} {value} {ADDRESS['UDP_PORTS']:x} {word:x}")
            elif name in WRITE_ONLY:
                out.append(f"write {ADDRESS[WRITE_ONLY[name]]:x} {value:x}")
            else:
                out.append(self.register(name, value))
        elif op == "restart":
            start = int(args[0], 0)
            out.append(self.register("start_subint", start))
            out.append(f"restart {start} {ADDRESS['CONTROL']:x} 1")
        elif op == "read" and args[0] in ADDRESS:
            # read <REGISTER> [tag], any register by its name in the map
            out.append(f"read {ADDRESS[args[0]]:x} {args[1] if len(args) > 1 else args[0].lower()}")
        elif op == "read_words":
            # read_words <REGISTER> <words> <tag>: one transfer, events read <tag>_<word>
            out.append(f"read_burst {ADDRESS[args[0]]:x} {int(args[1])} {args[2]}")
        elif op == "read_cut":
            # read_cut <REGISTER> <dummy bits> <tag>: chip select rises inside the dummy byte
            if not 0 < int(args[1]) < 8:
                raise ValueError(f"read_cut after {args[1]} dummy bits is not inside the byte")
            out.append(f"read_cut {ADDRESS[args[0]]:x} {int(args[1])} {args[2]}")
        elif op == "wait_corner":
            # wait_corner <sub-int> [limit us]: until the corner turn has reached the sub-int
            out.append(f"wait_corner {int(args[0], 0)} {args[1] if len(args) > 1 else 3000}")
            out.append(f"mark corner{int(args[0], 0)}")
        elif op == "read" and args[0] in GLOBAL_COUNTERS:
            # read <register> [tag], the tag tells repeated reads apart
            address, tag = self.counter(args[0])
            out.append(f"read {address:x} {args[1] if len(args) > 1 else tag}")
        elif op == "read":
            address, tag = self.counter(args[0], int(args[1]) if len(args) > 1 else None)
            out.append(f"read {address:x} {tag}")
        elif op == "mdio":
            # mdio <write|read> <phy> <register> [data]
            data = int(args[3], 0) if len(args) > 3 else 0
            word = MDIO_OPS[args[0]] << 30 | int(args[1]) << 25 | int(args[2]) << 20 | data
            out.append(f"write {ADDRESS['MDIO_COMMAND']:x} {word:x}")
        elif op == "wait_mdio":
            limit = args[0] if args else 200
            out.append(f"wait_reg {ADDRESS['MDIO_STATUS']:x} {MDIO_BUSY:x} 0 {limit}")
        elif op == "read_after_core_reset":
            address, tag = self.counter(args[0], int(args[1]) if len(args) > 1 else None)
            out.append(f"read_after_core_reset {address:x} {tag} 500")
        elif op == "reset" and args[0] == "core":
            # the core reset request clears itself with the register file
            out.append(f"write {ADDRESS['RESET']:x} {self.reset_value | 1:x}")
            out.append("mark reset_core")
        elif op == "reset":
            bit = 1 << RESET_BITS[args[0]]
            self.reset_value = self.reset_value | bit if args[1] == "on" else self.reset_value & ~bit
            out.append(f"write {ADDRESS['RESET']:x} {self.reset_value:x}")
            out.append(f"mark reset_{args[0]}_{args[1]}")
        elif op == "reset_at_take":
            # reset <domain> set so that it lands <cycles> after a take on <link>
            bit = 1 << RESET_BITS[args[0]]
            self.reset_value |= bit
            out.append(f"write_at_take {ADDRESS['RESET']:x} {self.reset_value:x} {args[1]} {args[2]}")
            out.append(f"mark reset_{args[0]}_on")
        elif op == "wait_rgmii_frame":
            out.append(f"wait_rgmii_frame {args[0]} {args[1] if len(args) > 1 else 3000}")
        elif op in ("clock_stop", "clock_start"):
            out.append(f"sender {args[0]} clock {1 if op == 'clock_start' else 0}")
            out.append(f"mark {op}{args[0]}")
        elif op == "stop_after":
            link = int(args[0])
            out.append(f"sender {link} stop_after {self.frame_index(link, int(args[1]))}")
        elif op == "wait_clock_stop":
            out.append(f"wait_clock_stop {args[0]} {args[1] if len(args) > 1 else 3000}")
            out.append(f"mark clock_stop{args[0]}")
        elif op == "hold":
            out.append(f"sender {args[0]} hold 1")
            out.append(f"mark hold{args[0]}")
        elif op == "release":
            out.append(f"sender {args[0]} catch_up 1")
            out.append(f"sender {args[0]} hold 0")
            out.append(f"mark release{args[0]}")
        elif op == "trace_arm":
            # trace_arm <link> <start spectrum>
            link, start = int(args[0]), int(args[1])
            out.append(f"write {ADDRESS['TRACE_START_LO']:x} {start & 0xFFFFFFFF:x}")
            out.append(f"write {ADDRESS['TRACE_START_HI']:x} {start >> 32:x}")
            out.append(f"write {ADDRESS['TRACE_CONTROL']:x} {TRACE_ARM | link:x}")
            out.append(f"mark trace_arm{link}")
        elif op == "trace_abort":
            out.append(f"write {ADDRESS['TRACE_CONTROL']:x} {TRACE_ARM | int(args[0]):x}")
            out.append("mark trace_abort")
        elif op == "wait_trace":
            # wait_trace <state name or ready> [limit us]
            mask, value = TRACE_WAIT[args[0]]
            limit = args[1] if len(args) > 1 else 3000
            out.append(f"wait_trace {ADDRESS['TRACE_STATUS']:x} {mask:x} {value:x} {limit}")
        elif op == "trace_dump":
            # trace_dump <tag> [max words], by default the spectrum number and 128 records
            words = int(args[1]) if len(args) > 1 else 2 + 64 * 128
            out.append(f"trace_dump {args[0]} {ADDRESS['TRACE_STATUS']:x} {words}")
        elif op == "frame_at_link_release":
            # frame_at_link_release <link> <delay ps>: clears the link's reset bit and has its
            # sender start a frame <delay> after the reset synchronizer input rises
            link = int(args[0])
            self.reset_value &= ~(1 << RESET_BITS[f"link{link}"])
            out.append(f"frame_at_link_release {link} {ADDRESS['RESET']:x} {self.reset_value:x} "
                       f"{float(args[1])}")
            out.append(f"mark reset_link{link}_off")
        elif op == "measure_readout":
            out.append(f"measure_readout {args[0]} {args[1] if len(args) > 1 else 3000}")
        elif op == "measure_eth_release":
            self.reset_value &= ~(1 << RESET_BITS["eth"])
            out.append(f"measure_eth_release {ADDRESS['RESET']:x} {self.reset_value:x}")
            out.append("mark reset_eth_off")
        elif op == "eth_release_at_readout":
            # eth_release_at_readout <last sub-int of the integration> <offset cycles>
            self.reset_value &= ~(1 << RESET_BITS["eth"])
            out.append(f"eth_release_at_readout {args[0]} {ADDRESS['RESET']:x} "
                       f"{self.reset_value:x} {int(args[1])} 3000")
            out.append("mark reset_eth_off")
        elif op == "ignore_pause":
            out.append(f"sender {args[0]} ignore_pause {args[1]}")
        elif op == "slip":
            out.append(f"sender {args[0]} slip 1")
            out.append(f"mark slip{args[0]}")
        else:
            raise ValueError(f"unknown script step '{text}'")

    def write(self, path):
        path.write_text("\n".join(self.lines + ["finish"]) + "\n")


# Trained capture registers
TRAIN_ADDRESS = {"enable": 0x0030, "retrain": 0x0031, "step": 0x0032, "window": 0x0033,
                 "min_eye": 0x0034}
LINK_BLOCK = 0x0040
LINK_BLOCK_WORDS = 7
PAIR_EYE = 0x00C0
TIMING_DEFAULTS = {"pair_delay": [[0.0] * 4] * NUM_LINKS, "jitter": [0.0] * NUM_LINKS,
                   "clock_jitter": [0.0] * NUM_LINKS}


def uses_timing(case):
    links = case.get("links", {})
    return "training" in case.get("expect", {}) or any(key in links for key in TIMING_DEFAULTS)


def write_sender_timing(case, variant, folder):
    """Sub-bit delays, jitter and the capture figures that the drift command needs."""
    if not uses_timing(case):
        return
    import eye

    settings = {key: list(value) for key, value in TIMING_DEFAULTS.items()}
    for source in (case.get("links", {}), variant.get("links", {})):
        for key in TIMING_DEFAULTS:
            if key in source:
                settings[key] = list(source[key])
    figures = eye.capture_figures()
    unit = eye.unit_interval_ps()
    with open(folder / "config.txt", "a") as out:
        for link in range(NUM_LINKS):
            delays = [float(d) for d in settings["pair_delay"][link]]
            jitter = float(settings["jitter"][link])
            clock_jitter = float(settings["clock_jitter"][link])
            if min(delays) < 0.0 or jitter + clock_jitter >= unit / 4.0:
                raise ValueError(f"link {link}: delays {delays}, jitter {jitter} ps and clock jitter "
                                 f"{clock_jitter} ps out of range")
            out.write(f"{link} pair_delay {' '.join(str(d) for d in delays)}\n")
            out.write(f"{link} jitter {jitter}\n")
            out.write(f"{link} clock_jitter {clock_jitter}\n")
            out.write(f"{link} jitter_seed {case.get('seed', 1)}\n")
        out.write(f"0 capture_setup {float(figures['setup_ps'])}\n")
        out.write(f"0 capture_hold {float(figures['hold_ps'])}\n")
        out.write(f"0 tap {float(figures['tap_ps'])}\n")


def read_group(name):
    """Address and length of a register group read in one burst."""
    if name == "eyes":
        return PAIR_EYE, 16
    if name == "train":
        return TRAIN_ADDRESS["enable"], len(TRAIN_ADDRESS)
    if name.startswith("link"):
        return LINK_BLOCK + 8 * int(name[4:]), LINK_BLOCK_WORDS
    raise ValueError(f"unknown register group {name}")


# Steps that go to the director as written, each followed by a mark named after them
MARKED_STEPS = {
    "pair_delay": "pair_delay{0}_{1}",
    "wait_pause": "pause{0}_{1}",
    "wait_link_release": "link_release{0}",
}


def training_step(writer, text):
    """Script steps of the training cases; False for a step that is not one of them."""
    words = text.split()
    op, args = words[0], words[1:]
    out = writer.lines
    if op in MARKED_STEPS:
        out.append(text)
        out.append("mark " + MARKED_STEPS[op].format(*args))
    elif op == "retrain":
        out.append(f"write {TRAIN_ADDRESS['retrain']:x} {1 << int(args[0]):x}")
        out.append(f"mark retrain{args[0]}")
    elif op == "train_set":
        out.append(f"write {TRAIN_ADDRESS[args[0]]:x} {int(args[1], 0):x}")
    elif op == "read_group":
        # read_group <eyes | train | link<L>> <tag>: events read <group>_<tag>_<word>
        address, count = read_group(args[0])
        out.append(f"read_burst {address:x} {count} {args[0]}_{args[1]}")
    elif op == "read_after":
        # read_after <core | link<L>> <group> <tag>: the burst starts in the first core cycle
        # after that reset ends
        address, count = read_group(args[1])
        when, link = ("core", 0) if args[0] == "core" else ("link", int(args[0][4:]))
        out.append(f"read_burst_after {when} {link} {address:x} {count} {args[1]}_{args[2]} 1500")
    elif op == "wait_downs":
        # wait_downs <link> <downs> <limit us>
        address = LINK_BLOCK + 8 * int(args[0]) + link_constant("LINK_DOWNS")
        out.append(f"wait_at_least {address:x} ffffffff {int(args[1]):x} {args[2]}")
        out.append(f"mark downs{args[0]}_{args[1]}")
    elif op == "wait_trained":
        # wait_trained <link> <completed trainings> <limit us>
        address = LINK_BLOCK + 8 * int(args[0]) + LINK_BLOCK_WORDS - 1
        out.append(f"wait_at_least {address:x} ffff {int(args[1]):x} {args[2]}")
        out.append(f"mark trained{args[0]}")
    elif op == "pair_static":
        # pair_static <link> <pair> <0 | 1 | off>
        level = -1 if args[2] == "off" else int(args[2])
        out.append(f"pair_static {args[0]} {args[1]} {level}")
        out.append(f"mark static{args[0]}_{args[1]}_{args[2]}")
    elif op == "drift":
        # drift <link> <pair> <hold | setup> <reach ps>
        link, pair = int(args[0]), int(args[1])
        out.append(f"drift {link} {pair} {PAIR_EYE + 4 * link + pair:x} {args[2]} {float(args[3])}")
        out.append(f"mark drift{link}")
    else:
        return False
    return True


def prepare(case, variant, folder):
    """Writes every stimulus file of one run and returns the streams and settings."""
    folder.mkdir(parents=True, exist_ok=True)
    streams = build_streams(case)
    write_streams(streams, folder)
    settings = write_config(case, variant, folder)
    write_sender_timing(case, variant, folder)
    script = ScriptWriter(streams)
    # a variant can fill in fields of the script, written as {name}
    for step in case["script"]:
        script.add(step.format(**variant.get("params", {})))
    script.write(folder / "script.txt")
    return streams, settings
