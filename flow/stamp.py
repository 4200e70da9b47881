#!/usr/bin/env python3
"""Rewrite a stamp file only when the content of the listed inputs changes.

A make rule that depends on the stamp then reruns on a change of content, not of
dates, so a fresh checkout reuses results that are still valid.
"""

import hashlib
import os
import sys


def main():
    stamp, inputs = sys.argv[1], sys.argv[2:]
    digest = hashlib.sha256()
    for path in inputs:
        digest.update(path.encode() + b"\0")
        with open(path, "rb") as handle:
            digest.update(handle.read())
        digest.update(b"\0")
    text = digest.hexdigest() + "\n"
    old = None
    if os.path.exists(stamp):
        with open(stamp) as handle:
            old = handle.read()
    if old != text:
        os.makedirs(os.path.dirname(stamp) or ".", exist_ok=True)
        with open(stamp, "w") as handle:
            handle.write(text)


if __name__ == "__main__":
    main()
