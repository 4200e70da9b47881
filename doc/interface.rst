Interface description
=====================

This is what the correlator shows at its pins and registers. It is meant to be enough
to verify the design from, together with the formats and rules of the specification.
Pins, banks and I/O standards are listed in the pin and bank plan, and the interface
timing budgets in the interface timing description.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Clock
     - Function
   * - ``clk_25m``
     - in
     - (reference)
     - 25 MHz oscillator, reference of both PLLs
   * - ``rst_pin_n``
     - in
     - (asynchronous)
     - board reset, active low, resets the core and link domains (the Ethernet and
       SDRAM domains are reset by the PLL locks and RESET bits 8 and 9). It is sampled in
       the core clock, so it must stay low for at least 19 ns, and the core reset asserts
       7 core cycles after it falls.
   * - ``link_clk[L]``
     - in, LVDS
     - 240 MHz
     - forwarded clock of link L, center-aligned to the data
   * - ``link_data[4L+k]``
     - in, LVDS
     - link L
     - pair k of link L, 480 Mb/s, 8b/10b
   * - ``link_pause[L]``
     - out, LVDS
     - link L
     - pause request to the sender of link L, high asks it to start no new frame
   * - ``spi_sclk``, ``spi_cs_n``, ``spi_mosi``
     - in
     - core (oversampled)
     - host SPI, mode 0, SCLK at most 10 MHz
   * - ``spi_miso``
     - out
     - core
     - host SPI data out, 0 while ``spi_cs_n`` is high and during a core reset
   * - ``rgmii_txc``
     - out
     - eth90
     - 125 MHz transmit clock, 1.75 ns after the data
   * - ``rgmii_txd[3:0]``, ``rgmii_tx_ctl``
     - out
     - eth
     - RGMII transmit data and control, double data rate
   * - ``mdc``, ``mdio``
     - out, inout
     - core
     - MDIO management, clause 22, MDC at 2.29 MHz during a frame and low between
       frames
   * - ``phy_rst_n``
     - out
     - core
     - PHY reset, from PHY_CONTROL bit 0
   * - ``sdram_*``
     - out, inout
     - sdram
     - 16-bit SDR SDRAM at 100 MHz, clock forwarded on ``sdram_clk``

Link frames
-----------

Each link carries the frames defined in the specification (Data formats, Link frames).
The receiver expects:

* 8b/10b symbols, bit ``a`` first, each pair with its own running disparity,
* at least two idle slots (K28.5 on every pair) between frames,
* spectrum numbers increasing on each link, never repeated,
* no new frame started more than 32 slots after ``link_pause`` rises,
* every sender 0 to 16 spectra behind the common time base, as set out below,
* a forwarded clock within 100 ppm of 240 MHz.

``link_pause`` rises when fewer than four frames of space are free in the link's bridge
FIFO, when the link stops ahead of a reset and whenever the link is in reset. It falls
after a reset once the link's pairs are trained, the minimum hold of 128 us has passed
and all four are aligned on idle commas, so a paused sender must keep sending idles.
Every realignment holds ``link_pause`` for 128 to 238 us after the link reset. A link
that publishes no frame for 136.5 us goes down and trains again, so a sender that idles
for longer than that while it is not paused costs a realignment.

Sender schedule
~~~~~~~~~~~~~~~

Every sender numbers its spectra on one common time base, which starts a spectrum every
2.56 us. A sender is due to start the frame of spectrum s its lag after the time base
starts s. The lag may differ from link to link and drift with the sender's clock, but it
must stay within 0 to 16 spectra (0 to 40.96 us), parts of a spectrum included. The
sender keeps to this schedule as follows:

1. While ``link_pause`` is low and nothing is owed, it starts each frame when it is due.
2. While ``link_pause`` is high it starts no new frame. The spectra that fall due in the
   meantime are owed.
3. When ``link_pause`` falls after 100 us or less, it sends what it owes, oldest first,
   with two idle slots between frames (up to 1.73 frames a spectrum), until it is back on
   its schedule. Back-pressure never holds a sender longer than 91 us with the largest
   FRAME_TIMEOUT, so it never makes a sender drop a spectrum.
4. When ``link_pause`` falls after more than 100 us, it drops what it owes and starts
   with its current spectrum, the newest one that is already due. That frame can start
   up to one spectrum late on the sender's schedule. Every realignment ends this way.

