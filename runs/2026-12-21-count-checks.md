# Short trace dumps and the flagged-cell count across resets and on the netlist

Two checks of the top-level runner passed on runs that they should have failed, or never ran
where they were needed. `check_trace` compared only the records that a dump held, so a dump
that stopped before TRACE_FRAMES passed. The rebuild of each packet's flagged-cell count from
the model's per-cell flags ran only in the three count cases, refused a run with a core reset
and was left out of the netlist run, and no stimulus kept a burst in one channel.

## Short trace dumps

A trace rule now expects every stored record, or the number given in its `records` field, and
fails a dump that ends inside a record. `sdram_reset_mid_traffic` reads the spectrum number
and four records of two captures that store 13 and 11, so its rules say `"records": 4`.
Without the field, the new check gives on the events of its CI run at commit 78ca138:

```
trace abort: 258 words read, 4 whole records, 13 expected of 13 stored
trace again: 258 words read, 4 whole records, 11 expected of 11 stored
```

`python3 tb/top/run.py --self-test` runs the check on made-up dumps of three stored records,
and CI runs it as `top-self-test` in under a second. With the new lines of `check_trace`
taken out, three of its six trials fail:

| Trial | Expected | Old check | New check |
|---|---|---|---|
| whole dump | pass | pass | pass |
| dump one record short | fail | pass | fail, `130 words read, 2 whole records, 3 expected of 3 stored` |
| dump ending inside a record | fail | pass | fail, `184 words read, 2 whole records, 3 expected of 3 stored` |
| one word of record 1 changed | fail | fail | fail |
| two records, the case naming two | pass | pass | pass |
| Verilator assertion message | named first | not named | named |

## Counts in every case

Every packet of every top-level case now has its count rebuilt from the flags, summed over the
channel's 136 cells in every drained sub-int of its integration, and its cells must add up to
accepted, flagged and invalid. The model keeps its flags by sub-int number over the whole
run, and a core reset can repeat a number, so a run with a core reset is modelled again one
segment at a time and each packet is checked against the segment whose model closed its
integration. Both core reset cases have sub-ints in two segments, and
`core_reset_mid_packet` sends packets of both.

The rebuild never reads the model's own count. Bit 0 of the count of one packet flipped in a
copy of each core reset log gives:

```
core_reset_mid_integration: packet I0=144 channel=31 counts 2 flagged cells, the model flagged 3
core_reset_mid_packet: packet I0=160 channel=25 counts 1 flagged cells, the model flagged 0
```

The top-level CI suite on the tree of commit 41e5baf ended with `33 passed, 0 failed` and
checked 1,455 counts in the 36 runs of its 33 cases. Only `mdio_phy_access` sends no packet.
The whole check of a case, model run included, takes 0.5 to 1.1 s.

On the netlist the internal probes are missing, so the model cannot run on the netlist's own
log. The flags come from the model run on the RTL log of the same case, which `netlist.sh`
already makes for the expected packets, and the script fails unless 32 netlist packets were
checked.

`bash tb/release/netlist.sh` on the tree of commit 41e5baf took 37 min (synthesis 266 s, smoke
on the RTL 124 s, smoke on the netlist 1,805 s, most of it the C++ build of the netlist):

```
PASS smoke on the netlist (1805 s)
PASS flagged-cell counts of 32 netlist packets rebuilt from the model's flags
PASS installed DP16KD blackbox replaced by tb/release/DP16KD.v
5 passed, 0 failed
```

The largest count of the smoke case is 3. The new step fails on a run summary without the
figure and on one with 31 packets checked.

## Burst in one channel

The stimulus can confine a burst to a list of channels. `count_one_channel` (CI and release)
puts bursts at ten times the noise power into channel 17 in sub-ints 130 and 137 of
integration 128 and in sub-ints 144 and 159, the first and last of integration 144. At the
default noise of sigma 10, noise cells are flagged at about 0.1 % even with K = 255, because
the running MAD of many crosses stays well below the spread of their powers. We therefore use
a noise of sigma 2, W = 4 and a MAD floor of 16,384, which is far above the MAD of a noise
cross at that level. On the model this left no flag outside the bursts for each of the ten
seeds we tried with two bursts and the three with all four, and every burst flagged all 136
cells of channel 17.

The case requires that the model flags cells of channel 17 only in each burst sub-int, and that
in both integrations all 32 packets arrive and only the channel 17 packet has a count. Both
carry 272, and every count is rebuilt as in any case. The same rule on
`count_last_subint_back_to_back`, whose burst is in all channels, fails with
`model flags 136 cells of channel 31 and 4216 of the others in sub-int 143`, and a count of 1
put into channel 5 of a copy of the new case's log fails with
`integration 128: 32 packets, counts in channels [5, 17], expected 32 packets and counts in channel 17 only`.

## Largest count

The merge unit bench reaches 136 x 255 = 34,680 with N = 255 and K = 0, and channel sums of
channel 31 that alternate between full scale and zero. With K = 0 a cell is flagged whenever
its power differs from its median, and an alternating power always does. `count_largest_n255`
does the same at top level: every input sends a constant sample of 100 in channel 31 in even
sub-ints and zero in odd ones, with N = 255, K = 0 and W = 1.

An integration at N = 255 starts at a multiple of 255, and a cell can be flagged only from its
second valid sub-int, so the links must be valid in sub-int 254 and admitted at it. A link
whose first frame is f0 is admitted at 32 ceil((f0 + 32) / 32), so f0 = 8,096 and the
integration ends with spectrum 16,319. That is 257 sub-ints, 8,224 frames a link, against the
8,192 frames that the testbench sender could hold, so its store grew to 8,448 frames. The case
sends 8,256 frames a link.

| Figure | Value |
|---|---|
| Simulated time | 21.56 ms |
| Wall time, beside one other case | 362 s |
| Count of the channel 31 packet | 34,680 |
| Counts of the other 31 packets | 34,664 to 34,677 |
| Sub-ints merged | 255 (255 to 509) |

The release list took 606 s of the release run's 3,115 s on three workers, beside a device
step of 2,622 s, so the case adds about two minutes to that list and nothing to the release.
It is in the release suite only. Asking for 34,681 fails with
`largest count 34680, the case needs 34681`.

## CI time

| `python3 tb/top/run.py --suite ci --jobs 3` | Before (78ca138) | After (41e5baf) |
|---|---|---|
| Result | 32 passed, 0 failed | 33 passed, 0 failed |
| Elapsed | 573 s | 742 s |
| Sum of case times | 1,641 s | 1,882 s |
| Load average of the machine | 0.7 when the run started | 14.6 when the run ended |

Most of the difference is the load of other jobs on the machine, since unchanged cases such as
`smoke` (32.9 s and 42.8 s) took longer as well. What the change adds is the new case (56 s
of case time, about 19 s at three workers), the count checks (under a second a case, about
5 s at three workers) and `top-self-test` (under a second), so about 25 s in all.
