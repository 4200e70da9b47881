-- Link skew across back-pressure and realignment, one step per spectrum

const
  -- 0 as specified, 1 without the minimum hold, 2 with FRAME_TIMEOUT at 130 us
  VARIANT: 0;
  CHECK_SKEW: true;
  -- two events, every sender at lag 0
  TWO_EVENTS: false;
  -- largest lag below the newest frame, 0 for no check
  LAG_LIMIT: 0;
  -- a pair still silent after its realignment stays silent and its link is left out
  PARK: false;

  NLINK: 3;
  SUB: 32;
  SKEW: 16;
  LAG_STEP: 8;
  HOLDOFF: 39;
  MIN_HOLD: (VARIANT = 1) ? 0 : 50;
  FRAME_TIMEOUT: (VARIANT = 2) ? 51 : 20;
  WATCHDOG: 54;
  FIFO_FRAMES: 23;
  PAUSE_FILL: 20;
  CATCH_UP: 2;
  NTRAIN: 4;
  MAXEVENTS: TWO_EVENTS ? 2 : 1;
  TRACK_NEWEST: CHECK_SKEW | LAG_LIMIT > 0;
  -- the failing variants wait for steady traffic, so their traces make testbench cases
  IN_TRAFFIC: VARIANT != 0;

  LOW: -127;
  HIGH: 2 * SUB;
  MAXOWED: 80;
  -- No frame lies below OLDEST and no boundary at or below FLOOR, so the newest and
  -- decided marks stop there instead of running down to LOW and splitting idle states.
  OLDEST: 1 - SKEW - MAXOWED;
  FLOOR: SUB + OLDEST - 1;
  MAXTRAIN: 93;
  QLEN: FIFO_FRAMES + 2;

type
  link_t: scalarset(NLINK);
  rel_t: LOW..HIGH;
  lag_t: 0..SKEW;
  phase_t: 0..SUB-1;
  qidx_t: 0..QLEN-1;
  qcnt_t: 0..QLEN;
  train_t: 0..NTRAIN-1;
  align_t: enum { UP, RESET, TRAIN, PARKED };
  lstate_t: enum { WAIT_F0, PENDING, ADMITTED };
  mode_t: enum { CT_IDLE, CT_BOUND, CT_PROC };
  flags_t: array [link_t] of boolean;

  -- spectra are held relative to the current spectrum of the time base
  item_t: record
    down: boolean;
    spec: rel_t;
  end;

  link_rec: record
    lag: lag_t;
    owed: 0..MAXOWED;
    held: 0..HOLDOFF+1;
    silent: boolean;
    align: align_t;
    elapsed: 0..MAXTRAIN;
    hold: 0..MAXTRAIN;
    watchdog: 0..WATCHDOG;
    timeout: 0..FRAME_TIMEOUT;
    first: boolean;
    q: array [qidx_t] of item_t;
    count: qcnt_t;
    frames: qcnt_t;
    lowest: rel_t;
    state: lstate_t;
    bnd: rel_t;
  end;

var
  ln: array [link_t] of link_rec;
  phase: phase_t;
  started: boolean;
  mode: mode_t;
  pos: rel_t;
  cur: rel_t;
  decided: rel_t;
  newest: rel_t;
  events: 0..MAXEVENTS;

------------------------------------------------------------------------
-- Queue, boundaries and pause

-- training of 5 us (disabled), 17 us (STEP 16, WINDOW 16), 90 us and 238 us
function train_length(k: train_t): 0..MAXTRAIN;
begin
  switch k
    case 0: return 2;
    case 1: return 7;
    case 2: return 35;
  else
    return MAXTRAIN;
  endswitch;
end;

function hold_length(k: train_t): 0..MAXTRAIN;
begin
  if train_length(k) > MIN_HOLD then
    return train_length(k);
  endif;
  return MIN_HOLD;
end;

function offset(x: rel_t): phase_t;
begin
  return (x + 128 + phase) % SUB;
end;

function boundary_of(f: rel_t): rel_t;
var y: rel_t;
begin
  y := f + SUB;
  if offset(y) = 0 then
    return y;
  endif;
  return y + SUB - offset(y);
end;

-- frames held, not counting down items
function fill(l: link_t): qcnt_t;
begin
  return ln[l].frames;
