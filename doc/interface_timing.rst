Interface timing budgets
========================

Every external interface of ``tc_fpga_top`` is either source-synchronous (the links in,
RGMII and SDRAM out), sampled in a much faster clock (SPI, MDIO) or asynchronous by
design (the pause outputs). nextpnr times the paths between registers inside the FPGA
but not the paths through the pins, so each interface gets a budget here. Figures
marked *assumed* come from data sheets of the usual parts or from a reasonable guess
for the board, and must be replaced by measured or reported values before a board is
built. All times are in ns.

SDRAM
-----

The controller runs at 100 MHz from the second PLL (``mem_clk``). The SDRAM clock pin
is driven by an output DDR cell with D0 = 0 and D1 = 1, so the SDRAM sees the inverted
clock and samples on the falling edge of ``mem_clk``. Commands, addresses, DQM and
write data leave registers clocked on the rising edge, so they reach the device half a
period (5 ns) before its clock edge, less the difference between the two output paths.

Reads use CAS latency 3. At 100 MHz either CAS latency is allowed for -6A, -7E and -75
class parts, but CL = 2 runs the -6A and -75 grades exactly at their 10 ns limit and
their CL = 2 access time is 6 to 7.5 ns, which would close the read window below. At
CL = 3 all three grades have a 5.4 ns access time and at least 2.5 ns of clock margin.
Read data is captured on the rising edge CL + 1 cycles after the READ command was
registered (``READ_CAPTURE`` in ``tc_sdram``), in the input register of each DQ pin's I/O
cell. In the chip RTL this register is the plain flop ``dq_capture``, so the ASIC keeps
its own choice of cell. The synthesis script marks the 16 flops that read the DQ pins as
I/O registers, nextpnr packs each one into the IOLOGIC of its pin, and the pack check
fails unless every DQ pin has its input register there on ``mem_clk``.

The outputs are placed the same way. Every command, address, bank, DQM, write data and
DQ enable register of ``tc_sdram`` drives only its own pin, with one active-low enable
register per DQ pin, and synthesis marks the 53 of them as output and tristate
registers of their I/O cells (``sdram_cs_n`` is tied low, because every command keeps it
low). The pack check and the routed report fail unless each output pin is driven from
the IOLOGIC of its own site on ``mem_clk`` and CLK from its output DDR cell. So every
output leaves an I/O cell clocked on the rising edge of ``mem_clk``, and the fabric
placement no longer enters the difference between a pin and CLK. An ECP5 I/O cell has one
clock and one clock enable for its input, output and enable registers, and nextpnr
applies the enable of one register to all three without a warning, so every I/O
register loads on every edge, and synthesis fails on a marked register with a clock
enable.

Device figures (Micron-class 256 Mbit SDR SDRAM data sheet, AC operating conditions
table, worst of the -6A, -7E and -75 grades, *assumed* for the part fitted):

=========  =====  ==============================================
Parameter  Value  Use
=========  =====  ==============================================
tCK (CL3)  7.5    minimum clock period at CAS latency 3
tAC (CL3)  5.4    clock to data out, maximum
tOH        3.0    data out hold after the next clock, minimum
tAS, tCMS  1.5    address and command setup
tDS        1.5    write data setup
tAH, tDH   0.8    address, command and data hold
tRCD       20     2 cycles
tRP        20     2 cycles
tRAS       44     5 cycles
tRC        66     7 cycles (tRAS + tRP)
tRFC       66     7 cycles
tWR        15     2 cycles from the last write data to PRECHARGE
=========  =====  ==============================================

Board and FPGA figures, all *assumed*:

===========================================================  ===============
Figure                                                       Range
===========================================================  ===============
internal clock to SDRAM CLK pin through the output DDR cell  2.5 to 5.0
output delay of a command or data pin minus that of CLK      -0.5 to 2.0
board trace, each way, and mismatch between traces           0.3 to 0.8, 0.2
DQ pin to the I/O cell input register (LVCMOS33 input)       0.6 to 1.0
I/O cell input register setup, hold                          0.32, 0.26
===========================================================  ===============

The two I/O cell figures come from the speed grade 8 timing model that nextpnr reads from
the Project Trellis database, which gives 0.92 to 0.97 ns from an LVCMOS33 pad to the
IOLOGIC and a setup of 0.317 ns and a hold of 0.258 ns for its input register. That model
has a single corner, so we take the fast end 0.3 ns below it for a fast part and round the
slow end up. Both stay *assumed* until the vendor's timing report for these pins is read.
The input path no longer crosses the fabric, so placement and routing cannot change it.
The output figure is the difference between two I/O cells on ``mem_clk``, the skew of
that clock between them and their output buffers, which nextpnr does not time from the
register to the pad. It stays *assumed* as well, and placement cannot change it either.

Commands, addresses and write data (half a period from launch to the device edge):

