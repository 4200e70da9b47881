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
eth90          125 MHz    EHXPLL_UR, CLKOS, 1.75 ns behind eth        RGMII TXC output cell only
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
EHXPLL_UR      1         5          25 MHz     500    CLKOP 125 MHz (4), CLKOS 125 MHz (4, +7/8 VCO cycle), CLKOS2 100 MHz (5)
=============  ========  =========  =========  =====  ===========================

For example, the core PLL divides 25 MHz by 5 to a 5 MHz phase detector and
multiplies by 11 through the CLKOP divider of 11, which puts the VCO at 605 MHz and
CLKOP at 55 MHz. In the second PLL one VCO period is 2 ns, a quarter of the 8 ns eth
period. A coarse phase step (CPHASE) delays an output by one VCO period and a fine step
(FPHASE) by an eighth of one (0.25 ns), both counted from CLKOP. CLKOS has the CPHASE of
CLKOP and an FPHASE of 7, so it runs 1.75 ns (78.75 degrees) after CLKOP. That is one
fine step short of 90 degrees and puts TXC near the middle of the PHY's window, as the
RGMII budget in the interface timing document shows. The PLLs are placed with BEL attributes,
because nextpnr would otherwise put the second one in the lower-left corner, nearest
to the oscillator pin after the upper-left one.

Resets
------

Every domain has an active-low reset that is asserted asynchronously and released
through ``tc_reset_sync`` in its own clock, with three flops, or six for the Ethernet
reset (see "What a lost PLL lock leaves"). The board-level part is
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
eth      second PLL lock, core PLL lock, RESET bit 8  The frame on the wire is cut, the packet FIFO is
                                                      emptied and refuses packets, and the readout skips
                                                      the rest of the integration. Correlation goes on.
sdram    second PLL lock, RESET bit 9                 A trace capture stops. Correlation goes on.
=======  ===========================================  =====================================================

The reset pin does not reach the Ethernet and SDRAM domains directly. It resets the
registers, whose reset requests return to zero, and the Ethernet domain is only reset
by the PLL locks and RESET bit 8, as the table says. The IDDRX2F cells and the pause
output register of a link are reset by its link reset, so ``pause`` is held high
whenever the link domain is in reset. The RGMII output cells have no reset, and TXC
keeps running through an Ethernet reset because PHYs expect it.

Stop ahead of a reset
~~~~~~~~~~~~~~~~~~~~~

A few registers are kept through a reset of their own domain, for example the packet
FIFO pointers, which survive a core reset so that packets already published are still
sent. If such a register were updated by an enable that the asynchronous reset clears
at the same moment, it could be left half written. Every reset whose clock still runs
is therefore preceded by a stop, a level in the clock of the domain that gates every
update of kept state. The reset asserts only after the stop has been up for a while,
and a stop that has begun always runs into its reset.

=================================  ==========================================  ==================================
Reset source                       Stop                                        Reset asserts
=================================  ==========================================  ==================================
reset pin                          ``core_stop``, three core cycles after      4 core cycles after the stop
                                   the pin falls (``tc_sync``)
RESET bit 0                        ``core_stop``, the cycle after the request  4 core cycles after the stop,
                                                                               held for 17 cycles
RESET bit 8                        ``eth_stop`` in the core clock, seen in     4 core cycles after the stop
                                   the eth clock through ``eth_write_stop``
                                   and ``tc_sync``
link loss, RESET bit 4 + L,        ``link_stop`` from ``tc_link_monitor``,     when the stop is acknowledged,
LINK_ENABLE bit L clear            seen in the link clock through ``tc_sync``  or 8 core cycles after the stop
core reset, as seen by link L      ``link_stop`` raised by ``core_stop``       with the core reset
=================================  ==========================================  ==================================

