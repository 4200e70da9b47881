# Reset-domain rule of the crossing check on release 1.6

The crossing table filed the Ethernet reset into the packet FIFO as a reset assertion
without a bound. That is right for the flops that the reset clears, but in release 1.6
the cleared write side (`linked`, `write_alive`, the pointers and the core sides of the
two handshakes) fed `pf_ready` and `pf_accepting`, and through them the readout's
flops, which only the core reset clears. A lost Ethernet lock changed them at a moment
unrelated to the core clock, through paths of different lengths, and nextpnr does not
time a reset pin's arc to the output.

## Rule

For every reset row, the check takes the flops of the capture clock whose reset pin the
launch cells reach through LUTs, adds the flops reached from a flop already cleared, and
follows their outputs through LUTs, carry cells and distributed RAM reads to flops of the
same clock. A sink with an asynchronous reset of its own from another source fails. A
sink that captures a synchronized row passes, and a sink without an asynchronous reset,
a block RAM input and a distributed RAM write are counted as not judged. Link state that
is safe for reasons the netlist does not show is listed in `constraints/reset_kept.csv`
and printed as argued, and an entry that matches nothing fails.

## Runs

On copies of the four routed seeds of a device run of 069e453 (the release 1.6 design,
with the same clocks as the release run on every seed), with the rule of b94d250. Seeds 1
and 2 were checked. The placement below is seed 1.

| Row | Cleared | Failing | Argued | Not judged |
|---|---|---|---|---|
| `eth_fifo_reset` (eth to core) | 73 | 150 | 0 | 207 (167 no reset, 40 block RAM) |
| `pll_lock_core` | 8,879 | 24 | 0 | 9,456 |
| `linkN_bridge_reset`, each | 369 | 0 | 28 | 92 |
| `linkN_link_reset`, each | 747 | 0 | 231 | 225 |
| `eth_reset`, `pll_lock_eth` | 822 | 0 | 0 | 55 |
| `sdram_reset`, `pll_lock_sdram` | 415 | 0 | 0 | 4 |

```
reset domain eth_fifo_reset (eth -> core): 73 cleared, 150 failing, 0 argued, 207 unjudged (block RAM 40, no reset 167), ... FAIL
  fail 2 at tc_pkt_fifo.sv:166 with its own reset from core_rst_n_TRELLIS_FF_Q: ...
  fail 147 at tc_readout.sv:125 with its own reset from core_rst_n_TRELLIS_FF_Q:
    u_chip.u_eth.u_fifo.linked_TRELLIS_FF_Q.Q -> u_chip.u_eth.u_fifo.store_LUT4_C_D_LUT4_A.C>F -> (carry chain) -> ... TRELLIS_FF_Q_1.DI
  fail 1 at tc_regs.sv:283 with its own reset from core_rst_n_TRELLIS_FF_Q: ... -> u_chip.u_regs.bus_read_data_TRELLIS_FF_Q.DI
reset domain pll_lock_core (async -> core): 8879 cleared, 24 failing, ... FAIL
  fail 24 at tc_pkt_fifo.sv:144 with its own reset from u_chip.u_eth.u_fifo.u_pointer_reset.chain_TRELLIS_FF_DI: ...
```

The 147 readout flops are the control block of `tc_readout` (`running`, the
PACKETS_SKIPPED add, `pf_valid`, `pf_abort`, the fetch address and the queue), and 32
of them take `pf_data`. The 24 of `pll_lock_core` are the FIFO pointers, kept through a
core reset and then cleared only by the Ethernet reset.

Before the allowance table the link rows failed too, 28 sinks a link behind the bridge
reset and 231 behind the link reset. Each group was traced in the RTL and the routed
netlist. A core reset clears `link_run` in the monitor at once, and the link reset
reached the bridge-reset sinks between 4.1 ns before and 1.46 ns after the first change
from the bridge side, and then holds until the link is up again. The bridge write side,
the counters and the training result are loaded only under the stop, whose gating LUT was
found in front of every such flop's clock enable. `fill_high` is recomputed in every cycle
and read only by `pause` and the watchdog, which the same reset holds. No group was a
fault, so these are allowances, not mends. One race stays unchecked: a link clock that
stops in the cycle in which `train_done` is high and returns as its link reset asserts
could load a torn training result (known issue 12).

## Fix and result

The write side of the packet FIFO now takes the Ethernet reset through a two-flop
synchronizer and clears on a core edge (`eth_clear`), the pointers have no asynchronous
reset, and the handshake has synchronous clears. `eth_fifo_reset` is replaced by the
level row `eth_fifo_clear`, bounded at 8.00 ns. The Ethernet reset synchronizer has six
stages, so its shortest low time of more than 40 ns spans two core periods plus setup.
Three assertions in `tc_pkt_fifo` check this and the order against the settle count in
every simulation. A build with resets of one Ethernet cycle fired the first, 2 ns pulses
fired all three, and a settle count of 1 with a reset of exactly two core edges fired the
third. On the merged design every reset row passes on every seed of the release run
(`runs/2026-12-24-release-1.7.md`).

The self-test builds a third small design in four forms and checks eleven reset-domain
cases, among them a used and a stale allowance (35 of 35 as expected, about 19 s).
