# SPI read-ahead without side effects

The SPI port starts the bus read of the next word at bit 23 of every data word, so that
the word is sampled eight SCLK periods before its first bit. In release 1.6 that read
also latched SUBINT_HI on a read of SUBINT_LO, TRACE_STOP_HI on a read of TRACE_STOP_LO,
and counted a refused window read in TRACE_STATUS [31:16], whether or not the host went
on to clock the word. A single-word read of STATUS therefore re-latched SUBINT_HI from the
SUBINT_LO fetched behind it, and every window transfer counted one word more than it
returned.

## Change

`tc_spi_slave` keeps the read's timing and adds `bus_read_taken`, a pulse on the SCLK
rising edge on which the host samples the first bit of the word fetched last. `tc_regs`
samples the high half with the word and applies the latch on that pulse. `tc_trace_capture`
flags a refused answer with `window_refused` and counts it only on `window_refusal_taken`,
which `tc_regs` sends on the same pulse. A read cut before the word's first bit changes
nothing, so a read cut in its dummy byte counts nothing. An assertion in `tc_regs` fails
a word taken before its read is answered (seen firing on a copy that pulses at bit 25
against a window that never answers).

## Runs

Three top-level cases, written from the register description, in the CI suite.

| Case | Release 1.6 RTL | After the change |
|---|---|---|
| `spi_window_reads_refused` | TRACE_STATUS [31:16] rises by 2, 4 and 1 (7 in all) | 1, 3 and 0 (4), every refused word zero |
| `spi_subint_high_latch` | SUBINT_HI reads 1 after a single STATUS read past 2^32 | 0, then 1 after a new SUBINT_LO read |
| `spi_trace_stop_high_latch` | TRACE_STOP_HI reads 1 after a single TRACE_FRAMES read | 0, then 1 after a new TRACE_STOP_LO read |

```
FAIL spi_window_reads_refused: TRACE_STATUS [31:16] read 7 at after_cut, a rise of 7 since armed, expected a rise of 4 (value 4)
FAIL spi_subint_high_latch: SUBINT_HI read 1 at high_after_status, expected 0
FAIL spi_trace_stop_high_latch: TRACE_STOP_HI read 1 at high_after_frames, expected 0
```

With the change all three pass (1.6 s, 35 s and 24 s of wall time with three jobs). The
register bench (255 checks), the trace bench (48), the CI suite of the top-level bench
and the planted faults pass. The trace bench takes every answer at once, so its two count
checks right after a window read now wait one cycle. No case checks that the value is
still sampled eight SCLK periods ahead; the read's timing is unchanged in the RTL.