``tc_reset_board`` makes both core-clock stops with ``tc_reset_stop``. The link stop
goes into the link clock and comes back as an acknowledge through a second ``tc_sync``.
At 120 MHz the acknowledge arrives about 60 ns (three to four core cycles) after the
stop, so the 8-cycle bound (145 ns) is only reached when the link clock has stopped.
The first acknowledge after a link comes up may still be the one of the previous
stop, so the monitor counts it only after it has seen it low.

RESET bit 0 clears the very register that asks for it, so ``tc_reset_board`` stretches
the request in logic that only the core PLL lock can reset. RESET bit 9 needs no stop,
because nothing in the SDRAM domain is kept through its own reset.

The write side of the packet FIFO and the source of the header crossing are held by the
OR of ``core_stop`` and ``eth_stop`` (``write_stop``), which they sample in the core
clock, so they keep the full four cycles ahead of either reset. The Ethernet clock takes
the stop from a flop instead. ``tc_chip`` registers the OR in ``eth_write_stop``, and
only that flop feeds the ``tc_sync`` in ``tc_eth``, because the OR can glitch low when
one stop falls in the core cycle in which the other rises, and the first synchronizer
flop could catch the glitch. The flop is set by the core reset, like ``core_stop``
itself, so the Ethernet side stays stopped until the core runs again. A lost core lock
sets ``core_stop`` and the flop at once, while it resets both domains.

The register delays the stop in the Ethernet clock by one core cycle. The last load of
the packets-sent holding register, whose ``src_hold`` is ``eth_stop_seen``, must still
come before the Ethernet reset asserts. The table gives the latest time of each step
after ``eth_stop`` rises, and the earliest for the reset, with the routed delay at its
8.00 ns bound and a metastable miss in the first synchronizer flop.

=======================================================  =======
Step                                                     Time
=======================================================  =======
``eth_stop`` rises (core edge 0)                         0 ns
``eth_write_stop`` rises (core edge 1)                   18.2 ns
Reaches the first flop of ``tc_sync``                    26.2 ns
First flop takes it, one eth edge late after a miss      42.2 ns
``eth_stop_seen`` rises, the edge of the last load       50.2 ns
Ethernet reset asserts (core edge 4)                     72.7 ns
=======================================================  =======

The last load therefore comes at least 22.5 ns (2.8 eth cycles) before the reset, and two
more eth edges pass with the hold up. The reset cannot come sooner, because its path from
``u_eth_stop`` through ``u_eth_sync`` only adds delay. A core reset alone does not touch
the source of this crossing, so it sets no such limit. When an Ethernet reset ends, the
flop can still show the stop in the first eth cycle out of reset, which the settle count
of the crossing covers.

Registers kept through a reset of their own domain
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The table lists every register that a reset of its clock domain leaves alone, with the
reason it cannot be torn. Datapath registers and RAMs without a reset whose contents
are never used after a reset before they are written again (lanes, statistics, merge,
corner turn, deskew queues, 8b/10b decode) are left out.

======================================  ============  =================  =================================================
Register                                Clock         Kept through       Why it is safe
======================================  ============  =================  =================================================
``tc_pkt_fifo`` write and commit        core          core reset         Frozen from ``core_stop`` on, and after the reset
pointers                                                                 by ``write_alive``. ``pf_ready`` is low during the
                                                                         stop, so no word is stored either. Only the
                                                                         synchronous ``eth_clear`` clears them.
``held`` of the FIFO write crossing     core          core reset,        ``src_hold`` (the stop) blocks every load, and
(``tc_cdc_handshake``, no reset)                      eth clear          during and after a reset or clear the settle
                                                                         count does.
``held`` of the header crossing         core          core reset         As above, with ``src_hold`` driven by the stop.
(``tc_eth``, no reset)
``held`` of the packets-sent crossing   eth           eth reset          ``src_hold`` is the stop seen in the eth clock,
(``tc_eth``, no reset)                                                   and the last load comes at least 22.5 ns ahead
                                                                         of the reset, as worked out above.
