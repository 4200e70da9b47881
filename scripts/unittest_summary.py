#!/usr/bin/env python3
"""Run unittest discovery on a folder and close with an 'N passed, N failed' line."""

import sys
import unittest


def main():
    start = sys.argv[1] if len(sys.argv) > 1 else "tests"
    suite = unittest.defaultTestLoader.discover(start, top_level_dir=start)
    result = unittest.TextTestRunner(verbosity=2, stream=sys.stdout).run(suite)
    failed = len(result.failures) + len(result.errors) + len(result.unexpectedSuccesses)
    passed = result.testsRun - failed - len(result.skipped) - len(result.expectedFailures)
    if result.testsRun == 0:
        print("no test was found in %s" % start)
        failed = 1
    if result.skipped:
        for test, reason in result.skipped:
            print("skipped %s: %s" % (test.id(), reason))
    print("%d passed, %d failed" % (passed, failed))
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
