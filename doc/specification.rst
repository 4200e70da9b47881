Correlator specification
========================

The correlator takes channelized samples from eight dual-polarization antennas, forms
all 136 products of its 16 inputs in 32 channels, and averages them in sub-integrations
of 32 spectra. Every cell (one baseline in one channel) of a sub-integration is checked
against a running median and median absolute deviation (MAD) of its own power, and the
cells that pass are added into integrations of N sub-integrations with a weight count.
Each integration leaves as 32 UDP packets, one per channel.

The prototype runs the chip's RTL on an LFE5U-85F-8 in the CABGA756 package. The chip
hierarchy (``tc_chip``) is written as the ASIC will have it. Every SRAM is an instance of
``tc_sram_1r1w``, ``tc_sram_dc`` or, for the two small count stores, the register file
``tc_regfile``, every clock gate a ``tc_clock_gate`` and every divided clock a
``tc_clock_div``. Each wrapper has a generic body and an ECP5 body, and the ECP5 bodies
map to block RAM (EBR), distributed RAM and clock enables. Logic behind a clock gate runs
on ``gated_clk`` with ``gated_enable`` as its clock enable. The generic body gates the
clock through a latch and holds ``gated_enable`` high, and the ECP5 body passes the clock
and gives ``enable`` or ``test_enable`` as ``gated_enable``. No chip module uses a clock
gate at present. The MDIO master gates its MDC output in plain core-clock logic, because
MDC only leaves the chip and no logic inside runs on it. The FPGA shell (``tc_fpga_top``)
holds the PLLs, the I/O cells, the edge-clock gearing of the links and the board-level
reset.

