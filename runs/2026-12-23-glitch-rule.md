# Glitch rule of the crossing check on release 1.5

In release 1.5 the Ethernet stop reaches the first flop of its `tc_sync` in the Ethernet
clock through a LUT that takes the OR of the core and Ethernet stops. When one stop falls
in the core cycle in which the other rises, the LUT can pulse low and the first flop can
take the pulse. The crossing check measured this path against its bound and passed it,
because it only looked at delays.

The check now judges the path of every row by its source. A synchronized crossing must
reach its first flop through routing alone or through one LUT whose only non-constant
input is its launch flop. A reset assertion may pass a tree of LUTs when every source is
named in the row and the reset is released for exactly one value of the sources, which
is an AND of one literal per source. Every row also fails when its capture globs match a
flop that its launch cells do not reach, so the held words name their capture flops in
place of `*`. The committed table is written for the design in which `tc_chip` registers
the OR in `eth_write_stop`.

## Runs

All routed runs are on copies of the four routed seeds of the release 1.5 run (release
commit 0fd8262), with the check of commit d8dde8c, four seeds side by side.

- The release 1.5 table is the committed table with the launch fields of six rows changed
  to the release 1.5 names. `eth_stop` is launched by both stop flops behind the OR,
  `u_reset.u_pin_sync.meta_TRELLIS_FF_DI_Q_TRELLIS_FF_Q_1` (`core_stop`, set in reset) and
  `u_pll_eth.locked_LUT4_D_B_LUT4_C_D_TRELLIS_FF_Q_1` (`eth_stop`). The reset rows name the
  core hold `u_pll_core.locked_LUT4_D_C_TRELLIS_FF_Q`, the Ethernet hold
  `u_pll_eth.locked_LUT4_D_B_TRELLIS_FF_Q` and the SDRAM request
  `u_pll_eth.locked_LUT4_C_D_TRELLIS_FF_Q`. The capture fields of the 18 held words and of
  `pll_lock_core` come from `crossing_check.py captures --rows
  'word|snapshot|settings|window_data|pll_lock_core'` on the release 1.5 packed design.
- `python3 flow/crossing_check.py routed --table <release 1.5 table> SEED` on seeds 1 to 4:
  83 to 89 s each. Every seed fails on `eth_stop` alone.
- The same check with the committed table on seed 1: 81 s, to see what fails only because
  of the registered stop.
- The registered stop applied to `tc_chip` and `tc_eth` without committing it,
  synthesized and packed (3 min 37 s), and the committed table checked on the packed
  design (33 s). It was not placed.
- `python3 flow/crossing_check.py self-test`: 17 of 17 cases as expected, 6.7 to 7.6 s
  against 3.4 to 3.7 s for the previous 9 cases, on a machine with a load of about 12.
  `bash tests/flow/crossing/run.sh`: 21 passed, 0 failed.

From seed 3:

```
eth_stop                       core   eth         2       1  1.22 ns  8.00 ns   15.3 %  FAIL
  eth_stop: u_reset.u_pin_sync.meta_TRELLIS_FF_DI_Q_TRELLIS_FF_Q_1 at [43, 80] -> u_chip.u_eth.u_stop_sync.meta_TRELLIS_FF_Q.DI at [44, 80] (clock-to-out 0.395, routing 0.646, logic 0.180, setup 0.000 ns)
FAIL eth_stop: u_chip.u_eth.u_stop_sync.meta_TRELLIS_FF_Q.DI takes LUT u_chip.u_eth.u_fifo.u_write_cross.src_hold_LUT4_Z with a second launch cell u_reset.u_pin_sync.meta_TRELLIS_FF_DI_Q_TRELLIS_FF_Q_1 beside u_pll_eth.locked_LUT4_D_B_LUT4_C_D_TRELLIS_FF_Q_1
crossings: 0 passed, 1 failed
```

## Before and after

| Check on release 1.5 | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|
| Previous check, release table (release run, seed 1 again here) | pass | pass | pass | pass |
| Glitch rule, release 1.5 table | `eth_stop` fails | `eth_stop` fails | `eth_stop` fails | `eth_stop` fails |
| `eth_stop` figure | 1.27 ns, 15.9 % | 1.35 ns, 16.9 % | 1.22 ns, 15.3 % | 1.36 ns, 17.0 % |

On seed 1 every one of the 98 rows has the same worst delay, launch count and capture
count as under the previous check, and the 12 clock-pair figures are the same. Tightening
the synchronizer captures to `meta_TRELLIS_FF_Q*` dropped only second stages that no
launch cell reaches.

## Every row on the four seeds

Largest share of the bound in each group, or the largest delay of a row without a bound.
L stands for the four links, whose rows are grouped.