``held`` of the FIFO read crossing      eth           eth reset          Not gated. Its destination is reset by the same
(``tc_pkt_fifo``, no reset)                                              reset and captures it only after a fresh load.
``in_packet``, ``discarding``           core          eth clear          Core-clock logic of ``linked``, which the clear
(``tc_pkt_fifo``)                                                        drops on a core edge. ``discarding`` is then set
                                                                         on purpose to drop the cut packet.
request stretch, ``u_core_stop``,       core          core reset         Reset only by the core PLL lock. Their inputs are
``u_eth_stop`` (``tc_reset_board``)                                      the synchronized pin and register bits that the
                                                                         core reset clears right after a core edge, and a
                                                                         stop that has begun runs to its reset anyway.
bridge ``write_address``,               link L        link reset         Their enables (``frame_begin``, ``write_valid``,
``base_pair``, ``write_gray`` and the                                    ``frame_publish``) and the frame store's write
frame store                                                              enable are gated by the stop in the link clock.
                                                                         A publish changes one flop, which keeps them whole
                                                                         when the reset comes without an acknowledge.
bridge ``read_count_link``,             link L        link reset         Recomputed every cycle from synchronized or kept
``write_count``, ``frame_room``,                                         values (``write_count`` in every cycle without a
``fill_high``                                                            publish), so a wrong value lasts one cycle and
                                                                         only reaches ``pause`` and the watchdog, which
                                                                         the same link reset holds.
link counters (frames good and bad,     link L        link reset         Their increments are gated by the stop.
code errors)
link counter snapshot and acknowledge   link L        link reset         Driven by the request from the core, which the
                                                                         link reset does not touch.
training result and its toggle          link L        link reset         Written once per training, and the write is
(``tc_link``)                                                            gated by the stop in the link clock.
``held`` of the training result         link L        link reset,        Loaded only from the kept result, and
crossing (``tc_cdc_handshake``, no                    core reset         ``src_hold`` (the stop) blocks every load ahead
reset)                                                                   of a core reset.
heartbeat counter, ``tc_sync``          link L        link reset         Free running or plain synchronizers, with no
stages of the read count and the stop                                    enable from the link reset.
======================================  ============  =================  =================================================

The top-level testbench checks the FIFO pointers, the three holding registers that have
a hold (header, packet FIFO write and packets sent), and each link's bridge write side
and counters, in every case. A change at the last edge before the reset asserts, or at
the first edge after it, fails the case. The read crossing's register has no hold and
is not checked. Because a load lands on a reset edge only by chance in those cases, the
Ethernet unit bench aims four resets at loads of the three holding registers, and a
build with the hold removed must see each check fire.

Both benches also check that the eth clock sees a stop, or the core reset, without a
break once it has been up for two core cycles and the Ethernet domain has been out of
reset for four eth cycles, so a stop that falls before its Ethernet reset fails. In the
unit bench this check must fire on a copy of the registered stop that falls for one core
cycle inside every Ethernet stop, and on a build whose synchronizer takes the OR again,
in 16 rounds where the Ethernet stop rises 4 ns after the core stop falls. The top-level
bench forces the chip's flop low in the same way under ``+eth_stop_drop``, which is run
by hand and not in CI.

A link clock that stops before its reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A stopped link clock cannot acknowledge the stop, so the link reset asserts 8 core
cycles after it, and the clock may come back at any moment, including within a
nanosecond of that assertion. The framer's outputs are then cleared just as the bridge
samples them, and the stop does not help, because its synchronizer needs two link edges
to pass it. The bridge is therefore built so that this race leaves whole pointers. Its
frame count is kept as the Gray code ``write_gray``. The base of the frame being written
waits in the spare entry of ``base_pair``, which every slot write moves along, and the
parity of the count selects the current entry as ``write_base``. A publish changes
exactly one of these flops, and the racing reset leaves either the old count and base or
the new ones. The binary ``write_count`` beside it only feeds ``frame_room`` and
``fill_high``, and it is rebuilt from ``write_gray`` in every cycle without a publish,
so a racing publish can leave it wrong for one cycle while the framer is in reset.

