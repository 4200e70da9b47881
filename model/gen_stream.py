#!/usr/bin/env python3
"""Link item streams and frame streams for test scenarios."""

import argparse
import os
import shlex
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from tcmodel import frames, stimulus  # noqa: E402

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
LINKS = 4
SUBINT_SPECTRA = 32

# Small scenarios are committed under tests/cases/streams, large ones go to build/
SCENARIOS = {
    "frame_faults": ["--seed", "1", "--first", "0", "--count", "96", "--duplicate", "0:50",
                     "--missing", "1:70", "--bad-crc", "2:75", "--late", "3:80:2"],
    "down_rejoin": ["--seed", "2", "--first", "0", "--count", "128",
                    "--down", "2:40", "--missing", "2:40-63", "--missing", "3:0-49"],
    "jump_restart": ["--seed", "3", "--first", "0", "--count", "224", "--missing", "0:64-127",
                     "--missing", "1:64-127", "--missing", "2:64-127", "--missing", "3:64-127",
                     "--restart", "160:6"],
    "burst_n16": ["--seed", "4", "--first", "0", "--count", "1088",
                  "--burst", "20", "--burst", "27", "--independent-burst", "24"],
    "zero_input_n16": ["--seed", "5", "--first", "0", "--count", "2112",
                       "--zero-input", "5:12"],
}
SMALL = ("frame_faults", "down_rejoin", "jump_restart")


def link_spectrum(text, name):
    parts = text.split(":")
    if len(parts) != 2:
        raise argparse.ArgumentTypeError(f"{name} takes LINK:SPECTRUM")
    link = int(parts[0])
    if "-" in parts[1]:
        low, high = (int(value) for value in parts[1].split("-"))
    else:
        low = high = int(parts[1])
    return link, low, high


def parse_arguments(argv):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--scenario", choices=sorted(SCENARIOS),
                        help="named scenario; further options are added to it")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--sigma", type=float, default=6.0,
                        help="noise standard deviation of each real and imaginary part, LSB")
    parser.add_argument("--first", type=int, default=31, help="first spectrum number")
    parser.add_argument("--count", type=int, default=65, help="spectra per link")
    parser.add_argument("--burst", type=int, action="append", default=[], metavar="SUBINT",
                        help="common burst over one sub-int")
    parser.add_argument("--independent-burst", type=int, action="append", default=[],
                        metavar="SUBINT", help="burst independent on each input")
    parser.add_argument("--burst-power", type=float, default=10.0,
                        help="burst power over the per-input noise power")
    parser.add_argument("--zero-input", action="append", default=[], metavar="INPUT:SUBINT",
                        help="input sends zeros before this sub-int")
    parser.add_argument("--missing", action="append", default=[], metavar="LINK:S[-E]",
                        help="frames never published (lost with the link or not sent)")
    parser.add_argument("--bad-crc", action="append", default=[], metavar="LINK:S[-E]",
                        help="frames sent with a wrong CRC (absent from the item stream)")
    parser.add_argument("--late", action="append", default=[], metavar="LINK:S:D",
                        help="frame S appears after frame S+D")
    parser.add_argument("--duplicate", action="append", default=[], metavar="LINK:S",
                        help="frame S appears twice")
    parser.add_argument("--down", action="append", default=[], metavar="LINK:S",
                        help="down item before frame S")
    parser.add_argument("--restart", action="append", default=[], metavar="S:START",
                        help="run restart before spectrum S with START")
    parser.add_argument("--reg", action="append", default=[], metavar="SIGMA:NAME:VALUE")
    parser.add_argument("--format", choices=("items", "frames"), default="items")
    parser.add_argument("--all", metavar="DIR",
                        help="write every small scenario into DIR")
    parser.add_argument("-o", "--output", help="output file (default standard output)")
    arguments = parser.parse_args(argv)
    if arguments.scenario:
        arguments = parser.parse_args(SCENARIOS[arguments.scenario] + list(argv))
    return arguments


