# Catch of independent bursts against the best per-cell rule

The flag quality runs catch 85.8 % of the crosses of bursts that are independent on each
input, and so far we only knew that K = 214 is held up by the zero-input recovery. We
wanted to know how far a rule that looks at one cell could go on these bursts. The flag
rule, its reset values and the targets of `model/flag_quality.py` were not changed.

A cross power of 32 spectra has an exact law. Given one input's samples the sum is complex
Gaussian, so the power is exponential with a Gamma distributed mean, and a burst only scales
that law (by 120.49 on both inputs, by 10.98 on one). The ratio of the burst density to the
noise density then rises with the power, so the best test at any false-flag rate is one
upper threshold. `model/flag_bound.py` computes the law by quadrature, runs the model on the
flag quality seeds and on probe bursts that are tested against the state of noise runs
without being applied, and evaluates the law at every cell's own median and MAD. The
derivation is in the specification (Statistics and flagging, Bursts independent on each
input).

## Results

`python3 model/flag_bound.py` on commit e0b904d, 57 s:

```
exact median + 214/8 MAD = 13.388 means: false flags 7.906e-06, burst on both inputs caught 89.18 %, on one input 29.11 %
catching 99 % of both-input bursts needs a threshold of 1.173 noise means, which flags 30.48 % of noise crosses
| noise | 3993600 | 0.140 % | 0, 0 | 0.141 %, 90.277 %, 36.335 % | -0.58 |
| probe both | 3993600 | 90.280 % | 0, 0 | 0.141 %, 90.277 %, 36.335 % | +0.21 |
| both | 768000 | 85.808 % | 0, 0 | 0.016 %, 85.784 %, 23.055 % | +0.61 |
median - k MAD above zero in 0 of 10094400 cross states of the runs
noise crosses with the lowest 5 % of MADs (up to 0.179 means) make 67.2 % of the false flags
at the states of the both-input bursts of the runs the rule would flag 0.016 % of noise, and the best test at that rate catches 92.12 %
```

`python3 model/flag_quality.py measure --flag-k 214 --step-shift 2 --mad-floor 128 --warmup 15`
gives the same two figures from its own histograms (79 s):

```
| noise, crosses after warm-up | 3993600 | 0.140% (5575/3993600) |
| independent bursts, crosses | 768000 | 85.808% (659003/768000) |
```

| Bursts (K = 214) | False flags at the cells' states | Rule | Best per-cell test |
|---|---|---|---|
| isolated, on both inputs | 0.140 % | 90.28 % | 94.17 % |
| every fourth sub-int, on both inputs (flag quality layout) | 0.016 % | 85.81 % | 92.12 % |
| isolated, on input 0 only | 0.140 % | 36.21 % | 52.04 % |
| every fourth sub-int, on input 0 only | 0.024 % | 25.14 % | 42.96 % |

| K | False flags, noise crosses | Best, both inputs | Rule, isolated | Rule, every fourth |
|---|---|---|---|---|
| 133 | 0.713 % | 95.68 % | 93.62 % | 90.62 % |
| 214 | 0.140 % | 94.17 % | 90.28 % | 85.81 % |
| 255 | 0.069 % | 93.50 % | 88.65 % | 83.47 % |

So the 85.8 % is not near the bound. About 3.9 points go to the wandering threshold of the
running median and MAD, which spends its false flags in the cells whose MAD is low at the
time. The other 4.5 points come from the layout of the flag quality runs, in which each
burst raises the median and MAD of every cell by D/4 and three noise sub-ints do not bring
them back. The bound itself stays below 99 % at any usable rate (96.0 % at 1 % false
flags), because an independent burst leaves the cross sum at zero mean and its power keeps
an exponential-like spread. Every auto of the bursts was flagged (102,400 of 102,400, and
6,400 of 6,400 for input 0 alone).

## Test

`tests/model/test_flag_bound.py` checks the quadrature against K_32 from its own integral,
the model's cross powers of 48 sub-ints against the law, the rule's flags and false flags
against the law at the cells' states on a 55 sub-int run (seeds 4501, 4502, 4511 and 4591),
and the specification's law and bound tables against the script. `make test-model` gives
`73 passed, 0 failed`, and the new test adds about 2 s to it. Each of four planted faults
made it fail in a copy of the tree:

| Planted fault | Result |
|---|---|
| noise variance without the rounding term | `71 passed, 2 failed` (law and bound tables of the specification) |
| law with 31 spectra | `57 passed, 16 failed` |
| rule's threshold at K D / 7 | `72 passed, 1 failed` (`test_rule_against_closed_form`) |
| 93.9 % changed to 93.8 % in the specification | `72 passed, 1 failed` (`test_bound_table`) |

## What went wrong on the way

The first full run stopped with `ValueError: f16 encodes non-negative integers only`,
because the flag quality sum cache keeps int32 and a burst power overflowed. The script now
widens the sums to int64. A first version of the test compared a one-spectrum law with an
exponential, which the integration grid cannot represent (a Gamma of shape one has mass
below it), and the moment check found that the survival table started at 1e-3 s, where the
law still has 3.2e-5 of its mass below. The one-spectrum check was replaced by the Bessel
integral and the table now starts at 1e-8 s. No figure of the script changed.

## Not checked

One noise level (6 LSB rms) with equal powers on every input, bursts of ten times the noise
power only, and only the isolated and every-fourth spacings. The effect of a burst on the
state of the sub-ints after it was measured only through the every-fourth runs. The RTL was
not run, because the rule and the reset values are unchanged.
