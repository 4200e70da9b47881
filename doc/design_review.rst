Design review
=============

The plan was reviewed before design work by reviewers who got only the requirements and
the plan, and a second set of cases came from a later reading of the plan. The table
keeps each fault that held, its fix, and the test or run that covers it. Top-level
testbench cases are in ``tests/cases/top`` and run with ``make test-top``. Unit cases
run with ``make test-units`` and model tests with ``make test-model``.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 28 8 34 30

   * - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - All 34 lanes read their cell RAM for accumulation in one cycle while the drain
       reads one lane every cycle, so one pseudo dual-port RAM per lane gets about 500
       double requests per sub-integration, and a stall costs 512 cycles against a
       slip budget of 153.
     - high
     - Each bank of a lane is its own EBR, so accumulation and drain never share one.
     - Lane assertion that no EBR port is asked twice in a cycle (unit testbench of the
       lanes); top-level case ``full_rate_backlogged`` (404,412 spectra/s, 828 Mb/s a
       link).
   * - A 1 us link reset while the corner turn has read 40 of a frame's 66 slots resets
       the read pointer under the reader, and the next frame is merged as channels 19
       to 31 of the old one. An Ethernet reset cuts a packet in the packet FIFO the
       same way.
     - high
     - A link reset drops only the unpublished frame and takes the link down, and the
       published frames are still read. The packet FIFO keeps published packets and
       sends only complete ones.
     - ``link_reset_frame_points`` (each link reset alone at several points of a frame
       read), ``eth_reset_mid_packet``; unit cases of the link and the packet FIFO.
   * - A cell flagged in an integration's first sub-integration is not written and
       keeps the sums of two integrations earlier. After a core reset, or a change of N
       just after a swap, sub-integrations are added onto an old integration and the
       8-bit weight can wrap. A change of K in mid-drain splits a sub-integration
       between two thresholds.
     - high
     - A fresh bank's first sub-integration writes every cell (zeros when rejected),
       and N, K, S, F and W are used through shadows loaded at an integration start.
     - ``flagged_cell_first_subint``, ``int_length_16_to_17``, ``int_length_16_to_32``,
       ``core_reset_mid_integration``; unit cases of the merge (N and K written in and
       one cycle after the start decision).
   * - With the Ethernet domain held in reset for 1.3 ms just after a swap, the readout
       stops, then the merge either overwrites the bank being read or waits, which fills
       every bridge and lets the frame timeout take all four links down.
     - high
     - The merge never waits. An unfinished readout is abandoned at the next swap and
       counted, the packet FIFO accepts nothing while the Ethernet domain is in reset,
       and the frame timeout runs only while the corner turn waits for that link.
     - ``eth_reset_across_swap`` (no link down, later integrations exact); unit case of
       the readout stalled past a swap.
   * - Link 2's forwarded clock stops. The restart waits for a heartbeat that cannot
       toggle while the divider is held, and a loss with the clock present hangs the
       same way.
     - high
     - The restart is released on a core timer every 20 us and the link stays down
       until a heartbeat follows.
     - ``clock_stop_realign``, ``alignment_loss_realign``, ``frame_timeout_realign``,
       each with the measured time to realign (218 to 248 us, limit 1 ms).
   * - An input that sends zeros at start-up gets m = d = 0, so its step is zero and
       every later nonzero power is flagged, 11.8 % of all cells at weight zero.
     - medium
     - The MAD estimate is held at or above the floor register F at initialization and
       at every update.
     - Model test of the zero-power case; ``zero_input_then_noise``; flag-quality run
       (flag rate below 1 % from the 31st sub-integration after the noise starts).
   * - Two banks of 4352 x 72 bits need 36 EBRs against an estimate of 34.
     - medium
     - None. The merge and the readout need separate ports on separate banks, and the
       estimate is not a limit. 141 of the device's 208 EBRs are used (release 1.6).
     - Utilization table of the full-size run.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 28 8 34 30

   * - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - After an outage the sub-integration at which a link joins depends on whether a
       pause held the corner turn back, so 58 baselines differ by one in weight between
       two runs of one stream. Links that align at slightly different times after
       power-up do the same.
     - high
     - A link is admitted at B = max(32 START, 32 ceil((f0 + 32) / 32)), a function of
       its first frame f0 only. The 32-spectrum margin exceeds the specified link skew
       of 16. START lets the host fix the first sub-integration after start-up.
     - ``rejoin_timing_independent`` (one stream with two pause and skew timings gives
       identical packets); corner-turn unit cases with real-time and backlogged arrival;
       the link protocol model.
   * - Taking a link down empties its bridge, so about eight whole frames published
       before the loss are lost when the link was 30 us behind the others.
     - high
     - The down item follows every frame published before the loss, and the corner
       turn reads them all.
     - ``clock_lost_with_backlog`` (no published frame lost); link unit case of a
       stopped clock.
   * - With all four clocks stopped for 1 s, a corner turn that never waits free-runs
       ahead, and one that stops steps through the gap at 13,786 spectra/s. Either
       misses the 1 ms recovery. There is no rule for the first position after reset.
     - high
     - The corner turn goes idle when no link is admitted and leaves idle at the lowest
       admission boundary. It jumps over sub-integrations in which no admitted link has
       a frame. The merge closes and starts integrations from sub-integration numbers.
     - ``all_links_lost`` (every link valid 151 us after the clocks return);
       corner-turn unit case ``idle_and_jump``.
   * - Pause follows only the fill count, so it falls during a link reset and the
       sender sends frames into logic in reset. Holding pause until the link is up
       would deadlock, because deskew needs a start slot.
     - high
     - Pause is preset asynchronously by the link reset and released once all four
       pairs are aligned on idles and the FIFO has room, before deskew.
     - ``link_reset_with_pause`` (none of 11 frames sent during the reset accepted);
       link unit case of a reset in mid-frame.
   * - A change of N from 16 to 17 at sub-integration 16 leaves the next integration
       undefined, and one reading sends a short integration whose readout is then
       abandoned.
     - medium
     - After a change of N, and after reset, the merge skips sub-integrations until one
       is a multiple of the new N. Statistics go on, and the previous readout
       completes.
     - ``int_length_16_to_17``, ``int_length_16_to_32``; model tests of the change of N.
   * - A core reset with 700 of 1392 bytes of a packet written either leaves a half
       packet to be joined to later data, which gets a valid FCS, or pulls the data from
       under the frame on the wire.
     - high
     - The MAC sends only packets completely stored. The unpublished packet is dropped
       at a core reset, published ones are sent, and the readout writes again only
       after the FIFO is empty on both sides.
     - ``core_reset_mid_packet`` (no cut frame, every packet exact); packet FIFO unit
       case of a core reset within a few cycles of a publish.

