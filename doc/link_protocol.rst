Link protocol model check
=========================

The link pause, the bridge FIFO and the corner-turn admission together decide which frames
reach the lanes, so we model-checked them in Murphi before the bridge and corner-turn RTL
was written. There are four models in ``protocol/``. The first, ``link_messages.m``, works
at the level of messages: frames on the wire, the pause level, published items, down
items, and the take and drop commands of the corner turn. Any message that arrives in a
state that does not expect it is an error. The second, ``admission_pipeline.m``, runs the
corner turn and the read side of two bridges cycle by cycle, with the take and drop pulses
registered as the RTL will have them. Both compare everything the corner turn decides with
the timeless rule of the specification, computed from ghost copies of each link's item
stream. The third, ``link_skew.m``, counts time in spectra and checks that the link skew
holds across back-pressure and realignment (see Link skew model below). The fourth,
``link_skew_blocks.m``, checks the link skew across one event in quarter-spectrum steps
with the chip's own corner turn (see Link skew model on the chip's corner turn).

Run them with ``protocol/run.sh`` (``make model``). The script translates each model with
``rumur``, compiles it with ``cc -O2 -mcx16``, runs it for at most 300 s and exits non-zero
on any error, a missing tool, a compile failure or a run that is cut off. It also runs the
failing variants of the skew model and fails if one of them passes or stops on another
error. The runs on four threads go first, one at a time: the two-event run of the skew
model, the five parts of the block model's one-event run and the messages model. The
other runs then share the four threads in three lanes, the pipeline model and the
passing lag run on two threads and the failing variants on one thread each. Each run is
decided within 45 s in the recorded run beside four or more placement and routing jobs,
so a machine twice as slow still decides it within half of the 300 s limit.

Sizes
-----

We took the smallest size at which two links compete at a boundary. A sub-integration is
cut to 2 spectra and the skew to 1 spectrum. The full chip allows a skew of 16 against a
margin of 31, while the model sits exactly at its margin (skew = sub-integration length
minus one), so it is harsher than the chip here.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Chip
     - Messages model
     - Pipeline model
   * - Links
     - 4
     - 2
     - 2
   * - Spectra per sub-integration
     - 32
     - 2
     - 2
   * - Spectra sent per link
     - 48-bit counter
     - 0 to 5 (three sub-integrations)
     - 0 to 5
   * - START
     - register
     - 1
     - 1
   * - Skew between links
     - 16
     - 1
     - 1
   * - Bridge FIFO
     - 23 frames (1536 slots)
     - 2 frames
     - 2 queued items and the head
   * - Pause asserted when free space is below
     - 4 frames
     - 2 frames
     - not modelled
   * - Frames that may start after pause rises
     - 1 (32 slots of latency against a 69-slot frame)
     - 1
     - not modelled
   * - Spontaneous losses per link
     - any
     - 1 (may be permanent)
     - 1
   * - Frame timeouts
     - any
     - whenever the corner turn waits on an empty link
     - same
   * - Resent frames
     - never (sender rule)
     - none
     - one on link 0

Both the spontaneous loss and the frame timeout may fire at any point of a frame, and a
lost link may come back at any later step. The senders skip up to one spectrum at a time,
which also stands for a bad frame, because the bridge drops a bad frame before the read
side sees it. A sender that fell behind its timebase skips forward to it.

Properties
----------

.. list-table::
   :header-rows: 1

   * - Property
     - How it is checked
   * - No frame is lost while its link is up and its sender obeys pause
     - A frame that starts on an up link must find room in the FIFO (messages model).
   * - No take or drop reaches the bridge without an item to act on
     - Error in the bridge's command handling, and a pulse seen in the wrong phase
       (pipeline model).
   * - Frames are taken in order and never twice
     - A take must be of the spectrum being processed, and the position never moves back.
   * - Every frame taken is a kept frame of the timeless rule
     - The ghost stream marks each kept frame when it is published.
   * - The processed sub-integrations and the valid masks match the timeless rule
     - Checked when a sub-integration ends or is skipped, and again for every kept frame
       published later (it must not fall in a sub-integration already decided).
   * - A down link never stalls the others, and there is no deadlock
     - Deadlock detection is on. The only cycle in either model is the final idle state,
       because every other step consumes a spectrum, an item or a bounded loss, so no
       deadlock means every run ends with all streams consumed. A link may be lost for
       good, so the remaining link has to finish on its own.

Results
-------

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Threads
     - Time
     - Result
   * - ``link_messages.m``
     - 9,190,806
     - 36,809,084
     - 4
     - 42 s
     - no error
   * - ``admission_pipeline.m``
     - 1,366,879
     - 6,430,096
     - 2
     - 44 s
     - no error

Each model was also run once on a deliberately broken rule, and each failed. These runs
and the counterexamples found while the models were written are listed in the run record
of the model check.

Rules the models needed
-----------------------

The admission rules of the specification were followed as written, except for the four
points below. The models pass with them and fail without them.

