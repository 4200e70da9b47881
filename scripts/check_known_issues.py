#!/usr/bin/env python3
"""Check that every "known issue N" in the README, doc/ and runs/ names an item of the README's list."""

import argparse
import glob
import os
import re
import shutil
import subprocess
import sys
import tempfile

README = "README.md"
HEADING = "## Known issues"
ITEM = re.compile(r"^(\d+)\. \S")
CONTINUATION = re.compile(r"^ {3,}\S")

# "known issue 4", "known issues 13 and 19", "known issues 1, 3 and 5", across line breaks
WHOLE_NUMBER = r"\d+(?![.,]?\d)"
REFERENCE = re.compile(r"\bknown[\s-]+(?:issue\s+({0})|issues\s+({0}(?:\s*,\s*{0})*(?:,?\s+and\s+{0})?))"
                       .format(WHOLE_NUMBER), re.IGNORECASE)
NUMBER = re.compile(r"\d+")


def parse_list(root):
    """Return ({number: line}, [problems]) for the numbered list under the heading."""
    problems = []
    try:
        with open(os.path.join(root, README)) as handle:
            lines = handle.read().split("\n")
    except OSError as error:
        return {}, ["%s: cannot read: %s" % (README, error.strerror)]

    starts = [index for index, line in enumerate(lines) if line.strip() == HEADING]
    if len(starts) != 1:
        return {}, ["%s: expected one '%s' heading, found %d" % (README, HEADING, len(starts))]

    items = {}
    order = []
    in_list = False
    for index in range(starts[0] + 1, len(lines)):
        line = lines[index]
        number = index + 1
        if line.startswith("## "):
            break
        if not line.strip():
            continue
        match = ITEM.match(line)
        if match:
            value = int(match.group(1))
            if value in items:
                problems.append("%s:%d: item %d repeated (first at line %d)"
                                % (README, number, value, items[value]))
            else:
                items[value] = number
            order.append((value, number))
            in_list = True
        elif in_list and not CONTINUATION.match(line):
            problems.append("%s:%d: line in the known-issue list is neither an item nor "
                            "an indented continuation: %s" % (README, number, line.strip()[:60]))

    if not order:
        problems.append("%s:%d: no numbered item under '%s'" % (README, starts[0] + 1, HEADING))
        return items, problems

    # Numbers run 1, 2, 3 ... in order
    expected = 1
    seen = set()
    for value, number in order:
        if value in seen:
            continue
        seen.add(value)
        if value != expected:
            problems.append("%s:%d: item %d where %d was expected" % (README, number, value, expected))
        expected = value + 1
    return items, problems


def source_files(root):
    """Return the files to search, and a problem for a folder that has none."""
    files = [os.path.join(root, README)]
    problems = []
    for folder, pattern in (("doc", "*.rst"), ("runs", "*.md")):
        found = sorted(glob.glob(os.path.join(root, folder, pattern)))
        if not found:
            problems.append("%s: no %s file to search" % (folder, pattern))
        files += found
    return files, problems


def find_references(path):
    """Return [(line, number)] for every known-issue reference in one file."""
    with open(path) as handle:
        text = handle.read()
    references = []
    for match in REFERENCE.finditer(text):
        group = 1 if match.group(1) else 2
        for number in NUMBER.finditer(match.group(group)):
            line = text.count("\n", 0, match.start(group) + number.start()) + 1
            references.append((line, int(number.group(0))))
    return references


def check(root):
    """Print one line per problem and return (passed, failed)."""
    passed = failed = 0
    items, problems = parse_list(root)
    for problem in problems:
        print("FAIL " + problem)
    if problems:
        failed += 1
    else:
        passed += 1
        print("PASS known-issue list: items 1 to %d" % len(items))

    files, missing = source_files(root)
    for problem in missing:
        print("FAIL " + problem)
        failed += 1

    for path in files:
        name = os.path.relpath(path, root)
        try:
            references = find_references(path)
        except OSError as error:
            print("FAIL %s: cannot read: %s" % (name, error.strerror))
            failed += 1
            continue
        for line, number in references:
            if number in items:
                passed += 1
            else:
                failed += 1
                print("FAIL %s:%d: known issue %d is not in the README's list" % (name, line, number))
    return passed, failed