| Rows | Rule | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| L write pointer, read pointer | Gray pointer | pass 23.4 % | pass 23.3 % | pass 22.4 % | pass 18.0 % |
| L status, stop acknowledge, result seen | level | pass 25.1 % | pass 23.0 % | pass 26.1 % | pass 25.1 % |
| L stop | stop | pass 19.9 % | pass 17.8 % | pass 16.7 % | pass 15.4 % |
| L result and counter request and acknowledge | handshake request, acknowledge | pass 19.2 % | pass 17.5 % | pass 20.2 % | pass 20.2 % |
| L result word, counter snapshot | handshake word | pass 25.3 % | pass 22.6 % | pass 22.9 % | pass 22.9 % |
| L training settings | static copy | pass 16.4 % | pass 15.9 % | pass 17.1 % | pass 15.5 % |
| L restart | restart step | pass 2.5 % | pass 2.5 % | pass 2.4 % | pass 2.4 % |
| L bridge reset, link reset | reset assertion | 6.33 ns | 6.83 ns | 6.54 ns | 6.17 ns |
| L delay flags | asynchronous input | 1.30 ns | 1.55 ns | 1.44 ns | 1.23 ns |
| Ethernet requests and acknowledges (8) | handshake request, acknowledge | pass 16.5 % | pass 17.3 % | pass 14.6 % | pass 17.9 % |
| Ethernet words (4) | handshake word | pass 19.3 % | pass 19.7 % | pass 23.6 % | pass 18.8 % |
| `eth_stop` | stop | FAIL | FAIL | FAIL | FAIL |
| `eth_reset`, `eth_fifo_reset` | reset assertion | 1.68 ns | 1.86 ns | 1.84 ns | 2.23 ns |
| trace pointers, core alive, port ready, toggles (6) | Gray pointer, level, toggle | pass 11.6 % | pass 13.5 % | pass 11.4 % | pass 11.7 % |
| trace request words, window data | held word | pass 15.4 % | pass 15.4 % | pass 13.5 % | pass 15.0 % |
| `sdram_reset` | reset assertion | 1.67 ns | 1.72 ns | 1.67 ns | 1.80 ns |
| PLL locks (3) | reset assertion | 7.64 ns | 8.59 ns | 8.83 ns | 8.07 ns |
| reset pin, SPI pins, MDIO pin | asynchronous input | 5.42 ns | 5.71 ns | 5.76 ns | 6.53 ns |

Each of the four reset gates passes on every seed. `u_core_sync` and `u_sdram_sync` take a
two-input LUT and `u_eth_sync` a three-input LUT, each released for one of their four or
eight source values, and the write reset of the packet FIFO takes one LUT of the Ethernet
reset and the core reset (`+core_rst_n_TRELLIS_FF_Q`). All other reset inputs are plain
inverters of one source.

## The committed table on release 1.5

With the committed table, seed 1 fails in ten rows and four groups of unlisted paths. None
of them is a fault of the release 1.5 design. They all come from names, because adding one
flop to `tc_chip` changes the names that synthesis gives to flops in the Ethernet, trace and
reset logic:

- `eth_stop`: no `u_chip.eth_write_stop_*` in release 1.5, so the launch matches no cell
  and the glitch rule is not reached.
- `eth_reset`, `sdram_reset`: the hold and request flops that launch them have other names.
- `pll_lock_core`, `pll_lock_eth`, `pll_lock_sdram`: the hold and request terms have other
  names, so the gates take a source that the row does not name.
- `eth_header_word`, `eth_fifo_read_word`: no capture flop of that name exists.
- `eth_packets_sent_word`: the named flops exist but the word does not reach them.
- `trace_request_words`: two named flops are not reached.
- unlisted paths from core to Ethernet (197), core to SDRAM (41), Ethernet to core (46) and
  SDRAM to core (31), which are the held words whose capture flops moved.

On the packed design of the registered stop the committed table passes every row and
rule: `eth_stop` is launched by `u_chip.eth_write_stop_TRELLIS_FF_Q` alone, and the 21
flops of `pll_lock_core` and every held word are reached. The run still failed on the 12
clock-pair comparisons, because an unplaced design has no routed delays and the
`report.json` beside it was that of release 1.5 seed 1.

## What is not checked

The registered stop is not placed or routed, so its delays and its rule on a routed
design wait for the next release run. Its capture names come from our synthesis of the
stop change as it stood, so a later edit of the RTL can rename the held words' flops and
fail the check until `captures` writes them again. The capture fields are long: the
Ethernet header alone lists 192 full names, and the release 1.5 table is not committed.
No flop of either design has an inverted LSR, so that branch of the reset rule never ran.
A row whose source names no rule is judged on its bound alone, with a printed note (the
independent crossing tests use such sources). The self-test cases were also run by hand
against three broken copies of the check (glitch rule off, reset rule accepting any gate
that releases, unreached captures ignored), and each copy failed the cases it should.
`make report` was not run as a whole.
