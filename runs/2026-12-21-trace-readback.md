# Full trace readback and the SDRAM write efficiency

The full-size trace run stored 131,071 records in the 256 Mbit model but read back only the
spectrum number and 16 records, so a wrong word anywhere else would have passed. It also
gave no SDRAM efficiency in the sense of the requirements. A capture of one link offers
828.2 Mb/s of the 1,600 Mb/s that the SDRAM can take, so payload bits over 16 bits x
100 MHz x time comes to 51.76 % whatever the controller does, and the 96.67 % of busy
cycles printed beside it is a different ratio.

## Changes

`tb_trace_full` now reads every stored word (the two words of spectrum number and all
131,071 records, 8,388,546 words) through the trace unit's window, as a host dumps the
memory. It steps `read_base` in blocks of 32,768 words and sends the next request in the
cycle after each answer. The plusargs `+corrupt_word=N` and `+corrupt_bit=B` flip one bit
of the stored word in the model after the capture and before the readback.

The efficiency is measured in a new bench, `tb_sdram_rate`, on the sdram side of the
trace. It has the FIFO, port and controller of `tc_trace` with the same parameters, and
the bench takes the place of the capture on the core side of the FIFO. It writes a word
in every core cycle in which the FIFO is not full (1,760 Mb/s), so the port always has a
page ready. The capture itself cannot serve here, because the corner turn's tap cannot be
held off and a faster source stops it on overrun within a fraction of a millisecond. The
stream has the layout of a capture, and only the record words count as payload, not the
spectrum number. Time runs from the first ACTIVE of the stream to the last beat of the
window, with refresh, row changes and bank crossings inside it. The bench also checks
that write data was offered in every cycle of the window and compares every stored word
with the stream. The CI run (`tb/unit/trace/run.sh`) takes a window of bank 0 and 64 rows
of bank 1, and the full-size run (`tb/unit/trace/run_full.sh`) one of all but the top 16
rows, side by side with the capture.

Both benches now share the board delays and the full-size model (`tb_sdram_board`) and the
words of a capture (`tb_trace_stream_pkg`). The SDRAM model no longer schedules its delayed
output updates while its outputs stay off, which took the speed of the efficiency bench
from 1.47 to 2.07 ms of simulated time a second on a short window. The capture figures
below are the same as before the change, to the cycle.

## Results

```
capture of 131071 records in 0.324107 s, 55239 write bursts (22471 resumed after a refresh)
payload bits written over 16 bits x 100 MHz x capture time: 51.76 %, at most the offered load of 828.2 Mb/s over 1600 Mb/s
write beats 16777092 over 17354791 busy SDRAM cycles, FIFO peak 266 of 2048 words
PASS SDRAM write efficiency while busy 96.67 %, limit 70 %
PASS capture length at 800 Mb/s 0.3355 s, a third of a second needed
8388546 words read back in 1982.767 ms of simulated time, longest answer 13 core cycles
PASS 0 of 8388546 window reads unanswered
PASS first spectrum number 0002ffff8000 in words 0 and 1, 0 of 2 words differ
PASS records 0 to 131070 read back equal, 0 of 8388544 words differ
PASS 305216 refreshes in all, longest interval 7.600 us
PASS 0 SDRAM protocol faults after the readback
17 passed, 0 failed
```

```
16769024 beats in 17205269 cycles from the first ACTIVE, 22819 refreshes, 55303 activations
3 bank crossings, 22551 bursts resumed after a refresh, FIFO level at least 257
PASS write data offered in every cycle of the window (0 cycles without)
PASS window spans 3 bank crossings and 22819 refresh intervals
PASS payload bits over 16 bits x 100 MHz x time 97.46 % (1.559 Gb/s), limit 70 % (1.12 Gb/s)
PASS 0 of 8388608 words stored differ from the stream
8 passed, 0 failed
```

The measured 97.46 % is what the controller's timing predicts. A row of 512 beats costs 5
cycles to open and close, and a refresh every 754 cycles costs 12, because it ends the
burst it meets. That gives (754 - 12) x 512 / 517 / 754 = 97.46 %. The running figure at
the end of each bank was 97.46 % too.

| Figure | Before | After | Target |
|---|---|---|---|
| Stored words read back through the window | 1,026 of 8,388,546 (words 0 and 1, 16 records) | 8,388,546 of 8,388,546 | all |
| Payload bits over 16 bits x 100 MHz x time, source never dry | not measured | 97.46 % (1.559 Gb/s), 3 bank crossings, 22,819 refreshes | at least 70 % (1.12 Gb/s) |
| Same, CI window (bank 0 and 64 rows of bank 1) | not measured | 97.46 %, 1 bank crossing, 5,752 refreshes | at least 70 % |
| Same ratio during a capture of one link (828.2 Mb/s offered) | 51.76 % | 51.76 % | set by the link |
| Write beats over cycles with work, one link | 96.67 % | 96.67 % | |
| Checks of `run_full.sh` | 19 passed | 25 passed (17 capture, 8 efficiency) | |
| Wall time of `run_full.sh` | 217 s (165 s in the release 1.1 run) | 1,055 s | |
| Wall time of `run.sh` (CI) | 61 s, 48 passed | 111 s, 56 passed | |

The wall times were taken on a shared machine with a load average near 15 on 15 cores,
so they are high. In `run_full.sh` the builds took 34 s, the efficiency run 94 s and the
capture with its readback 1,020 s, most of it in the readback (1.98 s of simulated time
against 0.32 s for the capture). The efficiency run adds about 50 s to the
CI check `unit-trace`, about 20 to 27 s to build and 20 to 28 s to run.

## Checks seen failing

| Input | Result |
|---|---|
| `run_full.sh +corrupt_word=4500001 +corrupt_bit=21` | `FAIL records 0 to 131070 read back equal, 1 of 8388544 words differ (records 70312 to 70312)`, `24 passed, 1 failed`, exit 1, after 1,149 s |
| `tb_sdram_rate +source_gap=1` (a word every second core cycle, 880 Mb/s) | `FAIL write data offered in every cycle of the window (3365281 cycles without)`, `FAIL payload bits over 16 bits x 100 MHz x time 55.00 % (0.880 Gb/s)` |
| `tb_sdram_rate` built with `-GREFRESH_CYCLES=30` (a refresh every 34 cycles) | `FAIL payload bits over 16 bits x 100 MHz x time 64.00 % (1.024 Gb/s)`, every other check passed |
| the same with `-GREFRESH_CYCLES=40` | passed at 72.73 %, 32 beats in every 44 cycles |
| `results.sh` on a log without a result line | `FAIL ...: no summary line`, counted as a failure |

The corrupted run printed the word it found, so the readback compares the data that the
window returns and not a copy:

```
bit 21 of stored word 4500001 flipped in the SDRAM model
  word 4500001 (record 70312, slot 31) read 9bffd1be, written 9bdfd1be, answered 1
```

The CI bench `tb_trace` and the top-level cases `trace_capture_gap` and
`sdram_reset_mid_traffic` pass with the changed model.

## Not checked

The readback runs on the trace unit alone. Through the corner turn and the SPI port only
the 40 records of `trace_capture_gap` are compared, and the top-level runner still passes
a dump that stops short of TRACE_FRAMES. The efficiency bench has no reads between the
writes, as in a capture, and the board delays are one fixed set. The controller does not
keep rows open across bursts, so a bank crossing costs what any row change costs, and the
run shows no difference between them.
