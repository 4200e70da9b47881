#!/bin/bash
# Region and RAM site check on edited copies of one routed design: usage self_test.sh ROUTED_JSON [WORKDIR]
set -u

source_json=${1:?usage: self_test.sh ROUTED_JSON [WORKDIR]}
repository=$(cd "$(dirname "$0")/../../.." && pwd)
work=${2:-$repository/build/regions-self-test}
sites=$repository/constraints/ram_sites.csv
check="python3 $repository/tests/flow/regions/check_routed.py --table $repository/constraints/regions.csv --ram-sites $sites"

if [ ! -f "$source_json" ]; then
    echo "FAIL $source_json is missing"
    exit 1
fi
rm -rf "$work"
mkdir -p "$work/original" "$work/missing" "$work/truncated"
grep -v '^link3,' "$repository/constraints/regions.csv" > "$work/no_link3.csv"
sed '0,/^link1,left,0,67,/s//link1,left,0,68,/' "$repository/constraints/regions.csv" > "$work/two_boxes.csv"
head -n 1 "$sites" > "$work/header_only.csv"
ln -s "$(realpath "$source_json")" "$work/original/routed.json"
head -c 100000 "$source_json" > "$work/truncated/routed.json"

# Edited copies
python3 - "$source_json" "$repository/constraints/regions.csv" "$sites" "$work" <<'EOF' || { echo "FAIL cannot edit $source_json"; exit 1; }
import csv, json, re, sys
from pathlib import Path

source, table, sites, work = sys.argv[1], sys.argv[2], sys.argv[3], Path(sys.argv[4])
boxes = {row["region"]: [int(row[key]) for key in ("x_min", "y_min", "x_max", "y_max")]
         for row in csv.DictReader(open(table)) if re.fullmatch(r"link\d+", row["region"])}
box = boxes["link0"]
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

# First group of the RAM site table, and its first unit with a RAM on the sites
units = list(csv.DictReader(open(sites)))
group = [row for row in units if row["group"] == units[0]["group"]]
rows = {int(word) for word in group[0]["rows"].split()}
x_min, x_max = int(group[0]["x_min"]), int(group[0]["x_max"])
rams = sorted(name for name, cell in cells.items() if cell["type"] == "DP16KD")

def group_site(x, y):
    return (y in rows and x_min <= x <= x_max
            and not any(b[0] <= x <= b[2] and b[1] <= y <= b[3] for b in boxes.values()))

def member(name):
    return any(re.search(row["pattern"], name) for row in group)

placed = next((row, name) for row in group for name in rams
              if re.search(row["pattern"], name) and group_site(*where(name)[:2]))
stranger_ram = next(name for name in rams if not member(name) and not group_site(*where(name)[:2])
                    and name.startswith("u_chip.u_lane_array."))

# Free EBR sites, from the columns that hold a RAM on any row
columns = {(where(name)[0], where(name)[2]) for name in rams}
taken = {where(name) for name in rams}
free = [(x, y, bel) for y in sorted({where(name)[1] for name in rams}) for x, bel in sorted(columns)
        if (x, y, bel) not in taken]
free_off = sorted((site for site in free if not group_site(*site[:2])
                   and not any(b[0] <= site[0] <= b[2] and b[1] <= site[1] <= b[3] for b in boxes.values())),
                  key=lambda site: site[1] != 22)
free_on = [site for site in free if group_site(*site[:2])]
(work / "ram_group").write_text(placed[0]["group"])
(work / "ram_unit").write_text(placed[0]["unit"])

counted = [dict(row) for row in units]
counted[units.index(placed[0])]["count"] = str(int(placed[0]["count"]) + 1)
with open(work / "count_high.csv", "w", newline="") as handle:
    writer = csv.DictWriter(handle, fieldnames=list(units[0]))
    writer.writeheader()
    writer.writerows(counted)