end;

function pause(l: link_t): boolean;
begin
  return ln[l].align != UP | fill(l) >= PAUSE_FILL;
end;

function head_frame(l: link_t): boolean;
begin
  return ln[l].count > 0 & !ln[l].q[0].down;
end;

function head_down(l: link_t): boolean;
begin
  return ln[l].count > 0 & ln[l].q[0].down;
end;

procedure push(l: link_t; down: boolean; f: rel_t);
begin
  assert ln[l].count < QLEN "item queue overflow";
  ln[l].q[ln[l].count].down := down;
  if !down then
    ln[l].q[ln[l].count].spec := f;
    ln[l].frames := ln[l].frames + 1;
  endif;
  ln[l].count := ln[l].count + 1;
end;

procedure pop(l: link_t);
var i: qidx_t;
begin
  if !ln[l].q[0].down then
    ln[l].frames := ln[l].frames - 1;
  endif;
  i := 0;
  while i + 1 < ln[l].count do
    ln[l].q[i] := ln[l].q[i + 1];
    i := i + 1;
  end;
  ln[l].count := ln[l].count - 1;
  undefine ln[l].q[ln[l].count];
end;

procedure new_epoch(l: link_t);
begin
  ln[l].elapsed := 0;
  undefine ln[l].hold;
  ln[l].watchdog := 0;
  ln[l].timeout := 0;
  ln[l].first := true;
end;

procedure go_down(l: link_t);
begin
  push(l, true, 0);
  ln[l].align := RESET;
  new_epoch(l);
end;

------------------------------------------------------------------------
-- Publish and the two bounds

procedure publish(l: link_t; f: rel_t);
begin
  if TRACK_NEWEST & isundefined(ln[l].lowest) then
    ln[l].lowest := f;
  endif;

  -- argument of the admission margin
  if ln[l].first then
    assert boundary_of(f) > decided "first frame due for a sub-integration already decided";
    ln[l].first := false;
  endif;

  assert fill(l) < FIFO_FRAMES "bridge overflow";
  push(l, false, f);
  if TRACK_NEWEST & f > newest then
    newest := f;
  endif;
end;

-- The order of publishes inside a spectrum is not modelled, so every frame of a step is
-- compared with the newest frame of that step. This also keeps the links symmetric.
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
-- Senders, one step

procedure send(l: link_t);
var sent: 0..CATCH_UP;
    published: boolean;
begin
  if ln[l].align = PARKED then
    return;
  endif;
  assert ln[l].owed < MAXOWED "sender backlog beyond the model";
  ln[l].owed := ln[l].owed + 1;
  published := false;

  if pause(l) then
    if ln[l].held <= HOLDOFF then
      ln[l].held := ln[l].held + 1;
    endif;
    if ln[l].held > HOLDOFF then
      ln[l].owed := 1;
    endif;
  else
    -- held off past its limit: the sender restarts at the current spectrum
    if ln[l].held > HOLDOFF then
      ln[l].owed := 1;
    endif;
    ln[l].held := 0;

    sent := 0;
    for i: 1..CATCH_UP do
      if ln[l].owed > 0 & !pause(l) & (i = 1 | sent > 0) then
        if !ln[l].silent then
          publish(l, 1 - ln[l].lag - ln[l].owed);
          published := true;
        endif;
        ln[l].owed := ln[l].owed - 1;
        sent := sent + 1;
      endif;
    endfor;
  endif;

  -- watchdog, not counting a pause for FIFO room
  if ln[l].align = UP then
    if published then
      ln[l].watchdog := 0;
    elsif fill(l) < PAUSE_FILL then
      ln[l].watchdog := ln[l].watchdog + 1;
      if ln[l].watchdog = WATCHDOG then
        assert ln[l].silent "watchdog took down a link that carries frames";
        go_down(l);
      endif;
    endif;
  endif;
end;

------------------------------------------------------------------------
-- Corner turn, at most one spectrum a step

function unread(l: link_t): boolean;
begin
  return ln[l].state != ADMITTED & ln[l].count > 0 &
         !(ln[l].state = PENDING & head_frame(l) & ln[l].q[0].spec >= ln[l].bnd);
end;

