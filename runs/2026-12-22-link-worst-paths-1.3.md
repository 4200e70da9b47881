# Worst link paths of release 1.3, all four seeds

Release 1.3 (commit 85c80d5) was placed and routed again from the committed files with
`make device`, on the same tools, and gave the figures of its release record exactly
(seed 1: core 79.28, eth 169.12, links 141.16/143.80/158.48/148.48, SDRAM 140.39 MHz).
`flow/worst_paths.py` reads the last critical path of each link clock from the four nextpnr
logs. Tiles are (column, row); the die runs from column 0 (left pins, links 0 and 1) to
column 126 (right pins, links 2 and 3), and the link pins sit on rows 47 to 80.

| seed | link | MHz | path | levels | from | to | columns |
|---|---|---|---|---|---|---|---|
| 1 | 0 | 141.16 | 7.08 ns (5.43 routing) | 7 | deskewed_valid (7,59) | decoder 0 `x` (48,55) | 7-48 |
| 1 | 1 | 143.80 | 6.95 ns (4.94) | 9 | pair 2 `symbol_valid` (57,74) | deskew `slip` enable (63,66) | 57-63 |
| 1 | 2 | 158.48 | 6.31 ns (4.30) | 9 | trainer `direction` (101,55) | trainer `direction` (105,59) | 101-105 |
| 1 | 3 | 148.48 | 6.74 ns (4.54) | 10 | pair 2 `symbol_valid` (123,75) | deskew `slip` (119,65) | 119-123 |
| 2 | 0 | 134.83 | 7.42 ns (5.76) | 7 | deskewed_valid (7,61) | decoder 1 `x` (54,62) | 7-54 |
| 2 | 1 | 121.77 | 8.21 ns (6.38) | 8 | decode `second_out` (71,64) | decoder 0 `error` (83,49) | 70-83 |
| 2 | 2 | 158.05 | 6.33 ns (4.49) | 8 | decoder 0 `rd_out` (109,41) | decoder 0 `error` (103,42) | 103-111 |
| 2 | 3 | 132.87 | 7.53 ns (5.33) | 10 | pair 2 `symbol_valid` (113,72) | deskew `slip` (107,68) | 107-113 |
| 3 | 0 | 138.64 | 7.21 ns (5.56) | 7 | deskewed_valid (6,59) | decoder 0 `x` (49,54) | 6-49 |
| 3 | 1 | 140.25 | 7.13 ns (5.30) | 8 | decode `second_out` (55,60) | decoder 0 `error` (82,57) | 52-82 |
| 3 | 2 | 170.85 | 5.85 ns (4.02) | 8 | deskewed_valid (111,59) | decoder 0 `x` (110,52) | 110-111 |
| 3 | 3 | 150.51 | 6.64 ns (4.63) | 9 | pair 2 `symbol_valid` (117,74) | pair 3 `symbol_valid` (114,69) | 114-117 |
| 4 | 0 | 137.34 | 7.28 ns (5.81) | 6 | decoder 0 `rd_out` (23,45) | decoder 0 `error` (81,48) | 21-81 |
| 4 | 1 | 133.46 | 7.49 ns (5.48) | 9 | pair 3 `symbol_valid` (55,83) | deskew `slip` enable (55,90) | 55-56 |
| 4 | 2 | 172.44 | 5.80 ns (4.32) | 6 | framer `crc_low` (106,55) | framer `crc_low` (106,55) | 105-108 |
| 4 | 3 | 138.43 | 7.22 ns (5.03) | 10 | pair 2 `symbol_valid` (118,71) | deskew `slip` (113,64) | 113-118 |

Against the bar of 132 MHz (10 % over the 120 MHz link clock), link 1 on seed 2 misses it
and link 3 on seed 2 clears it by 0.9 MHz. Core, Ethernet and SDRAM clear their bars on
every seed (lowest 77.60, 169.12 and 140.39 MHz against 60.5, 137.5 and 110). No seed has
a hold violation.

## Causes

1. **Left links spread across the die.** Every worst path of links 0 and 1 leaves the left
   edge. Link 0's deskew output at columns 6 to 7 feeds a decoder that the placer put at
   columns 48 to 81, so 5.4 to 5.8 ns of the 7.1 to 7.4 ns is routing. Link 1 sits
   wholly in the middle of the die on seeds 1 and 4 (columns 55 to 63), and on seeds 2 and
   3 its decoder is split over columns 52 to 83; seed 2's 8.21 ns path crosses 13 columns
   and 15 rows between two decoder registers. The right links do not show this because
   the corner turn and lanes pull the left links' consumers toward the middle, where
   their read side meets the core.
2. **Logic depth in the deskew slip.** On link 3 (and link 1 on seeds 1 and 4) the
   worst path is the pair's `symbol_valid` through nine or ten LUT levels into the
   deskew's `slip` register or its enable. It is local (four to six columns) but still
   6.6 to 7.5 ns, so a region alone does not shorten it much; link 3 on seed 2 is
   at 132.87 MHz with its path kept within columns 107 to 113.

The fix for cause 1 is a region per link against its own edge. Cause 2 is watched in the
runs with regions; it is the next fix if a right link stays under its bar.