edits = {
    "flop_out": (flop, "X63/Y30/" + where(flop)[2]),
    "ram_out": (ram, "X63/Y22/" + where(ram)[2]),
    "foreign_in": (stranger, f"X{box[0] + 5}/Y{box[1] + 3}/" + where(stranger)[2]),
    "site_ram_off": (placed[1], "X{}/Y{}/{}".format(*free_off[0])),
    "site_ram_on": (stranger_ram, "X{}/Y{}/{}".format(*free_on[0])),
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

for case in original flop_out ram_out foreign_in site_ram_off site_ram_on missing truncated; do
    $check "$work/$case" > "$work/$case.out" 2>&1
    echo $? > "$work/$case.rc"
done
for case in no_link3 two_boxes; do
    python3 "$repository/tests/flow/regions/check_routed.py" --table "$work/$case.csv" \
        "$work/original" > "$work/$case.out" 2>&1
    echo $? > "$work/$case.rc"
done
for case in count_high header_only; do
    $check --ram-sites "$work/$case.csv" "$work/original" > "$work/$case.out" 2>&1
    echo $? > "$work/$case.rc"
done

# Figure from one block of a check output, link 0 unless named
figure() {
    awk -v key="$2" -v name="${3:-link0}" '
        $1 == name { block = 1; next }
        /^  [^ ]/ { block = 0 }
        block && index($0, key) { print; exit }' "$work/$1.out"
}
outside() { figure "$1" "$2" | sed -n 's/.* \([0-9]*\) outside$/\1/p'; }
flops_outside() { outside "$1" "link-clock flip-flops"; }
rams_outside() { outside "$1" "store block RAMs"; }
foreign() { figure "$1" "$2" | sed -n 's/.*): \([0-9]*\) .*/\1/p'; }
ram_group=$(cat "$work/ram_group")
ram_unit=$(cat "$work/ram_unit")
unit_figure() { figure "$1" "    $ram_unit  " "$ram_group" | sed -n "s/.* \([0-9]*\) $2.*/\1/p"; }
others_on() { figure "$1" "other block RAMs on the sites" "$ram_group" | sed -n 's/.* \([0-9]*\)$/\1/p'; }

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
original_off=$(unit_figure original "off the sites")
original_expected=$(unit_figure original expected)
original_others=$(others_on original)

expect "original gives link 0 figures" "$(present "$original_flops$original_rams")"
expect "flip-flop moved out fails" "$(nonzero flop_out)"
expect "flip-flop moved out adds one outside" "$(is "$(flops_outside flop_out)" $((${original_flops:-0} + 1)))"
expect "store block RAM moved out fails" "$(nonzero ram_out)"
expect "store block RAM moved out adds one outside" "$(is "$(rams_outside ram_out)" $((${original_rams:-0} + 1)))"
expect "lane flip-flop moved in fails" "$(nonzero foreign_in)"
expect "lane flip-flop moved in adds one foreign" "$(is "$(foreign foreign_in "flip-flop on another clock")" $((${original_foreign:-0} + 1)))"
expect "original gives $ram_group figures" "$(present "$original_off$original_expected$original_others")"
expect "$ram_unit RAM moved off the sites fails" "$(nonzero site_ram_off)"
expect "$ram_unit RAM moved off the sites adds one off" "$(is "$(unit_figure site_ram_off "off the sites")" $((${original_off:-0} + 1)))"
expect "lane RAM moved onto a free site fails" "$(nonzero site_ram_on)"
expect "lane RAM moved onto a free site adds one other" "$(is "$(others_on site_ram_on)" $((${original_others:-0} + 1)))"
expect "site table with $ram_unit count one higher fails" "$(nonzero count_high)"
expect "site table with $ram_unit count one higher expects it" "$(is "$(unit_figure count_high expected)" $((${original_expected:-0} + 1)))"
expect "site table with a header only fails" "$(nonzero header_only)"
expect "missing routed.json fails" "$(nonzero missing)"
expect "truncated routed.json fails" "$(nonzero truncated)"
expect "table without link 3 fails" "$(nonzero no_link3)"
expect "table with two boxes for link 1 fails" "$(nonzero two_boxes)"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