Senders on this schedule keep the link skew that admission relies on. In steady traffic,
and across one realignment or frame timeout of any link, no frame starts more than 16
spectra below the newest frame already sent on any link (Link protocol model check, One
event within the lag). Two frame timeouts in turn can stretch this, to 21 spectra with
every sender at lag 0, within the admission margin of 32, and with FRAME_TIMEOUT 0 it has
no bound (specification, Sender hold-off).

The skew of 16 spectra between frames is a consequence of the lag and not a rule a sender
can design to, because a sender can keep it in steady traffic and still break it when it
returns. For example, a sender 16.5 spectra behind the time base always starts a frame
16 spectra below the newest one in steady traffic. After a realignment its current
spectrum may have fallen due up to one spectrum before the release, and if the release
comes within half a spectrum after the leading senders started their next spectrum, its
first frame is 17 below their newest (top-level case ``late_first_frame_beyond_lag``).
Within the lag that first frame is at most 16 below.

UDP packets
-----------

Each integration leaves as 32 packets in channel order. The UDP payload is 1392 bytes in
packet format version 2, with every field big-endian.

.. list-table::
   :header-rows: 1

   * - Offset
     - Bytes
     - Field
   * - 0
     - 1
     - packet format version (2)
   * - 1
     - 1
     - channel
   * - 2
     - 2
     - integration length N of this integration
   * - 4
     - 8
     - I0, first sub-integration of the integration
   * - 12
     - 2
     - number of sub-integrations merged into it
   * - 14
     - 1
     - flag multiple K
   * - 15
     - 1
     - step shift S (bits 7:4) and warm-up length W (bits 3:0)
   * - 16
     - 2
     - MAD floor F
   * - 18
     - 2
     - flagged-cell count of the channel (uint16)
   * - 20
     - 12
     - reserved, zero
   * - 32 + 10b
     - 10
     - cell of baseline b: real (int32), imaginary (int32), weight (uint16)

The sums, weights and count are defined in the specification (Merge and readout). The
Ethernet, IPv4 and UDP headers take their addresses and ports from the registers below,
as they were when the frame started. The IPv4 identification is 0 with the
don't-fragment flag set, the TTL is 64 and the UDP checksum is 0. Frames are separated
by a 13-byte gap, so a packet takes 1459 byte times on the wire.

SPI transfers
-------------

.. list-table::
   :header-rows: 1

   * - Field
     - Bits
     - Content
   * - command
     - 8
     - 0x02 write, 0x03 read, any other value ends the transfer
   * - address
     - 16
     - word address, most significant bit first
   * - dummy
     - 8
     - reads only
   * - data
     - 32 per word
     - most significant bit first, address incremented after each word

A write takes effect when its 32nd bit is received. ``spi_mosi`` is sampled on the rising
edge of ``spi_sclk`` and ``spi_miso`` changes just after it, in the core clock. SCLK high
and low times and the setup of ``spi_cs_n`` must each be at least two core clocks
(36.4 ns). A read word is sampled eight SCLK periods before its first bit, so a counter
shows its value at that moment. The port reads each next word ahead, but a read's side
effects (the latch of a high half, the count of a refused window read) act only for a
word whose first bit the host clocks. A word that is fetched ahead and not clocked, such
as the one after the last word of a transfer, or the first word of a read cut in its
dummy byte, changes nothing. While the core is in reset the port ignores SCLK, and a
transfer that was in progress is dropped. The port then waits for ``spi_cs_n`` to rise
before it takes a new command, so the first command after a reset must start with a
new chip select.

Registers
---------