procedure read_unadmitted();
begin
  for l: link_t do
    while unread(l) do
      if head_down(l) then
        ln[l].state := WAIT_F0;
        undefine ln[l].bnd;
      elsif ln[l].state = WAIT_F0 then
        ln[l].bnd := boundary_of(ln[l].q[0].spec);
        ln[l].state := PENDING;
      endif;
      pop(l);
    end;
  endfor;
end;

function stale(l: link_t; below: rel_t): boolean;
begin
  return ln[l].state = ADMITTED & ln[l].count > 0 &
         (head_down(l) | ln[l].q[0].spec < below);
end;

procedure clear_old(l: link_t; below: rel_t);
begin
  while stale(l, below) do
    if head_down(l) then
      ln[l].state := WAIT_F0;
      undefine ln[l].bnd;
    endif;
    pop(l);
  end;
end;

-- Drop what lies below at, read the links not admitted and mark the empty links waited on
procedure gather(at: rel_t; boundary: boolean; var waits: flags_t; var stop: boolean);
begin
  for l: link_t do
    clear_old(l, at);
  endfor;
  read_unadmitted();
  for l: link_t do
    if (ln[l].state = ADMITTED | (boundary & ln[l].state = PENDING & ln[l].bnd <= at)) &
       ln[l].count = 0 then
      waits[l] := true;
      stop := true;
    endif;
  endfor;
end;

procedure decide(d: rel_t);
begin
  if d > decided then
    decided := d;
  endif;
end;

procedure corner_turn();
var waits: flags_t;
    done: boolean;
    stop: boolean;
    next: rel_t;
    ahead: boolean;
    any: boolean;
begin
  for l: link_t do
    waits[l] := false;
  endfor;
  done := false;
  stop := false;

  for pass: 0..7 do
    if !stop then
      read_unadmitted();

      -- leave idle at the lowest pending boundary
      if mode = CT_IDLE then
        if exists l: link_t do ln[l].state = PENDING & head_frame(l) endexists then
          next := HIGH;
          for l: link_t do
            if ln[l].state = PENDING & ln[l].bnd < next then
              next := ln[l].bnd;
            endif;
          endfor;
          pos := next;
          mode := CT_BOUND;
        else
          stop := true;
        endif;

      -- boundary: wait, admit, go idle, jump or process
      elsif mode = CT_BOUND then
        gather(pos, true, waits, stop);
        if !stop then
          for l: link_t do
            if ln[l].state = PENDING & ln[l].bnd <= pos then
              ln[l].state := ADMITTED;
              undefine ln[l].bnd;
            endif;
          endfor;
          any := false;
          ahead := true;
          next := HIGH;
          for l: link_t do
            if ln[l].state = ADMITTED then
              any := true;
              if ln[l].q[0].spec < pos + SUB then
                ahead := false;
              endif;
              if ln[l].q[0].spec < next then
                next := ln[l].q[0].spec;
              endif;
            elsif ln[l].state = PENDING & ln[l].bnd < next then
              next := ln[l].bnd;
            endif;
          endfor;
          if !any then
            mode := CT_IDLE;
            undefine pos;
          elsif ahead then
            next := next - offset(next);
            decide(next - SUB);
            pos := next;
          else
            decide(pos);
            mode := CT_PROC;
            cur := pos;
          endif;
        endif;

      -- one spectrum
      elsif done then
        stop := true;
      else
        gather(cur, false, waits, stop);
        if !stop then
          for l: link_t do
            if ln[l].state = ADMITTED & ln[l].q[0].spec = cur then
              pop(l);
            endif;
          endfor;
          done := true;
          cur := cur + 1;
          if cur = pos + SUB then
            pos := cur;
            undefine cur;
            mode := CT_BOUND;
          endif;
        endif;
      endif;
    endif;
  endfor;

  -- frame timeout, counted only while the corner turn waits on an empty link
  for l: link_t do
    if waits[l] & ln[l].align = UP & FRAME_TIMEOUT > 0 then
      ln[l].timeout := ln[l].timeout + 1;
      if ln[l].timeout = FRAME_TIMEOUT then
        go_down(l);
      endif;
    else
      ln[l].timeout := 0;
    endif;
  endfor;
end;

------------------------------------------------------------------------
-- Realignment and the move to the next spectrum

