# Why link 1 cells leave their region on seeds 3 and 4 of release 1.4

The routed region check of the release 1.4 run (`runs/2026-12-22-release-1.4.md`) found
three link 1 framer LUTs on row 66 on seed 3 and one on seed 4, one row above link 1's
region and inside link 0's. We read the placer's source and the routed designs of that
run before changing anything, to find which step puts them there.

## The stray cells

`flow/region_check.py routed` on a copy of the release run's build folder (seeds 3 and 4),
with the cells around each stray read from the same `routed.json`:

| Seed | Bel | Cluster | Its nets | Shares its slice with |
|---|---|---|---|---|
| 3 | X15/Y66/SLICEA.K0 | none (F drives one LUT input, no flip-flop) | all ends in rows 68 and 69 | two link 0 `result_eye` flip-flops |
| 3 | X13/Y66/SLICEB.K0 | none (F drives two LUT inputs) | all ends in rows 68 and 69 | a free link 1 LUT (`kept_good`), a link 0 counter flip-flop |
| 3 | X14/Y66/SLICEA.K0 | none (F drives five LUT inputs) | all ends in rows 67 to 71 | a free LUT of link 3's core side (`u_aligned_sync` fan-out), two link 0 `result_eye` flip-flops |
| 4 | X15/Y66/SLICEB.K0 | none (F drives one LUT input) | all ends in rows 67 to 69 | a free LUT of link 3's core side |

```
== build/rel14/shell/seed3
link1     3251      116      3        0  1798  49.3%  1643  45.0%
  outside: u_chip.g_link[1].u_link.u_framer.frame_room_..._LUT4_B_C_LUT4_Z_1 at X14/Y66
== build/rel14/shell/seed4
link1     3251      116      1        0  1742  47.8%  1609  44.1%
routed: 6 passed, 2 failed
```

Every stray is a single LUT that belongs to no packed cluster, and nothing pulls it
upward, because all of its drivers and loads are inside link 1's box. Each one sits
beside free logic that has nets in link 1's box.

## The step that moves them

The log of every seed shows the static placer's two strict legalisation passes and then
`Running simulated annealing placer for refinement.` The source of nextpnr 0.11.1
explains the strays:

- `StaticPlacer::place` in `common/place/placer_static.cc` ends with
  `legalise_step`, whose `legalise_placement_strict` tests every cell it places, and
  every member of a cluster, with `testRegion`. It then calls `placer1_refine`.
- `SAPlacer::place` in `common/place/placer1.cc`, in its refinement mode, moves cells
  that belong to no cluster with `try_swap_position` and cluster roots with
  `try_swap_chain`. The new bel of the moving cell comes from `random_bel_for_cell`,
  which tests the moving cell's own region only.
- `try_swap_position` then binds the cell that held the new bel to the moving cell's old
  bel. It checks that cell's type and the tiles' validity, but not its region, and
  `get_constraints_distance` in `common/place/place_common.cc`, which feeds the move's
  cost, counts only cluster offsets and has no region term. `try_swap_chain`, by
  contrast, tests the region of every cell it moves.

So a free cell on row 66 can take a bel in link 1's box, and the framer LUT that held it
is moved to row 66 unchecked. The swap is accepted whenever it shortens the free cell's
nets more than it lengthens the LUT's. In refinement mode neither the mover nor the
displaced cell may belong to a cluster, which is why all four strays are lone LUTs and
no flip-flop packed with its LUT ever left a region. This is the suspected cause, and the
source confirms it.

## What the fix must do

Testing the displaced cell's region would need a change to nextpnr. Instead, every cell
that the placer moves gets a region, and the regions do not overlap: each link's clusters
go to its own box and every other cluster to the rest of the die. The moving cell's new
bel is then in its own region, so the cell that held that bel was in the same region and
its new bel (the mover's old one) is in that region as well. No swap of the refinement
can then take a cell out of its region, and the legaliser already keeps them in.

## Not checked

We did not rebuild nextpnr with a trace of the swaps, so the moving cell of each stray is
not known. The reasoning rests on the source and on the strays' clusters and
surroundings. Release 1.4's seeds 1 and 2 have no stray only because no such swap was
accepted there.
