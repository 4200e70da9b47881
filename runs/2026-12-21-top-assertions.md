# RTL assertions in the top-level testbench

The RTL carries its own checks behind `ifndef SYNTHESIS`: the read side of the packet FIFO
(no read at the published pointer), the two lane assertions (no EBR port asked twice in a
cycle, no cell sum during a cell update), the bridge's hidden-item check and the statistics
unit's parameter check. The top-level build in `tb/top/run.py` had no `--assert`, so we
listed them as running only in the unit benches.

## Cause

That was wrong for the installed Verilator. Version 5.046 compiles immediate assertions by
default (its options list `--no-assert`, not `--assert`), and the model generated from the
old build command holds the packet FIFO check, guarded only by the run-time switch:

```
if (vlSymsp->_vm_contextp__->assertOnGet(2, 1)) {
    if (VL_UNLIKELY(... rd_enable & (read_pointer == published)))) {
        VL_WRITEF_NX("[%0t] %%Error: tc_pkt_fifo.sv:261: Assertion failed in %N...
```

A failed assertion or `$error` stops the simulation at once with exit code 1, so the case did
fail, but the runner gave only the symptoms (no end line, exit code, missing packets and
counter reads) and never the assertion.

## Fix

The build command now passes `--assert`, so a Verilator with another default cannot drop the
checks, and the runner reads the simulator's output and puts its first two `%Error` or
`%Fatal` lines first among the reasons of the case. `run.py --self-test` (the CI check
`top-self-test`) feeds the runner such a message and fails unless it is named.

## Planted assertion

We inverted the packet FIFO assertion in a scratch copy of `tc_pkt_fifo.sv` (`read_pointer !=
published`), listed the copy in place of the RTL file with `--sources`, and ran the smoke case
once with the new build command and once with the old one (commit 78ca138). Both stopped at
the first packet read, at 1,668.34 us:

```
[1668340000000] %Error: tc_pkt_fifo.sv:261: Assertion failed in tb_top.dut.u_chip.u_eth.u_fifo: packet FIFO: read at the published pointer 0
```

| Runner | Build | Verdict of `smoke` |
|---|---|---|
| before (78ca138) | no `--assert`, assertions on by default | `FAIL smoke: simulation did not finish (exit 1); simulation exit code 1; only 0 packets captured, 32 expected; ...` |
| after (9543e60) | `--assert` | `FAIL smoke: simulator: [1668340000000] %Error: tc_pkt_fifo.sv:261: Assertion failed in tb_top.dut.u_chip.u_eth.u_fifo: packet FIFO: read at the published pointer 0 / ...` |

The scratch copy was deleted afterwards. No RTL file changed.

## With the checks on

On the tree of commit 41e5baf no assertion fired in the top-level CI suite
(`python3 tb/top/run.py --suite ci --jobs 3`, `33 passed, 0 failed` in 742 s), in the release
case `count_largest_n255`, or in the smoke case on the RTL and on the synthesized netlist
(`tb/release/netlist.sh`, `5 passed, 0 failed`). The netlist itself holds no RTL assertion,
because synthesis leaves them out. The release-only case `ethernet_rate_n16` and the coverage
build were not rerun for this change.