1. **Leaving IDLE waits until every link has been read up to its published items**, as at
   a boundary. Without this, the corner turn can read one link's first frames, leave IDLE
   at that link's B and skip a sub-integration that another link's unread epoch has
   already opened. Example: link 0 publishes 0 and 2 (B = 2), link 1 publishes 2 and 4
   (B = 4), and the corner turn reads link 1 first and moves to 4. Sub-integration 1 then
   holds a kept frame of link 0 and is skipped.

2. **A link admitted at a boundary is waited for like every admitted link** before the
   jump and process decisions. Its FIFO may still be empty when it is admitted.

3. **Frames of an admitted link older than ``pos`` are dropped before the boundary wait
   ends.** A late or resent frame at the head must not count as "the head is a frame".
   Otherwise the jump test fails on it and the corner turn processes a sub-integration
   with no kept frame at all. At full size this happens when an admitted link resends
   frame 63 and its next frame is 128. Sub-integration 2 would be output with a zero mask
   although the timeless rule skips it.

4. **The skew bound must hold against every frame already published**, not only between
   links that are up at the same time. A link that comes up late with an old first frame
   (while the other links are down but their frames are still being processed) gets a B
   at or below ``pos``. Its epoch then counts in the timeless rule for a sub-integration
   the corner turn has already started. The senders share one timebase, so the bound
   reads: no frame is published more than 16 spectra below the newest frame published on
   any link. It is not a rule for the senders but follows from theirs, which keep every
   sender 0 to 16 spectra behind the time base (specification, Data formats, Link
   frames). The skew models below check that it does.

The pipeline model adds the timing of the item interface, which the specification leaves
open:

* The bridge samples ``item_take`` and ``item_drop`` in the cycle after the corner turn
  registers them. In the following cycle ``item_valid`` is low (for a take, streaming
  starts, and the gap cycle comes after the last slot). From the cycle after that,
  ``item_valid`` low means that no published item is unread.
* The corner turn ignores a link's item signals while its own pulse to that link is
  outstanding and during the gap cycle. Both parts are needed. Without the first it
  drops the same item twice. Without the second it takes the gap for an empty FIFO and can
  leave IDLE past a link's unread first frame, as in point 1.

Decisions taken for the models
------------------------------

* The pause rises on the frame-level free space, counting the frame being received from
  its first slot. One frame may still start after the pause rises, because the latency of
  32 slots is shorter than a 69-slot frame. With the threshold one frame lower the messages
  model loses a frame.
* The frame timeout fires whenever the corner turn waits on an admitted link whose FIFO
  holds no published item. The time it takes is not modelled.
* A host link reset, a cleared ``LINK_ENABLE`` bit and a loss detected by the link all
  behave the same: the unpublished frame is dropped and a down item follows the published
  frames.
* At a boundary, a newly admitted link is handled in a cycle of its own. The jump and
  process decisions come one cycle later.

What the models leave out
-------------------------

* Slot-level FIFO pointers and their clock-domain crossing. Free space is counted in whole
  frames, which is pessimistic for the writer.
* The core reset, ``CONTROL.run`` and the restart item, the broadcast, bank reuse and drain,
  and the statistics unit's ready signal.
* The START term of B never exceeds the epoch term at START = 1. B is covered with larger
  START values by the unit tests of the model.
* More than one spontaneous loss per link, more than one resent frame, and the pause in the
  pipeline model (its arrivals are arbitrary within the skew bound).
* The liveness check of ``rumur`` took more than five minutes on the messages model. No
  deadlock together with the argument above is used instead.

Link skew model
---------------

The two models above count spectra but not time, so they take the link skew of 16 spectra
as given. Whether it holds depends on how long ``pause`` stays high, and that is set by
the sender's hold-off, the frame timeout, the minimum hold of a realignment and the
watchdog. We checked this in a third model, ``link_skew.m``, rather than giving the
messages model a clock, because that model already needs two minutes at two links and a
skew of one spectrum. The skew model runs at the chip's own figures and leaves the order
of items within a spectrum to the two other models.

Time and sizes
~~~~~~~~~~~~~~

One step of the model is one spectrum (2.56 us). In a step every sender starts its frames,
each frame that reaches an up link is published, the corner turn processes at most one
spectrum, the realignment counters advance and the time base moves on by one spectrum.
Spectrum numbers are held relative to the current spectrum of the common time base,
together with the phase of the time base within a sub-integration, so the state space is
finite and the sub-integration boundaries are exact.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Chip
     - Model
   * - Links
     - 4
     - 3
   * - Lag of a sender behind the time base
     - 0 to 16 spectra, parts of a spectrum included
     - 0, 8 or 16 spectra, the smallest one 0
   * - Frames a sender starts per spectrum
     - 1, up to 1.73 while it catches up
     - 1, and 2 while it catches up
   * - Sender hold-off
     - 100 us
     - a pause of 40 spectra drops, 39 (99.8 us) keeps
   * - Bridge FIFO
     - 23 frames, ``pause`` from 20 held
     - same
   * - Corner turn
     - 404,411 spectra/s, 1.035 per spectrum
     - 1 spectrum a step, reads, drops and jumps at once
   * - FRAME_TIMEOUT
     - at most 2750 core cycles (50.0 us)
     - 20 spectra (51.2 us)
   * - Link reset before its release
     - up to one restart period (20 us)
     - 1 spectrum, 2 after a frame timeout
   * - Training
     - 5 us (disabled), 17 us (STEP 16, WINDOW 16) up to 238 us
     - 2, 7, 35 or 93 spectra (5.1, 17.9, 89.6 and 238 us)
   * - Minimum hold from the release of the link reset
     - 15,360 link clocks (128 us)
     - 50 spectra
   * - Watchdog
     - 16,384 link clocks (136.5 us)
     - 54 spectra
   * - Sub-integration
     - 32 spectra
     - 32 spectra

