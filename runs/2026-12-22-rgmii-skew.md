# RGMII data to TXC skew at the PHY

The top-level testbench models the phase between TXC and the data, but nothing checked it.
TXD and TX_CTL leave `ODDRX1F` cells on `eth_clk` and TXC an identical cell on `eth90_clk`,
and the PLL model starts CLKOS at the offset that its CPHASE and FPHASE give. The cell
models have no delay and the testbench no board, so the PHY sees exactly the PLL's phase.
The unit bench of the Ethernet MAC (`tb_eth`) works on the nibbles before the output cells
and has no clock phase at all.

## Check

`tb_rgmii_monitor` now times every change of TXD or TX_CTL to the next TXC edge, rising
and falling, and reports an error outside TskewR of RGMII 1.3 (1.0 to 2.6 ns), so a top
case fails on the first three edges outside it and counts the rest. An edge that finds
the value of the edge before is skipped, because the DDR cell model glitches for zero
time at its own clock edges, and changes only count while TXC runs. A frame in which no
edge was timed is an error as well. At the end the monitor prints the number of edges
timed and the smallest and largest skew. The plusarg `+rgmii_txc_shift_ps=N` delays TXC
(N > 0) or the data (N < 0) by N ps at the PHY, standing in for board and cell mismatch.

## Results

The smoke case, run through `tb/top/run.py` and, for the shifted runs, its binary on a
copy of the case folder with the result judged by the same `check_run`. The 1.75 ns rows
use a copy of `tc_pll_eth` with CLKOS_CPHASE 1 and CLKOS_FPHASE 7, the setting of the
recomputed budget.

| PLL phase | Shift | Edges timed | Skew seen (ps) | Outside | Case |
|---|---|---|---|---|---|
| 2.0 ns | none | 50149 of 569474 | 2000 to 2000 | 0 | pass |
| 2.0 ns | TXC 1 ns later | 50149 of 569473 | 3000 to 3000 | 50149 | fail |
| 1.75 ns | none | 50149 of 569474 | 1750 to 1750 | 0 | pass |
| 1.75 ns | TXC 1 ns later | 50149 of 569473 | 2750 to 2750 | 50149 | fail |
| 1.75 ns | TXC 1 ns earlier | 50149 of 569474 | 750 to 750 | 50149 | fail |

```
rgmii: TXC shifted by 1000 ps against the data
1875038750000 rgmii: data to TXC skew 2750 to 2750 ps, outside 1000 to 2600 ps
rgmii skew: 50149 of 569473 TXC edges sampled a change, skew 2750 to 2750 ps, 50149 outside 1000 to 2600 ps
```

`check_run` turns the first of these into the case failure `testbench at 1875.04 us: rgmii
data to TXC skew 2750 to 2750 ps, outside 1000 to 2600 ps`.

The CI suite of the top-level testbench (`tb/top/run.py --suite ci`, 34 cases in 36 runs)
passes with the check in 1383 s at three jobs. Every run that sends frames saw exactly
2000 ps on all its timed edges (2,260,831 edges in all), and `mdio_phy_access`, which
sends no frame, timed none.

The shifted runs still receive all 32 packets, since a zero-delay monitor samples correctly
at any skew below a half period. Only the new check fails them.

## Not checked

The phase error of the PLL and the cell and board mismatch (±0.5 ns in all) are not
modelled, so a case only ever sees one skew, and the shift has to be given by hand.
`run.py` passes no plusargs, so the shifted runs are not part of CI.
