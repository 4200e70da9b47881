-- Link skew across one event, in quarter-spectrum steps with the chip's block filling

const
  -- 0 as built, 1 with a block broadcast in 8 spectra and a drain in 32
  VARIANT: 0;
  -- the silence may end by another down rule before the frame timeout
  EARLY_DOWN: true;
  -- only configurations beyond the lag, with a sender at lag 16 arriving later in its
  -- spectrum than one at lag 0
  BEYOND_LAG: false;
  CHECK_SKEW: true;
  -- largest lag below the newest frame, 0 for no check
  LAG_LIMIT: 0;
  -- part of the run, by the senders at lag 16 and the latest arrival quarter
  LAGGING_FROM: 0;
  LAGGING_TO: 2;
  LATEST_FROM: 0;
  LATEST_TO: 3;

  NLINK: 3;
  QUARTERS: 4;
  SUB: 32;
  BLOCK: 8;
  SKEW: 16;

  -- 74 core cycles from one take to the next, 1025 a block and 4352 a drain
  TAKE: 3;
  BROADCAST: (VARIANT = 1) ? BLOCK * QUARTERS : 30;
  DRAIN: (VARIANT = 1) ? SUB * QUARTERS : 124;

  -- 2750 core cycles (50.0 us) rounded up, 15,360 and 16,384 link clocks
  FRAME_TIMEOUT: 79;
  MIN_HOLD: 200;
  WATCHDOG: 213;
  -- link reset released a step after the timeout
  RELEASE: 1;
  -- the returning sender may see the release up to 3 steps late
  RELEASE_LATE: 3;

  FIFO_FRAMES: 23;
  PAUSE_FILL: 20;
  -- 39 spectra (99.8 us) owed means a hold of at least 99.8 us
  HOLDOFF: 39;
  -- catching up at 1.33 frames a spectrum, below the sender's 1.73
  SPACING: 3;
  -- a frame taken by the corner turn reaches the sender's view of pause 3.3 steps later
  SEEN: 4;

  LOW: -127;
  HIGH: 16;
  OLDEST: -100;

type
  link_t: scalarset(NLINK);
  rel_t: LOW..HIGH;
  quarter_t: 0..QUARTERS-1;
  phase_t: 0..SUB-1;
  align_t: enum { UP, HELD, BACK };
  fill_t: enum { BOUNDARY, FILL_WAIT, FILLING };

  link_rec: record
    -- sender
    lag: 0..SKEW;
    arrival: quarter_t;
    owed: 0..HOLDOFF;
    gap: 0..SPACING;
    freed: array [0..SEEN] of boolean;
    late: boolean;
    dropped: boolean;
    silent: boolean;
    quiet: 0..WATCHDOG;
    lowest: rel_t;

    -- link and bridge
    align: align_t;
    hold: 0..RELEASE+MIN_HOLD;
    choosing: boolean;
    count: 0..FIFO_FRAMES;
    head: rel_t;

    -- corner turn
    admitted: boolean;
    done: 0..BLOCK;
    take: 0..TAKE;
    timeout: 0..FRAME_TIMEOUT;
  end;

var
  ln: array [link_t] of link_rec;
  started: boolean;
  quarter: quarter_t;
  phase: phase_t;
  events: 0..1;
  newest: rel_t;

  fill: fill_t;
  pos: rel_t;
  full: 0..2;
  bcast: 0..BROADCAST;
  queued: boolean;
  drain: 0..DRAIN;
  drain_older: boolean;

------------------------------------------------------------------------
-- Time base

function offset(x: rel_t): phase_t;
begin
  return (x + 128 + phase) % SUB;
end;

-- newest spectrum whose frame is due at the sender
function due(l: link_t): rel_t;
begin
  if quarter >= ln[l].arrival then
    return -ln[l].lag;
  endif;
  return -1 - ln[l].lag;
end;

-- The sender counts its own frames at once, as the bridge counts the open frame, and
-- sees a frame taken in this step or the two before as still held. One taken 3 or 4
-- steps before may be seen either way.
function paused(l: link_t): boolean;
var held: 0..FIFO_FRAMES+SEEN+1;
begin
  if ln[l].align = HELD | (ln[l].align = BACK & ln[l].hold > 0) then
    return true;
  elsif ln[l].align = BACK then
    return false;
  endif;
  held := ln[l].count;
  for j: 0..SEEN do
    if ln[l].freed[j] & (j < SEEN - 1 | ln[l].late) then
      held := held + 1;
    endif;
  endfor;
  return held >= PAUSE_FILL;
