# SDRAM read capture in the I/O cells, and TXC one fine step earlier

Two external budgets were thin in release 1.2. The SDRAM read window kept 0.3 ns of setup
margin at the slow end of the round trip, mostly because the DQ inputs crossed the fabric
to their capture register (1.0 to 2.5 ns assumed). RGMII transmit kept 0.1 ns at the upper
end of the PHY's window, because TXC sat 2.0 ns after the data against a window that ends
at 2.6 ns.

The capture register is still `dq_capture` in `tc_sdram`, on the same `mem_clk` edge
(`READ_CAPTURE`), so the chip RTL and its cycle timing are unchanged. After `synth_ecp5`,
the synthesis script selects the flops whose D input is a DQ pin, asserts that there are
16 of them and marks them `syn_useioff` with `ioff_dir "input"`, which nextpnr packs into
the IOLOGIC of each pin. The DQ pins are on the top edge, so these are SIOLOGIC cells. We
did not add a wrapper in the chip RTL because the unit testbenches compile `tc_sdram` from
fixed file lists. The Ethernet PLL now has `CLKOS_CPHASE 1` and `CLKOS_FPHASE 7`, which puts
CLKOS 7/8 of a VCO period (1.75 ns) after CLKOP. The routed configuration shows
`CLKOS_CPHASE 0000001` and `CLKOS_FPHASE 111` for that PLL, and the PLL simulation model
gives 1.750 ns between the rising edges of `eth_clk` and `eth90_clk`.

## Pack check

`make pack` synthesizes the design, packs it and now lists every DQ input register:

```
SDRAM DQ pins read by an IOLOGIC input register on mem_clk: 16, expected 16
  sdram_dq[0]  X101/Y0/SIOLOGICB    INREGMODE FF   CLK mem_clk      PASS
  ...
  sdram_dq[15] X119/Y0/SIOLOGICA    INREGMODE FF   CLK mem_clk      PASS
self-test, register in the fabric at sdram_dq[5]: sdram_dq[5] drives the fabric (self_test_capture.DI); sdram_dq[5] reaches 0 IOLOGIC cells
self-test, register on eth_clk at sdram_dq[11]: sdram_dq[11]: clocked by eth_clk
pack: 1 passed, 0 failed
```

A pin passes when the output of its input buffer goes only to the PADDI of one IOLOGIC, in
the same tile, with `MODE IREG_OREG`, `FF.INREGMODE FF`, a connected INFF and CLK on
`mem_clk`. The two self-test lines come from edited copies of the packed netlist, which the
check must reject. `make pack-self-test` does the same with a real netlist, in which
`syn_useioff` is taken off the flop of `sdram_dq[5]` before nextpnr packs it:

```
caught sdram_dq[5] drives the fabric (u_chip.u_trace.u_sdram.dq_capture_TRELLIS_FF_Q_3.M)
caught sdram_dq[5] reaches 0 IOLOGIC cells
DQ pins still in their IOLOGIC: 15 of 16
pack self-test: 1 passed, 0 failed
```

`report.py pack` on that netlist ends with `FAIL 15 of 16 DQ pins captured in their IOLOGIC,
2 faults` and `pack: 0 passed, 1 failed`. `make pack` took 349 s with synthesis and 46 s
without it, and `make pack-self-test` 40 s.

## Place and route, seed 1

The netlist is the one of commit ad7f08e (synthesis script, chip RTL and PLL settings).
`make pnr` on seed 1 took 41 min of wall time, with the top-level CI suite running beside
it on two jobs. nextpnr exited 0 and `report.py run` gave `report: 1 passed, 0 failed`,
`hold violations: 0` and the same 16 DQ registers in their SIOLOGIC cells on `mem_clk` in
the routed netlist. `ecppack --compress` wrote 1,326,081 bytes. The critical path of
`mem_clk` (8.01 ns, 5.99 ns of it routing) ends at the clock enable of the trace FIFO's
fetch register and does not pass through the capture registers.

| Clock (MHz) | Target | Release 1.2, seed 1 | This run, seed 1 | Over target |
|---|---|---|---|---|
| core | 55 | 78.29 | 80.78 | 46.9 % |
| eth | 125 | 168.78 | 156.62 | 25.3 % |
| sdram | 100 | 137.14 | 124.92 | 24.9 % |
| link 0 | 120 | 141.44 | 125.80 | 4.8 % |
| link 1 | 120 | 147.47 | 140.29 | 16.9 % |
| link 2 | 120 | 153.73 | 144.89 | 20.7 % |
| link 3 | 120 | 159.87 | 152.37 | 27.0 % |

Every clock meets its target, but link 0 keeps only 4.8 % on the committed seed, under the
10 % that the fourth release asks for. Its critical path lies wholly inside the link 0
trainer (`u_train`), whose cells the placer spread from x = 70 to x = 83, far from the DQ
pins at the top edge (x = 101 to 119), so this is a different placement of an unchanged
unit rather than an effect of the capture registers. It stays a known miss until the other
seeds have been run.

![Placement of seed 1](2026-12-22-sdram-io-capture-seed1.png)

## Budgets

| Figure | Before | After |
|---|---|---|
| DQ pin to capture register (*assumed*) | 1.0 to 2.5 | 0.6 to 1.0 |
| capture register setup, hold | 0.2, 0.0 | 0.32, 0.26 |
| read round trip r | 4.1 to 9.1 | 3.7 to 7.6 |
| range of r that fits the window | 2.0 to 9.4 | 2.26 to 9.28 |
| read setup margin | 0.3 | 1.68 |
| read hold margin | 2.1 | 1.44 |
| TXC after the data | 2.0 | 1.75 |
| RGMII margin at 1.0 ns, at 2.6 ns | 0.5, 0.1 | 0.25, 0.35 |

Both read margins are above 1 ns, so no separate capture clock was added.

## Other checks

`make lint` is clean, `make test-unit-trace` gives 56 passed, 0 failed (81 s),
`tb/unit/io/run.sh` gives 383 passed, 0 failed (148 s) and the top-level CI suite
(`tb/top/run.py --suite ci`) 34 passed, 0 failed (34 min on two jobs). The four-state run
(`tb/release/icarus.sh`), whose PLL model now starts CLKOS at the fine phase, gives 2 passed,
0 failed (83 s). All of these ran on the RTL of these commits.

Not run: seeds 2 to 4 and the four-seed report, the per-unit synthesis, the netlist
simulations, the planted faults and the release testbench list. The I/O cell
figures come from the timing model that nextpnr reads and are not the vendor's report. No
testbench yet sweeps the SDRAM round trip or checks the RGMII window at the pins.
