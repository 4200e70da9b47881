#!/usr/bin/env python3
"""Run the CI checks side by side and add up their results.

A check passes when its command exits 0. A check whose output contains a line of the
form "N passed, N failed" contributes the counts of its last such line; one without
such a line counts as one test. A check that crashes, times out or prints no result line while failing counts
as failed.
"""

import argparse
import concurrent.futures
import os
import re
import subprocess
import sys
import time

RESULT_LINE = re.compile(r"^(?:\w+:\s*)?(\d+) passed, (\d+) failed(?:, \d+ skipped)?\s*$")

# name, command, timeout in seconds
CHECKS = [
    ("lint", ["make", "--no-print-directory", "lint"], 600),
    ("model-tests", ["make", "--no-print-directory", "test-model"], 600),
    ("unit-link", ["make", "--no-print-directory", "test-unit-link"], 1200),
    ("unit-core", ["make", "--no-print-directory", "test-unit-core"], 1200),
    ("unit-stats", ["make", "--no-print-directory", "test-unit-stats"], 1200),
    ("unit-io", ["make", "--no-print-directory", "test-unit-io"], 1200),
    ("unit-trace", ["make", "--no-print-directory", "test-unit-trace"], 1200),
    ("top", ["make", "--no-print-directory", "test-top"], 3600),
    ("top-self-test", ["python3", "tb/top/run.py", "--self-test"], 300),
    ("top-hold-self-test", ["python3", "tb/top/run.py", "--hold-self-test", "--jobs", "4"], 900),
    ("top-rgmii-self-test", ["python3", "tb/top/run.py", "--rgmii-self-test", "--jobs", "3"], 900),
    ("top-two-timeout-self-test", ["python3", "tb/top/run.py", "--two-timeout-self-test"], 900),
    ("keep-check", ["bash", "tb/top/keep_check/run.sh"], 600),
    ("crossing-tests", ["bash", "tests/flow/crossing/run.sh"], 600),
    ("four-state", ["bash", "tb/release/icarus.sh"], 1200),
    ("netlist-core", ["bash", "tb/release/netlist_core.sh"], 1800),
    ("synth-pack", ["make", "--no-print-directory", "pack"], 3600),
    ("closure-self-test", ["python3", "flow/report.py", "closure-self-test"], 300),
    ("crossing-self-test", ["python3", "flow/crossing_check.py", "self-test"], 300),
    ("known-issue-references", ["python3", "scripts/check_known_issues.py", "--self-test"], 60),
    ("planted-faults", ["make", "--no-print-directory", "faults"], 3600),
]


def run_check(name, command, timeout, log_dir):
    log_path = os.path.join(log_dir, name + ".log")
    start = time.time()
    try:
        with open(log_path, "w") as log:
            completed = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT,
                                       timeout=timeout)
        code = completed.returncode
        note = ""
    except subprocess.TimeoutExpired:
        code = -1
        note = "timed out after %d s" % timeout
    except OSError as error:
        code = -1
        note = "could not start: %s" % error
    elapsed = time.time() - start

    # The last result line is the check's total; earlier ones are its parts
    passed = failed = 0
    found = False
    with open(log_path, errors="replace") as log:
        for line in log:
            match = RESULT_LINE.match(line.strip())
            if match:
                passed = int(match.group(1))
                failed = int(match.group(2))
                found = True
    if not found:
        passed, failed = (1, 0) if code == 0 else (0, 1)
    elif code != 0 and failed == 0:
        failed = 1
        note = note or "exit code %d with no failed test reported" % code
    return name, code, passed, failed, elapsed, note, log_path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--only", nargs="*")
    parser.add_argument("--log-dir", default="build/ci")
    args = parser.parse_args()

    os.makedirs(args.log_dir, exist_ok=True)
    checks = [c for c in CHECKS if not args.only or c[0] in args.only]

    results = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = [pool.submit(run_check, n, c, t, args.log_dir) for n, c, t in checks]
        for future in concurrent.futures.as_completed(futures):
            name, code, passed, failed, elapsed, note, log_path = future.result()
            status = "PASS" if code == 0 and failed == 0 else "FAIL"
            print("%s %-15s %4d passed %4d failed %7.1f s %s" %
                  (status, name, passed, failed, elapsed, note), flush=True)
            if status == "FAIL":
                with open(log_path, errors="replace") as log:
                    tail = log.readlines()[-40:]
                print("---- last lines of %s ----" % log_path)
                sys.stdout.writelines(tail)
                print("----")
            results.append((passed, failed))

    total_passed = sum(r[0] for r in results)
    total_failed = sum(r[1] for r in results)
    print("%d passed, %d failed" % (total_passed, total_failed))
    return 0 if total_failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