Link protocol model
-------------------

The Murphi models of the link protocol found three faults in the admission rules and one
missing rule before the corner turn was final. Their traces use sub-integrations of two
spectra with the skew at its margin, so the full-size cases below put the same situations
in front of the RTL without being able to force the exact interleaving.

.. list-table::
   :header-rows: 1
   :widths: 28 8 34 30

   * - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - The corner turn leaves idle at the B of the first link whose head reaches it,
       while another link's earlier first frame is published but not yet read, and skips
       a sub-integration that the timeless rule processes.
     - high
     - Idle is left only once every link is read up to what it has published.
     - Both Murphi models; corner-turn unit case ``staggered_start``.
   * - Two pending links are admitted at one boundary while one of them has an empty
       FIFO, and the jump test reads a head that does not exist.
     - high
     - A link admitted at a boundary is waited for like any admitted link before the
       jump and process decisions.
     - Murphi messages model; corner-turn unit case ``late_first_at_boundary``.
   * - A link that was silent while the others were up publishes an old first frame
       after another link went down, so the bound between links that are up together
       does not stop it from joining behind the corner turn.
     - medium
     - The link skew is specified against the newest frame published on any link.
     - Murphi messages model (its senders keep the new bound).
   * - An admitted link resends an old frame, and at the next boundary the stale head
       counts as a frame, so a sub-integration with no frame is processed.
     - medium
     - Frames of an admitted link older than the position are dropped before the
       boundary wait ends.
     - Murphi pipeline model; corner-turn unit case ``resend_and_gap``.

Release candidate
-----------------

A reading of the first release candidate (its sources, run records and documents, after
a clean-checkout run of its release target) found the cases below. Each was fixed before
the first release.

.. list-table::
   :header-rows: 1
   :widths: 28 8 34 30

   * - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - The forwarded clock reaches each IDDRX2F through ECLKSYNCB and the edge clock
       tree, but the data pairs go straight from the pad, so the capture edge falls late
       by the clock's insertion delay, a large part of the 1.042 ns half unit interval.
     - high
     - Every data pair passes a DELAYG in ECLK_CENTERED mode inside its IOLOGIC, and the
       budget carries the insertion delay and the data sheet's conditions. Release 1.2
       replaces it with a trained DELAYF that loads the same 11 taps.
     - ``make pack`` fails unless all 16 pairs carry the delay; link section of the
       interface timing budget; ``runs/2026-12-21-link-input-delay.md``.
   * - The first three sub-integrations after warm-up flag 1.61 %, 1.27 % and 1.09 % of
       noise-only cells, because the MAD estimate starts at P/8, four to five times below
       a cross power's MAD, and K = 245 leaves no room in its register.
     - medium
     - A fresh auto starts at P/4 and a fresh cross at 4P, so the estimates settle from
       above, and K is 214.
     - ``make flag-quality`` on new measurement seeds (worst single sub-integration
       0.177 %), model tests ``test_first_mad``, statistics unit bench.
   * - A reset that asserts next to a core clock edge while a packet is published can
       tear the packet FIFO's kept pointers, and the MAC then sends a frame from a wrong
       address with a good FCS. A link reset does the same to the bridge's published
       frames.
     - medium
     - Every reset source whose clock runs first raises a stop that freezes the kept
       state, and the reset asserts a few cycles later. A lost core PLL lock also resets
       the Ethernet domain.
     - Kept-state checker ``tb_reset_keep`` in every top-level case, its own check
       ``tb/top/keep_check``; ``runs/2026-12-21-reset-stop.md``.
   * - The Ethernet clock closed at 127.1 MHz on the committed seed, 1.7 % above its
       target, through four LUT levels after the MAC's read enable.
     - medium
     - The packet FIFO's read interface is registered so that the read enable sees one
       LUT level.
     - Device runs on four seeds (``runs/2026-12-21-eth-margin.md`` and the release
       record).
   * - The stated rates were shown only on short runs, and 66-word trace records let
       256 Mbit hold 0.325 s of one link, short of a third of a second.
     - medium
     - Full-length runs in the release. The trace stores the first spectrum number once
       and 64-word records after it, 131,071 records or 0.3355 s.
     - ``ethernet_rate_n16`` and ``tb/unit/trace/run_full.sh``
       (``runs/2026-12-21-full-length-rates.md``).
   * - The constraint check and the device report judged the clocks against the table
       that also generates the LPF, so a clock halved there would pass both.
     - low
     - The targets are read from the specification's clock table.
     - Planted fault in the clock table (row 6 of ``tests/faults/table.json``).
   * - The bridge's item-gap assertion copied the corner turn's quiet time.
     - low
     - Both take ``LINK_QUIET_CYCLES`` from the shared package.
     - Lint and the link unit bench.