end;

-- frames that the sender sees as held in the next step, before the late ones
function seen_held(l: link_t): 0..FIFO_FRAMES+2;
var held: 0..FIFO_FRAMES+2;
begin
  held := ln[l].count;
  for j: 0..1 do
    if ln[l].freed[j] then
      held := held + 1;
    endif;
  endfor;
  return held;
end;

------------------------------------------------------------------------
-- Bridge

procedure push(l: link_t; f: rel_t);
begin
  assert ln[l].count < FIFO_FRAMES "bridge overflow";
  if ln[l].count = 0 then
    ln[l].head := f;
  endif;
  ln[l].count := ln[l].count + 1;
end;

procedure pop(l: link_t);
begin
  ln[l].count := ln[l].count - 1;
  if ln[l].count = 0 then
    undefine ln[l].head;
  else
    ln[l].head := ln[l].head + 1;
  endif;
end;

-- the down item follows the frames already published
procedure go_down(l: link_t);
begin
  ln[l].align := HELD;
  ln[l].hold := RELEASE + MIN_HOLD;
  ln[l].silent := false;
  undefine ln[l].quiet;
  ln[l].timeout := 0;
end;

------------------------------------------------------------------------
-- Corner turn, one step

procedure broadcast_and_drain();
var oldest: rel_t;
begin
  -- one drain at a time, the next one back to back
  if drain > 0 then
    drain := drain - 1;
  endif;
  if drain = 0 & queued then
    drain := DRAIN;
    queued := false;
    drain_older := false;
  endif;

  if bcast > 0 then
    bcast := bcast - 1;
    if bcast = 0 then
      if offset(pos - BLOCK * full) = SUB - BLOCK then
        assert !queued "two sub-integrations queued for the drain";
        queued := true;
      endif;
      full := full - 1;
    endif;
  endif;

  -- a first block waits while a sub-integration is queued or its bank is still drained
  if bcast = 0 & full > 0 then
    oldest := pos - BLOCK * full;
    if offset(oldest) != 0 then
      bcast := BROADCAST;
    elsif !queued & !(drain > 0 & drain_older) then
      bcast := BROADCAST;
      drain_older := drain > 0;
    endif;
  endif;
end;

procedure fill_blocks();
begin
  -- takes finishing
  for l: link_t do
    for j: 1..SEEN do
      ln[l].freed[SEEN + 1 - j] := ln[l].freed[SEEN - j];
    endfor;
    ln[l].freed[0] := false;
    if ln[l].take > 0 then
      ln[l].take := ln[l].take - 1;
      if ln[l].take = 0 then
        pop(l);
        ln[l].freed[0] := true;
        ln[l].done := ln[l].done + 1;
      endif;
    endif;
  endfor;

  -- boundary, then a free buffer
  if fill = BOUNDARY &
     forall l: link_t do !ln[l].admitted | ln[l].count > 0 endforall then
    fill := FILL_WAIT;
  endif;
  if fill = FILL_WAIT & full < 2 then
    fill := FILLING;
  endif;

  -- block filled, or frames of the block taken as they arrive
  if fill = FILLING then
    if forall l: link_t do
         !ln[l].admitted | (ln[l].done = BLOCK & ln[l].take = 0)
       endforall then
      full := full + 1;
      pos := pos + BLOCK;
      fill := (offset(pos) = 0) ? BOUNDARY : FILL_WAIT;
      for l: link_t do
        ln[l].done := 0;
      endfor;
    else
      for l: link_t do
        if ln[l].admitted & ln[l].done < BLOCK & ln[l].take = 0 & ln[l].count > 0 then
          assert ln[l].head = pos + ln[l].done
            "a link's next frame is not the one filled";
          ln[l].take := TAKE;
        endif;
      endfor;
    endif;
  endif;
end;

-- down items read, and the frame timeout counted while the corner turn waits on an
-- admitted link with no frame
procedure frame_timeout();
begin
  for l: link_t do
    if ln[l].admitted & ln[l].align = HELD & ln[l].count = 0 & ln[l].take = 0 then
      ln[l].admitted := false;
      ln[l].done := 0;
    endif;
    if ln[l].admitted & ln[l].count = 0 & ln[l].take = 0 &
       (fill = BOUNDARY | (fill = FILLING & ln[l].done < BLOCK)) then
      ln[l].timeout := ln[l].timeout + 1;
      if ln[l].timeout = FRAME_TIMEOUT then
        assert ln[l].silent "frame timeout took down a link that carries frames";
        go_down(l);
      endif;
    else
      ln[l].timeout := 0;
    endif;
  endfor;
