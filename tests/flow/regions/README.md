# Routed region tests

`check_routed.py` tests the placement of each link against its box in
`constraints/regions.csv`, and of the block RAMs that have sites of their own against
`constraints/ram_sites.csv`, reading nothing but the two tables and each seed's
`routed.json`. It is written from the region and site rules, not from the flow's own region
scripts, so the two can be compared.

```
python3 tests/flow/regions/check_routed.py [--table constraints/regions.csv]
    [--ram-sites constraints/ram_sites.csv] [--verbose] SEEDDIR...
```

A link's clock is traced from the CDIVX output of its CLKDIVF (`g_link_io[L].u_link_io.u_clkdiv`)
through the global buffer to the flip-flops. A cell is link L's when its name starts with
`u_chip.g_link[L].u_link.`, when any of its inputs is on link L's clock, or when it shares a
slice with such a cell through a LUT output driving the flip-flop's DI. Each seed is one
test, and it fails when:

* a TRELLIS_FF on link L's clock lies outside link L's box,
* a DP16KD named `u_chip.g_link[L].u_link.u_bridge.u_store.*` lies outside the box, or none is found,
* a foreign cell in a failing category lies inside the box,
* a RAM site rule below is broken,
* `routed.json` is missing, cannot be parsed, or holds a cell with no readable BEL.

The bridge's core-clock read side is link L's by name, so it may lie inside or outside.

## Block RAM sites

A group's sites are the EBR sites on its rows (the Y of the BEL) with X from `x_min` to
`x_max`, less any site inside a link box. All table lines of a group must give the same
rows and columns. A unit's DP16KD are those whose instance name matches its pattern (Python
`re.search`). For each group the check prints, per unit, the RAMs found against `count` and
those off the sites, then the other DP16KD on the sites. A seed fails when:

* a unit's pattern matches more or fewer DP16KD than its count,
* a DP16KD of a unit lies off its group's sites,
* a DP16KD of no unit of the group lies on its sites.

A missing or empty site table, one with a header only, a missing column, an unreadable
number or pattern, a line with too few or too many fields, an empty column range, a count
below 1, a unit given twice or two site ranges for one group fails every seed before any
design is read.

## Foreign cells

| Category | Cells | Fails |
|---|---|---|
| other link | logic owned by another link, or in another link's `g_link_io` | yes |
| other unit | logic named outside the link, such as lanes, statistics or Ethernet | yes |
| flip-flop on another clock | any other TRELLIS_FF, whatever its name | yes |
| carry cell of another chain | packer carry cell whose chain holds named cells of another owner | yes |
| fixed site | I/O cells, edge clocks, dividers and global buffers, placed by pin | no |
| own I/O wrapper logic | LUTs of `g_link_io[L]`, which is outside `u_chip.g_link` | no |
| carry cell of own chain | packer carry cell (`$nextpnr_CCU2C_*`) in a chain of link L | no |
| unclassified | packer cells with no named neighbour | no |

The listed categories are counted in the output but cannot be judged from names alone.
Note that the link 0 and link 2 boxes hold both edge clocks of their side, so the other
link's clock pin, divider and buffer appear there as fixed sites.

## Self test

`self_test.sh ROUTED_JSON [WORKDIR]` writes edited copies of one routed design and of the
tables into `build/regions-self-test` and expects the check to fail on each, with the named
figure of link 0, or of the first unit of the first RAM site group with a RAM on its sites,
one higher than on the original. It works on a passing or a failing original. Free EBR sites are taken from the
columns that hold a RAM on any row.

| Case | Edit |
|---|---|
| flip-flop moved out | a link 0 clock flip-flop inside the box moved to X63/Y30 |
| store block RAM moved out | a link 0 store DP16KD moved to X63/Y22 |
| lane flip-flop moved in | a lane flip-flop moved into the link 0 box |
| missing, truncated | no `routed.json`, or its first 100,000 bytes |
| table without link 3, two boxes | a region table with the link 3 rows removed, or one link 1 row changed |
| group RAM moved off the sites | a DP16KD of the unit moved to a free EBR site off the group and the link boxes, on row 22 when one is free |
| lane RAM moved onto a free site | a lane DP16KD moved onto a free site of the group |
| count one higher | a site table with the unit's count raised by one |
| header only | a site table with its header and no rows |