procedure realign(l: link_t);
begin
  if ln[l].align = RESET & !isundefined(ln[l].hold) then
    ln[l].align := TRAIN;
  elsif ln[l].align = TRAIN then
    ln[l].elapsed := ln[l].elapsed + 1;
    if ln[l].elapsed >= ln[l].hold then
      ln[l].align := UP;
      ln[l].elapsed := 0;
      undefine ln[l].hold;
    endif;
  endif;
end;

function may_start_event(): boolean;
begin
  return started & events < MAXEVENTS &
         (!IN_TRAFFIC | forall l: link_t do ln[l].state = ADMITTED endforall);
end;

function older(x: rel_t; limit: rel_t): rel_t;
begin
  if x > limit then
    return x - 1;
  endif;
  return limit;
end;

procedure shift();
var i: qcnt_t;
begin
  for l: link_t do
    i := 0;
    while i < ln[l].count do
      if !ln[l].q[i].down then
        assert ln[l].q[i].spec > LOW "frame older than the model holds";
        ln[l].q[i].spec := ln[l].q[i].spec - 1;
      endif;
      i := i + 1;
    end;
    if !isundefined(ln[l].bnd) then
      ln[l].bnd := ln[l].bnd - 1;
    endif;
  endfor;
  if !isundefined(pos) then
    pos := pos - 1;
  endif;
  if !isundefined(cur) then
    cur := cur - 1;
  endif;
  decided := older(decided, FLOOR);
  if TRACK_NEWEST then
    newest := older(newest, OLDEST);
  endif;
  phase := (phase + 1) % SUB;
end;

------------------------------------------------------------------------
-- Start

startstate
begin
  for l: link_t do
    undefine ln[l].lag;
    ln[l].owed := 0;
    ln[l].held := 0;
    ln[l].silent := false;
    ln[l].align := UP;
    new_epoch(l);
    undefine ln[l].q;
    ln[l].count := 0;
    ln[l].frames := 0;
    ln[l].state := WAIT_F0;
    undefine ln[l].bnd;
    undefine ln[l].lowest;
  endfor;
  phase := 0;
  started := false;
  mode := CT_IDLE;
  undefine pos;
  undefine cur;
  decided := FLOOR;
  newest := OLDEST;
  events := 0;
end;

-- Lags of 0, 8 or 16 spectra on the common time base, the least one 0
ruleset l: link_t; k: 0..SKEW / LAG_STEP do
  rule "choose a lag"
    !started & isundefined(ln[l].lag) & (!TWO_EVENTS | k = 0)
  ==>
  begin
    ln[l].lag := k * LAG_STEP;
    if forall m: link_t do !isundefined(ln[m].lag) endforall then
      if exists m: link_t do ln[m].lag = 0 endexists then
        started := true;
      else
        for m: link_t do
          undefine ln[m].lag;
        endfor;
      endif;
    endif;
  end;
end;

------------------------------------------------------------------------
-- Events between spectra

ruleset l: link_t do
  rule "pair loses its data while the link stays up"
    may_start_event() & ln[l].align = UP & !ln[l].silent
  ==>
  begin
    ln[l].silent := true;
    events := events + 1;
  end;

  rule "link lost"
    may_start_event() & ln[l].align = UP
  ==>
  begin
    events := events + 1;
    go_down(l);
  end;
end;

-- A silent pair may still be silent after the realignment.
ruleset l: link_t; k: train_t; still: boolean do
  rule "choose the training"
    ln[l].align = RESET & isundefined(ln[l].hold) & (!still | ln[l].silent)
  ==>
  begin
    ln[l].hold := hold_length(k);
    ln[l].silent := still;
    if PARK & still then
      ln[l].align := PARKED;
      undefine ln[l].hold;
      undefine ln[l].owed;
      undefine ln[l].held;
    endif;
  end;
end;

rule "next spectrum"
  started &
  forall l: link_t do !(ln[l].align = RESET & isundefined(ln[l].hold)) endforall
==>
begin
  for l: link_t do
    send(l);
  endfor;
  check_skew();
  corner_turn();
  for l: link_t do
    realign(l);
  endfor;
  shift();
end;

-- the cut of the two-event run is reached
cover "a link left out with its pair silent"
  !PARK | exists l: link_t do ln[l].align = PARKED endexists;