end;

------------------------------------------------------------------------
-- Senders

procedure publish(l: link_t; f: rel_t);
begin
  if ln[l].align = UP then
    push(l, f);
  endif;
  if isundefined(ln[l].lowest) then
    ln[l].lowest := f;
  endif;
  if f > newest then
    newest := f;
  endif;
end;

procedure send(l: link_t);
var held: boolean;
begin
  if quarter = ln[l].arrival & ln[l].owed < HOLDOFF then
    ln[l].owed := ln[l].owed + 1;
    if ln[l].owed = HOLDOFF then
      assert ln[l].align = HELD "back-pressure held a sender past the hold-off";
      ln[l].dropped := true;
    endif;
  endif;
  if ln[l].gap > 0 then
    ln[l].gap := ln[l].gap - 1;
  endif;

  held := paused(l);
  ln[l].late := false;

  -- held off past its limit: the sender resumes at the current spectrum
  if !held & ln[l].gap = 0 & ln[l].owed > 0 then
    if ln[l].dropped then
      ln[l].owed := 1;
      ln[l].dropped := false;
    endif;
    -- a silent pair or a link in reset loses the frame
    if !ln[l].silent & ln[l].align != HELD then
      publish(l, due(l) - ln[l].owed + 1);
    endif;
    ln[l].owed := ln[l].owed - 1;
    ln[l].gap := SPACING;
  endif;
end;

-- Every frame of a step is compared with the newest frame at the end of the step, so
-- the worst order of the frames within a step is taken.
procedure check_skew();
begin
  for l: link_t do
    if !isundefined(ln[l].lowest) then
      assert !CHECK_SKEW | ln[l].lowest + SKEW >= newest
        "frame published more than the link skew below the newest";
      assert LAG_LIMIT = 0 | ln[l].lowest + LAG_LIMIT >= newest
        "frame published more than the lag limit below the newest";
      undefine ln[l].lowest;
    endif;
  endfor;
end;

------------------------------------------------------------------------
-- Link state and the move to the next step

-- The release of pause reaches the sender 3.3 steps after the minimum hold ends.
procedure realign(l: link_t);
begin
  if ln[l].align = HELD then
    ln[l].hold := ln[l].hold - 1;
    if ln[l].hold = 0 then
      ln[l].align := BACK;
      ln[l].hold := SEEN - 1;
      ln[l].choosing := true;
    endif;
  elsif ln[l].align = BACK & ln[l].hold > 0 then
    ln[l].hold := ln[l].hold - 1;
  endif;
  if ln[l].silent then
    assert ln[l].quiet + 1 < WATCHDOG "watchdog expired before the frame timeout";
    ln[l].quiet := ln[l].quiet + 1;
  endif;
end;

procedure shift();
begin
  if quarter < QUARTERS - 1 then
    quarter := quarter + 1;
    return;
  endif;
  quarter := 0;
  phase := (phase + 1) % SUB;
  for l: link_t do
    if ln[l].count > 0 then
      ln[l].head := ln[l].head - 1;
    endif;
  endfor;
  pos := pos - 1;
  if newest > OLDEST then
    newest := newest - 1;
  endif;
end;

------------------------------------------------------------------------
-- Start in steady traffic

-- every link admitted at a boundary, the corner turn level with the slowest link
procedure begin_traffic();
var slowest: 0..SKEW;
begin
  slowest := 0;
  for l: link_t do
    if ln[l].lag > slowest then
      slowest := ln[l].lag;
    endif;
  endfor;
  quarter := 0;
  phase := slowest;
  pos := -slowest;
  for l: link_t do
    ln[l].owed := 0;
    ln[l].gap := 0;
    for j: 0..SEEN do
      ln[l].freed[j] := false;
    endfor;
    ln[l].late := false;
    ln[l].choosing := false;
    ln[l].dropped := false;
    ln[l].silent := false;
    ln[l].align := UP;
    ln[l].count := slowest - ln[l].lag;
    if ln[l].count > 0 then
      ln[l].head := pos;
    endif;
    ln[l].admitted := true;
    ln[l].done := 0;
    ln[l].take := 0;
    ln[l].timeout := 0;
  endfor;
  newest := -1;
  fill := BOUNDARY;
  full := 0;
  bcast := 0;
  queued := false;
  drain := 0;
  drain_older := false;
  started := true;