class Scenario:
    def __init__(self, arguments):
        self.arguments = arguments
        self.zero_inputs = {}
        for text in arguments.zero_input:
            number, until = (int(value) for value in text.split(":"))
            self.zero_inputs[number] = until
        self.cache = {}
        self.clipped = 0

    def subint_samples(self, sigma):
        if sigma not in self.cache:
            burst = "none"
            if sigma in self.arguments.burst:
                burst = "common"
            elif sigma in self.arguments.independent_burst:
                burst = "independent"
            zeros = [number for number, until in self.zero_inputs.items() if sigma < until]
            signal = stimulus.subint_signal(self.arguments.seed, sigma, self.arguments.sigma,
                                            burst, self.arguments.burst_power, zeros)
            samples, clipped = stimulus.quantize(signal)
            self.clipped += clipped
            self.cache = {sigma: samples}
        return self.cache[sigma]

    def payload(self, spectrum, link):
        samples = self.subint_samples(spectrum // SUBINT_SPECTRA)[spectrum % SUBINT_SPECTRA]
        return frames.payload_from_samples(samples[:, 4 * link:4 * link + 4, :])


def expand(entries):
    spectra = set()
    for link, low, high in entries:
        spectra.update((link, spectrum) for spectrum in range(low, high + 1))
    return spectra


def link_events(arguments, link, spectra):
    """Per-link order of (kind, spectrum) events: frames as they reach the corner turn."""
    missing = expand(link_spectrum(text, "--missing") for text in arguments.missing)
    bad = expand(link_spectrum(text, "--bad-crc") for text in arguments.bad_crc)
    downs = {link_spectrum(text, "--down")[1] for text in arguments.down
             if link_spectrum(text, "--down")[0] == link}
    duplicates = {link_spectrum(text, "--duplicate")[1] for text in arguments.duplicate
                  if link_spectrum(text, "--duplicate")[0] == link}
    late = {}
    for text in arguments.late:
        number, spectrum, distance = (int(value) for value in text.split(":"))
        if number == link:
            late.setdefault(spectrum + distance, []).append(spectrum)
    delayed = {spectrum for group in late.values() for spectrum in group}

    events = []
    for spectrum in spectra:
        if spectrum in downs:
            events.append(("down", spectrum))
        if (link, spectrum) not in missing and spectrum not in delayed:
            kind = "bad" if (link, spectrum) in bad else "frame"
            events.append((kind, spectrum))
            if spectrum in duplicates:
                events.append((kind, spectrum))
        for old in late.get(spectrum, []):
            kind = "bad" if (link, old) in bad else "frame"
            events.append((kind, old))
    return events


def write_stream(arguments, command, output):
    scenario = Scenario(arguments)
    spectra = range(arguments.first, arguments.first + arguments.count)
    restarts = {}
    for text in arguments.restart:
        spectrum, start = (int(value) for value in text.split(":"))
        restarts[spectrum] = start

    output.write(f"# generated by: {command}\n")
    for text in arguments.reg:
        sigma, name, value = text.split(":")
        output.write(f"reg {int(sigma)} {name} {int(value, 0)}\n")

    # Links interleaved by spectrum, each link's own order kept
    queues = [link_events(arguments, link, spectra) for link in range(LINKS)]
    positions = [0] * LINKS
    for spectrum in spectra:
        if spectrum in restarts:
            output.write(f"restart {restarts[spectrum]}\n")
        for link in range(LINKS):
            queue = queues[link]
            while positions[link] < len(queue):
                kind, number = queue[positions[link]]
                if number > spectrum:
                    break
                positions[link] += 1
                write_event(output, scenario, arguments.format, link, kind, number)
    return scenario.clipped


def write_event(output, scenario, style, link, kind, spectrum):
    if kind == "down":
        output.write(f"item {link} down\n")
        return
    payload = scenario.payload(spectrum, link)
    if style == "items":
        if kind == "frame":
            output.write(f"item {link} frame {spectrum} {payload.hex()}\n")
        return
    frame = bytearray(frames.build_frame(spectrum, link, payload))
    if kind == "bad":
        frame[-1] ^= 0xFF
    output.write(f"send {link} {bytes(frame).hex()}\n")


def command_line(argv, output_path):
    words = []
    skip = False
    for word in argv:
        if skip:
            skip = False
            continue
        if word in ("-o", "--output", "--all"):
            skip = True
            continue
        words.append(word)
    if output_path:
        absolute = os.path.abspath(output_path)
        if absolute.startswith(REPOSITORY + os.sep):
            output_path = os.path.relpath(absolute, REPOSITORY)
        words += ["-o", output_path]
    return " ".join(["python3", "model/gen_stream.py"] + [shlex.quote(word) for word in words])


def main(argv):
    arguments = parse_arguments(argv)
    if arguments.all:
        for name in SMALL:
            path = os.path.join(arguments.all, name + ".log")
            main(["--scenario", name, "-o", path])
        return 0

    if arguments.output:
        # Relative paths in the header, so it names no machine path
        with open(arguments.output, "w") as output:
            clipped = write_stream(arguments, command_line(argv, arguments.output), output)
    else:
        clipped = write_stream(arguments, command_line(argv, None), sys.stdout)
    if clipped:
        print(f"warning: {clipped} samples clipped to 8 bits", file=sys.stderr)
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