Flagged-cell count
------------------

The flagged-cell count of the second release was reviewed in the same way before its
RTL was written, against the requirements and the plan of the change, with the first
release's specification, merge, readout and model for facts. The merge of release 1.0
uses 2,925 LUT4 in the per-unit synthesis at b399b6f, so the change may add at most a
tenth (292), for 3,217 LUT4 and no EBR. The release runs gave 2,938 LUT4 for release 1.0
and 3,184 for release 1.1, both with 36 EBRs.

.. list-table::
   :header-rows: 1
   :widths: 28 8 34 30

   * - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - N = 16, I0 = 0, flags in channel 31 of sub-integration 15. The bank flips with
       channel 31's last cell and the count write-back that follows lands in the new
       bank's store. The channel 31 packet leaves without those flags, and the next
       fresh sub-integration overwrites the stray entry. A drain back to back after the
       close does the same.
     - medium
     - The write-back carries the bank of the cells it counted, as the cell writes do.
     - ``count_last_subint_back_to_back`` (flags in channel 31 of an integration's last
       sub-integration, the next drain back to back, exact against the model); merge
       unit case ``count_last_subint``.
   * - The only SRAM wrapper maps to block RAM, so the two 32 x 16 count stores would
       take two EBRs (38 in the merge), and plain arrays would leave chip SRAMs outside
       a wrapper.
     - low
     - A register-file wrapper with distributed RAM as its ECP5 body and flip-flops as
       its generic body.
     - Per-unit utilization table (``make units``), no EBR added to the merge.
   * - Two stores in DPR16X4 cells (64 LUTs and their RAMW sites), bank and depth
       multiplexers (about 64), increment and load (about 32), counters and addresses
       (about 25) and the header field (about 16) come to 200 to 230 LUTs, about twice
       the plan's first figure, leaving 60 to 90 of the 292 allowed.
     - low
     - The plan carries the recomputed figure, and the merge is synthesized out of
       context with the change before its RTL lands.
     - Out-of-context synthesis of the merge with the change; per-unit utilization table
       of the full-size run, against 3,217 LUT4.

Checks found weak in release 1.1
--------------------------------

A reading of release 1.1's sources and run records found checks that could not fail
where they should, or that covered less than the status table suggested. Each row below
names the check that now fails on the case.