==================  =====================  ======
Check               Budget                 Margin
==================  =====================  ======
setup at the SDRAM  5.0 - 2.0 - 0.2 = 2.8  1.3
hold at the SDRAM   5.0 - 0.5 - 0.2 = 4.3  3.5
==================  =====================  ======

Read capture. With the READ registered at time 0, the device edges fall at 5 + 10 k ns
and word 0 is driven after edge k = 2, so at the capture register it is valid from
30.4 + r to 38.0 + r, where r is the round trip (clock out, both board traces and the
DQ input path). The capture edge is at 40. For example, at the middle of the range
(r = 5.65) word 0 is valid from 36.05 to 43.65, and the edge at 40 falls 3.95 ns after
it starts.

=============================  ========================  ======
Check                          Budget                    Margin
=============================  ========================  ======
round trip r                   3.7 to 7.6                -
setup at the capture register  40 - 30.4 - 7.6 - 0.32    1.68
hold at the capture register   38.0 + 3.7 - 40 - 0.26    1.44
=============================  ========================  ======

The read window fits for r between 40 - 38.0 + 0.26 = 2.26 and 40 - 30.4 - 0.32 = 9.28 ns,
which leaves 7.0 ns for a round trip that spreads over 3.9 ns. With the capture in the
fabric (DQ path 1.0 to 2.5, setup 0.2, hold 0.0) the round trip was 4.1 to 9.1 and the
margins 0.3 and 2.1, so the smaller margin grows from 0.3 to 1.44 ns.

Both margins are above 1 ns, so no separate capture clock is used. A clock from the
second PLL at a static phase could only shift the window, while the round trip already
sits near its middle (5.65 against 5.77), and it would add a crossing into ``mem_clk``
to every read.

The round-trip sweep bench (``tb/unit/trace/tb_sdram_sweep.sv``, four-state, in Icarus)
runs the controller against the SDRAM model with the tAC and tOH above and turns any DQ
bit that changes within the register's setup or hold into an unknown. In steps of 0.1 ns
it passes for r from 2.3 to 9.2 ns and fails at 2.2 ns (hold) and 9.3 ns (setup), which
matches the window above to within the step, and every point of the budget's range
passes (``runs/2026-12-22-sdram-round-trip.md``). The trace benches drive the model
through a 4.5 ns clock path and a 1.0 ns return path (r = 5.5).

Refresh is issued every 750 cycles (7.5 us) and has priority over a write burst, which
it ends with BURST TERMINATE. The longest interval seen in the unit testbench is
7.63 us against the 7.81 us that 8192 refreshes in 64 ms allow. A reset of the sdram
domain stops refresh for the 200 us initialization, which the 64 ms retention covers.

LVDS link inputs
----------------

Each link forwards a 240 MHz clock, center-aligned with 480 Mb/s DDR data on four
pairs, so the unit interval is 2.083 ns and each data edge is 1.042 ns from the
nearest clock edge at the sender. The clock enters on a PCLK pair and reaches the
IDDRX2F cells through ECLKSYNCB and the bank's edge clock tree. Each data pair goes
through a DELAYF on its way to the IDDRX2F, and both cells sit in the IOLOGIC of the
pair's own pin.

The two paths into the capture register are far from equal. The clock passes the PCLK
input buffer, ECLKSYNCB and the edge clock tree, while the data passes only its delay
cell, and the sender and the board add their own skew between clock and data. The first
two releases matched the clock insertion with a fixed delay (DELAYG in ``ECLK_CENTERED``
mode) and relied on the data sheet's centered receive figures, which asked the board to
match each data pair to its clock pair within 0.10 ns. From release 1.2 the link trains
the delay of each pair on the board and samples in the middle of the eye it finds. The
insertion delay, the sender skew and the board skew then add up to one static offset per
pair, which the delay range has to cover.

Input delay cell
~~~~~~~~~~~~~~~~

The tap delay, the tap count and what LOADN restores are taken from the vendor's
behavioural simulation library, because the tables of the data sheet and of the ECP5 and
ECP5-5G High-Speed I/O Interface guide could not be read for this budget. All of them are
*assumed*.

==========================  =======================  ========================
Figure                      Value                    Source
==========================  =======================  ========================
tap delay                   25 ps                    *assumed*
taps                        128 (0 to 127)           *assumed*
delay range                 0 to 3.175 ns            127 x 25 ps
value restored by LOADN     11 taps (0.275 ns)       ``DEL_VALUE``, *assumed*
settling time after a move  32 link clocks (267 ns)  *assumed*
==========================  =======================  ========================