For example, the publish that takes the count from 17 to 18 moves ``write_gray`` from
011001 to 011011 and no other kept flop, so that frame is either published whole ahead
of the down item or dropped with the link reset. A frame start or slot write that races
can leave ``write_address`` or the spare base wrong, but only within the frame that the
reset drops, and the next frame start and its writes set both again.

Two assumptions remain. The flop that races must settle within the rest of its 8.3 ns
period, which we accept for an event that needs the clock to return within about a
nanosecond of the reset. The other five bits of ``write_gray`` must not glitch while
``frame_publish`` falls. Their logic does not depend on it, and we assume that a LUT
does not glitch when an input moves that does not change its output. The link counters
still take ``frame_good``, ``frames_bad`` and ``code_error`` straight from the framer
and the decoder, so the same race can leave a wrong value in LINK_FRAMES_GOOD,
LINK_FRAMES_BAD or LINK_CODE_ERRORS, but not in anything that reaches the corner turn.

The bridge stop testbench (``tb/unit/link/tb_bridge_stop.sv``) stops the link clock at
a publish and brings it back at 328 points around and after the link reset, after a
host reset and after a heartbeat loss. A tear model splits the bridge's kept registers
whenever the reset lands within 1 ns after an edge that took a framer output, keeping
the old value in a random half of the bits that changed. Every return must read on the
core side as the stopped frame or nothing, then one down item and the frames sent
afterwards, each whole and in order.

What a lost PLL lock leaves
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A PLL that loses lock resets its domains at once, with no stop, because its clock may
already be wrong or stopped and nothing can be ordered against it. When the core PLL
loses lock, the FIFO pointers, the core crossings and the board's own request logic can
be torn. We therefore let a lost core lock reset the Ethernet domain as well. The FIFO
is then emptied on both sides and the pointers are cleared, so no frame can be sent
from a torn address. When the second PLL loses lock, the Ethernet and SDRAM resets
assert at once, and PACKETS_SENT can show one wrong snapshot until the next crossing.

The core side of the packet FIFO takes the Ethernet reset only through a two-flop
synchronizer, as ``eth_clear``, which clears its write side on a core edge like any
other core-clock signal. The readout, which only the core reset clears, therefore sees
``pf_accepting`` and ``pf_ready`` fall together on the third or fourth core edge after
``eth_rst_n`` falls, and never while the change is still on its way. In that cycle the
readout stops the integration under way. PACKETS_SKIPPED takes the packets not yet
published in one add, and ``pf_abort`` cuts an open packet, whose remaining words the
FIFO drops. The packets already in the FIFO are emptied with it and count in no
register. While the lock stays lost, ``eth_clear`` holds the port closed, so every
integration that starts is skipped whole, and the port opens again once both sides have
linked. The synchronizer sees every Ethernet reset, because ``u_eth_sync`` has six
stages and so holds ``eth_rst_n`` low for more than five eth periods (40 ns), longer
than two core periods and the setup time. Assertions in ``tc_pkt_fifo`` check in every
simulation that each low pulse spans two core edges and reaches ``eth_clear``, and that
the Ethernet side captures no write word after a reset before the core side has been
cleared, which the settle count of 16 eth cycles ensures.

Clock crossings
---------------

nextpnr's set_false_path does nothing, so no crossing relies on a timing exception.
Every crossing below is synchronized by design, and each has a bound on its routed delay
that the crossing check measures on every seed (see "Measuring the crossings" below).

===========================  ========================================  ======================================
Crossing                     Signals                                   Synchronizer
===========================  ========================================  ======================================
link L to core               bridge write pointer                      gray code, ``tc_sync`` in core clock
core to link L               bridge read pointer                       gray code, ``tc_sync`` in link clock
link L to core               heartbeat toggle, code error burst,       ``tc_sync`` (``tc_link_monitor``)
                             low-rate errors, training failure,
                             watchdog expired