Every result (visibilities, flags, weights, the packets' contents) depends only on the
frames that arrive whole on each link and on the register settings. It never depends
on arrival timing, link skew, pauses or the order in which links deliver. The Python
model in ``model/`` defines the results bit for bit, and the RTL is checked against it.

Data path
---------

.. code-block:: text

   4 links --> link receiver --> bridge FIFO ==> corner turn --> broadcast --> 34 lanes
   (480 Mb/s x 4 pairs, 120 MHz)      (55 MHz core)                  |
                                                                     v drain
   RGMII <-- MAC <-- packet FIFO <== readout <-- merge <-- statistics and flagging
   (125 MHz)                          (55 MHz core)

Data formats
------------

Samples
~~~~~~~

A sample is one input's value in one channel of one spectrum: 8-bit two's complement
real and imaginary parts. Link L carries inputs 4L to 4L+3. Input 2a is antenna a in
polarization X and input 2a+1 the same antenna in polarization Y. Spectrum numbers are
48 bits and are common to all links, because one channelizer timebase feeds them.

Link frames
~~~~~~~~~~~

A link has four data pairs. Every byte travels as an 8b/10b symbol, bit ``a`` first,
and each pair keeps its own running disparity. A slot is four bytes, byte k on pair k.
One frame carries one spectrum of one link in 69 slots:

.. list-table::
   :header-rows: 1

   * - Slot
     - Pair 0
     - Pair 1
     - Pair 2
     - Pair 3
   * - 0
     - K27.7
     - K27.7
     - K27.7
     - K27.7
   * - 1
     - h0
     - h1
     - h2
     - h3
   * - 2
     - h4
     - h5
     - h6
     - h7
   * - 3 + 2c
     - input 0 re
     - input 0 im
     - input 1 re
     - input 1 im
   * - 4 + 2c
     - input 2 re
     - input 2 im
     - input 3 re
     - input 3 im
   * - 67
     - r0
     - r1
     - r2
     - r3
   * - 68
     - K29.7
     - K29.7
     - K29.7
     - K29.7

Here c is the channel (0 to 31). Header bytes h0 to h5 hold the spectrum number with h0
the most significant, h6 the link number and h7 the format version (1). The CRC is
CRC-32 as used by Ethernet and zlib (reflected, polynomial 0x04C11DB7, initial value and
final XOR 0xFFFFFFFF) over the 264 bytes h0 to h7 and the payload in slot order. Its
value r goes out least significant byte first (r0 = r & 0xFF).

Between frames the sender sends K28.5 on every pair, at least two idle slots. The
receiver aligns each pair on the K28.5 comma and deskews the four pairs on the start
slot, the only slot with K27.7 on all four pairs. A frame is bad, dropped whole and
counted, when its CRC, link number or version is wrong, when it contains a code or
disparity error or a control character where data belongs, when its end is missing, or
when a new start arrives inside it (then the earlier frame is bad and the new one is
received).

Senders send the frames of one link in increasing spectrum order and never send a frame
twice. A sender that sees ``pause`` asserted starts no new frame and finishes the one in
progress. Its reaction time, from the pin to its decision, is at most 32 slots.

Every sender runs 0 to 16 spectra (0 to 40.96 us) behind the common time base, parts of a
spectrum included: unless ``pause`` has held it, it starts the frame of spectrum s that
long after the time base starts s. The link skew that admission relies on follows from
this lag (see Sender hold-off).

Cells and sub-integrations
~~~~~~~~~~~~~~~~~~~~~~~~~~

Baseline b is the pair of inputs (i, j) with i <= j, numbered row by row over the upper
triangle, so (0,0) is 0, (0,15) is 15, (1,1) is 16 and (15,15) is 135. Lane l owns
baselines 4l to 4l+3, and b mod 4 is the baseline's slot q in its lane. The cell index
is ``channel * 136 + b``, from 0 to 4351.

The product of a baseline is x_i times the complex conjugate of x_j::

   re = xr_i * xr_j + xi_i * xi_j
   im = xi_i * xr_j - xr_i * xi_j

A sub-integration is the 32 spectra from 32 sigma to 32 sigma + 31, where sigma is the
sub-integration number (43 bits). A cell's sub-integration sum is 22-bit signed in both
parts. The largest product part is 2 x 128 x 128 = 2^15, so 32 of them need at most 21
bits and a sign.

Integrations and packets
~~~~~~~~~~~~~~~~~~~~~~~~

An integration collects the sub-integrations from I0 to I0 + N - 1, where I0 is a
multiple of N and 16 <= N <= 255. The integration buffer holds, per cell, a 32-bit real
sum, a 32-bit imaginary sum and an 8-bit weight (the number of sub-integrations in which
the cell was accepted). 255 sums of 22-bit values fit in 30 bits.

Each packet carries one channel of one integration as a 1392-byte UDP payload in
packet format version 2: a 32-byte header with the integration's settings and the
channel's flagged-cell count, then the 136 cells of the channel in baseline order, each
with its real and imaginary sums and its weight. The byte layout is given in the
interface description (UDP packets). Format version 1 had no count and kept header bytes
18 to 31 reserved. The link frame format stays at version 1.

The Ethernet frame around it is ordinary IPv4 and UDP: destination and source MAC,
EtherType 0x0800, an IPv4 header with total length 1420, identification 0, the
don't-fragment flag, TTL 64, protocol 17 and its header checksum, then the UDP header
with length 1400 and checksum 0. MAC addresses, IP addresses and ports come from
registers. With preamble, FCS and the MAC's 13-byte gap a packet takes 1459 bytes on the
wire.

Rates and margins
-----------------

.. list-table::
   :header-rows: 1

   * - Quantity
     - Derivation
     - Figure
   * - Spectrum period
     - 1 / 390,625 spectra/s
     - 2.56 us, 140.8 core cycles
   * - Link payload
     - 256 bytes per spectrum
     - 800 Mb/s a link, 3.2 Gb/s in all
   * - Link capacity
     - 4 pairs x 480 Mb/s x 8/10, frames of 69 slots plus 2 idle slots
     - 676,056 frames/s, 1.73 times the spectrum rate
   * - Broadcast
     - 1024 cycles per block of 8 spectra
     - 128 of 140.8 cycles a spectrum (91 %)
   * - Drain, statistics, merge
     - 4352 cells per sub-integration, one per cycle
     - 4352 of 4505.6 cycles (96.6 %)
   * - Core slip budget
     - 4505.6 - 4352
     - 153 cycles per sub-integration
   * - Highest sustained rate
     - 55 MHz / 4352 x 32 spectra
     - 404,411 spectra/s, 828 Mb/s a link
   * - Bridge FIFO
     - 1536 slots / 66 slots per frame
     - 23 frames, 59 us
   * - Pause threshold
     - fewer than 4 frames (264 slots) free
     - covers the frame in flight and one started within the 32-slot reaction time
   * - Ethernet at N = 16
     - 32 x 1459 bytes per 16 x 81.92 us
     - 285.0 Mb/s, readout 373 us of 1311 us
   * - Trace
     - (2^23 - 2) / 64 words a record, 2.56 us a record, 800 Mb/s into 1.6 Gb/s of SDRAM
     - 131,071 records, 0.3355 s of one link

Because the statistics unit takes 4352 of the 4505.6 cycles of a sub-integration,
every bubble between units counts against the 153-cycle slip budget.

Link receiver and bridge
------------------------

The forwarded 240 MHz clock enters on the bank's PCLK pair and drives an ECLKSYNCB and a
CLKDIVF, which give the 120 MHz link clock. Each data pair goes through an IDDRX2F,
four bits per link clock with Q0 the earliest bit. A gearbox per pair turns them into
10-bit symbols, the pair aligns on K28.5, and the symbols are decoded with a disparity
check. The four pairs are deskewed on the start slot. The framer checks the header and
CRC while it writes the frame's 66 data slots (header and payload) into the bridge FIFO,
and publishes the frame to the read side only when it ended good.

Alignment slips a pair by one bit per symbol until K28.5 shows, which relies on the
sender idling while ``pause`` is high, and it is not redone while the link is up. The
deskew queues are four symbols deep per pair. Code and disparity errors count only once
the pairs are deskewed, because before that an idle stream can look wrong in any slot.
An invalid symbol counts one code error, and its invalid sub-block leaves the running
disparity unchanged, so the symbols after it can count disparity errors as well until an
unbalanced sub-block sets the disparity again. A control character where data belongs
makes the frame bad but is no code error.

The bridge FIFO holds 23 frames (1536 slots in three EBRs) and crosses into the core
clock with Gray-coded frame counts. The write side keeps its published count in Gray
code and prepares the next frame's base ahead of the publish, so a publish changes a
single kept flop. A link clock that comes back just as its link reset asserts therefore
leaves the frame being published either published whole ahead of the down item or
dropped, and never a torn pointer. ``pause`` is driven from the write side's own fill
count, so it never underestimates the fill. It is asserted once 20 frames are held,
counting the frame being written, which leaves room for the frame in flight and one more
that the sender may start within its 32-slot reaction time. A frame that starts while 23
are held has no room and is counted as bad.

The core side presents each link as a stream of items: frames, each with its spectrum
number, and down items. The corner turn either drops the head item or takes a frame,
and the bridge then streams the frame's 64 payload slots. A down item follows every
frame that was published before the link was lost, so taking a link down never throws
away a frame that arrived whole.

Link loss and realignment
~~~~~~~~~~~~~~~~~~~~~~~~~

A link goes down when:

* its heartbeat (a toggle from the link clock domain) is not seen for 10 us,
* more than 15 code errors arrive within 4096 slots,
* at least one code error arrives in each of two consecutive windows of 4096 slots (the
  low-rate rule below),
* training fails (see Trained capture),
* the frame timeout expires (default 40 us, at most 50 us, counted only while the corner
  turn waits for that link and the FIFO holds nothing published, and disabled by the
  value 0),
* the link publishes no frame for the watchdog time of 136.5 us (see Link watchdog),
* the host resets it or clears its enable bit.

The link first raises its stop, which freezes the bridge's write side and the link
counters and raises ``pause``. Once the link clock has acknowledged the stop, or after 8
core cycles if that clock has stopped, the link domain is held in reset with ``pause``
preset, so no frame is accepted into logic in reset. Only the unpublished frame is
lost. The core
runs the edge-clock restart every 20 us (CLKDIVF held in reset and ECLKSYNCB stopped,
then released in that order), because a heartbeat cannot show a returning clock while
the divider is held. The link is up again once a heartbeat follows. Each pair's delay
is then trained (below), and ``pause`` is released when training has finished, the
minimum hold has passed (see Sender hold-off), all four pairs are aligned on idle commas
and the FIFO has room. This is before deskew, because a
paused sender sends only idles and the first frame's start slot is what deskews the
pairs. The host can also take a link down with a retrain command, which counts as a
down like the others.

Low-rate error rule
^^^^^^^^^^^^^^^^^^^

A pair that drifts towards an edge of its eye makes sparse errors long before it meets
the burst rule, and each error costs a frame and with it the link's sub-integration. The
burst rule's windows of 4096 slots (85.3 us), which run back to back from the release of
the link reset, are therefore also used for a second rule. A window in which at least
one code error arrived sets a mark, a window without errors clears it, and an error
window that ends with the mark set takes the link down. At about 4 errors per window
(one pair a few taps inside its eye edge) the link goes down within 171 us and trains
again. A single error, or errors in windows that are never adjacent, never take the link
down. Errors before the first deskewed slot after a reset are not counted, so training
never feeds this rule.

Trained capture
~~~~~~~~~~~~~~~

Every data pair passes a delay line of 128 taps of about 25 ps (3.2 ns, longer than the
2.083 ns unit interval) before its input gearing. In the FPGA this is the pin's DELAYF.
The delay can be loaded with its initial value, which is the fixed delay of the earlier
releases (11 taps), or moved one tap up or down at a time, and the line reports when it
sits at an end. The tap delay, the tap count, the initial value and the settling time
are assumed figures (see the interface timing budget).

A trainer in each link's clock domain works on the link's four pairs at once. It runs
after every release of the link reset, while ``pause`` is held, so the sender sends only
K28.5 idles:

1. Each pair's delay is loaded and then moved down until the line reports its lower end
   (at most 127 moves), so the sweep starts at tap 0.
2. For each position p = 0, STEP, 2 STEP, ... up to 127, the delay is moved to p, the
   trainer waits TRAIN_SETTLE_CYCLES (32 link clocks), restarts the pair's comma
   aligner and gives it TRAIN_LOCK_SYMBOLS (32 symbols) to lock. It then checks the
   pair's aligned symbols itself for WINDOW symbol times. Each must be K28.5 with the
   running disparity opposite to the one before (the two forms of K28.5 alternate), and
   anything else is an error. A position passes when the aligner locked in time and the
   window had no error.
3. Each pair keeps the widest run of consecutive passing positions. Its left edge is the
   run's first position and its right edge its last. Between two runs of equal width
   the lower one is kept. Because the range is longer than a unit interval, the sweep
   can see two eyes, and the widest run decides.
4. Each pair's delay is moved to its chosen tap, (left + right) / 2 rounded down, the
   trainer waits the settling time, and the pair's aligner locks once more.

A run's width is right - left + STEP taps. Training fails when a pair's widest run is
narrower than MIN_EYE taps. No position passes on a pair whose data is static or missing, so
that case fails too. A failed training is a down cause of the link monitor like the
heartbeat, the error rules and the frame timeout: the link goes down, runs the edge-clock
restart and trains again at once, while the other links keep correlating. A pair whose
data is missing during training is picked up again within the realignment limit once
its data returns.

The trainer's own symbol checks stay out of LINK_CODE_ERRORS and out of both error
rules, because they are made ahead of the deskew, and the deskew passes nothing while the
sender idles. The errors that training moves through are expected. A bit slip that the
chosen delay brings (a move across a bit boundary) is absorbed by the aligner and the
deskew queues as any skew between pairs is. Training never changes what a frame holds,
only when a link is up, so the results still depend only on the frames that arrive
whole.

Training is a step of realignment, never continuous, because a move of a delay in use
can corrupt symbols. The host can retrain a link (it goes down for the time of one
training), clear the link's training enable to fall back to the fixed delay of the
earlier releases, and read every pair's left edge, right edge, chosen tap and failure
count. With training disabled, each delay is held at its initial value and the sweep is
skipped.

Sweep time
^^^^^^^^^^

A symbol takes 2.5 link clocks (48 M symbols/s). A position costs 2 STEP link clocks of
moves, the settling time, at most the lock limit and the window::

   position = 2 STEP + 32 + 2.5 x 32 + 2.5 WINDOW     link clocks
   sweep    = ceil(128 / STEP) x position

At the reset values (STEP 2, WINDOW 128) a position is 436 link clocks (3.63 us) and the
sweep of 64 positions 232 us. The descent to tap 0 and the move back to the chosen tap
take at most 2 x 127 moves of 2 link clocks and two settling times (572 link clocks,
4.8 us), and the last lock up to 80 more, so a training takes at most 238 us. Every
position waits the full lock time, so a training takes about the same time wherever the
eyes lie. WINDOW is clamped to 16 to 128 symbols and STEP to 2 to 16 taps, so the reset
values are also the longest setting. A step of 1 tap would give 128 positions of 434 link
clocks and a training of 468 us, and a pair that needs two trainings would then take
1205 us to come back (see Realignment time). The shortest setting (STEP 16, WINDOW 16)
gives 8 positions of 144 link clocks and a training of about 17 us. MIN_EYE is clamped to 1 to
127 taps. Its reset value of 16 taps (0.4 ns) is about a fifth of the unit interval,
well below the eye of about 50 taps that the assumed setup and hold window and a matched
board leave. The step of 2 taps (50 ps) puts each edge within 50 ps, 2.4 % of the unit
interval.

Realignment time
^^^^^^^^^^^^^^^^

Realignment is measured up to the drain of the first valid sub-integration of the link,
because that is where a test can see it. In the worst case:

.. list-table::
   :header-rows: 1

   * - Step
     - Time
   * - Detection by the slowest rule (two error windows)
     - 171 us
   * - Stop, reset and edge-clock restart (one restart period)
     - 20 us
   * - Descent, sweep, move to the chosen tap and last lock, or the minimum hold if
       that is longer
     - 238 us
   * - Deskew on the next start slot
     - 2.6 us
   * - Admission at the next boundary (up to 63 spectra)
     - 161 us
   * - First valid sub-integration to its drain (32 spectra and the drain)
     - 100 us
   * - Total
     - 693 us

The other cases differ in what starts the count and in the hold:

.. list-table::
   :header-rows: 1

   * - Case
     - Counted from
     - Time
   * - Loss found by the slowest rule, reset values
     - the first error
     - 171 + 20 + 238 + 2.6 + 161 + 100 = 693 us
   * - Training disabled, or a short training (STEP 16, WINDOW 16, 17 us)
     - the first error
     - 171 + 20 + 128 + 2.6 + 161 + 100 = 583 us
   * - A pair silent after the sweep, taken down by the watchdog
     - the end of the training
     - 136.5 + 20 + 238 + 2.6 + 161 + 100 = 658 us
   * - Two trainings, the first failed by a pair whose data returns after the sweep
       passed its eye
     - the return of the data
     - 238 + 5 + 238 + 2.6 + 161 + 100 = 745 us

Every case is within the 1 ms limit. In the last one the failure is known at the end of
the sweep, and the link goes down and restarts within about 5 us while its clock runs.
A pair whose data returns before the watchdog expires simply aligns, ``pause`` falls and
the link is valid within about 265 us of the return. STEP is clamped to at least 2
because a training at STEP 1 (468 us) would make the two-training case 1205 us.

Sender hold-off
^^^^^^^^^^^^^^^

A sender held off for longer than 100 us drops the spectra that it could not start and
resumes, when ``pause`` falls, at the current spectrum, as it does after its clock stops.
A realignment must always trigger this, and back-pressure never, so that every sender
stays within the link skew of 16 spectra on which admission relies (see Why the margin
of 32 spectra is enough).

Every realignment therefore holds ``pause`` for at least the minimum hold of 15,360 link
clocks (128.0 us), counted from the release of the link reset. Training, alignment and
the FIFO's room can hold it longer, and never shorter. The 28 us above the hold-off
cover the path from ``pause`` to the sender's logic (well under 1 us) and the sender's
own measurement of 100 us with a clock within 100 ppm, with a wide margin. Without the
minimum hold a training of 17 us (STEP 16, WINDOW 16), or no training at all, would let
the sender keep its spectra, and it would come back with frames as old as the outage.

The longest pause that back-pressure causes is one frame timeout of another link plus
the link skew (41 us). FRAME_TIMEOUT is therefore stored clamped to at most 2750 core
cycles (50.0 us), which gives 91 us, 9 us below the hold-off. At 130 us, for example, a
sender 16 spectra ahead fills its FIFO after 7.7 us and one at the back after 48.6 us,
so when a third link times out the first has been held 122 us and drops while the
second has been held 81 us and keeps its spectra, and they publish 47 spectra apart.

The value 0 disables the frame timeout. The corner turn then waits on a silent link
until its watchdog or heartbeat takes it down, back-pressure pauses can exceed 100 us,
senders drop different numbers of spectra, and the link skew (with the timing
independence of admission built on it) is no longer guaranteed.

The link skew is checked in every top-level case: no link publishes a frame more than
16 spectra below the newest frame already published on any link since the last core
reset. A core reset empties the FIFOs and starts the count again. The bound holds for
senders within the lag of 0 to 16 spectra behind the common time base (Data formats,
Link frames), and it is the lag that a sender must keep. The bound alone would not be
enough, because a sender beyond the lag can keep it in steady traffic and break it on
its return (below). Cases with FRAME_TIMEOUT 0, and cases whose senders break the link
skew or the lag on purpose, are exceptions.

One event holds the bound. The link skew model on the chip's corner turn
(``link_skew_blocks`` in ``make model``, see the link protocol model) lets one pair go
silent at any step and its link go down by the frame timeout at the clamp or earlier by
any other rule. It keeps every frame within 16 spectra over 39.0 million states, which
it checks in five parts by the senders' lags and arrival times. With the early down left
out, it also holds at every FRAME_TIMEOUT tried from 16 to 92 steps of 0.64 us (10.2 to
58.9 us) and first reaches 17 at 93 steps (59.5 us), so the clamp of 50.0 us has 8.3 us
to spare in the model. The coarse model's 17 spectra came from a corner turn that takes
exactly one spectrum a step and never catches up, which the chip does not have. The
top-level case ``frame_timeout_lag16`` sets up the coarse model's trace on the chip and
stays at 16.

A sender beyond the lag can reach 17 with one event, and its case is one of those that
break the lag on purpose. When the sender returns after its minimum hold, its current
spectrum started up to one spectrum earlier, so its first frame can be published as many
spectra below the leading senders' newest frame as its lag behind them, rounded up. The
top-level case ``late_first_frame_beyond_lag`` runs link 1 16.5 spectra behind the other
links and requires exactly 17, with its bound raised to 17 for that reason. Its
counterparts ``late_first_frame_lag16`` and ``late_first_frame_lag15_75``, with link 1 16
and 15.75 spectra behind, stay within 16.

Two frame timeouts in turn are the third exception. A sender held once for each of them,
with a short release between, stays under the hold-off both times and keeps its
spectra, so it can fall more than 16 spectra behind. With every sender at lag 0 the link
skew model reaches 21 spectra and no more (held 1 spectrum, released for 1, held 20 more),
which is the bound for two frame timeouts in turn.

Link watchdog
^^^^^^^^^^^^^

A link can be up and hold ``pause`` without any other rule taking it down: a pair whose
data stops between the sweep and the last lock never aligns, pairs aligned on idles are
never deskewed while the sender sends no frame, and a sender can idle on purpose. A
watchdog in the link clock domain counts the link clocks in which no frame is published.
It starts at the later of the end of training and the end of the minimum hold, whether
or not ``pause`` has fallen, restarts at every published frame, and does not advance
while the FIFO is above its pause level, because the sender is then held by the core
and not by the link. When the count reaches 16,384 link clocks (136.5 us) the link goes
down with the watchdog's cause.

The time has to cover the first frame after a hold. Once ``pause`` falls the sender
starts its next spectrum within one frame period (2.56 us), that frame's start slot
deskews the pairs and the frame is published at its end, so a frame comes within about
three periods (7.7 us) of the last lock.

The watchdog should also leave a link that the corner turn waits for to its frame
timeout, when that is enabled. The frame timeout counts only once the corner turn waits
for the missing spectrum. A corner turn that has caught up gets there within the link
skew of the link's last frame, so the link goes down within 41 + 50 = 91 us of it. After
an earlier hold on a silent link the corner turn gets there later by what it has not yet
made up. A hold of up to 50 us leaves it that far behind, and it makes up only 3.53 % of
the time it runs behind, because it finishes a sub-integration every 4,352 core cycles
against 4,505.6. The link can then go down up to 41 + 50 + 50 = 141 us after its last
frame, 4.5 us beyond the watchdog time. The watchdog stands still while the FIFO holds
20 frames, though. Below that the link has at most 19 frames in the FIFO and 8 in the
block being filled ahead of the corner turn, and the corner turn passes these 27 spectra
within 27 spectrum periods (69.1 us), because between holds on a silent link it never
falls further behind the time base. The watchdog therefore counts at most 69.1 + 50 =
119.1 us before the frame timeout takes the link down, 17.4 us below 136.5 us. We take
the power of two in link clocks above that, 16,384.

For example, take FRAME_TIMEOUT 2563 (46.6 us), the silent link 0.85 spectra behind the
time base and the slowest link 13.42. The skew between them is 12.57 spectra (32.2 us),
so with the corner turn caught up the link goes down within 32.2 + 46.6 = 78.8 us of its
last frame. About 460 us after an earlier frame timeout of the same link the corner turn
has made up at least 3.53 % of that time (16.2 us), so it is at most 46.6 - 16.2 =
30.4 us behind, and the link goes down within 78.8 + 30.4 = 109.2 us.

Two cases go beyond the watchdog time. A hold on another silent link that comes between
the last frame and the wait adds up to 50 us, and a link that stops before its admission
boundary B is waited for only at B, which can be 63 spectra (161 us) or, through START,
more above its last frame. Such a link can be taken down by the watchdog (cause 8)
instead, which ends the corner turn's wait no later than the frame timeout would.

A sender that only idles makes its link go down once per restart, hold and watchdog
time: about 1 + 238 + 136.5 = 376 us at the reset values and 1 + 128 + 136.5 = 266 us
with training disabled, each counted in LINK_DOWNS. The other links keep correlating.

Reset during training
^^^^^^^^^^^^^^^^^^^^^

A link reset (from a down, the host's reset bit, a cleared enable or a retrain) ends a
training in progress. The link reset loads every delay with its initial value, and the
pair results keep the snapshot of the last completed training. The next release of the
link reset starts a new training. A core reset also clears the pair results, the
failure counts and the training registers to their reset values. Training settings are
taken when a training starts and held until it ends, so a register write during a
training is used by the next one.

Corner turn and admission
-------------------------

The corner turn gathers eight spectra from the links that take part, transposes them
and broadcasts them channel by channel. It keeps a position (the next spectrum to
process, a multiple of 8) or is idle. Each link is in one of three states: waiting for
the first frame of a new epoch, pending with an admission boundary B, or admitted.

An epoch is the part of a link's item stream between two down items. When the first
frame of an epoch, with spectrum f0, is read, the link's admission boundary is::

   B = max(32 * START, 32 * ceil((f0 + 32) / 32))

START is a register (sub-integration number). Frames of a link that is not admitted are
read without waiting. Frames below B are dropped and a frame at or above B stays at the
head. At every sub-integration boundary 32 sigma the corner turn:

1. reads every link that is not admitted up to what it has published,
2. waits until every admitted link, and every pending link with B <= 32 sigma, shows a
   frame or a down item (the frame timeout applies), and takes the links with a down
   item out,
3. admits the pending links with B <= 32 sigma that show a frame,
4. goes idle if no link is admitted, and
5. jumps ahead if every admitted link's head frame is beyond this sub-integration, to
   the sub-integration of the smallest head frame or pending B, whichever is lower.

Otherwise the sub-integration is processed. For each spectrum s and each admitted link,
a head frame equal to s is taken, a smaller one is dropped, a larger one means that s is
missing, and a down item takes the link out at once. A link is valid for the
sub-integration when it was admitted at its start and delivered all 32 frames. The
idle corner turn starts again when a pending link's head reaches its B and every link
has been read up to what it has published, at the lowest B of all pending links. Clearing ``CONTROL.run`` drops everything, returns every link to
waiting for a new epoch and idles the corner turn. The sub-integration under way is still
processed with the frames already taken, and a link is valid in it only if it had
delivered all 32.

These rules give the same result as a rule without time, which the model uses. For each
link, kept frames are the frames of an epoch that are at or above its B and above every
earlier frame of that epoch. A sub-integration is processed when some link has a kept
frame in it from an epoch with B at or below its start. A link is valid for it when all
32 of its spectra are kept frames of one such epoch.

Why the margin of 32 spectra is enough
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The decisions above are made at moments that depend on timing, so we must show that a
link whose first frame the corner turn has not yet seen can never be due for the
sub-integration being decided. No link publishes a frame more than 16 spectra below
the newest frame already published on any link (the link skew, which senders within the
specified lag keep). The corner turn decides a sub-integration 32 sigma only after some
admitted link published a frame at or beyond 32 sigma. A link whose first frame f0 is published after that moment therefore has
f0 >= 32 sigma - 16, and its B is at least 32 sigma + 32. The same holds for a jump and
for leaving idle, because both wait for a published frame at or beyond the target.
Step 1 closes the remaining window, in which a first frame is published but not yet
read. Step 2 looks at a pending link's head before admitting it, because a link whose
epoch ends before B would otherwise be admitted or not depending on when its down item
is published, and a sub-integration in which no link has a frame would be processed in
one run and skipped in another. The 16 spectra between skew and margin also cover the few cycles of pointer
synchronization.

The argument needs the skew bound only for the first frame of an epoch. A returning link
always passes the minimum hold, so its sender drops its backlog and resumes at the
current spectrum, and a sender that kept a backlog never supplies a first frame. The
link skew model checks this with two events in one run (``link_skew_two_events`` in
``make model``): admission holds, and the largest lag that the run reaches is 21 spectra,
within the margin of 32. The run leaves out a pair that works again after staying silent
through a realignment (see the link protocol model check).

Example: links 0 to 2 are at spectrum 3205 when link 3 realigns and publishes 3199 as
its first frame. B is 32 ceil(3231 / 32) = 3232. Whether the corner turn is at 3200 or
at 3216 when it reads that frame, link 3 joins at sub-integration 101, and frames 3199
to 3231 are dropped in both cases.

Start-up
~~~~~~~~

After a core reset every link waits for its first frame, START is 0 and ``run`` is 1, so
the correlator starts by itself at the first boundary that the links reach. To make the
first sub-integration independent of when the links align, the host clears ``run``,
writes START with a sub-integration a few milliseconds ahead and sets ``run``. Every
link that aligns before START then joins exactly at START.

Storage and broadcast
~~~~~~~~~~~~~~~~~~~~~

The corner turn holds two blocks of eight spectra. Each link writes two EBRs of
512 x 32, one with inputs 0 and 1 and one with inputs 2 and 3, at address
{block, spectrum within block, channel}. All eight EBRs are read at one address to give
the 16 samples of one channel and spectrum. A block is broadcast as one 256-bit word per
cycle: for each channel, for each of the four baseline slots, the eight spectra, 1024
cycles in all. Registered fan-out stages carry the bus to the lane groups.

Correlation lanes
-----------------

A lane selects the two inputs of its current baseline, forms the product with three
multipliers and sums eight spectra in a register. The sum is then added into the cell
RAM. Each of the two banks is its own EBR, with a cell stored as two 36-bit words (real,
imaginary), and bank sigma mod 2 accumulates sub-integration sigma. The first block of a
sub-integration writes instead of adding, so no clear is needed.

After the last block the drain reads the finished bank, one cell a cycle, round-robin
over the 34 lanes (cell position p = 4c + q from 0 to 127, and for each p lanes 0 to
33). Accumulation and drain never share an EBR. The first block of sub-integration
sigma + 2 waits until the drain of sigma has ended, because it reuses that bank.

Statistics and flagging
-----------------------

The statistics unit takes one cell a cycle together with its sub-integration's link
valid bits. A cell is valid when the links of both its inputs are valid.

Power format
~~~~~~~~~~~~

Powers, medians and MADs are stored as 16-bit codes with a 6-bit exponent E and a 10-bit
mantissa M. Every value is an integer:

* E = 0 stands for M itself (0 to 1023),
* E >= 1 stands for (1024 + M) shifted left by E - 1.

Encoding truncates. For x >= 1024 with its highest set bit at position e, E = e - 9 and
M = (x >> (e - 10)) & 0x3FF. For example 5000 (highest bit 12) encodes as E = 3 and
M = (5000 >> 2) & 0x3FF = 226, which decodes to 1250 << 2 = 5000. The values 5001 to
5003 decode to 5000 as well.

Update rule
~~~~~~~~~~~

The cell's power is p = re^2 + im^2 (below 2^44) and P is p after encoding and decoding.
The state of each cell is the median code m, the MAD code d and a 4-bit count c, 36 bits
in one word. Registers give the flag multiple K (k = K / 8), the step shift S, the floor
F and the warm-up length W. For every valid cell:

* With c = 0: m = enc(P), d = enc(max(D0, F)), c = 1, not flagged. D0 is P >> 2 for an
  auto (i = j) and P << 2 for a cross (i < j).
* Otherwise, with M and D the decoded m and d and delta = \|P - M\|:

  * flagged when c >= W and 8 delta > K D,
  * step = D >> S,
  * M moves towards P by step, but never past P,
  * D grows by step when delta > D and shrinks by step otherwise, and is then raised
    to F if below it,
  * m = enc(M), d = enc(D), c = min(c + 1, 15).

Every valid cell updates its state, flagged or not. An invalid cell is neither flagged
nor used. A cell is accepted when it is valid and not flagged. The floor keeps d from
reaching zero, which would freeze the cell's median and flag every later value (design
review finding 6).

The first MAD is set so that the estimates settle from above during warm-up. An auto's
power is the square of a sum of 32 spectra that varies by about 1/sqrt(32) of its mean,
so its MAD is about P/4. A cross power is close to exponential, with a MAD of about half
its mean, and its first value is often far below that mean (one cell in ten starts below
a tenth of it). A MAD that starts too low grows only by a quarter a sub-integration at
S = 2 and leaves the cell flagged too often after warm-up. One that starts too high
shrinks by the same quarter and only makes the cell lenient for a while. For example,
with 6 LSB rms of noise on both inputs a cross power has a mean of about 166,000 and a
MAD of about 80,000. A cell whose first power is 20,000 starts at D = 80,000. One whose
first power is 700,000 starts at 2.8 million and comes down to the settled MAD in about
12 sub-integrations, within the 15 of warm-up.

The statistics unit tells an auto from a cross by its baseline, b = index mod 136. The
autos are b = 0, 16, 31, 45, 58, 70, 81, 91, 100, 108, 115, 121, 126, 130, 133 and 135.

Reset values
~~~~~~~~~~~~

The reset values were chosen on the model with tuning seeds and measured on a separate
set of seeds, with complex Gaussian noise of 6 LSB rms on every input and bursts of ten
times the noise power lasting one sub-integration.

.. list-table::
   :header-rows: 1

   * - Register
     - Reset value
     - Effect
   * - K
     - 214
     - flag at k = 26.75 MADs from the median
   * - S
     - 2
     - median and MAD move by D/4 a sub-integration
   * - F
     - 128
     - about an eighth of the power MAD of a cross of two inputs with 2 LSB rms
   * - W
     - 15
     - flagging starts at the 16th valid sub-integration of a cell

The targets are under 1 % of noise-only cells flagged in every single sub-integration
after warm-up and over 99 % of the cells of a common burst caught, autos and crosses
each. Note that an input which sends zeros at start-up and noise later keeps its cells
flagged well above 1 % for a few dozen sub-integrations after the noise starts, because
their MAD has to grow from the floor by a quarter a sub-integration.

Timing of the loop
~~~~~~~~~~~~~~~~~~

A cell's state word comes back only after 4352 cycles, so the read-update-write pipeline
can be as deep as timing needs and has no forwarding. After a core reset a sweep of 4352
cycles clears the state RAM, and the corner turn waits for it.

Bursts independent on each input
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A burst that is common to all inputs adds correlated power, so every cross it touches
rises to about 3,200 times its mean noise power and is always flagged. A burst that is
independent on each input adds no correlated power. In the model's test signal it is a
complex Gaussian of ten times the noise power, drawn separately for every input and
lasting one sub-integration. At the reset values every auto of such a burst is flagged,
but only 85.8 % of its crosses. The catch target above is set for common bursts, and
here we work out how many independent ones any rule that looks at one cell alone could
catch.

Take a cross of inputs i and j with samples a_k and b_k. For given a_k, the sum
V = sum of a_k conj(b_k) over the 32 spectra is a complex Gaussian of variance s A. Here
s = 4 v_i v_j, where v is the variance of one part of an input sample after rounding to
integers (sigma^2 + 1/12 for noise of sigma LSB rms, and 11 sigma^2 + 1/12 with a burst
added), and A = sum of \|a_k\|^2 / (2 v_i) is Gamma distributed with shape 32. The power
p = \|V\|^2 is therefore exponential for a given A, and over A it follows

::

   P(p > u s) = E[exp(-u / A)] = 2 u^16 K_32(2 sqrt(u)) / 31!

where K_32 is the modified Bessel function of the second kind. The mean power is 32 s. A
burst changes only s, so noise and bursts share one law at different scales. The
truncation of P to 11 significant bits moves a threshold by under 0.1 % and is left out.
With 6 LSB rms of noise:

.. list-table::
   :header-rows: 1

   * - Cross
     - v of the inputs (LSB^2)
     - s
     - Mean power
     - Scale against noise
   * - Noise only
     - 36.08, 36.08
     - 5,208
     - 166,657
     - 1
   * - Burst on one input
     - 396.08, 36.08
     - 57,168
     - 1,829,376
     - 10.98
   * - Burst on both inputs
     - 396.08, 396.08
     - 627,528
     - 20,080,896
     - 120.49

The noise power has a median of 113,189 and a MAD of 79,181 (0.679 and 0.475 of the
mean, against 0.693 and 0.481 for an exponential law). An auto grows by the same 120.5
under a burst on its input, but its power is the square of a sum of 32 spectra and
spreads by only 2/sqrt(32) of its mean. The cross sum of independent bursts keeps a mean
of zero, and its power spreads as widely as its mean. For example, with an exact median
and MAD, K = 214 would flag a cross above 13.39 mean noise powers, and 10.8 % of the
powers of a burst on both inputs stay below that.

At a given false-flag rate, the most powerful test on one statistic flags where the
likelihood ratio f1(p) / f0(p) exceeds a threshold. Because a burst only scales the law,
that ratio rises with p (checked numerically from 0.05 s to 3000 s). The best test
therefore flags every power above one fixed threshold and never a low one. The lower
side of the flag rule could only cost catches, but it never acts, because M - k D was
negative in all 10.1 million cross states of the runs below. A cell's median and MAD
come from earlier sub-integrations and do not depend on the current one, so a rule with
any such state is a randomized test on the current power. No per-cell rule can thus beat
the fixed threshold at its own false-flag rate, and that threshold needs the cell's
noise power to be known exactly.

.. list-table::
   :header-rows: 1

   * - False flags per cross
     - Best catch, burst on both inputs
     - Best catch, burst on one input
   * - 0.01 %
     - 91.7 %
     - 39.0 %
   * - 0.1 %
     - 93.9 %
     - 50.2 %
   * - 1 %
     - 96.0 %
     - 64.0 %

Catching 99 % of the bursts on both inputs takes a threshold of 1.17 mean noise powers,
which flags 30.5 % of noise crosses. The 99 % that the target asks of common bursts is
therefore out of reach for independent bursts under any per-cell rule.

The flag rule does not have a fixed threshold. With an exact median and MAD, K = 214
would flag 7.9e-6 of noise crosses, but the running estimates wander. After warm-up the
MAD of a noise cross lies between 0.18 and 0.80 mean noise powers in nine cases out of
ten (median 0.39). The 5 % of cells with the lowest MAD at the time make two thirds of
the false flags, and the lowest quarter 96 %. The model flags 0.140 % of noise crosses
after warm-up, and the law evaluated at each cell's own median and MAD gives 0.141 %.
This is the false-flag rate of K = 214.

.. list-table::
   :header-rows: 1

   * - Bursts
     - False flags at the cells' states
     - Caught by the rule
     - Best catch at that rate
   * - Isolated, on both inputs
     - 0.140 %
     - 90.3 %
     - 94.2 %
   * - Every fourth sub-integration, on both inputs
     - 0.016 %
     - 85.8 %
     - 92.1 %
   * - Isolated, on one input
     - 0.140 %
     - 36.2 %
     - 52.0 %
   * - Every fourth sub-integration, on one input
     - 0.024 %
     - 25.1 %
     - 43.0 %

The bursts every fourth sub-integration are laid out as in the flag quality runs. The
isolated ones are tested against the states of noise runs and never applied. The 85.8 %
is thus 6.3 points below the best catch at the rule's false-flag rate at those times,
and 8.4 points below the best at the 0.140 % of K = 214. Two effects make up the gap. A
fixed threshold is the best use of a false-flag budget, while a wandering one spends its
false flags where it happens to be low and gains few catches there. That costs 3.9
points on an isolated burst. Every cell also updates its state, flagged or not, so a
burst raises its median and MAD by D/4, and three noise sub-integrations do not bring
them back before the next burst. At burst times the median MAD is 0.60 mean noise powers
instead of 0.39, and the stricter rule costs another 4.5 points. A lower K moves along
the rule's own curve. K = 133 flags 0.713 % of noise crosses and catches 90.6 % of the
bursts every fourth sub-integration, where the best is 95.7 %.

A rule that also looked at the autos of a cross's two inputs would catch these bursts,
because every auto of a burst was flagged (102,400 of 102,400 with bursts on all inputs
and 6,400 of 6,400 with input 0 alone), but it would no longer work on one cell.

The figures come from ``python3 model/flag_bound.py`` with the reset values, in about a
minute. The noise runs use seeds 4401 to 4416 (80 sub-integrations each), and their
isolated bursts seeds 4481 to 4496. Bursts on all inputs use seeds 4431 and 4432, and
bursts on input 0 alone seeds 4471 and 4472, each run 432 sub-integrations long with a
burst every fourth sub-integration from 32 on. The model's cross powers pass the law's
1 % point at 1.001 % (noise) and 0.987 % (bursts on both inputs), and the rule's flags
agree with the law at the cells' states within 1.3 standard deviations in every class
of cells. ``tests/model/test_flag_bound.py`` repeats both checks on a short run.

Merge and readout
-----------------

Integration control
~~~~~~~~~~~~~~~~~~~

N, K, S, F and W are used through shadow copies that are loaded only when an
integration starts, so a register write never splits an integration. At the start of
each processed sub-integration sigma the merge, which is either idle or inside an
integration that started at I0 with length Na, does the following:

1. Inside an integration with sigma >= I0 + Na, the integration is closed.
2. When idle and sigma is a multiple of the N register, an integration starts with
   I0 = sigma and Na = N, and the shadows are loaded.
3. The statistics of sigma use the current shadows, also while the merge is idle.
4. Inside an integration, sigma is merged, and after sigma = I0 + Na - 1 the integration
   is closed.

After a change of N the merge therefore skips sub-integrations until their number is a
multiple of the new N. For example with N going from 16 to 17 at sub-integration 16,
integration 0 closes after sub-integration 15, sub-integration 16 is not merged and the
next integration starts at 17. The readout of integration 0 has 17 sub-integrations of
time to finish. After a reset the merge is idle in the same way.

Merging
~~~~~~~

The first sub-integration merged into an integration writes every cell: the sums with
weight 1 when accepted, zeros when not. Later ones add accepted cells and increase their
weights. The buffer has two banks of 4352 x 72 bits (weight, imaginary, real), each of
18 EBRs, so the merge can read and write one bank while the readout reads the other.

Closing and readout
~~~~~~~~~~~~~~~~~~~

Closing an integration swaps the banks, and the readout sends its 32 packets into the
packet FIFO. The merge never waits for the readout. A readout that has not finished
when the next swap comes is abandoned, its partial packet is dropped from the FIFO and
its remaining packets are counted as lost. While the Ethernet domain is in reset the
FIFO accepts nothing, and the readout skips the remaining packets of that integration
and counts them. An integration is sent when it is closed, so after a link outage that
stops all traffic the last integration waits for the next processed sub-integration.

Flagged-cell count
~~~~~~~~~~~~~~~~~~

Every packet carries the number of flagged cells of its channel in its integration, a
16-bit unsigned count. A cell counts once for each sub-integration merged into the
integration in which its links were valid, its warm-up was over (c >= W) and the
statistics flagged it. These are exactly the cells that the update rule flags, so the
count is the sum of the flags of the channel's 136 cells over the merged
sub-integrations. A cell rejected only because a link was invalid does not count, and
neither does any cell of a sub-integration that the merge skips.

In every merged sub-integration a cell is either accepted (it adds to its weight),
flagged (it adds to the count) or invalid. When every link was valid throughout the
integration, the count is therefore 136 times the number of merged sub-integrations
minus the sum of the channel's 136 weights.

Example: take the integration from sub-integration 32 with N = 16 and every cell past
warm-up. In channel 5, baseline 17 (inputs 1 and 2, link 0) is flagged in
sub-integrations 35 and 40 and baseline 100 (input 8 with itself, link 2) in
sub-integration 40. Link 3 is invalid in sub-integration 44, where baseline 135 (input 15
with itself) had a power far from its median. The channel's packet carries a count of 3.
Baseline 135 counts nothing in sub-integration 44, because it was invalid there, and
like the other 57 baselines with an input on link 3 it has weight 15. Baseline 17 has
weight 14, baseline 100 weight 15 and the remaining 76 baselines weight 16.

The largest count is 136 x 255 = 34,680, every cell of the channel flagged in every
sub-integration of an integration at N = 255, so the field never wraps.

The drain delivers the 136 cells of a channel in 136 consecutive slots (slot q of lanes
0 to 33, then slot q + 1), channel after channel. The merge keeps one running count for
the channel in progress. At the channel's first cell it loads the channel's count from
the count store of the bank being merged, or zero when the bank is fresh, adds the
channel's flags, and writes the sum back after the channel's last cell. The write-back
carries the bank of the cells it counted, as the cell writes do. The bank flips with the
last cell of an integration's last sub-integration, and a write-back that followed the
flip would put channel 31's last flags into the next integration's store.

Each integration bank has its own count store of 32 x 16 bits that swaps with it, so the
readout puts the closed integration's counts into the headers while the merge writes
the other bank's. The count stores are chip SRAMs behind the register-file wrapper,
whose ECP5 body is distributed RAM (8 DPR16X4 cells a store, no EBR) and whose generic
body is flip-flops. The first sub-integration merged into a fresh bank writes every
count, as it writes every cell, so neither a reset nor a swap has to clear the stores.

What a host sees in the special cases:

* **Change of N.** The open integration closes at its planned end, and its packets
  count all of its sub-integrations. The sub-integrations skipped until the next
  multiple of the new N are in no count, although the statistics go on updating and
  warming up through them. With N going from 16 to 17 at sub-integration 16, the
  packets of integration 0 count sub-integrations 0 to 15, sub-integration 16 counts
  nowhere, and the next integration counts sub-integrations 17 to 33.
* **Core reset.** The integration open at the reset never closes, so its counts are
  never sent. No count from before the reset appears in a later packet. The statistics
  RAM is cleared, so a cell's first valid sub-integration after the reset only sets its
  state, and the cell can be flagged from its (W + 1)th valid sub-integration on. With
  the reset values (N = 16, W = 15) and every link admitted at sub-integration 1, the
  skipped sub-integrations 1 to 15 warm every cell up and the first integration (16 to
  31) can count flags in all of its sub-integrations. Had the host set START to 16,
  the links would join at sub-integration 16 and the first integration (16 to 31)
  would count flags only in sub-integration 31.
* **Ethernet reset.** The count is kept in the core domain and goes on. The packets
  skipped while the Ethernet domain is in reset are lost with their counts, and every
  packet sent afterwards carries the whole count of its channel and integration.
* **Abandoned readout.** The packets not yet published are lost with their counts. The
  next integration's counts are not affected, because its first sub-integration writes
  every count of its fresh bank.

Ethernet
--------

The MAC sends only packets that are completely in the packet FIFO. It adds the preamble,
the headers, the FCS and a 13-byte inter-frame gap and drives RGMII at 1000 Mb/s, so a
packet takes 1459 byte times and an integration at N = 16 needs 373 us of the 1311 us
available. The header fields cross from the registers as one word and are taken at
each frame start. The packet
FIFO has 2048 words of 32 bits in four EBRs, room for five packets. A small MDIO master
on a divided clock (at most 2.5 MHz) sets up the PHY.

Trace capture
-------------

The trace copies the frames that the corner turn takes from one link into a 16-bit,
256 Mbit SDR SDRAM at 100 MHz, for a look at the raw samples. The host arms it with a
link and a first spectrum number. The memory starts with the spectrum number F of the
first record in two words, and each frame then becomes a record of its 64 payload slots.
The words cross into the SDRAM clock through a FIFO and are written in full-page bursts.
The capture stops when the memory is full, at the first gap in spectrum numbers, or when
the host aborts it, and it reports where and why. The host reads the memory back through
the SPI data window once the capture has stopped. The controller refreshes every 7.5 us
with priority over bursts and uses CAS latency 3.

Because the capture stops at a gap, record n is always spectrum F + n, and one number
serves the whole capture. A number in every record would not fit, because one link's
payload for a third of a second is 266.7 Mbit and the memory holds 268.4 Mbit. We keep F
in memory rather than in a register, so that a dump of the memory is complete on its own
and the register map does not grow. It costs one record of the 131,072 that would fit
without it.

The write efficiency is payload bits written over 16 bits x 100 MHz x time, with
refresh, row changes and bank crossings included, while the source offers more than the
SDRAM can take. It must be at least 70 % (1.12 Gb/s). Only the 64 payload words of each
record count, not the two words of spectrum number, because the requirement is stated
for one link's payload. Every burst opens its row and precharges it at the end, which
costs 5 cycles per 512-beat row, and a refresh cuts the burst it meets and costs 12
cycles. A refresh comes every 754 cycles (750 on the timer and 4 to close the burst),
so the controller can reach (754 - 12) x 512 / 517 / 754 = 97.5 %, or 1.56 Gb/s. A
capture of one link offers only 828 Mb/s, so during a capture the same ratio is 51.8 %,
set by the link and not by the controller.

Host port
---------

The SPI port runs in mode 0 and is sampled in the core clock, so SCLK is at most 10 MHz.
A transfer is a command byte (0x02 write, 0x03 read), a 16-bit word address, one dummy
byte on reads, and then 32-bit words, most significant bit first, with the address
incremented after each word. The register map and the moment each write takes effect
are in the interface description.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Source
     - Used by
   * - ``osc``
     - 25 MHz
     - board oscillator
     - reference of both PLLs
   * - ``core``
     - 55 MHz
     - first PLL
     - chip core, SPI, registers
   * - ``link0`` to ``link3``
     - 120 MHz
     - forwarded clock through ECLKSYNCB and CLKDIVF
     - receiver, bridge write side
   * - ``link0_edge`` to ``link3_edge``
     - 240 MHz
     - forwarded clock
     - IDDRX2F
   * - ``eth``
     - 125 MHz
     - second PLL, VCO 500 MHz
     - MAC
   * - ``eth90``
     - 125 MHz
     - second PLL, 1.75 ns (seven fine steps) after ``eth``
     - RGMII TXC only
   * - ``sdram``
     - 100 MHz
     - second PLL
     - SDRAM controller and its forwarded clock

These frequencies are the targets. The constraint check and the device report read them
from this table and judge both the LPF and the routed fmax against them, so a clock is
changed here first.

Every domain has its own reset, asserted asynchronously and released through a
synchronizer. No port accepts a transfer while the logic behind it is in reset.
A reset requested by the pin or a register, and a link going down, first raise a
stop in the domain's clock that freezes every register kept through the reset. The
core and eth resets assert 4 core cycles after their stop. A link reset asserts once
the link clock has acknowledged its stop, or 8 core cycles after it. A lost PLL lock
resets its domains at once, and a lost core lock resets the eth domain too, so that
packet FIFO pointers that may be torn are thrown away.

.. list-table::
   :header-rows: 1

   * - Reset
     - Sources
     - Effect of this reset alone
   * - core
     - reset pin, core PLL lock, RESET register bit 0
     - Everything in the core restarts: every link is taken down, the statistics RAM is
       cleared, the merge is idle and the readout's unpublished packet is dropped. The
       MAC finishes the frame on the wire and sends the packets already complete in the
       FIFO. The readout writes again only after the FIFO is empty on both sides.
   * - link L
     - core reset, RESET register bit 4 + L, LINK_ENABLE bit L clear, the link's loss
       detector
     - Link L drops its unpublished frame and goes down, with ``pause`` preset. Its
       published frames are still read. Other links keep correlating.
   * - eth
     - second PLL lock, core PLL lock, RESET register bit 8
     - The frame on the wire is cut, the packet FIFO is emptied and accepts nothing, and
       the readout skips and counts the rest of the current integration. Correlation
       goes on.
   * - sdram
     - second PLL lock, RESET register bit 9
     - A trace capture in progress stops. Correlation goes on.

Verification
------------

The model (``model/``) is Python with integer arithmetic. It reads the item stream of
every link, as logged at the corner turn, and gives the processed sub-integrations,
their valid masks, the flags and the exact UDP payloads. The top-level testbench drives
the serial pairs bit by bit with forwarded clocks of their own frequency offsets, and
checks every packet against the model, the flagged-cell count included. The link protocol of pause, bridge and admission
is model-checked in Murphi (see the link protocol model).