``tc_link_io`` sets ``DEL_MODE "USER_DEFINED"`` and ``DEL_VALUE 11``. nextpnr 0.11.1
programs ``ECLK_CENTERED`` as 11 taps and the bitstream has no field for the mode, so a
delay held in load gives exactly the capture of release 1.1. We name the value rather
than the mode because the vendor library restores ``DEL_VALUE`` only in
``USER_DEFINED`` mode. nextpnr packs each DELAYF into the IOLOGIC of the pin that drives
it, writes ``DEL_VALUE`` as the IOLOGIC's ``DELAY.DEL_VALUE`` and keeps LOADN, MOVE,
DIRECTION and CFLAG as IOLOGIC pins, which general routing reaches from the fabric.
Whether the vendor's tools program the same 11 taps for ``ECLK_CENTERED`` is *assumed*.

The controls come from registers in the link clock, one set per pair
(``delay_load_n``, ``delay_move``, ``delay_direction`` and ``delay_limit`` of
``tc_link_io``). They follow these rules:

==============  ==========================================================================
Signal          Rule
==============  ==========================================================================
LOADN           Low restores the loaded value and holds it. Moves are ignored while it is low.
MOVE            A move is made on the falling edge. MOVE must stay high for at least one
                link clock.
DIRECTION       Low adds a tap and high removes one. It is taken at the falling edge of
                MOVE, so it must be set at least one link clock earlier.
CFLAG           High at tap 127 with DIRECTION low or at tap 0 with DIRECTION high, and a
                move in that direction is then ignored. It is not synchronized.
==============  ==========================================================================

``tc_link`` holds LOADN low until the trainer drives it, and the trainer holds it low
again when the host clears its enable bit, so both cases capture at the loaded 11 taps.
The settling time of a move is not in any figure we could read. We take 32 link clocks,
which is about 13 symbols, so it costs a small part of the roughly 200 symbols that a
sweep position gets. The pack check fails unless all 16 IDDRX2 IOLOGICs load 11 taps and
their controls are driven as ``LINK_DELAY_CONTROLS`` in the device flow expects, tied
with LOADN low (``held``) or from logic (``routed``).

Capture window
~~~~~~~~~~~~~~

The IDDRX2F setup and hold of 0.32 ns come from the Receive Centered Interface example
for GDDRX2_RX.ECLK.Centered in the High-Speed I/O Interface guide. That these figures
hold with a trained DELAYF in the data path is *assumed*. Training removes every static
offset, so the eye that the trainer finds is the unit interval less the window and the
jitter.

==================================================  ==========
Figure                                              Value
==================================================  ==========
unit interval                                       2.083
IDDRX2F setup, hold (*assumed*)                     0.32, 0.32
clock and data jitter, peak, each side (*assumed*)  0.05
eye at the IDDRX2F, 2.083 - 2 x 0.32 - 2 x 0.05     1.343
==================================================  ==========

The eye repeats every unit interval and the delay range is 1.52 unit intervals long, so
every offset leaves the middle of some eye inside the range. A whole eye of 1.343 ns only
fits if it starts within the first 3.175 - 1.343 = 1.832 ns, which is less than a unit
interval. For the worst offset the range cuts the eye at each end to the same width, and
the widest run of passing taps is then (3.175 - 2.083 + 1.343) / 2 = 1.218 ns. The trainer
takes the middle of that run, 0.063 ns from the middle of the eye.

==================================  ================================  ======
Check                               Budget                            Margin
==================================  ================================  ======
setup at IDDRX2F, worst offset      1.218 / 2 - 0.025 (one tap step)  0.58
hold at IDDRX2F, worst offset       1.218 / 2 - 0.025 (one tap step)  0.58
==================================  ================================  ======

The board therefore no longer has to match a data pair to its clock pair. A trained
delay of more than about half a unit interval makes the pair capture its neighbouring
bit, which the comma aligner absorbs, and skew between the four pairs of a link is
absorbed by the deskew queues up to three symbols (62.5 ns). Drift after training, for
example with temperature, shows up as sparse symbol errors, which the low-rate error rule
turns into a retraining.

Simulation models
~~~~~~~~~~~~~~~~~

The simulation models of DELAYF and IDDRX2F use the same figures. DELAYF delays its input
by the tap count times 25 ps and follows LOADN, MOVE, DIRECTION and CFLAG as above.
IDDRX2F replaces a bit with a random one when its data input changes within the setup
time before or the hold time after a sampling edge of ECLK, and counts the replaced bits
in ``window_violations``. The clock models have no insertion delay, so in a testbench the
eye of a pair sits at other taps than on the board. For example, a pair without skew
changes its data 1.042 ns before each clock edge, passes at taps 0 to 28 and 55 to 112,
and trains to tap 83 or 84. At the loaded 11 taps it has 0.45 ns of setup margin.

======================  =======  ================================================
Plusarg                 Default  Meaning
======================  =======  ================================================
``+iddr_setup_ps=N``    320      setup window before each ECLK edge
``+iddr_hold_ps=N``     320      hold window after each ECLK edge, under half an
                                 ECLK period