def copy_tree(root, target):
    shutil.copy(os.path.join(root, "README.md"), os.path.join(target, "README.md"))
    for folder in ("doc", "runs"):
        os.makedirs(os.path.join(target, folder))
        for path in glob.glob(os.path.join(root, folder, "*")):
            if path.endswith((".md", ".rst")):
                shutil.copy(path, os.path.join(target, folder))


def remove_item(readme_path, value):
    with open(readme_path) as handle:
        lines = handle.read().split("\n")
    start = lines.index(HEADING)
    kept = lines[:start]
    dropping = False
    for line in lines[start:]:
        match = ITEM.match(line)
        if match:
            dropping = int(match.group(1)) == value
        elif not CONTINUATION.match(line):
            dropping = False
        if not dropping:
            kept.append(line)
    with open(readme_path, "w") as handle:
        handle.write("\n".join(kept))


def self_test(root):
    """Run the check on edited copies, each of which must give its expected outcome."""
    items, problems = parse_list(root)
    if problems or len(items) < 3:
        print("FAIL self-test: the README's list does not parse, so no case can be made")
        return 0, 1
    middle = len(items) // 2

    def repeat_item(path):
        with open(path) as handle:
            text = handle.read()
        with open(path, "w") as handle:
            handle.write(text.replace("\n%d. " % (middle + 1), "\n%d. " % middle, 1))

    def reference_99(path):
        with open(path, "a") as handle:
            handle.write("\nThe margin is given in known\nissue 99.\n")

    def stray_line(path):
        with open(path) as handle:
            text = handle.read()
        with open(path, "w") as handle:
            handle.write(text.replace("\n%d. " % middle, "\nunindented text\n%d. " % middle, 1))

    cases = [
        ("unchanged copy", None, 0, None),
        ("item %d removed" % middle, lambda target: remove_item(os.path.join(target, "README.md"), middle),
         1, "item %d where %d was expected" % (middle + 1, middle)),
        ("item %d repeated" % middle, lambda target: repeat_item(os.path.join(target, "README.md")),
         1, "item %d repeated" % middle),
        ("reference to item 99", lambda target: reference_99(os.path.join(target, "doc", "self_test.rst")),
         1, "doc/self_test.rst:3: known issue 99 is not in"),
        ("stray line in the list", lambda target: stray_line(os.path.join(target, "README.md")),
         1, "neither an item nor an indented continuation"),
    ]

    passed = failed = 0
    for name, edit, expected_code, expected_text in cases:
        with tempfile.TemporaryDirectory() as target:
            copy_tree(root, target)
            if edit:
                edit(target)
            completed = subprocess.run([sys.executable, os.path.abspath(__file__), "--root", target],
                                       capture_output=True, text=True, timeout=60)
        output = completed.stdout + completed.stderr
        good = completed.returncode == expected_code and (expected_text is None or expected_text in output)
        if good:
            passed += 1
            print("PASS self-test %s: exit %d" % (name, completed.returncode))
        else:
            failed += 1
            print("FAIL self-test %s: exit %d, expected %d%s" %
                  (name, completed.returncode, expected_code,
                   "" if expected_text is None else " with '%s'" % expected_text))
            sys.stdout.write(output)
    return passed, failed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--root", default=os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
    parser.add_argument("--self-test", action="store_true",
                        help="check the repository, then require each edited copy to fail")
    args = parser.parse_args()

    passed, failed = check(args.root)
    if args.self_test:
        test_passed, test_failed = self_test(args.root)
        passed += test_passed
        failed += test_failed
    print("%d passed, %d failed" % (passed, failed))
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