All registers are 32 bits wide and in the core domain. Unused bits read 0, writes to
read-only registers and unmapped addresses are ignored, and unmapped addresses read 0.
A core reset, including one requested through RESET bit 0, returns every register
except PACKETS_SENT to its reset value.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields and effect
   * - 0x0000
     - ID
     - RO
     - 0x54434F52
     - "TCOR"
   * - 0x0001
     - VERSION
     - RO
     - 0x00010000
     -
   * - 0x0002
     - CONTROL
     - RW
     - 0x1
     - [0] run. Clearing it drops every link's items and idles the corner turn after the
       sub-integration under way, which is still processed (specification, Corner turn
       and admission). Setting it starts a new epoch on every link, with START applied.
   * - 0x0003
     - RESET
     - RW
     - 0x0
     - [0] core reset request, a pulse that reads 0. [7:4] link L held in reset while
       set. [8] eth domain held in reset. [9] sdram domain held in reset. The core and
       eth resets assert 4 core cycles after the write takes effect, a link reset within
       8 core cycles.
   * - 0x0004
     - LINK_ENABLE
     - RW
     - 0xF
     - [3:0] a cleared bit holds that link in reset, as RESET [7:4] does
   * - 0x0005
     - START_LO
     - RW
     - 0
     - START [31:0], sub-integration number used in the admission boundary of every
       epoch whose first frame is read later
   * - 0x0006
     - START_HI
     - RW
     - 0
     - [10:0] START [42:32]
   * - 0x0007
     - FRAME_TIMEOUT
     - RW
     - 2200
     - [15:0] frame timeout in core cycles (2200 is 40 us), stored clamped to at most
       2750 (50 us). The value 0 disables the timeout and gives up the link skew bound
       (specification, Sender hold-off).
   * - 0x0008
     - INT_LENGTH
     - RW
     - 16
     - [7:0] N. A value below 16 is stored as 16. Used at the next integration start.
   * - 0x0009
     - FLAG_K
     - RW
     - 214
     - [7:0] K, flag multiple k = K / 8. Used from the next integration start.
   * - 0x000A
     - STEP_SHIFT
     - RW
     - 2
     - [3:0] S. Used from the next integration start.
   * - 0x000B
     - MAD_FLOOR
     - RW
     - 128
     - [15:0] F. Used from the next integration start.
   * - 0x000C
     - WARMUP
     - RW
     - 15
     - [3:0] W. Used from the next integration start.
   * - 0x0010
     - ETH_DST_MAC_HI
     - RW
     - 0xFFFF
     - [15:0] destination MAC [47:32]
   * - 0x0011
     - ETH_DST_MAC_LO
     - RW
     - 0xFFFFFFFF
     - destination MAC [31:0]
   * - 0x0012
     - ETH_SRC_MAC_HI
     - RW
     - 0x0200
     - [15:0] source MAC [47:32]
   * - 0x0013
     - ETH_SRC_MAC_LO
     - RW
     - 0x00000001
     - source MAC [31:0]
   * - 0x0014
     - IP_SRC
     - RW
     - 0xC0A8010A
     - source IPv4 address (192.168.1.10)
   * - 0x0015
     - IP_DST
     - RW
     - 0xC0A80101
     - destination IPv4 address (192.168.1.1)
   * - 0x0016
     - UDP_PORTS
     - RW
     - 0x12341234
     - [31:16] source port, [15:0] destination port
   * - 0x0018
     - MDIO_COMMAND
     - RW
     - 0
     - writing starts a frame: [31:30] operation (01 write, 10 read, others ignored),
       [29:25] PHY address, [24:20] register, [15:0] write data. Reads back the last
       value written, also one that was ignored. A command written while busy is
       ignored.
   * - 0x0019
     - MDIO_STATUS
     - RO
     - 0
     - [16] busy, [15:0] data of the last read
   * - 0x001A
     - PHY_CONTROL
     - RW
     - 0x1
     - [0] drives ``phy_rst_n``
   * - 0x0020
     - STATUS
     - RO
     -
     - [0] statistics ready (clear sweep done), [1] packet FIFO accepting, [2] an
       integration is open, [7:4] link L up
   * - 0x0021
     - SUBINT_LO
     - RO
     -
     - [31:0] of the corner turn's current sub-integration. Reading it latches
       SUBINT_HI, with the upper bits sampled together with the word read.
   * - 0x0022
     - SUBINT_HI
     - RO
     -
     - [10:0] the upper bits latched by the last SUBINT_LO read
   * - 0x0023
     - SUBINTS_DONE
     - RO
     - 0
     - processed sub-integrations whose last cell passed the merge
   * - 0x0024
     - PACKETS_SENT
     - RO
     - 0
     - frames sent complete on RGMII, counted in the eth domain and cleared only by an
       eth reset, read as a synchronized snapshot
   * - 0x0025
     - PACKETS_LOST
     - RO
     - 0
     - packets not sent because their readout was abandoned at a bank swap
   * - 0x0026
     - PACKETS_SKIPPED
     - RO
     - 0
     - packets not sent because the packet FIFO was not accepting
   * - 0x0030
     - TRAIN_ENABLE
     - RW
     - 0xF
     - [3:0] link L trains its pairs at every realignment. A cleared bit holds each of the
       link's delays at its initial value (11 taps) from the next realignment on.
   * - 0x0031
     - TRAIN_RETRAIN
     - WO
     - 0
     - writing 1 to bit L (of [3:0]) takes link L down once, and it trains again. Reads
       0. Ignored for a link that is held in reset or not up.
   * - 0x0032
     - TRAIN_STEP
     - RW
     - 2
     - [4:0] taps between sweep positions, stored clamped to 2 to 16
   * - 0x0033
     - TRAIN_WINDOW
     - RW
     - 128
     - [7:0] symbols checked at each position, stored clamped to 16 to 128
   * - 0x0034
     - TRAIN_MIN_EYE
     - RW
     - 16
     - [6:0] narrowest passing run in taps, stored clamped to 1 to 127
   * - 0x0040 + 8L
     - LINK_FRAMES_GOOD
     - RO
     - 0
     - frames of link L published whole
   * - 0x0041 + 8L
     - LINK_FRAMES_BAD
     - RO
     - 0
     - frames of link L dropped by the receiver
   * - 0x0042 + 8L
     - LINK_CODE_ERRORS
     - RO
     - 0
     - code and disparity errors on link L
   * - 0x0043 + 8L
     - LINK_DOWNS
     - RO
     - 0
     - times link L went down
   * - 0x0044 + 8L
     - LINK_FRAMES_DROPPED
     - RO
     - 0
     - frames of link L dropped by the corner turn: below the admission boundary, late,
       duplicate, or read while ``run`` is clear
   * - 0x0045 + 8L
     - LINK_STATE
     - RO
     -
     - [0] up, [1] aligned, [2] admitted, [3] pending, [4] training, [11:8] cause of
       the last down (0 none since the core reset, 1 heartbeat, 2 error burst, 3
       low-rate errors, 4 frame timeout, 5 training failure, 6 host reset or enable
       cleared, 7 retrain command, 8 watchdog: no frame published for 136.5 us)
   * - 0x0046 + 8L
     - LINK_TRAININGS
     - RO
     - 0
     - [15:0] trainings of link L completed, [31:16] of them failed (each saturating)
   * - 0x00C0 + 4L + k
     - PAIR_EYE
     - RO
     - 0
     - pair k of link L in the last completed training: [6:0] left edge, [14:8] right
       edge, [22:16] chosen tap, [23] passed (widest run at least MIN_EYE), [31:24]
       trainings that this pair failed (saturating). Edges and the chosen tap are tap
       numbers. A pair with no passing position shows left 0, right 0, chosen 0 and
       [23] clear. The fields of one training are written together.
   * - 0x0080
     - TRACE_CONTROL
     - RW
     - 0
     - [1:0] link to trace, latched when the capture is armed. Writing bit 31 arms the
       capture when it is idle or done, and aborts it when it is armed or capturing. An
       arm is ignored while the SDRAM side is not ready.
   * - 0x0081
     - TRACE_START_LO
     - RW
     - 0
     - first spectrum number to capture [31:0]
   * - 0x0082
     - TRACE_START_HI
     - RW
     - 0
     - [15:0] first spectrum number [47:32]
   * - 0x0083
     - TRACE_STATUS
     - RO
     -
     - [1:0] state (0 idle, 1 armed, 2 capturing, 3 done), [2] SDRAM ready, [5:4]
       latched link, [10:8] stop reason (0 none, 1 full, 2 gap, 3 abort, 4 SDRAM reset,
       5 FIFO overrun), [31:16] window words refused during a capture and clocked out
       by the host (saturating). A read cut in its dummy byte counts nothing.
   * - 0x0084
     - TRACE_FRAMES
     - RO
     -
     - records stored completely
   * - 0x0085
     - TRACE_STOP_LO
     - RO
     -
     - [31:0] of the spectrum number of the frame that was refused (gap or full), or
       else of the first frame not stored completely. Reading it latches TRACE_STOP_HI.
   * - 0x0086
     - TRACE_STOP_HI
     - RO
     -
     - [15:0] the upper bits latched by the last TRACE_STOP_LO read
   * - 0x0087
     - TRACE_READ_ADDR
     - RW
     - 0
     - base word address of the trace window
   * - 0x8000 to 0xFFFF
     - TRACE_WINDOW
     - RO
     -
     - word TRACE_READ_ADDR + (address - 0x8000) of the trace memory, modulo its size.
       Served only while the capture is idle or done. A refused word reads as zero.

