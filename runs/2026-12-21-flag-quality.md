# Flag quality on the model

We chose the reset values of the flagging registers on the bit-exact model and then measured them on a separate set of seeds. The chosen values are:

| Register | Value | Meaning |
|---|---|---|
| flag_k (K) | 245 | flag multiple k = K/8 = 30.6 MADs |
| step_shift (S) | 2 | median and MAD move by d/4 per sub-int |
| mad_floor (F) | 128 | MAD floor |
| warmup (W) | 15 | the largest the 4-bit count allows |

With them, 0.19% of noise-only cells are flagged after warm-up on the measurement set, and every common burst cell but one is caught. The previous reset values (K = 80, S = 5, F = 16, W = 8) flag 16% of noise-only cells, and they never release an input that starts at zero, because the step 16 >> 5 is zero.

## Stimulus

Every input and channel gets independent complex Gaussian noise with 6 LSB rms on each real and imaginary part (noise power 72 LSB^2 per input), rounded to 8 bits. A common burst adds one complex Gaussian signal to all 16 inputs with ten times that power, for exactly one sub-int in every channel. An independent burst adds a signal of the same power to each input separately. During a burst each part has 19.9 LSB rms, so 127 is 6.4 standard deviations away, and the script stops if any sample would clip. None did.

Every run starts from a cleared statistics state with all links valid. Sub-ints are numbered from 0 within a run, so the count reaches W at sub-int W. Bursts start at sub-int 32 and repeat every 4 sub-ints, which leaves the state a few sub-ints to recover between them. The noise sums go through the model's own `cell_sums` and `Statistics.update`. For the tuning grid, the script records for each cell the smallest K that leaves it unflagged, so one pass per S and F covers every K and W. The measurement checks in every sub-int that this gives exactly the model's flags.

## Seeds

| Set | Runs (kind: seeds, sub-ints each) |
|---|---|
| Tuning | noise: 101 to 108, 60; common bursts: 111, 192 (40 bursts); independent bursts: 121, 192 (40 bursts); zero input: 131 and 132, 184 |
| Measurement | noise: 201 to 216, 80; common bursts: 221 to 224, 1032 (1000 bursts); independent bursts: 231 and 232, 432 (200 bursts); zero input: 241 to 248, 184 |

## Choice

The tuning grid covered S = 1 to 4, F = 32, 64 and 128, W = 1 to 15 and K = 1 to 255. A set of values passed when, on the tuning seeds, at most 0.5% of noise-only cells after warm-up were flagged, at most 0.75% in the first 10 sub-ints after warm-up, and at least 99.9% of common burst cells (autos and crosses each) were caught. The limits are tighter than the targets to leave room for the measurement set. Among the passing sets we took the one that catches the most independent bursts on crosses, then the fastest recovery of the zero-input case, then the smallest W.

```
  S=2 F=128: best K=245 W=15 independent cross catch 0.8434, recovery 31 sub-ints, false 0.2365%, early 0.7456%
  S=3 F=128: no K and W meet the tuning limits
chosen: flag_k=245 step_shift=2 mad_floor=128 warmup=15
```

Only S = 2 passes, and the first sub-ints after warm-up decide K. A cell's MAD estimate starts at P/8, but a cross power is close to exponential, with a MAD of about half its mean, so d starts 4 to 5 times too small and grows by a factor 1 + 2^-S per sub-int. At S = 3 that takes longer than the 15 sub-ints of warm-up, and even K = 255 leaves over 3% of cells flagged in the first 10 sub-ints after it. S = 1 makes the estimates so noisy that even K = 255 flags 0.65% of cells once settled. With S = 2 the early sub-ints still need k of about 30, although K = 128 would keep the settled rate under 1%.

The floor is not tuned. It must stay well below the MAD of the weakest input we want to flag properly. A cross of two inputs with 2 LSB rms noise has a power MAD of about 1,020, and we keep F at about an eighth of that, so F = 128 is the largest value in the grid. It also gives a nonzero step F >> S, so a cell whose input starts at zero gets out again (design review finding 6).

## Results on the measurement set

```
python3 model/flag_quality.py
```

The whole run (tuning and measurement) takes 130 s on one core. Two runs gave identical output.

| Quantity | Cells | Flagged |
|---|---|---|
| noise, all after warm-up | 4,526,080 | 0.186% |
| noise, autos after warm-up | 532,480 | 0.002% |
| noise, crosses after warm-up | 3,993,600 | 0.211% |
| noise, first 10 sub-ints after warm-up | 696,320 | 0.751% |
| noise, later sub-ints | 3,829,760 | 0.083% |
| noise between common bursts | 13,351,936 | 0.014% |
| common bursts, autos | 512,000 | 99.9998% (one missed) |
| common bursts, crosses | 3,840,000 | 100% |
| independent bursts, autos | 102,400 | 100% |
| independent bursts, crosses | 768,000 | 84.1% |

The first sub-ints after warm-up are above 1% one by one, as the review expected, although the first 10 together are at 0.75%.

| Sub-int after warm-up | 0 | 1 | 2 | 3 | 4 | 5 | 6 | 7 | 8 | 9 |
|---|---|---|---|---|---|---|---|---|---|---|
| noise flagged (%) | 1.61 | 1.27 | 1.09 | 0.85 | 0.69 | 0.56 | 0.46 | 0.43 | 0.30 | 0.24 |

In the zero-input case, input 5 sends zeros for sub-ints 0 to 23 and noise from sub-int 24. Its 512 cells (11.8% of all) are flagged almost always at first. The flag rate of all cells stays below 1% from the 30th sub-int after the noise starts (2.5 ms), and that of the input's own cells from the 35th.

| Sub-ints after noise starts | 0 | 8 | 16 | 24 | 32 | 40 | 64 | 152 |
|---|---|---|---|---|---|---|---|---|
| all cells (%) | 11.74 | 10.34 | 5.61 | 1.50 | 0.56 | 0.11 | 0.07 | 0.07 |
| cells of input 5 (%) | 97.85 | 87.06 | 47.31 | 12.13 | 4.42 | 0.44 | 0.07 | 0.02 |

## Before and after

The previous reset values were measured with the same script on the same measurement set (`python3 model/flag_quality.py measure --flag-k 80 --step-shift 5 --mad-floor 16 --warmup 8`).

| Quantity | K=80 S=5 F=16 W=8 | K=245 S=2 F=128 W=15 |
|---|---|---|
| noise after warm-up | 16.4% | 0.19% |
| noise, first 10 sub-ints after warm-up | 24.4% | 0.75% |
| common bursts caught, autos and crosses | 100%, 100% | 99.9998%, 100% |
| independent bursts caught, crosses | 93.7% | 84.1% |
| zero input, all cells below 1% | not within 160 sub-ints | after 30 sub-ints |

## Not measured

Only one noise level (6 LSB rms) was measured, with equal power on every input and channel. Weaker inputs were only used to bound the floor. Non-Gaussian interference, bursts shorter than a sub-int or spanning two, and bursts on some inputs or channels only were not measured. Runs with links invalid in some sub-ints were not measured, and the count then advances only on valid sub-ints. The stimulus went straight into the model's lane sums, not through frames and the corner turn, and the RTL was not involved.

A larger first MAD estimate would let K come down. In a scratch run on the tuning seeds, with d starting at P/2 instead of P/8, K = 160 with S = 2 kept the first 10 sub-ints after warm-up at 0.79% and caught 89% of independent bursts on crosses. This would change the chip's arithmetic, so it was not adopted.
