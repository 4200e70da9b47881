#!/usr/bin/env python3
"""Register reads of a netlist run, eye words first, against the RTL run of the same case."""

import argparse
import sys
from pathlib import Path

sys.path.append(str(Path(__file__).resolve().parents[1] / "top"))
import eye  # noqa: E402

PAIRS = 16
FIELDS = ("left", "right", "chosen", "passed", "failures")


def register_reads(folder):
    """Value of every register read, by its tag."""
    reads = {}
    for line in (folder / "events.txt").read_text().splitlines():
        fields = line.split()
        if len(fields) == 4 and fields[1] == "read":
            reads[fields[2]] = int(fields[3])
    return reads


def compare_eyes(rtl, gate, tag):
    """Table rows and differences of the PAIR_EYE words read under the tag."""
    rows, differ = [], []
    for index in range(PAIRS):
        name = f"{index // 4}.{index % 4}"
        key = f"eyes_{tag}_{index}"
        if key not in rtl or key not in gate:
            differ.append(f"{name} not read in the {'RTL' if key not in rtl else 'netlist'} run")
            continue
        want, got = eye.decode(rtl[key]), eye.decode(gate[key])
        rows.append(f"{name:5s}  {want['left']:8d} {want['right']:5d} {want['chosen']:6d}   "
                    f"{got['left']:12d} {got['right']:5d} {got['chosen']:6d}")
        wrong = [f"{field} {got[field]} against {want[field]}" for field in FIELDS
                 if got[field] != want[field]]
        if wrong:
            differ.append(f"{name} {', '.join(wrong)}")
    return rows, differ


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("rtl", type=Path, help="case folder of the RTL run")
    parser.add_argument("netlist", type=Path, help="case folder of the netlist run")
    parser.add_argument("--tag", default="end", help="tag of the read_group eyes step")
    args = parser.parse_args()

    try:
        rtl, gate = register_reads(args.rtl), register_reads(args.netlist)
    except OSError as exc:
        print(f"FAIL register reads: {exc}")
        return 1

    rows, differ = compare_eyes(rtl, gate, args.tag)
    print("pair   RTL left right chosen   netlist left right chosen")
    print("\n".join(rows))
    if differ:
        print(f"FAIL eye words of {PAIRS - len(differ)} of {PAIRS} pairs equal to the RTL run, "
              f"pair {'; pair '.join(differ)}")
    else:
        print(f"PASS eye words of {PAIRS} of {PAIRS} pairs equal to the RTL run")

    # Every other read, the training and down counts among them
    others = sorted(set(rtl) | set(gate))
    others = [key for key in others if not key.startswith(f"eyes_{args.tag}_")]
    wrong = [f"{key} {gate.get(key, 'not read')} against {rtl.get(key, 'not read')}"
             for key in others if gate.get(key) != rtl.get(key)]
    if not others:
        wrong = ["no other reads in either run"]
    if wrong:
        print(f"FAIL {len(others) - len(wrong)} of {len(others)} other register reads equal to "
              f"the RTL run, {'; '.join(wrong[:4])}")
    else:
        print(f"PASS {len(others)} of {len(others)} other register reads equal to the RTL run")
    return 1 if differ or wrong else 0


if __name__ == "__main__":
    sys.exit(main())