The frame timeout and the watchdog are rounded up to whole spectra. This lengthens the
back-pressure pauses, so the model is a little harsher than the chip there.

A sender whose ``pause`` is low starts its oldest spectrum not yet started, and a second
one if it is behind and the FIFO is still below its pause level. When ``pause`` falls
after being held for more than 39 spectra, the sender drops what it owes and starts at the
current spectrum. ``pause`` is high while the link is down, in reset, training or in its
minimum hold, and while 20 or more frames are held. The corner turn follows the admission
rules of the specification. Its frame timeout counts the steps in which it waits on an
empty admitted link (or on a pending link due at the boundary) and takes that link down
when it reaches FRAME_TIMEOUT. The watchdog counts the steps without a published frame
once the later of training and minimum hold has ended, except while ``pause`` is held for
FIFO room only, and takes the link down at 54.

Every run starts the three links together and the corner turn admits them as at start-up.
One event may then happen at any step: a pair loses its data while the link stays up (the
sender goes on sending and nothing is published), or a link is lost. A link that goes down
for any reason (the event, the frame timeout or the watchdog) trains for one of the four
lengths, and a silent pair may still be silent after its realignment, so the watchdog
takes the link down again and again.

Properties
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Property
     - How it is checked
   * - No link publishes a frame more than 16 spectra below the newest frame already
       published on any link
     - Assertion after the senders of every step, against the newest frame published up to
       the end of that step (left out when ``CHECK_SKEW`` is false). The order of the
       publishes inside a spectrum is not modelled, so the worst order is taken.
   * - No link publishes a frame more than ``LAG_LIMIT`` spectra below the newest frame
     - The same assertion with another limit, for the lag runs below.
   * - A returning link's first frame is never due for a sub-integration already decided
     - At the first frame f0 of every epoch, B = 32 ceil((f0 + 32) / 32) must lie above
       the start of the last sub-integration that the corner turn has processed, jumped
       over or left idle to. START is taken as 0 because it can only raise B.
   * - The watchdog takes down only a link whose pair is silent
     - Assertion when the watchdog expires.
   * - No frame finds the bridge FIFO full
     - Assertion at every published frame.

The model runs with FRAME_TIMEOUT at its largest allowed value. With FRAME_TIMEOUT 0 a
silent admitted link stalls the corner turn until the watchdog takes it down after
136.5 us, which splits the senders as the 130 us variant below does. This is the allowed
exception to the skew bound and is not modelled.

The links must stay symmetric, because ``rumur`` explores one ordering of them only. An
earlier version compared each frame with the newest frame of the links sent before it in
the same step. The heuristic symmetry reduction then missed the one-event failure below,
which the same model showed with the reduction off or exhaustive.

Failing variants
~~~~~~~~~~~~~~~~

``run.sh`` makes copies of the model with other constants and expects each copy to stop
on a given assertion. They run on one thread, so the search is breadth-first and each
trace below is the shortest one. In the copies with ``VARIANT`` 1 or 2 the event waits
until every link is admitted, so that each trace starts from steady traffic and can be
turned into a top-level testbench case. Times are counted from the event.

.. list-table::
   :header-rows: 1

   * - Run
     - Constants
     - Expected failure
   * - ``link_skew_one_spectrum_a_step``
     - none (the one-event run of this model)
     - skew bound
   * - ``link_skew_no_hold``
     - ``VARIANT`` 1 (no minimum hold)
     - skew bound
   * - ``link_skew_no_hold_admission``
     - ``VARIANT`` 1, ``CHECK_SKEW`` false
     - first frame due for a decided sub-integration
   * - ``link_skew_timeout_130us``
     - ``VARIANT`` 2 (FRAME_TIMEOUT 51 spectra, 130.6 us)
     - skew bound
   * - ``link_skew_lag_16``
     - ``CHECK_SKEW`` false, ``LAG_LIMIT`` 16
     - lag limit
   * - ``link_skew_two_events_lag_20``
     - ``TWO_EVENTS`` true, ``CHECK_SKEW`` false, ``LAG_LIMIT`` 20
     - lag limit
   * - ``link_skew_two_events_no_hold``
     - ``VARIANT`` 1, ``TWO_EVENTS`` true, ``CHECK_SKEW`` false
     - first frame due for a decided sub-integration

