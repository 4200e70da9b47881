"""Model run on a testbench log: expected sub-ints, flags and packet payloads."""

from dataclasses import dataclass, field

from . import cornerturn, correlator, frames, packets, regs as registers

LINKS = 4


class LogError(ValueError):
    pass


@dataclass
class Segment:
    streams: list = field(default_factory=lambda: [[] for _ in range(LINKS)])
    reg_events: list = field(default_factory=list)


@dataclass
class ModelResult:
    subints: list = field(default_factory=list)
    payloads: list = field(default_factory=list)
    flags: dict = field(default_factory=dict)
    accepted: dict = field(default_factory=dict)
    integrations: list = field(default_factory=list)
    packet_regs: list = field(default_factory=list)
    segment_of_subint: list = field(default_factory=list)
    observed_subints: list = field(default_factory=list)
    observed_packets: list = field(default_factory=list)


def _number(text, line_number):
    try:
        return int(text, 0)
    except ValueError:
        raise LogError(f"line {line_number}: bad number {text!r}") from None


def _link(text, line_number):
    link = _number(text, line_number)
    if not 0 <= link < LINKS:
        raise LogError(f"line {line_number}: bad link {link}")
    return link


def parse_log(lines):
    """Split a log into segments at core resets and gather the observed events."""
    segments = [Segment()]
    observed_subints = []
    observed_packets = []
    for line_number, raw in enumerate(lines, 1):
        text = raw.split("#", 1)[0].strip()
        if not text:
            continue
        words = text.split()
        kind = words[0]
        segment = segments[-1]

        if kind == "item" and len(words) == 5 and words[2] == "frame":
            link = _link(words[1], line_number)
            spectrum = int(words[3])
            try:
                payload = bytes.fromhex(words[4])
            except ValueError:
                raise LogError(f"line {line_number}: bad payload hex") from None
            if len(payload) != frames.PAYLOAD_BYTES:
                raise LogError(f"line {line_number}: payload is {len(payload)} bytes")
            segment.streams[link].append(("frame", spectrum, payload))
        elif kind == "item" and len(words) == 3 and words[2] == "down":
            segment.streams[_link(words[1], line_number)].append(("down",))
        elif kind == "send" and len(words) == 3:
            # Frame as sent on the wire; a bad frame never becomes an item
            link = _link(words[1], line_number)
            parsed = frames.parse_frame(bytes.fromhex(words[2]), link)
            if parsed is not None:
                segment.streams[link].append(("frame", parsed[0], parsed[1]))
        elif kind == "restart" and len(words) == 2:
            start = _number(words[1], line_number)
            for stream in segment.streams:
                stream.append(("restart", start))
        elif kind == "reset" and len(words) == 1:
            segments.append(Segment())
        elif kind == "reg" and len(words) == 4:
            sigma = _number(words[1], line_number)
            name = words[2]
            if name not in registers.WIDTHS:
                raise LogError(f"line {line_number}: unknown register {name!r}")
            value = registers.store(name, _number(words[3], line_number))
            if name == "start_subint":
                for stream in segment.streams:
                    stream.append(("start", value))
            elif name == "run":
                for stream in segment.streams:
                    stream.append(("stop",) if value == 0 else ("resume",))
            else:
                segment.reg_events.append((sigma, len(segment.reg_events), name, value))
        elif kind == "subint" and len(words) == 3:
            observed_subints.append((_number(words[1], line_number),
                                     _number(words[2], line_number)))
        elif kind == "packet" and len(words) == 2:
            observed_packets.append(bytes.fromhex(words[1]))
        else:
            raise LogError(f"line {line_number}: cannot parse {text[:60]!r}")
    return segments, observed_subints, observed_packets


def _resolve_resume(stream):
    """Turn a run 0->1 register line into a restart with the START then in effect."""
    start = 0
    stopped = False
    resolved = []
    for item in stream:
        if item[0] == "resume":
            if stopped:
                resolved.append(("restart", start))
                stopped = False
            continue
        if item[0] in ("start", "restart"):
            start = item[1]
        if item[0] == "restart":
            stopped = False
        if item[0] == "stop":
            stopped = True
        resolved.append(item)
    return resolved


def run_segment(segment, result, number):
    streams = [_resolve_resume(stream) for stream in segment.streams]
    events = sorted(segment.reg_events)
    values = dict(registers.RESET)
    next_event = 0
    model = correlator.Correlator()

    for subint in cornerturn.iter_subints(streams, registers.RESET["start_subint"]):
        while next_event < len(events) and events[next_event][0] <= subint.sigma:
            _, _, name, value = events[next_event]
            values[name] = value
            next_event += 1

        closed = model.process(subint, values)
        result.subints.append((subint.sigma, subint.link_valid))
        result.segment_of_subint.append(number)
        result.flags[subint.sigma] = model.last_flags
        result.accepted[subint.sigma] = model.last_accepted
        for integration in closed:
            result.integrations.append(integration)
            for channel in range(correlator.CHANNELS):
                result.payloads.append(packets.udp_payload(integration, channel))
                result.packet_regs.append(dict(values))


def run_lines(lines):
    segments, observed_subints, observed_packets = parse_log(lines)
    result = ModelResult(observed_subints=observed_subints, observed_packets=observed_packets)
    for number, segment in enumerate(segments):
        run_segment(segment, result, number)
    return result


def run_log(path):
    with open(path) as log:
        return run_lines(log)
