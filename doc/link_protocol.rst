Link protocol model check
=========================

The link pause, the bridge FIFO and the corner-turn admission together decide which frames
reach the lanes, so we model-checked them in Murphi before the bridge and corner-turn RTL
was written. There are two models in ``protocol/``. The first, ``link_messages.m``, works
at the level of messages: frames on the wire, the pause level, published items, down
items, and the take and drop commands of the corner turn. Any message that arrives in a
state that does not expect it is an error. The second, ``admission_pipeline.m``, runs the
corner turn and the read side of two bridges cycle by cycle, with the take and drop pulses
registered as the RTL will have them. Both compare everything the corner turn decides with
the timeless rule of the specification, computed from ghost copies of each link's item
stream.

Run both with ``protocol/run.sh``. The script translates each model with ``rumur``, compiles it with ``cc -O2 -mcx16``, runs
it for at most 300 s on two threads and exits non-zero on any error, a missing tool, a
compile failure or a run that is cut off.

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
     - Time (2 threads)
     - Result
   * - ``link_messages.m``
     - 9,190,806
     - 36,809,084
     - 112 s
     - no error
   * - ``admission_pipeline.m``
     - 1,366,879
     - 6,430,096
     - 56 s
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
   the corner turn has already started. The senders share one timebase, so we state the
   bound as follows: no frame is published more than 16 spectra below the newest frame
   published on any link.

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
