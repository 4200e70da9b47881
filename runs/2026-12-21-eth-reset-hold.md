# Kept-state checks of the Ethernet crossings, with resets timed onto a load

The holding registers of the header, packet FIFO write and packets-sent crossings keep
their word through a reset of their source domain, and `src_hold` (the stop) blocks every
load from the stop until the reset. The kept-state checker watches all three in the
top-level testbench, but it never fired there even with `src_hold` tied low, so nothing
showed that it could.

## Cause

A load changes the register only when the source word differs from the one it holds. The
header registers rarely change, the FIFO pointers are frozen by the same stop, and the
packets-sent count moves once a frame (about 11.6 us). The handshake round trip is also
close to the stop length. With the core as source it loads every 3 core cycles (11,210
round trips in one run of the bench) or every 4 (22,472), against a stop of 4. With the
Ethernet clock as source it loads every 7 or 9 Ethernet cycles. Without the hold, the
write crossing therefore changes at the reset edge only when a packet is published at the
edge on which the stop begins, that edge is also a load, and the next round trip takes 4
cycles. The other two need a header write or a frame end inside the last round trip before
the reset. Random resets almost never line up like that. With the hold taken out and no
timed reset, the unit bench ran 92 kept-state checks (header 30, write 43, packets sent
19) and none of them fired.

## Fix

We added the three checks to the Ethernet unit bench (`tb/unit/io/tb_eth.sv`) together
with a copy of each crossing whose `src_hold` is tied low, on the same clocks, resets and
words. A copy loads exactly where its original would load without the stop, so the bench
can aim at its loads and the copy's own check shows that a reset landed on one. The new
case makes four resets. Each starts its stop right after a load of the copy, changes the
word as the stop begins or while it is up, and asserts the reset 2 ps after the fourth
core edge of the stop, as `tc_reset_board` does. The UDP source port is rewritten every
core cycle of the stop, the write crossing gets a packet whose last word is taken on that
load edge, and the packets-sent count moves with a frame that ends during the stop. A try
whose copy loads on the wrong edge is repeated, at most 32 times, and a case that never
lands fails.

`tb/unit/io/run.sh` also builds the bench against a copy of `tc_cdc_handshake.sv` with
`&& !src_hold` removed and requires each of the three checks to report a change at the edge
before a reset. The checker (`tb/top/tb_reset_keep.sv`) now counts its errors and finished
checks, so the bench can require both at its end. No RTL was changed.

## Results

`bash tb/unit/io/run.sh` on a35e74e, from an empty build folder:

```
tb_eth: 60 passed, 0 failed
tb_eth_fpga: 60 passed, 0 failed
no-hold self-test, header crossing: fired 1 times
no-hold self-test, packet FIFO write crossing: fired 2 times
no-hold self-test, packets sent crossing: fired 1 times
383 passed, 0 failed
```

The bench with the hold in place (both RAM bodies print the same):

```
header crossing, core reset: reset on a load after 1 tries
write crossing, core reset: reset on a load after 1 tries
write crossing, Ethernet reset: reset on a load after 1 tries
packets sent crossing, Ethernet reset: reset on a load after 2 tries
kept-state checks: header 32, write 48, packets sent 22
```

The build with the hold removed (`build/io/unit/no_hold/run.log`, times in fs):

```
2137085009000 ERROR header crossing changed at the edge before its reset asserted
2162485263000 ERROR packet FIFO write crossing changed at the edge before its reset asserted
2199285631000 ERROR packet FIFO write crossing changed at the edge before its reset asserted
2310359469000 ERROR packets sent crossing changed at the edge before its reset asserted
FAIL header crossing held, 1 errors in 32 checks
FAIL write crossing held, 2 errors in 49 checks
FAIL packets sent crossing held, 1 errors in 23 checks
57 passed, 3 failed
```

With the hold in place, the copies fired only at the four timed resets and at none of the
other resets of the bench. We moved the start of the Ethernet clock (500, 1700, 4900 and
6300 ps instead of 3100) in scratch copies of the bench to check that the case does not
depend on one phase. Every run passed, with 1 or 2 tries for the header, 1 for each write
case and 3 for the packets-sent case.

| | Before (78ca138) | After (a35e74e) |
|---|---|---|
| Kept-state checks in the Ethernet unit bench | none | 102 (header 32, write 48, packets sent 22) |
| Resets that land on a holding-register load | by chance only | 4 in every run, each register at least once |
| Checks that fire with the hold removed | none seen (top level, and 92 unit checks) | header 1, write 2, packets sent 1 |
| `tb_eth`, each RAM body | 53 passed | 60 passed |
| `tb/unit/io/run.sh` | 366 passed | 383 passed |
| `tb/unit/io/run.sh`, empty build folder | 118 s and 130 s | 158 s and 183 s |

The wall times were taken back to back on the shared machine (load average 14 to 17). The
extra Verilator build of the self-test makes most of the 40 to 52 s added, and the bench
itself runs in 1.9 s instead of 1.4 s.

## Checks on bad inputs

With the four timed resets deleted from a working copy of the bench, `run.sh` failed as it
should:

```
FAIL no-hold self-test, header crossing: never fired
FAIL no-hold self-test, packet FIFO write crossing: never fired
FAIL no-hold self-test, packets sent crossing: never fired
372 passed, 3 failed
```

With the UDP source port left unchanged during the stop, the header case failed:

```
FAIL header crossing, core reset: no reset on a load in 32 tries
```

## Not checked

The top-level testbench still meets these registers only by chance, because its resets
come from the register interface and are not aimed at a load. After the checker change,
only `eth_reset_mid_packet` and `core_reset_mid_packet` were run at the top level (both
passed) along with `tb/top/keep_check` (5 passed). The full top-level list was not run.
The holding register of the FIFO read crossing has no hold and is not checked, as the
clock and reset plan describes. The Icarus four-state run does not include this bench.