link L to core               training in progress                      ``tc_sync`` (``tc_link``)
link L to core               training results of the four pairs        handshake (``tc_link``), one word per
                                                                       training
core to link L               training results seen by the core         ``tc_sync`` (``tc_link``)
core to link L               training settings                         static copy (``tc_link``), see below
pins to link L               delay line end flags (CFLAG)              ``tc_sync`` (``tc_link_train``)
link L to core               comma alignment of all pairs              ``tc_sync`` (``tc_link``)
link L to core               frame and error counters                  snapshot handshake (``tc_link_counters``)
core to link L               link run, bridge reset                    ``tc_reset_sync`` in link clock
core to link L               link stop                                 ``tc_sync`` (``tc_link``)
link L to core               link stop acknowledge                     ``tc_sync`` (``tc_link``)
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
eth to core                  Ethernet reset into the packet FIFO       ``tc_sync`` (``tc_pkt_fifo``), then a
                                                                       synchronous clear of the write side
core to eth                  stop ahead of an eth reset                ``tc_sync`` (``tc_eth``) from the
                                                                       ``eth_write_stop`` flop of ``tc_chip``
PLL lock to every domain     lock                                      asynchronous assert, ``tc_reset_sync``
eth to eth90                 none (TXC output cell has constant data)  none needed
pins to core                 reset pin                                 ``tc_sync`` (``tc_reset_board``)
pins to core                 SPI SCLK, CS_N, MOSI                      ``tc_sync`` (``tc_spi_slave``)
pins to core                 MDIO input                                ``tc_sync`` (``tc_mdio``)
===========================  ========================================  ======================================

The IDDRX2F cells take the serial data from the pins on the edge clock and hand it to
the link clock inside the I/O cell, so the pair from the edge clock to the link clock
is fixed by the CLKDIVF and needs no synchronizer in the fabric. The delay lines are
moved by LOADN, MOVE and DIRECTION registers in the link clock, so they need none
either. The frame store of each bridge and the trace FIFO's RAM are written in one clock
and read in the other, which is no timing path, because the Gray pointers decide when a
word may be read.

The stop ahead of an Ethernet reset is the OR of two core-clock stops, so it is
registered in ``eth_write_stop`` before it crosses, as "Stop ahead of a reset" describes,
and the first flop of its ``tc_sync`` takes that flop's output through routing alone.

Bounds on the routed delay
~~~~~~~~~~~~~~~~~~~~~~~~~~

A synchronizer catches a late signal too, one clock later, but the logic around each
crossing counts on its timing, so every crossing has a bound on the routed delay from its
launch flop to its first synchronizer flop. For most of them the bound is the shorter of
the two clock periods: 8.33 ns between a link and the core, 8.00 ns between the core and
Ethernet, and 10.00 ns between the core and the SDRAM clock.

====================  ===================  ================================================
Rule                  Bound                Why
====================  ===================  ================================================
Gray pointer          shorter period       Two changes of the pointer are at least one
                                           source period apart. A bit that arrives within
                                           that period never lands behind the next change
                                           of another bit, so a sample is the old or the
                                           new count. Within one destination period as
                                           well, the count is at most one destination
                                           clock later than the synchronizer's two stages,
                                           which the fill and room levels assume.
level, toggle         shorter period       A single bit cannot tear, but its latency is
                                           counted: the stop acknowledge in about 60 ns,
                                           the handshake's settle count, and the trace
                                           toggles, which take one stage more than core
                                           alive so that a toggle dropped by a core reset
                                           is never seen before the clear it causes.
                                           Within the bound each synchronizer takes its
                                           stages plus at most one destination clock.
handshake             shorter period       The request and acknowledge are levels as above.
                                           The held word is loaded on the edge that flips
                                           the request and is captured at least two
                                           destination clocks after the request is first
                                           seen, so a word within the bound has at least
                                           one destination period to spare.
