#!/bin/bash
# Region check on edited copies of one routed design: usage self_test.sh ROUTED_JSON [WORKDIR]
set -u

source_json=${1:?usage: self_test.sh ROUTED_JSON [WORKDIR]}
repository=$(cd "$(dirname "$0")/../../.." && pwd)
work=${2:-$repository/build/regions-self-test}
check="python3 $repository/tests/flow/regions/check_routed.py --table $repository/constraints/regions.csv"

if [ ! -f "$source_json" ]; then
    echo "FAIL $source_json is missing"
    exit 1
fi
rm -rf "$work"
mkdir -p "$work/original" "$work/missing" "$work/truncated"
grep -v '^link3,' "$repository/constraints/regions.csv" > "$work/no_link3.csv"
sed '0,/^link1,left,0,67,/s//link1,left,0,68,/' "$repository/constraints/regions.csv" > "$work/two_boxes.csv"
ln -s "$(realpath "$source_json")" "$work/original/routed.json"
head -c 100000 "$source_json" > "$work/truncated/routed.json"

# Edited copies
python3 - "$source_json" "$repository/constraints/regions.csv" "$work" <<'EOF' || { echo "FAIL cannot edit $source_json"; exit 1; }
import csv, json, re, sys
from pathlib import Path

source, table, work = sys.argv[1], sys.argv[2], Path(sys.argv[3])
box = next([int(row[key]) for key in ("x_min", "y_min", "x_max", "y_max")]
           for row in csv.DictReader(open(table)) if row["region"] == "link0")
design = json.load(open(source))
cells = design["modules"]["top"]["cells"]

def where(name):
    match = re.match(r"X(\d+)/Y(\d+)/(.*)", cells[name]["attributes"]["NEXTPNR_BEL"])
    return int(match[1]), int(match[2]), match[3]

def within(name):
    x, y, _ = where(name)
    return box[0] <= x <= box[2] and box[1] <= y <= box[3]

# Link 0 clock nets, CLKDIVF through DCCA
divider = cells["g_link_io[0].u_link_io.u_clkdiv"]
clock = set(divider["connections"]["CDIVX"])
for cell in cells.values():
    if cell["type"] == "DCCA" and cell["connections"]["CLKI"][0] in clock:
        clock |= set(cell["connections"]["CLKO"])

flop = next(name for name, cell in cells.items() if cell["type"] == "TRELLIS_FF"
            and cell["connections"]["CLK"][0] in clock and within(name))
ram = next(name for name, cell in cells.items() if cell["type"] == "DP16KD"
           and name.startswith("u_chip.g_link[0].u_link.u_bridge.u_store.") and within(name))
stranger = next(name for name, cell in cells.items() if cell["type"] == "TRELLIS_FF"
                and name.startswith("u_chip.u_lane_array.") and not within(name))

edits = {
    "flop_out": (flop, "X63/Y30/" + where(flop)[2]),
    "ram_out": (ram, "X63/Y22/" + where(ram)[2]),
    "foreign_in": (stranger, f"X{box[0] + 5}/Y{box[1] + 3}/" + where(stranger)[2]),
}
for case, (name, bel) in edits.items():
    attributes = cells[name]["attributes"]
    before = attributes["NEXTPNR_BEL"]
    attributes["NEXTPNR_BEL"] = bel
    (work / case).mkdir()
    with open(work / case / "routed.json", "w") as handle:
        json.dump(design, handle)
    attributes["NEXTPNR_BEL"] = before
    print(f"{case}: {name} moved from {before} to {bel}")
EOF

for case in original flop_out ram_out foreign_in missing truncated; do
    $check "$work/$case" > "$work/$case.out" 2>&1
    echo $? > "$work/$case.rc"
done
for case in no_link3 two_boxes; do
    python3 "$repository/tests/flow/regions/check_routed.py" --table "$work/$case.csv" \
        "$work/original" > "$work/$case.out" 2>&1
    echo $? > "$work/$case.rc"
done

# Figure from link 0's block of a check output
figure() {
    awk -v key="$2" '
        $1 == "link0" { block = 1; next }
        /^  link[0-9]/ { block = 0 }
        block && index($0, key) { print; exit }' "$work/$1.out"
}
outside() { figure "$1" "$2" | sed -n 's/.* \([0-9]*\) outside$/\1/p'; }
flops_outside() { outside "$1" "link-clock flip-flops"; }
rams_outside() { outside "$1" "store block RAMs"; }
foreign() { figure "$1" "$2" | sed -n 's/.*): \([0-9]*\) .*/\1/p'; }

passed=0
failed=0
expect() {
    if [ "$2" = yes ]; then
        echo "pass  $1"
        passed=$((passed + 1))
    else
        echo "FAIL  $1"
        failed=$((failed + 1))
    fi
}
is() { [ "$1" ] && [ "$2" ] && [ "$1" -eq "$2" ] && echo yes || echo no; }
present() { [ -n "$1" ] && echo yes || echo no; }
nonzero() { [ "$(cat "$work/$1.rc")" != 0 ] && echo yes || echo no; }
original_flops=$(flops_outside original)
original_rams=$(rams_outside original)
original_foreign=$(foreign original "flip-flop on another clock")

expect "original gives link 0 figures" "$(present "$original_flops$original_rams")"
expect "flip-flop moved out fails" "$(nonzero flop_out)"
expect "flip-flop moved out adds one outside" "$(is "$(flops_outside flop_out)" $((${original_flops:-0} + 1)))"
expect "store block RAM moved out fails" "$(nonzero ram_out)"
expect "store block RAM moved out adds one outside" "$(is "$(rams_outside ram_out)" $((${original_rams:-0} + 1)))"
expect "lane flip-flop moved in fails" "$(nonzero foreign_in)"
expect "lane flip-flop moved in adds one foreign" "$(is "$(foreign foreign_in "flip-flop on another clock")" $((${original_foreign:-0} + 1)))"
expect "missing routed.json fails" "$(nonzero missing)"
expect "truncated routed.json fails" "$(nonzero truncated)"
expect "table without link 3 fails" "$(nonzero no_link3)"
expect "table with two boxes for link 1 fails" "$(nonzero two_boxes)"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
