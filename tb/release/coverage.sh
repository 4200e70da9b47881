#!/bin/sh
# Line coverage of rtl/ by the top-level CI suite (--no-run reports the last run again)
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
out=$root/build/verif/coverage
target=90
cd "$root"

passed=0
failed=0
verdict() {
  if [ "$1" -eq 0 ]; then
    echo "PASS $2"; passed=$((passed + 1))
  else
    echo "FAIL $2"; failed=$((failed + 1))
  fi
}
finish() {
  echo "$passed passed, $failed failed"
  [ "$failed" -eq 0 ]
  exit $?
}

if [ "${1:-}" != "--no-run" ]; then
  rm -rf "$out"
  mkdir -p "$out"
  start=$(date +%s)
  python3 tb/top/run.py --suite ci --jobs 2 --coverage --build-dir "$out" > "$out/suite.out" 2>&1
  verdict $? "CI suite with line coverage ($(( $(date +%s) - start )) s): $(tail -1 "$out/suite.out")"
fi

# Merge every case's data, then count the lines of rtl/ files only
data=$(find "$out" -name coverage.dat -newer "$out/obj/Vtb_top" 2>/dev/null)
if [ -z "$data" ]; then
  verdict 1 "no coverage data under $out"
  finish
fi
# shellcheck disable=SC2086
verilator_coverage --write "$out/merged.dat" --write-info "$out/merged.info" $data \
  > "$out/merge.log" 2>&1
verdict $? "merge of $(echo "$data" | wc -l) coverage files"

python3 - "$out/merged.info" "$root" "$target" > "$out/lines.txt" <<'EOF'
import sys
from collections import defaultdict

info, root, target = sys.argv[1], sys.argv[2], float(sys.argv[3])
hits = defaultdict(dict)
source = None
for line in open(info):
    line = line.strip()
    if line.startswith("SF:"):
        source = line[3:]
    elif line.startswith("DA:") and source:
        number, count = line[3:].split(",")[:2]
        hits[source][int(number)] = max(hits[source].get(int(number), 0), int(count))

rows = []
for path, lines in hits.items():
    relative = path[len(root) + 1:] if path.startswith(root + "/") else path
    if relative.startswith("rtl/"):
        rows.append((relative, len(lines), sum(1 for c in lines.values() if c > 0),
                     sorted(n for n, c in lines.items() if c == 0)))
if not rows:
    print("no rtl/ lines in the coverage data")
    sys.exit(1)

total = sum(r[1] for r in rows)
covered = sum(r[2] for r in rows)
print(f"{'file':40s} {'lines':>6s} {'hit':>6s} {'%':>6s}")
for relative, count, hit, missed in sorted(rows, key=lambda r: r[2] / r[1]):
    print(f"{relative:40s} {count:6d} {hit:6d} {100.0 * hit / count:6.1f}")
print(f"{'total':40s} {total:6d} {covered:6d} {100.0 * covered / total:6.1f}")
print()
print("largest uncovered runs (file: first-last line)")
runs = []
for relative, _, _, missed in rows:
    start = previous = None
    for number in missed + [None]:
        if number is not None and previous is not None and number == previous + 1:
            previous = number
            continue
        if start is not None:
            runs.append((previous - start + 1, relative, start, previous))
        start = previous = number
for length, relative, first, last in sorted(runs, reverse=True)[:15]:
    print(f"{relative}: {first}-{last} ({length} lines)")
sys.exit(0 if 100.0 * covered / total >= target else 2)
EOF
status=$?
cat "$out/lines.txt"
verdict $status "line coverage of rtl/ $(grep '^total' "$out/lines.txt" | awk '{print $4}')%, target ${target}%"
finish