``+iddr_seed=N``        1        seed of the random bits, mixed with each
                                 instance's path
======================  =======  ================================================

A testbench must not drive the data pins through a zero delay (``assign #0``), because
Verilator 5.046 then fails to wake the DELAYF model on the data edge.

nextpnr does not time the paths from the pins into the IDDRX2F cells, so this budget and
the training are the only checks of the capture window.

Pause outputs
-------------

``link_pause`` is a register in the link clock driven straight to a true LVDS output.
The sender samples it asynchronously, so there is no setup or hold budget, only a
latency budget. The pause is raised when less than 264 slots of space remain, and the
sender may still send the frame in progress (69 slots) after it decides.

=====================================================  =================
Item                                                   Slots (20.8 ns)
=====================================================  =================
register, output buffer and board (*assumed* 10 ns)    0.5
sender decision latency, from the pin (specification)  32
frame in progress at the sender                        69
total against 264 slots of space                       101.5, margin 162
=====================================================  =================

RGMII transmit
--------------

TXD[3:0] and TX_CTL leave output DDR cells clocked by ``eth_clk``. TXC leaves an
identical cell clocked by ``eth90_clk``, which the PLL places 7/8 of a VCO period
(1.75 ns) later, so the PHY sees data that changes 1.75 ns before each TXC edge. This is
the delayed-clock timing of RGMII version 1.3, and the PHY's own transmit clock delay
must be switched off (by strap or over MDIO).

===================================================================  ==========
Figure                                                               Value
===================================================================  ==========
TskewR, data to clock at the receiver (RGMII 1.3, timing)            1.0 to 2.6
PLL phase step between CLKOP and CLKOS (7 fine steps of 0.25)        1.75
PLL phase error between the two outputs (*assumed*)                  ±0.10
output cell and buffer mismatch, TXC against data (*assumed*)        ±0.30
board mismatch, TXC against data (*assumed*)                         ±0.10
===================================================================  ==========

========================  ==========================  ======
Check                     Budget                      Margin
========================  ==========================  ======
smallest skew at the PHY  1.75 - 0.5 = 1.25 (>= 1.0)  0.25
largest skew at the PHY   1.75 + 0.5 = 2.25 (<= 2.6)  0.35
========================  ==========================  ======

The middle of the PHY's window is 1.8 ns, and 1.75 ns is the nearest setting that the
PLL's fine steps of 0.25 ns give at a 500 MHz VCO. One step later (2.0 ns, the 90 degrees
of the first releases) left 0.5 and 0.1 ns. The margins rest on the three figures marked
*assumed*. If a measured board skew of TXC against the data differs from them, CLKOS can
move by further fine steps without a new VCO frequency.

SPI
---

SCLK, CS_N and MOSI pass together through a two-flop synchronizer in the 55 MHz core
clock (18.2 ns), and the port acts on a detected rising edge of SCLK. At the maximum
SCLK of 10 MHz the half period is 50 ns. The host changes MOSI on the falling edge.

==================================================  ==============================  ======
Check                                               Budget                          Margin
==================================================  ==============================  ======
SCLK high or low long enough to be seen             50 - 2 x 18.2 = 13.6            13.6
MOSI setup to SCLK rising, sampled with SCLK        50 - 18.2 (one sample of skew)  31.8
MOSI hold after SCLK rising                         50 - 18.2                       31.8
MISO valid at the host before the next SCLK rising  100 - 4 x 18.2 - 5 - 1 - 10     11.3
==================================================  ==============================  ======

The MISO line assumes 4 core periods from the SCLK edge at the pin to the MISO register
(synchronizer, edge detection and the register), an FPGA output delay of 5 ns, 1 ns of
board and a host setup of 10 ns, all *assumed* except the core period. A trace window
read is requested eight SCLK periods (800 ns, 44 core cycles) before its first bit
leaves, and the trace answers within 15 core cycles in the unit testbench.

MDIO and MDC
------------

MDC is the core clock divided by 24, 2.29 MHz (436 ns), under the 2.5 MHz of IEEE 802.3
clause 22. MDIO is changed one core clock after MDC falls is seen, and read in the core
clock just before MDC rises through a two-flop synchronizer.

==================================================  ==================================  ======
Check                                               Budget                              Margin
==================================================  ==================================  ======
MDIO setup at the PHY (clause 22: 10)               218 - 3 x 18.2 - 5 (*assumed* out)  158
MDIO hold at the PHY (clause 22: 10)                218 + 18.2                          226
PHY output valid after MDC rising (clause 22: 300)  436 - 3 x 18.2 - 300 - 2 (board)    80
==================================================  ==================================  ======

The read line samples the pin about three core periods before the next rising edge of
MDC, after the synchronizer, so the PHY's 300 ns access time leaves 80 ns.