held word             shorter period       The trace words and the window data are loaded
                                           on the edge that flips their toggle, and the
                                           toggle passes three flops of the other clock
                                           before the word is taken, one more than a
                                           handshake's request.
static copy           two link periods     16.67 ns, derived under "Training settings and
                                           results" below.
restart step          eight core cycles    ``eclk_stop`` and ``div_reset`` change 8 core
                                           cycles (145.45 ns) apart, and reach the
                                           ECLKSYNCB, CLKDIVF and IDDRX2F in the timer's
                                           order when each arrives within one step.
reset assertion       none                 A reset asserts whenever it arrives, and its
                                           release is taken by the ``tc_reset_sync`` of the
                                           destination clock.
asynchronous input    none                 Pins, the PLL lock and CFLAG have no launch
                                           clock. Their first flop only needs to resolve.
====================  ===================  ================================================

For example, the bridge write pointer of link 2 crosses from the link clock (8.33 ns) to
the core clock (18.18 ns), so its bound is 8.33 ns, and the check fails a seed on which
any of its six bits takes more than 7.50 ns, 90 % of the bound, as the closure bar
requires 10 % over every clock target.

Training settings and results
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The training settings (TRAIN_ENABLE bit L, TRAIN_STEP, TRAIN_WINDOW and TRAIN_MIN_EYE)
are 21 bits that the link domain reads once per training, so they cross as static
values instead of through a handshake. ``tc_link`` keeps a core-domain copy that follows
the registers only while the link is not up. The link goes up in the same core cycle in
which the copy last changes, and the trainer takes its settings in its first link clock
out of reset, after the three stages of the link reset synchronizer. The copy has
therefore been still for at least two link clock periods (16.7 ns) when it is sampled,
and it stays still until the link goes down again. That is the bound that the routed
delay of these paths must meet. A register write while the link is up is used by the
next training, as the specification requires.