.. list-table::
   :header-rows: 1
   :widths: 28 8 34 30

   * - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - The top-level build has no ``--assert``, so the RTL assertions were taken not to
       run at top level. Verilator 5.046 builds them in by default and a failure stops
       the case, but the runner reported only that the simulation did not finish.
     - low
     - ``--assert`` in the build, and the simulator's ``%Error`` and ``%Fatal`` lines
       are the first reason of the case.
     - ``top-self-test``; a planted packet FIFO assertion fails ``smoke``
       (``runs/2026-12-21-top-assertions.md``).
   * - A trace dump that stops before TRACE_FRAMES passes, because the runner compares
       only the records the dump holds (``sdram_reset_mid_traffic`` reads 4 of 13).
     - medium
     - Every stored record is expected unless the case names ``records``, and a dump
       that ends inside a record fails.
     - ``top-self-test`` (short and cut dumps fail); ``sdram_reset_mid_traffic``.
   * - The full-size trace run read back words 0 and 1 and 16 of 131,071 records, so
       one flipped bit in record 70,312 passed.
     - medium
     - The run reads all 8,388,546 stored words back through the trace unit's window
       and compares each one.
     - ``tb/unit/trace/run_full.sh``, seen failing with ``+corrupt_word=4500001
       +corrupt_bit=21`` (``runs/2026-12-21-trace-readback.md``).
   * - The SDRAM efficiency was shown only for a one-link capture (51.8 %, capped by the
       link's 828 Mb/s) and as 96.7 % of the cycles with work, so a controller below
       70 % at full load (a refresh every 30 cycles gives 64 %) would have passed.
     - medium
     - A source that never runs dry offers 1,760 Mb/s to the trace FIFO, and payload
       bits over 16 bits x 100 MHz x time must reach 70 %. The controller reaches
       97.46 % (1.559 Gb/s).
     - ``tb_sdram_rate`` in ``make test-unit-trace`` (one bank crossing) and in
       ``tb/unit/trace/run_full.sh`` (the whole device), seen failing with
       ``-GREFRESH_CYCLES=30`` and ``+source_gap=1``.
   * - With the hold of the Ethernet crossings tied low, the kept-state checks on the
       header, packet FIFO write and packets-sent registers never fired, because a load
       changes a register at the reset edge only when its word changed within the last
       handshake round trip (3 or 4 core cycles against a stop of 4).
     - medium
     - The Ethernet unit bench aims four resets, with the board's stop timing, at loads
       of hold-free copies of the crossings, and a build with the hold removed must see
       each check fire.
     - ``tb/unit/io/run.sh`` (timed resets and the no-hold self-test,
       ``runs/2026-12-21-eth-reset-hold.md``).
   * - The count rebuild from per-cell flags ran in three cases only, not across a core
       reset or on the netlist, and no burst was confined to one channel, so a count
       that model and RTL both got wrong there would pass.
     - medium
     - The rebuild runs in every packet of every case, per reset segment, and on the
       netlist from the RTL run's flags. One case confines its bursts to one channel,
       and one reaches the largest count.
     - Every top-level case; ``tb/release/netlist.sh``; ``count_one_channel``;
       ``count_largest_n255`` (34,680, release list) (``runs/2026-12-21-count-checks.md``).
   * - One-sub-integration bursts of ten times the noise power, independent on each
       input, are caught on 85.8 % of crosses at K = 214, and a burst on one input on
       25.1 % of that input's crosses.
     - medium
     - None in the flag rule. No per-cell test reaches 99 %: the best is 94.2 % at the
       rule's 0.140 % false flags and 96.0 % at 1 %, because the cross sum keeps a zero
       mean. Every auto of these bursts is flagged.
     - ``tests/model/test_flag_bound.py``; ``python3 model/flag_bound.py``
       (``runs/2026-12-21-flag-bound.md``).
   * - Link 2's clock stops right after its framer raises ``frame_publish``, the link is
       taken down, and 8 core cycles later the link reset asserts without an
       acknowledge just as the clock returns. ``write_base``, ``write_count`` and
       ``write_gray`` take the falling publish bit by bit, and the read side then shows
       stale slots as frames, loses frames or shows the stopped frame after its down
       item.
     - medium
     - The count is kept in Gray code and the next frame's base waits in a spare
       register picked by the count's parity, so a publish changes one kept flop. The
       binary count for room and fill is rebuilt from the Gray code every cycle.
     - Link unit bench ``tb_bridge_stop`` (328 returns around and after the link reset
       with a tear model, every item compared; the old bridge fails it)
       (``runs/2026-12-21-bridge-torn-pointer.md``).

Trained capture
---------------

The third release's plan for trained capture was reviewed in the same way, against the
requirements and the whole plan, with the second release's specification of the link
receiver, its timing budget and the testbench sender for facts.

.. list-table::
   :header-rows: 1
   :widths: 28 8 34 30

   * - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - A 700 us sweep holds link 3's ``pause`` while links 0 to 2 run at spectrum 4000,
       and link 3 returns with f0 = 3727, below a boundary already passed, so its
       validity depends on timing. In the testbench the paused sender kept the others in
       the skew limiter until their frame timeouts took all three down.
     - high
     - A sender held off for more than 100 us drops the spectra that it could not start
       and resumes at the current spectrum. The testbench sender follows the rule and
       leaves the skew limiter after 20 us of pause, before another link's 40 us frame
       timeout.
     - ``train_one_link_while_running`` (links 0 to 2 never down, only link 3's sender
       drops spectra, link 3 valid 495.7 us after its clock returns, every packet equal
       to the model).
   * - Errors are counted only behind the deskew, which passes nothing while a paused
       sender idles, so every sweep position passes on one comma and a pair with a bit
       error rate of 1e-3 is released with a wide eye.
     - high
     - The trainer checks each pair's aligned symbols ahead of the deskew for WINDOW
       symbol times, every one K28.5 of alternating disparity. These checks stay out of
       LINK_CODE_ERRORS and both error rules.
     - Unit case ``closed_eye`` of ``tb_link_train`` (every training fails with cause 5,
       ``pause`` never released, only the jittered pair's count moves).
   * - Link 2's clock runs but pair 1 is static during training. The sweep finds no eye,
       ``pause`` stays high, and nothing takes the link down, so it stays out after the
       data returns.
     - high
     - A training failure is a down cause of the link monitor, and the link restarts and
       trains again at once.
     - ``train_static_pair`` (first training fails with cause 5, the link is valid
       615.1 us after the data returns); unit case ``sweep_time``.
   * - One pair at about 4 errors per 4096-slot window loses about 2.2 frames per
       sub-integration, so its link is valid in about 12 % of them, while the burst rule
       fires about once in 17 s.
     - medium
     - A low-rate rule takes the link down on an error in each of two consecutive
       windows, within 171 us, and that time is in the realignment arithmetic of the
       specification.
     - ``train_drift_retrain`` (down with cause 3 after 8 code errors, valid again
       539.0 us later); unit case ``low_rate_errors``.
   * - The model takes the frames that arrive whole, so a trainer that picks the left
       edge of its run loses frames and still matches every packet, and wrong edges pass
       because nothing reads them.
     - medium
     - Every training case requires no lost frame and no down outside training, no code
       error after it, and every pair's edges and chosen tap within one STEP plus the
       jitter of the values computed from the sender's delay and the capture model's
       window.
     - The nine ``train_*`` cases and the unit case ``eye_edges``; planted fault 8 (the
       chosen tap set to the left edge) is caught by ``make test-unit-link``
       (``runs/2026-12-21-trainer-unit.md``, ``runs/2026-12-21-trainer-top-level.md``).
   * - A trained delay whose controls nextpnr ties off does nothing on the board, and a
       netlist that holds LOADN low cannot show it.
     - medium
     - The pack check requires a DELAYF in the IOLOGIC of each of the 16 data pairs,
       loading 11 taps, with LOADN, MOVE and DIRECTION routed from logic.
     - ``make pack`` in CI, seen failing on a constant MOVE and on a DELAYG left in
       (``runs/2026-12-21-delayf-device.md``).
   * - Capture models without timing cannot fail, so a fixed delay and a trained one
       look the same in simulation.
     - medium
     - The DELAYF model delays its input by the taps times 25 ps, and the IDDRX2F model
       captures a seeded random bit when the data changes within 0.32 ns of a sampling
       edge.
     - Unit case ``skew_sweep`` (the fixed delay fails outside its window, the trained
       one passes from 0.25 to 2.85 ns of skew); ``train_disabled``.

Bounded realignment and wider I/O margins
-----------------------------------------

The fourth release's plan was reviewed in the same way, against the requirements and the
whole plan, with the third release's specification, interface timing budget and clock and
reset plan for facts.

.. list-table::
   :header-rows: 1
   :widths: 28 8 34 30

   * - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - With training disabled the pairs align about 5 us after the link reset. A watchdog
       that starts there expires near 15 us, inside the 128 us minimum hold, so the link
       goes down, restarts and repeats without end. STEP 16 and WINDOW 16 (17.7 us of
       training) fail the same way.
     - high
     - The watchdog starts at the later of the end of training and the end of the
       minimum hold, whether or not ``pause`` has fallen, and does not advance while the
       FIFO is above its pause level.
     - ``realign_train_disabled`` and ``realign_train_short`` (one down each, valid
       335.4 us after the damaged frame, pause held 128.0 us); unit cases of the hold and
       watchdog group in ``tb_link_train``; planted fault 11 (the watchdog counting inside
       the hold) caught by ``make test-unit-link``
       (``runs/2026-12-22-skew-check.md``, ``runs/2026-12-22-hold-watchdog-unit.md``).
   * - A pair whose data returns just after the sweep passed its eye fails the first
       training. At STEP 1 and WINDOW 128 the second training brings the link back
       468 + 5 + 468 + 2.6 + 161 + 100 = 1205 us after the data's return.
     - high
     - TRAIN_STEP is stored clamped to 2 to 16, so the longest training is 238 us and the
       two-training case 745 us. The specification's realignment table lists it.
     - Register bench clamp case (STEP 0 and 1 read 2); ``train_static_pair`` at STEP 2
       and WINDOW 128 in the release list (valid 603.2 us after the data's return).
   * - FRAME_TIMEOUT 130 us, link A 16 spectra ahead of link B, link C silent. A is held
       122 us and drops its spectra while B, held 81 us, keeps them and publishes 47
       spectra below A's newest.
     - medium
     - FRAME_TIMEOUT is stored clamped to at most 2750 core cycles (50 us), so the
       longest back-pressure pause is 91 us. The value 0 stays allowed and gives up the
       skew bound, as the specification says.
     - Link skew check in every top-level case; ``frame_timeout_largest`` (2750, and 7150
       written, which reads 2750, largest skew 16); register bench clamp case; link skew
       model variant ``link_skew_timeout_130us`` fails as expected.
   * - The SDRAM capture plan kept the fabric path from the DQ pin to the capture
       register (1.0 to 2.5 ns) in the round trip, and a phased capture clock cannot
       share an I/O cell with output registers on ``mem_clk``.
     - medium
     - Each DQ input is captured in its I/O cell input register on ``mem_clk`` at the
       same edge. The recomputed window leaves 1.68 and 1.44 ns, so no capture clock was
       added.
     - Pack check of the 16 DQ registers in their IOLOGIC, seen failing on a netlist with
       one register in the fabric (``make pack-self-test``); the round-trip sweep bench
       (passes 2.3 to 9.2 ns, budget 3.7 to 7.6 ns)
       (``runs/2026-12-22-sdram-io-capture.md``, ``runs/2026-12-22-sdram-round-trip.md``).

The link skew model found one more case while this release was written: two frame
timeouts in turn, each under the hold-off, can leave a sender 20 spectra behind. It stays
an exception to the skew bound and a known issue.

The floorplan and two frame timeouts in turn
--------------------------------------------

The fifth release's plan was reviewed in the same way, with the release 1.3 run record,
the stopped candidate's record, the pin table, the device's I/O and tile databases, the
flow scripts and the link skew model for facts.

.. list-table::
   :header-rows: 1
   :widths: 28 8 34 30

   * - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - Both links of a side have their pins in the lower bank (rows 47 to 92) with the
       edge clocks at row 46. A region above row 46 holds none of its link's pins, and a
       region cut to link 0's pin rows alone (47 to 66) holds no EBR row.
     - high
     - The two regions of a side are stacked below the edge clocks: link 0 rows 46 to 66
       (EBR row 46), link 1 rows 67 to 92 (EBR rows 70 and 82), mirrored on the right.
     - ``flow/region_check.py geometry`` in ``make check-constraints`` and ``static`` in
       ``make pack``: own edge column, every data and pause pin row of the link, an EBR
       row with enough sites, no overlap; the worst path of each link on four seeds in
       the release run (``runs/2026-12-22-link-regions.md``).
   * - The static placer keeps constrained cells in their region, so a region drawn on
       the wrong edge has no cell outside it, and a pattern that matches nothing gives 0
       of 0. The placement stage hashed only the LPF and the flow makefile.
     - medium
     - The region check tests each region against the device databases and the pin
       table, and each row's pattern must catch at least 90 % of the unit report's LUT4
       and flip-flops for its modules, which needed the link units' hierarchy kept in
       synthesis. The table and its script generator are placement inputs.
     - Region self-test in CI (a region on the wrong edge, rows that leave out the pins,
       a pattern that matches nothing, a pattern that misses half a unit, a cell moved
       out of its region); planted fault 15 (a region row moved to the other edge)
       caught by ``make check-constraints``; the routed check counts every caught cell
       outside its region on each seed (``runs/2026-12-22-region-check.md``).
   * - A sub-integration of 16 (or up to 20) fails admission on one ordinary lag, and a
       pause level of 16 or less holds the leading sender every spectrum, so a model
       cut there decides nothing about the chip.
     - high
     - The two-event run keeps the 32-spectrum sub-integration, the 16-spectrum skew and
       the pause level of 20, and starts every sender at lag 0 instead.
     - ``link_skew_two_events`` in ``make model``: admission holds, 15.3 million states in
       109 s; ``link_skew_two_events_lag_20`` fails as expected, so the largest lag is 21;
       ``link_skew_two_events_no_hold`` fails admission as expected
       (``runs/2026-12-22-two-timeout-admission.md``).
   * - The every-case skew check fails a lag of 20, so a two-timeout case either fails
       every run or is exempted and shows nothing about the lag.
     - medium
     - The case states its own bound (21, from the model) and a least lag of 17, and
       requires each of the two holds, measured at the sender's pins, under 100 us.
     - ``frame_timeout_two_in_turn`` in the release list (largest lag 19, holds 24.1 and
       47.3 us, 32 packets equal to the model); its self-test in CI fails the same run
       with the bound at 16, a least lag of 20 and a hold limit of 47 us
       (``runs/2026-12-22-two-timeout-case.md``).
   * - In the found trace the sender is held 20 spectra, released for 1 and held 19
       more, 99.8 us in all, so a limit on the total hold lets it through 20 spectra
       behind.
     - medium
     - None needed: with two events admission holds with a lag of at most 21, inside
       the margin of 32, so the sender's backlog was not bounded in the design. The
       specification gives 21 as the bound for two frame timeouts in turn.
     - ``link_skew_two_events`` and its lag variants in ``make model``;
       ``frame_timeout_two_in_turn``.
   * - The release report failed a clock only below its target, so release 1.3 logged
       link 1 on seed 2 at 121.77 MHz as a pass against a bar of 132 MHz.
     - medium
     - The report fails any clock on any seed below 1.10 times its target from the
       specification's clock table and names the clock, seed, figure and bar.
     - Closure self-test in CI (each clock fails at 1.05 times its target and passes at
       1.12); the release run's device report.

While the two-event run was built, the model's skew assertion turned out to compare each
frame only with the links that had sent earlier in the same step, which broke the links'
symmetry that the model checker's reduction relies on. With every frame compared with the
newest of the step, the one-event run fails the 16-spectrum bound at 17 spectra (a sender
at lag 16 held for one spectrum). Whether the chip can reach 17 is not decided, and the
failing run stays in ``make model`` as a known issue. The sixth release decided it on a model of the chip's
corner turn, as the next section records.

Every release step passing, and crossings held to their bounds
---------------------------------------------------------------

The sixth release's plan was reviewed in the same way, with the release 1.4 run record,
its netlist and routed designs, the link skew model and nextpnr's packer source for facts.

.. list-table::
   :header-rows: 1
   :widths: 28 8 34 30

   * - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - nextpnr packs every flip-flop with the LUT on its DI input at any fan-out, and 129
       pairs of the release 1.4 netlist join a caught LUT to a free flip-flop (128 of them
       the bridge's read-data LUTs with the corner turn's ``slot_word`` flip-flops). With
       the rest of the die a region of its own, such a cluster's root and a member need
       different regions, and the static legaliser's loop for it has no exit.
     - high
     - Regions are decided per packed cluster (a flip-flop with its DI LUT, whole carry
       chains with the packer's carry cells, distributed RAM with its write cell). The
       store pattern matches only the block RAMs. The pre-place script stops with a list
       of any cluster that two links claim, and placement has a limit of 1,800 s.
     - Region self-test in CI (a link 0 pattern reaching into link 1 splits 306 clusters,
       and the pre-place script on a stand-in context stops on it); nextpnr stopped by
       the same table; a 60 s limit seen to stop a seed; the routed region check on the
       four seeds of the release run (``runs/2026-12-22-exclusive-regions.md``,
       ``runs/2026-12-23-release-1.5.md``).
   * - nextpnr gives one maximum delay per clock pair and times a flip-flop's reset pin
       as a register input, so the core reset's assertion into a bridge reset
       synchronizer (5 to 7.7 ns) hides every pointer and handshake behind it, and a
       pair limit would fail a seed on a path that has no delay bound.
     - medium
     - Each crossing of the clock plan is a row of ``constraints/crossings.csv`` with its
       launch and first synchronizer flip-flops and its own bound. The crossing check
       measures every row in the routed design from nextpnr's routed net delays and the
       cell delays of its SDF, fails a seed at 90 % of a bound, on a row that matches no
       path and on a path between two clocks that no row lists, and lists reset
       assertions without a bound. The clock-pair maximum stays a printed figure, and
       the check must reproduce it for every pair.
     - ``make report`` on every seed of the release run; crossing self-test in CI on a
       small two-clock design (a pointer at 95 % of its bound, a missing crossing, a row
       with no path, an unlisted path and a misnamed clock all fail); the independent
       crossing tests in CI, 21 cases, whose single-path pairs match nextpnr within
       0.01 ns (``runs/2026-12-22-crossing-check.md``).
   * - A refined model whose corner turn is free to stall contains one that never drains,
       in which a lagging sender held for one spectrum never regains it and shows 17 on a
       design that the chip is not.
     - medium
     - The block model takes the corner turn's work from the RTL: two buffers of eight
       spectra filled as frames arrive, a take in 3 quarter steps (74 cycles), a block
       broadcast in 30 (1,025 cycles), a drain in 124 (4,352 cycles), and a first block
       held while a sub-integration waits for its drain, 1.032 spectra a period against
       the chip's 1.035. Only the event's step, the arrival quarters, the sender's view of
       taken frames and the returning sender's release are free, and the 128 us minimum
       hold is exact. The senders stay within the specified lag of 16 spectra, fractions
       included.
     - ``link_skew_blocks`` in ``make model`` holds 16 with one event;
       ``link_skew_blocks_no_rate`` (a block broadcast in 8 spectra, a drain in 32,
       8,132,085 states) and ``link_skew_blocks_beyond_lag`` (a sender a quarter spectrum
       beyond the lag) reach 17 as they must (``runs/2026-12-22-block-model.md``,
       ``runs/2026-12-22-late-first-frame.md``).
   * - At the coarse run's rate 300 s holds about 16 million states, and quarter-step
       timers, free arrival quarters and the broadcast position multiply the state.
     - medium
     - The block model keeps a FIFO as a count and a head, starts in steady traffic, takes
       lags of 0 and 16 only and the minimum hold as the only realignment, leaves out
       admission and lets the event come only just after a frame of the silent link. It
       runs alone on four threads.
     - ``link_skew_blocks`` in ``make model``: 38,970,299 states in 172 s of the 300 s
       limit on four threads; the whole of ``make model`` in 10 min 21 s, exit 0
       (``runs/2026-12-22-block-model.md``).
   * - 13 of each link's 1,427 link-clock flip-flops match no pattern (the last stages
       of both reset synchronizers, one named in the shell, the pause output register,
       four deskew gates, the training-busy flag, the heartbeat counter). Sent to the
       rest of the die they would leave the region unseen, because the routed check
       counted only caught cells.
     - low
     - Every flip-flop on a link's divided clock belongs to that link's region with its
       cluster. The routed check fails a seed with any such flip-flop outside, and any
       other cell inside a link box.
     - Routed region check on the four seeds of the release run (1,427 link-clock
       flip-flops a link, none outside); its self-test cases with a link 1 clock
       flip-flop moved out and a free cell moved into link 0's box; the independent
       routed check (``tests/flow/regions``), which finds the link's clock from its
       divider and failed every seed of release 1.4.

The refined model also found that a sender more than 16 spectra behind another, by a
fraction of a spectrum, can publish its first frame after a realignment 17 spectra below
the newest, because it resumes at a spectrum that began before its release. Such a sender
is outside the specified lag, so the bound stays at 16, and the top-level case
``late_first_frame_beyond_lag`` shows the 17 with a sender 16.5 spectra behind.

Glitch-free crossings, the routing time and a readable hand-off
---------------------------------------------------------------

The seventh release's plan was reviewed in the same way, with the release 1.5 run record,
its routed designs, nextpnr's router source and the README.

.. list-table::
   :header-rows: 1
   :widths: 28 8 34 30

   * - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - Four reset synchronizers take an AND of active-low terms on their asynchronous
       input (``u_core_sync``: core lock and not the core hold; ``u_eth_sync``: both
       locks and not the Ethernet hold; ``u_sdram_sync``: Ethernet lock and not the SDRAM
       reset request; the packet FIFO's ``u_write_reset``: core and Ethernet resets).
       Under a rule of one launch flip-flop a cone, 6 of the 98 crossing rows fail on
       every seed, and registering the ANDs would lose the asynchronous reset on a lost
       lock, whose clock may be gone.
     - high
     - A LUT tree on a reset input passes when every source in its cone is named in the
       row (a term on another clock is marked with ``+``) and the reset is released for
       exactly one value of those sources, which is an AND of one literal per source,
       with the flip-flop's reset polarity taken into account. Any other cell or source
       fails. Synchronized rows keep the one-source rule.
     - Crossing check on the four seeds of the device run; CI self-test on a second small
       design, where an OR ahead of a synchronizer, a data flip-flop in a reset gate and
       an XOR of two named terms ahead of a reset synchronizer fail, and an inverter and
       an AND of active-low terms pass; the independent crossing tests (51 cases); the
       release 1.5 OR ahead of the Ethernet stop fails on all four seeds
       (``runs/2026-12-23-glitch-rule.md``).
   * - nextpnr 0.11.1's router1, the flow's router, prints one line every 1,000 arcs with
       arc and rip-up counts, and has no overuse by tile or rip-ups by net. The overuse
       line and the heatmaps belong to router2, and no log of release 1.4 is kept, so the
       comparison cannot be made as planned.
     - medium
     - The placed designs of releases 1.4 (seed 1) and 1.5 (seed 2) are routed again
       with router1 and ``--debug-router``, which gives the nodes that each arc's search
       visits and where its sink lies, and with router2 for its congestion maps, marked as
       a proxy. The two releases are compared by the same figures.
     - ``runs/2026-12-23-routing-time.md``, with the before-and-after table of router1
       time and clocks on four seeds.
   * - Dropping fixed items from the known issues renumbers the list under its
       citations: the release table cites known issue 20 for release 1.0's missed step
       and 19 and 13 for release 1.4, and status rows and run records cite others.
     - low
     - The numbers stay fixed. A closed item keeps its number as one line naming the
       release that closed it and its record.
     - ``scripts/check_known_issues.py`` in CI fails on a reference to a number that is
       not in the list and on a gap or a repeat in it, and its self-test removes an item
       and cites item 99, both of which must fail; the README of release 1.6.

Block RAM sites of the merge buffers
------------------------------------

The site group of the merge buffers was reviewed in the same way, with the site table,
the pre-place script, the region checks and the routed designs of a release run of the
group.

.. list-table::
   :header-rows: 1
   :widths: 28 8 34 30

   * - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - The group takes columns 16 to 52 of rows 70 and 82, where the Ethernet packet
       FIFO's four block RAMs had been. They land at columns 53 to 60, up to 30 columns
       from the MAC, and that route sets the Ethernet clock on every seed (154.18 MHz on
       seed 1, against 179.08 MHz or more without the group).
     - medium
     - The packet FIFO's RAMs share the group (40 RAMs on 47 sites).
     - Device run of the shared group and the release 1.6 run, four seeds each
       (``runs/2026-12-23-routing-time.md``).
   * - A synthesis rename that leaves only some merge RAMs matching the pattern passes:
       the pre-place script stops only on no match or more RAMs than sites, and the
       routed check only on no match. With bank 1 renamed, 18 RAMs are left free to string
       along a row again.
     - medium
     - Each unit of the table has a count, and the pre-place script, the static check on
       the packed design and the routed check fail on any other number of matches.
     - Region self-test cases with a count one too high (table, packed design and
       pre-place script); the independent routed check's count case.
   * - No CI check reads the site table. A table on row 22, columns 16 to 20, with a
       pattern that matches nothing still passes the geometry check, and no planted
       fault can land in the table.
     - medium
     - The geometry check fails a row that is no EBR row, fewer free sites than RAMs and a
       site shared by two groups; the static check counts the RAMs of each unit in the
       packed design in CI.
     - Region self-test cases for row 83, five columns and patterns that match nothing;
       planted fault 17 (the group cut to its first row).
   * - A site table with a header and no rows turns the rule off in the pre-place script
       and the routed check.
     - low
     - Reading the table fails when it has no rows.
     - Region self-test and the independent check's header-only case.
   * - The pre-place script's site groups run only inside nextpnr, and the independent
       routed check has no RAM rule, so a fault in the functions they share would pass both
       checks.
     - low
     - The self-test runs the pre-place script on a stand-in with the device's EBR sites,
       and the independent routed check tests the site table from its own reading.
     - Region self-test; ``tests/flow/regions/check_routed.py`` with four new self-test
       cases.

Host reads, the Ethernet clear and the SDRAM output registers
-------------------------------------------------------------

Three faults were found in release 1.6 by working cases through its RTL and flow, and the
new reset-domain rule of the crossing check found the link state that it lists as argued.

.. list-table::
   :header-rows: 1
   :widths: 28 8 34 30

   * - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - The SPI port reads the next word at bit 23 of every word, whether or not the host
       clocks it. With a capture armed, one single-word window read, one of three words
       and one cut in its dummy byte raise TRACE_STATUS [31:16] by 7 instead of 4. A
       single-word STATUS read after the corner turn passes sub-integration 2^32 reads
       SUBINT_LO ahead and latches SUBINT_HI to 1, so the host's 43-bit value is 2^32 too
       large, and a TRACE_FRAMES read latches TRACE_STOP_HI the same way.
     - high
     - The read still goes ahead, but its latch and its refusal count act only on
       ``bus_read_taken``, the SCLK edge on which the host takes the word's first bit.
     - Top-level cases ``spi_window_reads_refused``, ``spi_subint_high_latch`` and
       ``spi_trace_stop_high_latch`` in CI, each failing on release 1.6; an assertion in
       ``tc_regs`` that no word is taken before its read is answered.
   * - When the second PLL loses lock during a readout, the Ethernet reset clears the
       packet FIFO's write side asynchronously, and ``pf_ready`` and ``pf_accepting``
       reach 147 readout flip-flops that only the core reset clears, among them
       ``running`` and the 32-bit add of PACKETS_SKIPPED, through paths of different
       lengths. A core edge during the change can stop the integration with the count
       short or torn.
     - high
     - The write side takes the Ethernet reset through a two-flop synchronizer and clears
       on a core edge. The Ethernet reset synchronizer has six stages, so its shortest low
       time (40 ns) spans two core periods and the synchronizer sees every reset.
     - The crossing check's reset-domain rule, which fails this path on the routed design
       of release 1.6 and runs on every seed; its self-test; three assertions in
       ``tc_pkt_fifo`` in every simulation, each seen failing on a shortened reset; the
       Ethernet reset cases of the release list.
   * - The SDRAM command, address, mask, write data and DQ enable registers are in the
       fabric, and their routing to the pins is inside the budget's assumed -0.5 to 2.0 ns
       of pin delay less that of CLK. On release 1.6 nextpnr timed the DQ enable to its
       pins at 5.11 to 6.00 ns on the four seeds, while CLK leaves an output DDR cell, and
       a difference above 3.3 ns misses the SDRAM's setup time.
     - high
     - Every SDRAM output and enable register is placed in the I/O cell of its pin, one
       enable register per DQ pin, as the DQ captures are, so all pins and CLK leave I/O
       cells on the same clock.
     - Pack check in CI and the routed report on every seed, per pin; pack self-test with
       a register in the fabric, on another clock and with a clock enable;
       ``make pack-self-test`` with two pins left unmarked.
   * - nextpnr gives the three registers of a DQ I/O cell one clock enable. With an enable
       on the output register and none on the enable register, or the reverse, it applies
       one of them to both without a warning.
     - high
     - Every I/O register loads on every edge, and synthesis fails on a marked register
       with a clock enable.
     - ``select -assert-none`` in the synthesis script; the pack self-test's clock enable
       case.
   * - The reset-domain rule also fails link state on the design of release 1.6: 28 flops
       a link behind the bridge reset and 231 behind the link reset.
     - low
     - None of them is a fault. The link reset follows every core reset within a few
       nanoseconds through ``link_run``, and the bridge write side, the counters and the
       training result are updated only under the stop. They are listed with their reasons
       in ``constraints/reset_kept.csv``, printed as argued and not checked, and an entry
       that matches nothing fails.
     - Crossing self-test cases for a used and a stale allowance.