Without the minimum hold, a short training lets a sender keep its spectra. Links 1 and 2
run at lag 0 and link 0 at lag 16. Link 0 is lost just after publishing spectrum 32 (links
1 and 2 have published 48), and it trains with training disabled. Its ``pause`` falls
7.7 us after the loss, so the sender was held for 3 spectra and keeps them. Its first
frame is spectrum 33, while links 1 and 2 have published 51, so it is 18 spectra below
the newest frame.

The same variant also breaks admission once the training is long enough. All three links
run at lag 0, link 2 is lost just after publishing spectrum 60 and trains for 89.6 us.
Its ``pause`` falls after 92.2 us (36 spectra), below the sender's hold-off, so its first
frame is spectrum 61 while the others have published 97. The corner turn has already
decided the sub-integration that starts at 96, and the first frame gives
B = 32 ceil(93 / 32) = 96, so whether link 2 counts for that sub-integration would depend
on when its first frame is read.

With FRAME_TIMEOUT at 130 us, a silent link splits the other senders. Link A runs at
lag 0, links B and C at lag 8, and C's pair goes silent while the corner turn is at C's
next spectrum 33. A's FIFO, 9 frames ahead of the corner turn, reaches its pause level
after 30.7 us and B's after 51.2 us. C's frame timeout takes it down after 130.6 us, and
``pause`` falls for A and B at 133.1 us. A was held for 102.4 us and drops its spectra,
B was held for 81.9 us and keeps them. A then starts spectrum 93 and B spectrum 53, 40
spectra below. With lags 0, 16 and 16, as in the design review's case, a single
exploratory run found the same split with B 48 spectra below A. With two threads the
search found another failure first: all three links at lag 0, A and B are both held for
about 80 us and keep their spectra, and C returns after its minimum hold at the current spectrum. A's
next frame is then 31 spectra below C's first.

One event
~~~~~~~~~

With one event this model breaks the skew bound by one spectrum, because its corner turn
takes exactly one spectrum from every link in a step and so never catches up after a wait.
The chip's corner turn fills blocks of eight spectra and gains on the senders, so the run
stays in ``make model`` as ``link_skew_one_spectrum_a_step``, a variant that must fail.
The shortest trace (``link_skew_lag_16``, counted from start-up) has link A at lag 0 and
links B and C at lag 16. A's pair goes silent at 38 us, after A has published its first
frame (B = 32). The corner turn leaves idle at 32 once B and C publish it (125 us) and
waits on A. B's and C's FIFOs reach the pause level as A's frame timeout takes A down
(174 us), so both are held for one spectrum and keep it. A returns after its minimum hold
at the current spectrum 119, while B and C publish 102, 17 spectra below. No reachable
state of the one-event run lies more than 17 spectra below the newest frame
(``link_skew_lag_17`` passes and ``link_skew_lag_16`` fails). The block model below
decides the same event on the chip's corner turn.

Two events
~~~~~~~~~~

``link_skew_two_events`` allows two events per run and checks admission with a lag limit
of 21 spectra. It is cut in three ways. Every sender runs at lag 0, as in the failure that
first showed the problem, and the skew assertion is replaced by the lag limit, because the
16-spectrum assertion stops the search at its first failure. A pair that is still silent
after a realignment stays silent for good (``PARK``), and its link is left out of the
model from then on. The events may still come at any step, from start-up on, and the
training lengths are as in the one-event run. The cut keeps the sub-integration of 32
spectra, the margin built on the 16-spectrum skew and the pause level of 20 frames. With
a sub-integration of 20 or less a lag of 20 fails admission by itself, and with a pause
level of 16 or less the leading sender is held every spectrum and the lag never builds.
An earlier run with lags of 0 or 16 stopped undecided after 249 million states and 61
minutes, when the machine ran out of memory at 43 GB.

We left out the later return of such a pair because its paths made up most of the run,
and by the argument below they cannot add a failure. A silent pair that goes on failing takes its link down by
the watchdog after every realignment, and the position in that loop (the watchdog's 54
spectra and a hold of 50 or 93) multiplied every state of the other two links. With the
loop the run took 15,329,882 states (126 s on four threads in the release 1.5 run), and
without it 1,900,752. Such a link is never admitted while its pair is silent, so it never
makes the corner turn wait and never holds up another sender. If its pair worked again at
a later realignment, its sender would have been held past the hold-off and would start
at the current spectrum. That first frame lies above every decided sub-integration, so
admission holds for it, and it shows the other senders' lag against the current
spectrum. Once both events are spent no sender is held again, and the coarse corner turn
never catches up, so that lag no longer changes, and the first return of the other link,
or any sender that is not held, already shows it.

Splitting the run by the step of either event did not help, because the paths merge
again after the event: a quarter of the steps still took 12.9 million states for the
second event and 15.1 million for the first.