end;

startstate
begin
  for l: link_t do
    undefine ln[l];
  endfor;
  started := false;
  undefine quarter;
  undefine phase;
  events := 0;
  undefine newest;
  undefine fill;
  undefine pos;
  undefine full;
  undefine bcast;
  undefine queued;
  undefine drain;
  undefine drain_older;
end;

function lagging_senders(): 0..NLINK;
var count: 0..NLINK;
begin
  count := 0;
  for l: link_t do
    if ln[l].lag = SKEW then
      count := count + 1;
    endif;
  endfor;
  return count;
end;

-- a sender at lag 16 arrives no later in its spectrum than any sender at lag 0
function within_lag(): boolean;
begin
  return forall m: link_t do forall n: link_t do
           ln[m].lag = 0 | ln[n].lag = SKEW | ln[m].arrival <= ln[n].arrival
         endforall endforall;
end;

-- Lags of 0 or 16 spectra, frames arriving in one quarter of the spectrum, with the least
-- lag 0 and the earliest quarter 0. A part of the run takes the configurations with a
-- given number of senders at lag 16 and a latest arrival quarter in a given range.
ruleset l: link_t; k: 0..1; q: quarter_t do
  rule "choose a lag and an arrival quarter"
    !started & isundefined(ln[l].lag)
  ==>
  begin
    ln[l].lag := k * SKEW;
    ln[l].arrival := q;
    if forall m: link_t do !isundefined(ln[m].lag) endforall then
      if exists m: link_t do ln[m].lag = 0 endexists &
         exists m: link_t do ln[m].arrival = 0 endexists &
         within_lag() != BEYOND_LAG &
         LAGGING_FROM <= lagging_senders() & lagging_senders() <= LAGGING_TO &
         exists m: link_t do ln[m].arrival >= LATEST_FROM endexists &
         forall m: link_t do ln[m].arrival <= LATEST_TO endforall then
        begin_traffic();
      else
        for m: link_t do
          undefine ln[m].lag;
          undefine ln[m].arrival;
        endfor;
      endif;
    endif;
  end;
end;

------------------------------------------------------------------------
-- The event, and the senders' late view of pause

-- The link may come back later than the minimum hold, so the sender's release can fall
-- anywhere in its spectrum.
ruleset l: link_t; k: 0..RELEASE_LATE do
  rule "returning sender sees the release late"
    started & ln[l].choosing
  ==>
  begin
    ln[l].hold := ln[l].hold + k;
    ln[l].choosing := false;
  end;
end;

-- A silence that starts later within the same spectrum loses the same frames, so the
-- event comes just after a frame of the link.
ruleset l: link_t do
  rule "pair loses its data while the link stays up"
    started & events = 0 & ln[l].align = UP & ln[l].gap = SPACING
  ==>
  begin
    ln[l].silent := true;
    ln[l].quiet := 0;
    events := 1;
  end;

  -- a loss found by another rule, or a host reset, ends the silence before the timeout
  rule "silent link taken down by another rule"
    EARLY_DOWN & started & ln[l].silent & ln[l].align = UP
  ==>
  begin
    go_down(l);
  end;

  -- only where it changes whether the sender starts a frame in the next step
  rule "sender sees a taken frame a step late"
    started & !ln[l].late & ln[l].align = UP &
    (ln[l].freed[SEEN - 2] | ln[l].freed[SEEN - 1]) & seen_held(l) = PAUSE_FILL - 1 &
    ln[l].gap <= 1 & (ln[l].owed > 0 | quarter = ln[l].arrival)
  ==>
  begin
    ln[l].late := true;
  end;
end;

rule "next quarter spectrum"
  started & forall l: link_t do !ln[l].choosing endforall
==>
begin
  broadcast_and_drain();
  fill_blocks();
  frame_timeout();
  for l: link_t do
    send(l);
  endfor;
  check_skew();
  for l: link_t do
    realign(l);
  endfor;
  shift();
end;

-- a part that chooses no configuration fails here
cover "the silence comes in this part" events = 1;
