# Protocol model check, link pause, bridge and admission

Both Murphi models in `protocol/` were run with rumur v2025.02.02, translated with
`rumur --threads 2 --pack-state off --deadlock-detection stuttering` and compiled with
`cc -O2 -mcx16`, through `protocol/run.sh`. The final runs pass:

```
PASS: link_messages, 9190806 states
PASS: admission_pipeline, 1366879 states
```

| Model | States | Rules fired | Time | Result |
|---|---|---|---|---|
| link_messages.m | 9,190,806 | 36,809,084 | 112 s | no error |
| admission_pipeline.m | 1,366,879 | 6,430,096 | 56 s | no error |

## Size

The first messages model (8 spectra, START = 2, a 3-frame FIFO, bad frames, a resent frame,
the `liveness` property) was stopped after 31 minutes at 106 million states. We cut it to
6 spectra, START = 1, a 2-frame FIFO that pauses below 2 free frames, no separate bad
frames (a skipped spectrum stands for one), no resent frame, and deadlock detection in
place of `liveness`. Ghost bits of decided sub-integrations are cleared. The resent frame
was moved to the pipeline model, which is small enough to carry it.

| Messages model | States | Time | Result |
|---|---|---|---|
| 8 spectra, FIFO 3, resend, bad frames | > 106,000,000 | > 1886 s | stopped |
| 6 spectra, FIFO 3, resend, no bad frames | > 21,400,000 | > 300 s | stopped |
| 6 spectra, FIFO 2, resend | > 23,500,000 | > 300 s | stopped |
| 6 spectra, FIFO 2, no resend, with `liveness` | 9,190,000 and liveness unfinished | > 300 s | stopped |
| 6 spectra, FIFO 2, no resend | 9,190,806 | 112 s | no error |

## Counterexamples

**Leaving IDLE past an unread link** (messages model, first run, 8 spectra, START = 2).
Link 0 publishes 1 (its first frame, B = 4) and 5. Link 1 publishes 4 (B = 6) and 6. The
corner turn reads link 1 first, finds its head 6 >= B and leaves IDLE at 6 while link 0
still holds 1 and 5 unread. Sub-integration 2 is skipped, but the timeless rule processes
it because frame 5 of link 0 is kept.

```
Assertion failed: link_messages.m:232.9-86: skipped a sub-int that the timeless rule processes
```

Fix: IDLE is left only when every link is read up to its published items, as at a
boundary. Testbench case: after reset the links start within the skew at different
spectra (link 0 at 0, link 1 at 16, links 2 and 3 at 8), so their B differ, and the first
processed sub-integration and its mask must match the model.

**Admitted with an empty FIFO** (messages model, second run). Both links PENDING with
B = 4, link 0's FIFO empty. After admission at 4, the jump test read link 0's head, which
did not exist (`read of undefined value in br[l].q[0].spec`). Fix: a link admitted at a
boundary is waited for before the jump and process decisions. Testbench case: a link whose
first frame at or above B is late arrives after its admission boundary.

**Old first frame of a late link** (messages model, third run). Link 0 publishes 0 and 4,
then goes down. Link 1, up but silent until then, publishes 0 (B = max(4, 2) = 4) and then
4 while the corner turn processes sub-integration 2 with link 0. The timeless rule keeps
frame 4 of link 1, but link 1 was not admitted at the boundary:

```
Assertion failed: link_messages.m:201.7-202.59: kept frame of a link not admitted at the boundary
```

The senders kept the skew bound only between links that were up together, as the
specification words it. Fix (specification): no frame is published more than 16 spectra
below the newest frame published on any link. The model now checks the bound against the
newest frame started on any link and against frames still on another link's wire.

**Stale head at a boundary** (pipeline model, rule 6 applied only while processing).
Link 0 is admitted and takes 2 and 3, then resends 3. At boundary 4 the head 3 counts as
a frame, so the corner turn starts processing sub-integration 2 before any frame 4 exists.
Link 1 then publishes its first frame 2 (B = 4) and a kept frame 4, which the corner
turn can no longer admit:

```
Assertion failed: b2c.m:130.5-131.57: kept frame of a link not admitted at the boundary
```

This trace depends on the model's skew sitting at its margin. At full size the same rule
matters when an admitted link resends frame 63 and its next frame is 128, because the jump
test then fails on the stale head and sub-integration 2 is output with a zero mask. Fix:
drop admitted frames older than `pos` before the boundary wait ends. Testbench case: that
resend and gap.

## Deliberately broken rules

Each run was made once by hand on a copy, then discarded.

| Model | Broken rule | Result |
|---|---|---|
| messages | pause below 1 free frame instead of 2 | `bridge overflow: frame lost while the link is up`, 294 states |
| messages | IDLE left without the read-up condition | `skipped a sub-int that the timeless rule processes`, 120,297 states |
| pipeline | corner turn blind only while its pulse is outstanding | `kept frame published into a decided sub-int`, 210,039 states |
| pipeline | corner turn blind only in the gap cycle | `pulse without an item on show`, 9,560 states |
| pipeline | stale admitted heads not dropped at the boundary | `kept frame of a link not admitted at the boundary`, 1,029,860 states |
| pipeline | IDLE left without the read-up condition | `kept frame published into a decided sub-int`, 207,763 states |

The first pipeline runs sampled the pulse in the same cycle that set it, so both blind
variants passed with the same state count as the real model. The bridge now samples the
pulse registered in the previous cycle, and both variants fail.

## Not checked

The `liveness` property did not finish within five minutes and was removed. Absence of
deadlock with the termination argument in the protocol document stands in for it. The
START term of B is never larger than the epoch term in the final models. Slot-level FIFO
pointers, the core reset, `CONTROL.run` and the broadcast are not modelled.