Admission holds with two events, and no reachable state of the cut run lies more than 21
spectra below the newest frame (``link_skew_two_events_lag_20`` fails). Its shortest trace, counted from
start-up, is:

.. list-table::
   :header-rows: 1

   * - Time
     - Event
     - Lag of A
   * - 2.6 us
     - C's pair goes silent after C publishes spectrum 0 (C is pending with B = 32)
     - 0
   * - 84.5 us
     - B's pair goes silent after B publishes 32, the corner turn waits on C at 32
     - 0
   * - 133.1 us
     - C's frame timeout takes C down, A has been held 1 spectrum
     - 1
   * - 135.7 us
     - A's pause falls for 1 spectrum, the corner turn processes 32 and waits on B at 33
     - 1
   * - 186.9 us
     - B's frame timeout takes B down, A has been held 20 spectra more
     - 21
   * - 263.7 us
     - C returns after its minimum hold and publishes 103, A publishes 82
     - 21

Each hold of A (2.6 us and 51.2 us) is under the hold-off, so A keeps all 21 spectra. C's
first frame is current, so its B is 160 and lies above the decided 32. A returning link
always passes the minimum hold and drops its backlog, so a lagging sender never supplies
the first frame of an epoch. ``link_skew_two_events_no_hold`` shows that the admission
assertion can fire in this configuration: without the minimum hold, link C is lost at
156 us, trains for 89.6 us and returns with its 36 owed spectra, and its first frame is
due for the sub-integration at 96 that the corner turn has already decided.

Results
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Run
     - Threads
     - States
     - Time
     - Result
   * - ``link_skew_two_events``
     - 4
     - 1,900,752
     - 14 s
     - no error, with ``PARK`` true
   * - ``link_skew_one_spectrum_a_step``
     - 1
     - 193,210
     - 7 s
     - skew bound fails (one event, 17 spectra), as it must
   * - ``link_skew_lag_17``
     - 2
     - 850,341
     - 17 s
     - no error
   * - ``link_skew_no_hold``
     - 1
     - 3,590
     - 0 s
     - skew bound fails
   * - ``link_skew_no_hold_admission``
     - 1
     - 83,895
     - 4 s
     - first frame due for a decided sub-integration
   * - ``link_skew_timeout_130us``
     - 1
     - 40,482
     - 2 s
     - skew bound fails
   * - ``link_skew_lag_16``
     - 1
     - 193,210
     - 8 s
     - lag limit fails
   * - ``link_skew_two_events_lag_20``
     - 1
     - 1,675,394
     - 45 s
     - lag limit fails
   * - ``link_skew_two_events_no_hold``
     - 1
     - 783,097
     - 25 s
     - first frame due for a decided sub-integration

The figures are from the ``make model`` run in ``runs/2026-12-23-model-split.md``, which
passed in 321 s. ``link_skew_two_events_lag_20`` runs without the cut, so the 21 spectra
that it reaches come from a path of the full model, and with the cut it fails as well
(1,122,871 states, outside ``make model``). The two other assertions were seen to fail on
deliberately broken copies: a watchdog that counts from the release of the link reset
takes down a link in training, and a sender that ignores the FIFO's pause level
overflows the bridge.

With FRAME_TIMEOUT at 130 us and the skew check left out, the admission check held over
7,184,576 states (400 s on two threads, events in steady traffic only, outside
``make model``). A returning link always goes through the minimum hold, so its sender
drops and its first frame is current, even when an admitted link is 40 spectra behind.
The clamp of FRAME_TIMEOUT is therefore what keeps the skew bound that the testbench
checks, and the minimum hold is what keeps admission.

What the skew model leaves out
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* Timing inside a spectrum: the frame in flight and the 32-slot reaction time of the
  pause, the heartbeat, the 20 us restart period, the deskew and the sender's own reaction.
  A link reset lasts one spectrum. The pause level of 20 frames is therefore not tested
  here (the messages model covers it at its size).
* Slot-level FIFO pointers and their synchronization, which the 16 spectra between skew
  and margin are meant to cover.
* The core's blocks of 8 spectra and the broadcast. The corner turn processes one spectrum
  a step instead of 1.035, so after a long wait it never catches up and a sender that kept
  its spectra stays behind until its link goes down. The block model covers them.
* Core stalls other than a wait on a link. A stall of the core between about 108 and
  149 us would split two senders 16 spectra apart as a long frame timeout does, so the
  core's slip budget must keep every stall well below the hold-off.
* Clock drift between the senders and the core (the lags are fixed), and a fourth link.
* Lags other than 0, 8 and 16 spectra, training lengths other than the four listed, and
  sender catch-up at 1.73 frames per spectrum (the model takes 2).
* FRAME_TIMEOUT 0, START above 0, bad frames, code errors and the error rules, which all
  end in the same down as the events here.
* Lags other than 0 with two events, more than two events, and with two events a pair
  that works again after staying silent through a realignment.

Link skew model on the chip's corner turn
-----------------------------------------