The trace memory begins with the spectrum number F of the first record (word 0 holds
bits [31:0], word 1 bits [47:32] in its low half). Record n follows at word 2 + 64n and
holds the payload slots 0 to 63 of spectrum F + n, with byte k of a slot in bits 8k+7 to
8k. Each 32-bit word takes two SDRAM columns, low half first.

A capture starts with the first frame taken by the corner turn whose spectrum number is
at least TRACE_START. It stops when the next record would not fit or when a frame's
spectrum number is not one more than the previous one, so the records of a capture are
consecutive spectra and one spectrum number serves them all. For example, a capture
armed with TRACE_START = 5000 that is offered spectra 4990 to 5299 and then 5301 reads
5000 in word 0 and 0 in word 1, has slot 0 of spectrum 5002 at word 130, and ends with
TRACE_FRAMES = 300, TRACE_STOP = 5301 and stop reason 2.

256 Mbit is 2^23 words, so it holds (2^23 - 2) / 64 = 131,071 records, and the top 62
words are never written. A record is one spectrum of 2.56 us, so a full capture covers
0.3355 s of one link at 800 Mb/s (390,625 spectra/s), 0.66 % more than a third of a
second.

Counters are 32 bits and wrap. Counters of the link and eth domains are read as
synchronized snapshots, so a value can be a few core cycles old.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - Register write of N, K, S, F or W during an integration
     - The integration keeps its shadow values. The new value is used from the next
       integration start. A write in the same cycle as the start decision is used by
       that integration, a write one cycle later is not.
   * - Change of N
     - The merge closes the open integration at its planned end and then skips
       sub-integrations until one is a multiple of the new N. The readout of the closed
       integration completes.
   * - Two halves of a split value (START, MAC addresses)
     - Each half takes effect on its own. Change them while the corner turn is stopped
       or accept one packet with mixed headers.
   * - SPI read of a counter while it increments
     - The value sampled eight SCLK periods before the word's first bit is returned.
       No increment is lost.
   * - Readout still sending at the next bank swap
     - The readout is abandoned, its partial packet is dropped from the FIFO, and the
       packets not yet published count in PACKETS_LOST. The merge never waits.
   * - Count write-back of channel 31 and the bank swap after an integration's last
       sub-integration, with the next drain back to back
     - The write-back goes to the closing integration's store, so the channel 31
       packet counts the last sub-integration's flags. If the next sub-integration is
       merged, its first channel starts from zero in the fresh bank.
   * - Readout while the eth domain is in reset
     - The packet being written is dropped and it and the rest of the integration count
       in PACKETS_SKIPPED.
   * - Core reset while a packet is being written
     - The unpublished packet is dropped. Packets already published, and the frame on
       the wire, are sent with good FCS. The readout writes again only after the FIFO
       is empty on both sides.
   * - Eth reset while a frame is on the wire
     - The frame is cut (TX_EN falls) and the FIFO is emptied. The packets emptied from
       the FIFO, the cut one included, count in no register.
   * - Link reset or loss while the corner turn reads the link's frame
     - The frame being read and every other published frame are still delivered. The
       link's down item follows them, and only the unpublished frame is lost.
   * - A link returns while the others are paused or skewed
     - Its admission boundary depends only on its first frame's spectrum number and
       START, so the sub-integration where it joins does not depend on timing.
   * - Trace window read during a capture
     - Returns 0. The capture is not disturbed.
   * - Write of TRAIN_STEP, TRAIN_WINDOW, TRAIN_MIN_EYE or TRAIN_ENABLE during a training
     - The training in progress keeps the values it started with. The next training
       uses the new ones.
   * - Two down causes in the same core cycle
     - The link goes down once, and LINK_STATE [11:8] shows the lower cause number.
   * - Retrain command during a training of that link
     - The link goes down, which ends the training, and a new training starts after
       the restart. The pair results keep the last completed training.
   * - Link or core reset during a training
     - The training ends and every delay of the link is loaded with its initial
       value. A link reset keeps the pair results and counts, a core reset clears them.
       A new training starts when the link reset is released.
   * - Read of PAIR_EYE as a training completes
     - Returns either the earlier or the new result of that pair, never a mix. Pairs
       of one link complete together, so reading its four registers in a row can span
       a completion, which LINK_TRAININGS shows. LINK_STATE [4] clears only once the
       new results and counts can be read.
   * - SPI transfer during a core reset
     - Dropped. The port waits for ``spi_cs_n`` to rise before the next command.
