Clock and reset plan
====================

The chip runs on one core clock. Everything that has to keep pace with the outside
world (the four links, the Ethernet transmitter and the SDRAM) has a clock of its own,
and the crossings between them are few and all of a kind we have used before: two-flop
synchronizers for single bits, gray-coded pointers for the FIFOs and a request and
acknowledge handshake for wider words. The shell makes the clocks and resets in
``tc_fpga_top``, and the chip (``tc_chip``) gets them as ports.

Clocks
------

=============  =========  ==========================================  ==================================
Clock          Frequency  Source                                      Used by
=============  =========  ==========================================  ==================================
osc            25 MHz     oscillator on B3 (ULC_GPLL1T_IN)            both PLLs only
core           55 MHz     EHXPLL_UL, CLKOP                            chip core, registers, SPI, MDIO
eth            125 MHz    EHXPLL_UR, CLKOP                            MAC, packet FIFO read side
eth90          125 MHz    EHXPLL_UR, CLKOS, 90 degrees behind eth     RGMII TXC output cell only
sdram          100 MHz    EHXPLL_UR, CLKOS2                           SDRAM controller, trace FIFO read side
link edge L    240 MHz    forwarded clock of link L, ECLKSYNCB        IDDRX2F of link L
link L         120 MHz    CLKDIVF of link L (edge clock / 2)          receiver, bridge write side, pause
=============  =========  ==========================================  ==================================

Every clock has a FREQUENCY constraint in the LPF, the PLL outputs and link dividers
on their nets (``core_clk``, ``eth_clk``, ``eth90_clk``, ``mem_clk``,
``link_div_clk[L]``) and the oscillator and forwarded clocks on their ports. nextpnr
derives the same figures from the PLL parameters and the dividers, and it warns when a
derived figure and a constraint differ, which the flow treats as an error.

PLL settings
------------

The figures below were checked against the limits of the ECP5 data sheet (sysCLOCK
PLL timing): reference and feedback input 8 to 400 MHz, phase detector 3.125 to
400 MHz, VCO 400 to 800 MHz, output 3.125 to 400 MHz, dividers 1 to 128. Feedback is
taken from CLKOP in both PLLs, so the VCO runs at CLKOP times CLKOP_DIV.

=============  ========  =========  =========  =====  ===========================
PLL            CLKI_DIV  CLKFB_DIV  PFD        VCO    Outputs (divider, phase)
=============  ========  =========  =========  =====  ===========================
EHXPLL_UL      5         11         5 MHz      605    CLKOP 55 MHz (11)
EHXPLL_UR      1         5          25 MHz     500    CLKOP 125 MHz (4), CLKOS 125 MHz (4, +1 VCO cycle), CLKOS2 100 MHz (5)
=============  ========  =========  =========  =====  ===========================

For example, the core PLL divides 25 MHz by 5 to a 5 MHz phase detector and
multiplies by 11 through the CLKOP divider of 11, which puts the VCO at 605 MHz and
CLKOP at 55 MHz. In the second PLL one VCO period is 2 ns, a quarter of the 8 ns eth
period, so CLKOS runs with a coarse phase (CPHASE) one step later than CLKOP, which is
the 90 degrees that RGMII transmit needs. The PLLs are placed with BEL attributes,
because nextpnr would otherwise put the second one in the lower-left corner, nearest
to the oscillator pin after the upper-left one.

Resets
------

Every domain has an active-low reset that is asserted asynchronously and released
through ``tc_reset_sync`` (three flops) in its own clock. The board-level part is
``tc_reset_board``.

=======  ===========================================  =====================================================
Reset    Sources                                      A reset of this domain alone
=======  ===========================================  =====================================================
core     reset pin, core PLL lock, RESET bit 0        Everything in the core restarts. Every link is taken
                                                      down and its bridge reset, the statistics RAM is
                                                      swept, the merge is idle and the readout's
                                                      unpublished packet is dropped. The MAC finishes the
                                                      frame on the wire and sends the packets already
                                                      complete in the FIFO.