``link_skew_blocks.m`` checks the link skew across one event with the corner turn that the
chip has. Its step is a quarter of a spectrum (0.64 us, 35.2 core cycles). The corner turn
waits at each sub-integration boundary for a frame from every admitted link, then fills
blocks of eight spectra into two buffers and takes each link's frames of the filling block
as they arrive, so a link whose frames are there runs ahead of a link it waits on, up to
the end of the block. A full buffer is broadcast, the drain of a sub-integration follows
its last broadcast, and the first block of a sub-integration waits, as ``bank_busy`` makes
it, while a sub-integration is queued for the drain or its own bank is still drained. The
senders, the bridge FIFOs and the pause are as in ``link_skew.m``, at quarter-step timing.
The model starts in steady traffic at a sub-integration boundary with every link admitted,
and then one link's pair goes silent.

Guaranteed rate
~~~~~~~~~~~~~~~

The corner turn's rate comes from three RTL figures. A link whose FIFO holds frames is
taken every 74 core cycles (the 64-slot stream, the return of its last slot and the
4-cycle guard before the next head is used), 1.90 frames per spectrum period of 140.8
cycles. A block is broadcast in 1,025 cycles (1,024 words and one idle cycle), 8 spectra in
7.28 periods. The drain reads 4,352 cells, one a cycle, and the drains run back to back.
Because the first block of a sub-integration cannot be broadcast while the previous
sub-integration waits for its drain, a corner turn with frames waiting finishes one
sub-integration every 4,352 cycles against 4,505.6 cycles of spectra. Its guaranteed rate
is therefore 1.035 spectra per spectrum period, and up to two blocks (16 spectra) can be
taken faster while both buffers are free. The model rounds each figure up to whole steps,
so its corner turn is slower than the chip's everywhere:

.. list-table::
   :header-rows: 1

   * - Quantity
     - Chip
     - Model
   * - Links
     - 4
     - 3
   * - Lag of a sender behind the time base
     - 0 to 16 spectra, parts of a spectrum included
     - 0 or 16 spectra, frames arriving in one of the four quarters of a spectrum, and a
       sender at lag 16 no later in it than a sender at lag 0
   * - Take of one frame
     - 74 core cycles
     - 3 steps (105.6 cycles)
   * - Broadcast of a block
     - 1,025 cycles (1.099 spectra per period)
     - 30 steps (1,056 cycles, 1.067)
   * - Drain of a sub-integration
     - 4,352 cycles (1.035 spectra per period)
     - 124 steps (4,364.8 cycles, 1.032)
   * - FRAME_TIMEOUT
     - at most 2,750 cycles (50.0 us)
     - 79 steps (50.56 us)
   * - Minimum hold from the release of the link reset
     - 15,360 link clocks (128.0 us)
     - 200 steps (128.0 us)
   * - Watchdog
     - 16,384 link clocks (136.5 us)
     - checked to expire after the frame timeout, 213 steps
   * - Bridge FIFO
     - 23 frames, ``pause`` from 20 held with the open frame
     - same, the sender's own frames counted at once
   * - Frames a sender starts while it catches up
     - 1.73 a spectrum
     - 1.33 a spectrum (3 steps apart)
   * - Sender hold-off
     - 100 us
     - 39 spectra owed (99.84 us)

Decisions of the refinement
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The model keeps the corner turn's order of work from the RTL, rounds each of its cycle
counts the way that makes the lagging senders worse off, and decides the rest as follows:

1. A frame reaches the corner turn in the step after its publish (8 cycles in the chip),
   and a take occupies 3 steps.
2. A new block is filled from the step after the last one ended. A drain starts in the
   step after its sub-integration's last broadcast (11 cycles in the chip).
3. The frame timeout counts every step in which the corner turn waits at a boundary, or
   in a block, on an admitted link that holds no frame, and resets in any other step. It
   fires at 79 steps, and the link is taken out of the corner turn in the next step.
4. After a down the link reset is released one step later, ``pause`` is held for exactly
   200 steps, and the returning sender drops its backlog (it has been held for more than
   39 spectra) and resumes at its current spectrum, as the specification says. This is
   the spectrum whose start has already passed.
5. Every sender of a run has a lag of 0 or 16 spectra and an arrival quarter, with at least
   one sender at lag 0 and one in quarter 0. A sender at lag 16 arrives no later in its
   spectrum than any sender at lag 0. We constrain the quarter this way because the
   specification lets a sender lag the time base by at most 16 spectra, and a sender at
   lag 16 that arrives a quarter after a leading sender is 16.25 spectra behind it. The
   senders at lag 0 keep every quarter, so lags between senders from 15.25 to 16 spectra
   remain. ``link_skew_blocks_beyond_lag`` takes the configurations that the constraint
   excludes and must fail.
6. Frame start and publish fall in the same step, so the frame in flight is counted at
   once, as the bridge counts the open frame.
7. The skew is checked at the end of every step against the newest frame of the step, so
   the worst order of the frames within a step is taken.

Timing that the RTL leaves open stays a free choice of the model:

