# Out-of-context timing of the trace unit and SDRAM controller

We placed and routed `tc_trace` on its own: the capture side in the core clock, the trace FIFO, the sdram-side port and the SDRAM controller `tc_sdram`. The targets were 73 MHz for the core clock (55 MHz plus a third) and 133 MHz for the sdram clock, which runs at 100 MHz on the board. The first run missed the sdram target badly and the core target narrowly after a first fix. Three changes brought both clocks in.

## Commands

`tb/unit/trace/ooc.sh` runs the two steps below with the ECP5 library bodies. The pre-pack script holds `ctx.addClock("clk", 73)` and `ctx.addClock("sdram_clk", 133)`.

```
yosys -p "read_slang rtl/lib/common/tc_sync.sv rtl/lib/common/tc_reset_sync.sv rtl/lib/ecp5/tc_sram_dc.sv \
    rtl/chip/tc_sdram.sv rtl/chip/tc_trace_fifo.sv rtl/chip/tc_trace_port.sv rtl/chip/tc_trace_capture.sv \
    rtl/chip/tc_trace.sv --top tc_trace" \
  -p "synth_ecp5 -nowidelut -top tc_trace -json trace.json" -p "tee -q -o stat.txt stat"
nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --placer static --seed 1 \
  --threads 1 --pre-pack clocks.py --json trace.json --report report.json --log pnr.log
```

## First run

```
ERROR: Max frequency for clock 'sdram_clk': 90.16 MHz (FAIL at 133.01 MHz)
Info: Max frequency for clock       'clk': 91.49 MHz (PASS at 73.00 MHz)
```

The sdram path started at the synchronized gray write pointer, ran through the gray-to-binary XOR chain, the FIFO level subtraction and the page comparison in the port into `write_request`, and from there through the controller's `write_ready` and the FIFO pop into the fetch enable of the read pointer (3.79 ns logic, 7.31 ns routing). We now register the decoded write pointer and the level in the FIFO and the burst request in the port. The level is then a cycle old, which only delays the start of a burst, because `read_valid` alone guards the data.

The second run reached 128.6 MHz. The level was still computed from `fetch`, which put the pop back in front of the subtractor, so the level is now taken from the registered pointers alone. That gave 138.3 MHz.

The core clock then dropped to 75.4 MHz. Its path was the queue overflow test in the capture, written with 32-bit casts that yosys turned into a 32-bit carry chain behind the 48-bit start comparison. With 4-bit arithmetic the core clock reached 111.2 MHz.

## Before and after

| Clock | Target (MHz) | First run | Registered level and request | Level from registers | 4-bit overflow test |
|---|---|---|---|---|---|
| sdram_clk | 133 | 90.2 | 113.8 | 128.6 | 138.3 |
| clk | 73 | 91.5 | 76.4 | 75.4 | 111.2 |

The remaining sdram path runs from the controller state register through `write_ready` and the FIFO pop into the read pointer's clock enable (2.02 ns logic, 5.22 ns routing). The core path runs from the tap's take through the 48-bit comparison against the start spectrum into the enables of the word queue (3.46 ns logic, 5.54 ns routing).

The crossing paths are the gray pointers and the toggles with their held words:

```
Info: Max delay posedge clk       -> posedge sdram_clk: 1.14 ns
Info: Max delay posedge sdram_clk -> posedge clk      : 1.42 ns
```

Each held word (flush count, window address, window data) is stable for at least two destination clocks before its toggle is seen, so these paths have 20 ns (sdram) or 36 ns (core) to settle.

## Utilization

LUT4 counts are nextpnr's TRELLIS_COMB, which include the carry cells.

| Unit | LUT4 | FF | EBR | MULT18X18D | Estimate |
|---|---|---|---|---|---|
| tc_trace (capture, FIFO, port, controller) | 1,493 | 875 | 4 | 0 | 3,500 LUTs, 8 EBRs |

The FIFO is 2048 words of 32 bits in four EBRs, and nothing else in the unit uses block RAM, so four of the estimated eight EBRs are free.

## Not checked

Only seed 1 was placed and hold time was not reported. The SDRAM pins are ports of the unit out of context, so the paths to and from the I/O cells are not in this run. They are budgeted with assumed figures in the interface timing document and must be read from the full-chip run once the integrator has placed the SDRAM pins.