The results of a training (left edge, right edge, chosen tap and pass bit of each pair,
88 bits) are written into a link-domain register with a toggle bit when the training
ends, and this word crosses through ``tc_cdc_handshake``. The core side updates the
PAIR_EYE fields, the pair failure counts and LINK_TRAININGS in the cycle in which it sees
the toggle change, so a host read never mixes two trainings. Trainings end at least a
few microseconds apart, far longer than one round of the handshake (about ten core
cycles), so no result is missed. The result register and the source side of the
handshake are reset only with the core (through the link's bridge reset), so the last
results survive a link reset.

Measuring the crossings
~~~~~~~~~~~~~~~~~~~~~~~

``constraints/crossings.csv`` lists every crossing of the table, one row for each link,
direction and kind of signal (98 rows), with its two clocks from the clock table, its
launch cells, its capture cells, its bound in nanoseconds (or ``none``) and the rule that
judges its path. A source without a clock has the clock ``async``.

=============  ==========================================================================
Column         Content
=============  ==========================================================================
crossing       name, for example ``link1_read_pointer``
from_clock     launch clock (``core``, ``link0`` to ``link3``, ``eth``, ``sdram``, ``async``)
to_clock       capture clock
launch         globs on the cell names of the launch flops (or pins, PLLs, I/O logic),
               and the terms of a reset gate, each marked with a leading ``+``
capture        globs on the cell names of the first synchronizer flops, or of the flops
               that take a held word
bound_ns       bound, or ``none``
source         path rule, from the table below
=============  ==========================================================================

Cell names are those that nextpnr gives the synthesized netlist, with the instance path
in front (``u_chip.g_link[1].u_link.u_bridge.read_gray_TRELLIS_FF_Q_3``). A field can
hold several globs separated by spaces, and ``*`` and ``?`` are the only wildcards,
because brackets in a name are array indices. Only flops on the row's clock count, and a
pin, PLL, clock buffer or divider must be named in full. Synthesis names a register after
a net it touches, which can be far from its own. The second flop of a ``tc_sync`` is
often named after its input (``meta_TRELLIS_FF_DI``), so the rows name the first flops
as ``meta_TRELLIS_FF_Q*``. The flops that take a held word fare worse. The 192 that take
the Ethernet header have names that they share with the transmitter's own registers, so
the row gives each name in full. We do not write these fields by hand.
``python3 flow/crossing_check.py captures --output FILE SEED_DIR`` copies the table and
fills the capture field of every held word (or of the rows that ``--rows`` picks) with the
flops that its launch cells reach in that routed or packed design. A register's stem
with ``*`` is used where no other flop shares it, and its full name elsewhere. The
committed fields come from this command on the packed design, with ``--rows`` adding
``pll_lock_core``, whose lock resets 21 flops of ``tc_reset_board``. When a change
of the RTL renames these flops, the check fails, and the command writes them again for
review.

Every row fails when its capture globs match a flop that none of its launch cells
reaches, so a pattern cannot pass by also taking unconnected flops. The ``source`` column
names the rule of the bound table, with the handshake split into its request,
acknowledge and word, and the stops named apart from other levels. It also selects the
path rule that the launch must meet at every capture input it reaches.

============================================  =========================================
Source                                        Path from the launch cells
============================================  =========================================
Gray pointer, level, toggle, stop, handshake  Routing alone, or one LUT whose only
request, handshake acknowledge, asynchronous  non-constant input is that launch cell
input, restart step                           (a buffer or an inverter)
reset assertion                               The asynchronous reset of a flop, through
                                              routing or a tree of LUTs, from sources
                                              that the row names, as an AND of one
                                              literal per source
handshake word, held word, static copy        Any logic
============================================  =========================================

A LUT that joins two flops ahead of a synchronizer can glitch when one input falls in
the cycle in which the other rises, and the first flop can catch the glitch. That is why
a synchronized row fails on any other cell in its path, and on a second flop of any clock
in the LUT's cone, listed or not. A reset gate is different, because an AND of
active-low terms cannot assert on its own. Its output is high only while every term is
high, so a brief release while one term rises and another falls is cleared at once. The
check reads the LUT contents and tries every value of the gate's sources (at most eight).
The gate passes when exactly one of them releases the reset, with the flop's LSR polarity
taken into account, because that is the AND of one literal per source. For example,
``u_eth_sync`` takes ``eth_locked & core_locked & ~eth_hold``, and its reset pin is driven
by one LUT from the two PLL locks and the hold flop. Of the eight values only both locks
high with the hold low release it. The row names the Ethernet hold as its launch cell and
the two locks as terms (``+u_pll_core.u_pll +u_pll_eth.u_pll``). A term counts for the
gate and not for the figure, and it may be on another clock. A held word is captured under its synchronized request
and its capture enable rises only after the word is stable, so its path may hold logic.

``make report`` runs ``python3 flow/crossing_check.py routed`` on every seed. nextpnr
loads the routed JSON and runs the check as its script, which reads the routed delay of
every connection and the cell parameters, and then writes an SDF of the same design for
the cell delays. A crossing's figure is its worst path from a launch cell to a capture
pin: clock-to-out, routed delays, LUT and carry delays on the way and the setup or
recovery time of the pin, which is what nextpnr adds up for a clock pair. Clock skew is
left out, as nextpnr leaves it out. An asynchronous source starts at zero at its output,
and a pin that nextpnr does not check (STOP of the ECLKSYNCB, RST of the CLKDIVF and the
IDDRX2F) ends without a setup time. A seed fails when:

- a crossing is above 90 % of its bound,
- a row's launch or capture globs match no cell on its clock, or no path joins them,
- a row's capture globs match a cell that its launch cells do not reach,
- a path breaks the rule of its row,
- a path between flops, block RAM or I/O registers of two clocks belongs to no row,
- the largest figure of a clock pair differs by more than 2 ps from nextpnr's own worst
  path of that pair in ``report.json``,
- nextpnr, its SDF or a report cannot be read.

Rows without a bound are printed with their delay and never fail on it. A row whose
source is none of the table above is judged on its bound alone, and the check prints a
note for it. Each seed's results, with the cells and locations of every worst path and
the capture flops of every row, go into ``crossings.json`` in its folder. The check runs
on the routed delays of nextpnr's single timing corner, and paths from pins, PLLs and
CFLAG are measured but left out of the search for unlisted paths, because they have no
launch clock.

Resets from another domain
~~~~~~~~~~~~~~~~~~~~~~~~~~

A reset row also has a reset-domain rule. The flops of the row's capture clock that its
reset clears asynchronously are those whose reset pin the launch cells reach through
LUTs, and, in turn, those reached from the output of a flop already cleared, because a
reset synchronizer passes the assertion on at once. Their outputs change at a moment
unrelated to that clock, so the check follows them through LUTs, carry cells and
distributed RAM reads to the flops of the same clock. A flop there that has an
asynchronous reset of its own from another source keeps its state through this reset,
and a seed fails on it, with one path printed for each RTL line. The capture flop of a
synchronized row may take such a signal. A flop without a reset or with a synchronous
one, a block RAM input and a distributed RAM write are counted and printed as not
judged, because their contents are not kept through the reset by design.

Some kept flops are safe for reasons that the netlist does not show, and
``constraints/reset_kept.csv`` lists them by row and RTL line, with the reason. The
check prints them as argued, not checked, and fails an entry that matches nothing. All
of them are link state. A core reset clears ``link_run`` in the monitor at once, so the
link reset follows the bridge reset within a few nanoseconds and clears ``pause``, the
watchdog, ``train_busy``, the code error windows and the framer. The bridge write side,
the link counters and the training result are updated only under the stop, which is up
before every link reset that the monitor asserts. ``fill_high`` is recomputed in every
cycle and read only by flops of the same link reset.

The clock-pair figure that ``flow/report.py`` prints includes the reset assertions,
because nextpnr times a flop's reset pin like a data input. On seed 2 of release 1.4 it
is 7.69 ns from the core to link 1, and that path is the core reset into link 1's bridge
reset synchronizer, a row without a bound. The largest crossing into link 1 that the
link period bounds is 1.55 ns on that seed (``link1_result_seen``), and the training
settings take 3.17 ns of their 16.67 ns.

The self-test (``python3 flow/crossing_check.py self-test``, in CI) synthesizes and
routes two small designs between a 55 MHz and a 120 MHz clock in ``tests/cases/crossing``,
in about 7 s. The first holds a Gray pointer, a handshake and a reset synchronizer. The
handshake's acknowledge is the only path from the fast clock to the slow one, so its
figure must equal nextpnr's figure for that pair. The check must pass on the case's table
and fail on a copy with the pointer at 95 % of its bound, one with a crossing that is not
in the design, one with a crossing whose cells no path joins, one without the handshake
word, one that captures the handshake word with ``*``, and on a pair figure moved by
0.1 ns. It must pass again with the word's capture that the ``captures`` command writes.
The second design puts logic ahead of synchronizers. Its table must fail on the
OR of two flops ahead of a ``tc_sync``, on a data flop of the capture clock in a reset
gate and on an XOR of two named terms ahead of a ``tc_reset_sync``, and nowhere else, so
an inverter ahead of a ``tc_sync`` and an AND of two active-low terms and an inverted hold
pass. A term on a synchronized row must be refused, and every row of the device table must
have a path rule. A third design (``reset_domain_top.sv``) has a flag in one clock
cleared by a reset from the other, and a count in the flag's clock that takes it. The
reset-domain rule must fail the count when only its own clock's reset clears it and pass
it when the flag's reset clears it too, when it has a synchronous reset, or when the
flag reaches it through a listed synchronizer. It must also fail a row whose reset clears
nothing, a launch that matches nothing and an allowance that matches no sink, and pass
the count when an allowance names its RTL line or its cells.
