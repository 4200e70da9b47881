# DELAYF on the link pairs, packed, placed and routed

Release 1.2 trains the input delay of every link data pair, so the 16 DELAYG cells of
`tc_link_io` became DELAYF cells whose LOADN, MOVE and DIRECTION come from the link
clock. Until the trainer lands, `tc_link` ties LOADN low and every delay sits at its
loaded value. We had to know that nextpnr keeps those three controls as real routed
inputs of the IOLOGIC and does not quietly tie them off, because the placeholder drive
cannot show it.

nextpnr 0.11.1 treats DELAYF and DELAYG in the same packer step. The cell goes into the
IOLOGIC of the pin that drives it, `DEL_VALUE` becomes `DELAY.DEL_VALUE` unless it is a
string starting with `DELAY`, and LOADN, MOVE, DIRECTION and CFLAG move to IOLOGIC pins
of the same names. A DELAYG has none of them, so its LOADN, MOVE and DIRECTION are tied
to `$PACKER_GND`. With `DEL_MODE "USER_DEFINED"` and `DEL_VALUE 11` the IOLOGIC gets
the same 11 taps that `ECLK_CENTERED` gave in release 1.1.

## Run with a temporary driver

For this run only, `tc_link` drove the controls from an 8-bit counter in the link clock
and fed CFLAG back through two flops into DIRECTION, so that all four signals were real
nets. The driver was never committed. Synthesis and place and route used the RTL of
441e99b with that change, the committed LPF and the flow's own settings (`make synth`,
`make pnr SEED=1`, nextpnr-ecp5 0.11.1 with `--placer static` on one core). Seed 1 took
35 minutes of wall time with CI and other runs beside it.

The pack log names each DELAYF as the IOLOGIC of its pin, and the routed netlist has
LOADN, MOVE and DIRECTION of all 16 IDDRX2 IOLOGICs driven by a LUT output (F of a
TRELLIS_COMB) through 4 to 10 routing pips:

```
Info: IOLOGIC component g_link_io[3].u_link_io.g_pair[3].u_delay connected to PIO Bel X126/Y77/PIOA
link_data[0]$tr_io$IOL | X0/Y53/IOLOGICA | 11 | LOADN<-TRELLIS_COMB(F) pips=4 | MOVE<-TRELLIS_COMB(F) pips=7 | DIRECTION<-TRELLIS_COMB(F) pips=5
X0/Y53/JLOADNA_IOLOGIC;X0/Y53/1_0_JC2->0_0_JLOADNA_IOLOGIC;1
```

The configuration has `IOLOGICA.DELAY.DEL_VALUE 0001011` and `IOLOGICA.LOADNMUX LOADN`
on 16 tiles. `report.py run --delay-controls routed` ends with `report: 1 passed, 0
failed` and no hold violation. nextpnr names no timing path that ends at a delay
control, so those paths are not timed.

| Seed 1 | Release 1.1 (4af3490) | Temporary driver (441e99b) |
|---|---|---|
| core (55 MHz) | 78.44 | 82.05 |
| eth (125 MHz) | 151.61 | 167.28 |
| sdram (100 MHz) | 139.04 | 152.18 |
| link 0 (120 MHz) | 160.49 | 140.35 |
| link 1 (120 MHz) | 137.06 | 133.49 |
| link 2 (120 MHz) | 174.67 | 181.55 |
| link 3 (120 MHz) | 150.90 | 152.14 |
| TRELLIS_COMB | 36,907 | 36,946 |
| IOLOGIC | 16 | 16 |
| largest crossing delay | 5.62 ns | 4.85 ns |

Link 1 is again the closest clock, at 11 % above its target. The driver adds 64 flops
(29,981 against 29,917 in the placeholder's pack) and a few LUTs, less than the trainer
will, so these figures say nothing about its timing.

![placement, seed 1](2026-12-21-delayf-device-seed1.png)

## Pack check

`make pack` and `make report` now take `LINK_DELAY_CONTROLS` from `flow/flow.mk`, `held`
while `tc_link` ties LOADN low and `routed` once the trainer drives the controls. With
the placeholder, `make pack` passes:

```
DELAYF cells in the netlist: 16, packed into an IOLOGIC: 16, DELAYG cells: 0
link pairs geared in IOLOGIC: 16, expected 11 taps loaded and LOADN tied low, MOVE and DIRECTION tied
pack: 1 passed, 0 failed
```

We fed the check bad inputs in the build folder:

| Input | Result |
|---|---|
| placeholder pack, `routed` | `FAIL 16 link pairs geared in IOLOGIC, 48 faults in their input delays` |
| temporary driver, routed netlist, `held` | 48 lines such as `link_data[0]$tr_io$IOL LOADN is driven by logic`, FAIL |
| placeholder netlist with one DELAYF turned into a DELAYG, `held` | `FAIL 15 DELAYF cells, 15 of them packed into an IOLOGIC, and 1 DELAYG cells for 16 link pairs` |
| temporary driver netlist with one MOVE tied low, `routed` | `link_data[8]$tr_io$IOL MOVE is tied low`, FAIL |

## Simulation models

The first run of the link unit bench with the new models gave `5 passed, 16 failed`.
Pair 0 of that bench was driven through `assign #(0.000)`, and Verilator 5.046 did not
wake the DELAYF model on its edges, so the pair's data came out late by whatever event
woke it next (0.525 ns and 1.317 ns instead of 0.275 ns) and fell into the IDDRX2F
window. A plain `assign` for that pair fixed it, and the model says so. Verilator also
dropped the third of three pending intra-assignment delays in a small test, so the model
queues its edges instead. With both fixes the unit bench gives `28 passed, 0 failed`, the
CI top-level suite `32 passed, 0 failed` and the four-state Icarus run `2 passed, 0
failed`, and lint is clean.

## Simulation time

The DELAYF model schedules every data edge of every pair 275 ps later, and those events
fall between the testbench's own. The CI top-level suite (32 cases, three jobs) went from
757 s to 1,140 s of wall time, and from 1,755 s to 3,064 s of CPU time, both runs on a
loaded machine. Two cases run side by side (`alignment_loss_realign` and
`nominal_traffic`) took 33 and 47 s before and 69 and 117 s after. With the model's delay
removed they took 32 and 52 s, so the IDDRX2F window costs little and nearly all of it is
the delay. An intra-assignment delay and an `assign #` in place of the queue were no
faster. The four-state Icarus run went from 97 s to 141 s and each run of the link unit
bench from about 1.1 s to 2.5 s, both measured side by side with the old models.

## Not checked

Only seed 1 was run, with a driver that only toggles, so no delay was moved on purpose
and the settling time is not measured. The tap delay, the tap count and the value that
LOADN restores come from the vendor's simulation library and are assumed. nextpnr does
not time the paths from the pins into the IDDRX2F or from the fabric into the delay
controls.
