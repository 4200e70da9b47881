#!/usr/bin/env python3
"""Eye words of a netlist run against the RTL run of the same case."""

import argparse
import sys
from pathlib import Path

sys.path.append(str(Path(__file__).resolve().parents[1] / "top"))
import eye  # noqa: E402

PAIRS = 16
FIELDS = ("left", "right", "chosen", "passed", "failures")


def eye_reads(folder, tag):
    """PAIR_EYE words read under the tag, by pair index (4 x link + pair)."""
    words = {}
    prefix = f"eyes_{tag}_"
    for line in (folder / "events.txt").read_text().splitlines():
        fields = line.split()
        if len(fields) == 4 and fields[1] == "read" and fields[2].startswith(prefix):
            words[int(fields[2][len(prefix):])] = int(fields[3])
    return words


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("rtl", type=Path, help="case folder of the RTL run")
    parser.add_argument("netlist", type=Path, help="case folder of the netlist run")
    parser.add_argument("--tag", default="end", help="tag of the read_group eyes step")
    args = parser.parse_args()

    try:
        rtl, gate = eye_reads(args.rtl, args.tag), eye_reads(args.netlist, args.tag)
    except OSError as exc:
        print(f"FAIL eye words: {exc}")
        return 1

    print("pair   RTL left right chosen   netlist left right chosen")
    differ = []
    for index in range(PAIRS):
        name = f"{index // 4}.{index % 4}"
        if index not in rtl or index not in gate:
            where = "RTL" if index not in rtl else "netlist"
            differ.append(f"{name} not read in the {where} run")
            continue
        want, got = eye.decode(rtl[index]), eye.decode(gate[index])
        print(f"{name:5s}  {want['left']:8d} {want['right']:5d} {want['chosen']:6d}   "
              f"{got['left']:12d} {got['right']:5d} {got['chosen']:6d}")
        wrong = [f"{field} {got[field]} against {want[field]}" for field in FIELDS
                 if got[field] != want[field]]
        if wrong:
            differ.append(f"{name} {', '.join(wrong)}")

    if differ:
        print(f"FAIL eye words of {PAIRS - len(differ)} of {PAIRS} pairs equal to the RTL run, "
              f"pair {'; pair '.join(differ)}")
        return 1
    print(f"PASS eye words of {PAIRS} of {PAIRS} pairs equal to the RTL run")
    return 0


if __name__ == "__main__":
    sys.exit(main())