link L   core reset, RESET bit 4 + L, LINK_ENABLE     Link L drops its unpublished frame, goes down and
         bit L clear, loss detector of link L         presets ``pause``. Its published frames are still
                                                      read, and the other links keep correlating.
eth      second PLL lock, RESET bit 8                 The frame on the wire is cut, the packet FIFO is
                                                      emptied and refuses packets, and the readout skips
                                                      the rest of the integration. Correlation goes on.
sdram    second PLL lock, RESET bit 9                 A trace capture stops. Correlation goes on.
=======  ===========================================  =====================================================

A core reset requested through RESET bit 0 clears the very register that asks for
it, so ``tc_reset_board`` stretches the request to 16 core cycles in logic that only
the pin and the core PLL lock can reset. The link resets are made inside ``tc_link``
from the core side and synchronized into each link clock there. The IDDRX2F cells and
the pause output register of a link are reset by its link reset, so ``pause`` is held
high whenever the link domain is in reset. The RGMII output cells have no reset, and
TXC keeps running through an Ethernet reset because PHYs expect it.

The reset pin does not reach the Ethernet and SDRAM domains directly. It resets the
registers, whose reset requests return to zero, and the Ethernet domain is only reset
by its PLL lock and RESET bit 8, as the table says.

Clock crossings
---------------

nextpnr's set_false_path does nothing, so no crossing relies on a timing exception.
Every crossing below is synchronized by design and the routed delay of each is read
from the nextpnr report (the "Max delay" lines between clock domains) in the run
records.

===========================  ========================================  ======================================
Crossing                     Signals                                   Synchronizer
===========================  ========================================  ======================================
link L to core               bridge write pointer                      gray code, ``tc_sync`` in core clock
core to link L               bridge read pointer                       gray code, ``tc_sync`` in link clock
link L to core               heartbeat toggle, code error burst        ``tc_sync`` (``tc_link_monitor``)
link L to core               comma alignment of all pairs              ``tc_sync`` (``tc_link``)
link L to core               frame and error counters                  snapshot handshake (``tc_link_counters``)
core to link L               link run, bridge reset                    ``tc_reset_sync`` in link clock
core to link L edge          ``eclk_stop``, ``div_reset``              asynchronous to ECLKSYNCB and CLKDIVF,
                                                                       released in order by the core timer
core to eth                  packet FIFO write pointer                 handshake (``tc_pkt_fifo``)
eth to core                  packet FIFO read pointer                  handshake (``tc_pkt_fifo``)
core to eth                  Ethernet, IP and UDP header registers     handshake (``tc_eth``)
eth to core                  packets sent                              handshake (``tc_eth``)
core to sdram                trace FIFO write pointer                  gray code, ``tc_sync`` (``tc_trace_fifo``)
sdram to core                trace FIFO read pointer                   gray code, ``tc_sync`` (``tc_trace_fifo``)
core to sdram                flush and window requests, core alive     toggles through ``tc_sync``, words held
sdram to core                port ready, flush and window done         toggles through ``tc_sync``, words held
core to eth, sdram           RESET bits 8 and 9                        asynchronous assert, ``tc_reset_sync``
PLL lock to every domain     lock                                      asynchronous assert, ``tc_reset_sync``
eth to eth90                 none (TXC output cell has constant data)  none needed
pins to core                 SPI SCLK, CS_N, MOSI                      ``tc_sync`` (``tc_spi_slave``)
pins to core                 MDIO input                                ``tc_sync`` (``tc_mdio``)
===========================  ========================================  ======================================

The IDDRX2F cells take the serial data from the pins on the edge clock and hand it to
the link clock inside the I/O cell, so the pair from the edge clock to the link clock
is fixed by the CLKDIVF and needs no synchronizer in the fabric.