* the step of the event, which fixes how far the corner turn has got within its block,
* the arrival quarter of each sender within the specified lag, which fixes the order of
  arrivals within a spectrum,
* whether a sender sees a frame that the corner turn took 3 or 4 steps before its start
  (the chip needs about 3.3 steps from the end of a take to the sender's decision, and
  the sender's own frames count at once),
* the step at which the returning sender sees its release, up to 3 steps after the
  earliest, so that it can fall in any quarter of its spectrum, and
* with ``EARLY_DOWN``, the step at which the silent link goes down when another rule
  finds the loss before its frame timeout (the heartbeat rule after 10 us, for example,
  or a host reset).

A corner turn that does not drain at all is not a choice, and ``link_skew_blocks_no_rate``
shows why: with a block broadcast in 8 spectra and a drain in 32, the corner turn gains
nothing on the senders and the run reaches 17.

Cuts
~~~~

Each cut below leaves out behaviour that could show no 17 beyond those the runs show.

* Three links instead of four. Every link's FIFO and sender depend only on the corner
  turn's progress, and the corner turn waits for the slowest link, so a fourth link
  behaves like one of the three kinds in a run (leading, lagging or silent).
* Lags of 0 and 16 only. A link at a lag in between is held for a shorter time than a
  link at lag 0 and comes out of the hold at the same lag, because a held sender publishes
  only as fast as the corner turn takes its frames.
* Steady traffic from the first step, with no start-up and no admission. At start-up the
  lagging FIFOs start empty, so a wait then fills them less.
* The silent link returns with its pair working. A link that comes back silent publishes
  no first frame, so it is never admitted and never waited on.
* The returning link's frames set the newest frame but are not queued, and the link is
  not admitted again. Its frames lie ahead of the corner turn, so it never makes the
  corner turn wait, and without its pause the newest frame is at least as high as on the
  chip.
* The minimum hold is the only realignment. A longer absence gives the held senders more
  time to regain their spectra, so it adds no lag through the corner turn. It can let the
  leading senders catch up fully before a lagging link returns, which the one-event run
  already covers with a silent link that goes down early.
* No admission check, which the two-event run decides.

Parts of the one-event run
~~~~~~~~~~~~~~~~~~~~~~~~~~

The whole one-event run took 38,970,299 states, 167 s of its 300 s limit on four threads
in the release 1.5 run, which a machine twice as busy could cut off. We split it by the
configuration that the start rule chooses. The senders' lags and arrival quarters stay
fixed for the whole run, so the parts share no state after the start, and their counts
add up to the whole run's plus the 45 start states that each part repeats. A part takes
the configurations with ``LAGGING_FROM`` to ``LAGGING_TO`` senders at lag 16 and the
latest arrival quarter of the three senders from ``LATEST_FROM`` to ``LATEST_TO``:

.. list-table::
   :header-rows: 1

   * - Run
     - Senders at lag 16
     - Latest arrival quarter
     - States
     - Time (4 threads)
   * - ``link_skew_blocks_0_lagging``
     - 0
     - 0 to 3
     - 4,142,946
     - 19 s
   * - ``link_skew_blocks_1_lagging_q0_1``
     - 1
     - 0 or 1
     - 6,382,904
     - 29 s
   * - ``link_skew_blocks_1_lagging_q2``
     - 1
     - 2
     - 7,493,423
     - 32 s
   * - ``link_skew_blocks_1_lagging_q3``
     - 1
     - 3
     - 10,262,271
     - 44 s
   * - ``link_skew_blocks_2_lagging``
     - 2
     - 0 to 3
     - 10,688,935
     - 44 s

One sender is always at lag 0, so every configuration has 0 to 2 lagging senders and a
latest quarter of 0 to 3. ``run.sh`` checks, before any run, that each of these twelve
pairs falls in exactly one part, and fails otherwise. A part whose selection holds no
configuration would pass without checking anything, so the model's cover statement
fails a run in which the silence never comes. A split by the step of the event does not
work, because the paths merge again once the silent link is down: an eighth of the steps
still took 7.4 to 12.2 million states.

A failing variant needs only one failing path, so each is cut to one part that holds
one and runs there on one thread. ``link_skew_blocks_beyond_lag`` takes one sender at lag
16 and a latest quarter of 1, the configuration class of the trace in
``runs/2026-12-22-late-first-frame.md``. Over every configuration beyond the lag, one
thread needed 12,818,989 states to reach a failure. ``link_skew_blocks_no_rate`` takes
two senders at lag 16 with every sender in quarter 0, where over every configuration one
thread needed 8,132,085 states. Each still stops on the skew bound, and on one thread its
count no longer changes from run to run.

Properties
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Property
     - How it is checked
   * - No link publishes a frame more than 16 spectra below the newest frame already
       published on any link
     - Assertion at the end of every step (``CHECK_SKEW``), and the lag limit for
       ``LAG_LIMIT`` runs.
   * - No frame finds the bridge FIFO full
     - Assertion at every published frame.
   * - Back-pressure never holds a sender past the hold-off
     - Assertion when a sender of an up link owes 39 spectra.
   * - The corner turn takes every frame of a link that carries frames in order
     - Assertion that the head of a link is the spectrum being filled.
   * - The frame timeout takes down only the silent link, and before its watchdog
     - Assertions when the timeout fires and in every step of the silence.
   * - A sub-integration is never queued for the drain while another one is
     - Assertion when a sub-integration's last broadcast ends.

Each assertion other than the skew bound was seen to fail on a deliberately broken copy
(``runs/2026-12-22-block-model.md``).

Results
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Run
     - Constants
     - Threads
     - States
     - Time
     - Result
   * - ``link_skew_blocks_*``
     - the five parts above
     - 4
     - 38,970,479 in all
     - 168 s in all
     - no error
   * - ``link_skew_blocks_beyond_lag``
     - ``BEYOND_LAG`` true, one sender at lag 16, latest quarter 1
     - 1
     - 1,228,432
     - 20 s
     - skew bound fails (17 spectra), as it must
   * - ``link_skew_blocks_no_rate``
     - ``VARIANT`` 1, ``EARLY_DOWN`` false, two senders at lag 16, every sender in quarter 0
     - 1
     - 155,442
     - 3 s
     - skew bound fails, as it must

The one-event run covers 39.0 million states in its five parts, the largest decided in
44 s. It takes in the frame-timeout-only run (``EARLY_DOWN`` false) of the earlier
version, because the early down is a choice that a run may also leave out. The figures
are from the ``make model`` run recorded in ``runs/2026-12-23-model-split.md``, and the
earlier runs outside ``make model`` are listed in ``runs/2026-12-22-block-model.md``.

One event within the lag
~~~~~~~~~~~~~~~~~~~~~~~~

With every sender within the specified lag, one event keeps every sender within 16
spectra of the newest frame, whether the silent link goes down by its frame timeout at
the clamp or earlier by another rule (``link_skew_blocks``).

For the frame timeout the worst position is a silence that makes the corner turn wait at
a sub-integration boundary. It then fills no block, so a lagging FIFO gains a frame every
spectrum for the whole timeout and reaches its pause level near the end of it. A sender
at lag 16 then falls up to 3 spectra behind its schedule, and the leading senders, held
for most of the wait, up to 19. Once the silent link is out, both buffers are free. Two
blocks take 48 steps at the take rate while a sender starts 12 frames, so every held
sender can regain up to 4 spectra, and after that the corner turn gains at its guaranteed
rate. When the returning sender sees its release, every sender is within 16 spectra of
its time base again. These bounds come from state assertions added to copies of the
frame-timeout run before the arrival quarter was constrained, so they also hold within
the lag.

With ``EARLY_DOWN`` false, the run also holds at every other value of FRAME_TIMEOUT tried
from 16 to 92 steps (10.2 to 58.9 us), which takes in the reset value of 40 us. From 93
steps (59.5 us) a sender at lag 16 is still held one spectrum behind its schedule by its
FIFO's pause level when the silent link returns, and the run reaches 17. The register's
clamp of 79 steps therefore has 13 steps (8.3 us) to spare in the model.

The late first frame beyond the lag
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A returning sender resumes at its current spectrum, whose start has already passed, so
its first frame comes up to one spectrum late against its own schedule. If the leading
senders are not held at the time, that frame lies as far below their newest frame as the
sender's lag, rounded up to whole spectra. Within the specified lag this is at most 16. A
sender 16.25 spectra behind reaches 17 when its release falls in the quarter between the
leading senders' start of a spectrum and its own, and the corner turn plays no part. The
shortest trace of ``link_skew_blocks_beyond_lag`` is in
``runs/2026-12-22-late-first-frame.md``.

Such a sender is outside the specified lag, so its 17 is an exception and not a failure of
the design. The top-level case ``late_first_frame_beyond_lag`` keeps it in the release list
with link 1 16.5 spectra behind the others and taken down by its host reset bit. Its bound
is raised to 17 and it must reach 17, which its first frame after the return does (4171
published against link 2's 4188). ``late_first_frame_lag16`` and
``late_first_frame_lag15_75`` run the same return with link 1 16 and 15.75 spectra behind,
each at four reset moments a quarter of a spectrum apart, and stay within 16.

A sender that resumed at the start of its next spectrum would hold 16 even beyond the lag
(82,681,390 states in 375 s on an edited copy, outside ``make model``). The design keeps
the specification's rule, because the other rule costs the returning link up to one more
spectrum and the 17 needs a sender outside the lag.

What the block model leaves out
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* Timing within a quarter step, the pointer synchronization and the 32-slot reaction
  time of ``pause``, which are inside the rounding of the steps above.
* Clock drift between the senders and the core.
* Senders more than 16 spectra behind, except in ``link_skew_blocks_beyond_lag``.
* More than one event, and an event before steady traffic.
* FRAME_TIMEOUT 0, START above 0, bad frames and training lengths other than the minimum
  hold.
