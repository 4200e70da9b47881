-- Corner-turn admission and bridge read side, cycle by cycle

const
  NLINK: 2;
  SUB: 2;
  MAXS: 5;
  START: 1;
  SKEW: 1;
  QDEPTH: 2;
  MAXDOWN: 1;
  DUPS: 1;

  NSUB: (MAXS + 1) / SUB;
  MAXB: MAXS + 2 * SUB;

type
  link_t: 0..NLINK-1;
  spec_t: 0..MAXS;
  pos_t: 0..MAXB;
  sub_t: 0..NSUB-1;
  decided_t: 0..MAXB;
  qidx_t: 0..QDEPTH-1;
  qcnt_t: 0..QDEPTH;
  lstate_t: enum { WAIT_F0, PENDING, ADMITTED };
  kind_t: enum { FRAME, DOWN };
  pulse_t: enum { NONE, TAKE, DROP };
  phase_t: enum { SHOW, GAP, STREAM };
  mode_t: enum { CT_IDLE, CT_BOUND, CT_PROC };
  -- publisher choice per cycle
  event_t: enum { EV_NONE, EV_NEXT, EV_SKIP, EV_DUP, EV_DOWN };

  item_t: record
    kind: kind_t;
    spec: spec_t;
    kept: boolean;
  end;

  bridge_t: record
    q: array [qidx_t] of item_t;
    count: qcnt_t;
    valid: boolean;
    head: item_t;
    phase: phase_t;
    started: boolean;
    last: spec_t;
    downs: 0..MAXDOWN;
    dups: 0..DUPS;
  end;

  ghost_t: record
    in_epoch: boolean;
    b: pos_t;
    max: spec_t;
    last_kept: spec_t;
    kept_any: array [sub_t] of boolean;
    valid: array [sub_t] of boolean;
  end;

var
  br: array [link_t] of bridge_t;
  gh: array [link_t] of ghost_t;
  newest: spec_t;

  mode: mode_t;
  pos: pos_t;
  cur: pos_t;
  decided: decided_t;
  lst: array [link_t] of lstate_t;
  bnd: array [link_t] of pos_t;
  ok: array [link_t] of boolean;
  served: array [link_t] of boolean;
  pulse: array [link_t] of pulse_t;
  fin: boolean;

function calc_b(f: spec_t): pos_t;
var b: pos_t;
begin
  b := ((f + 2 * SUB - 1) / SUB) * SUB;
  if b < SUB * START then
    b := SUB * START;
  endif;
  return b;
end;

------------------------------------------------------------------------
-- Ghost timeless rule

procedure forget(s: sub_t);
begin
  for l: link_t do
    gh[l].kept_any[s] := false;
    gh[l].valid[s] := false;
    if !isundefined(gh[l].last_kept) & gh[l].last_kept / SUB <= s then
      undefine gh[l].last_kept;
    endif;
  endfor;
end;

procedure check_skipped(from: decided_t; upto: decided_t);
begin
  for s: sub_t do
    if s >= from & s < upto then
      for l: link_t do
        assert !gh[l].kept_any[s] "skipped a sub-int that the timeless rule processes";
      endfor;
      forget(s);
    endif;
  endfor;
end;

procedure publish_frame(l: link_t; f: spec_t);
var kept: boolean;
    s: sub_t;
begin
  kept := false;
  if !gh[l].in_epoch then
    gh[l].in_epoch := true;
    gh[l].b := calc_b(f);
    gh[l].max := f;
  elsif f >= gh[l].b & f > gh[l].max then
    kept := true;
    gh[l].max := f;
    s := f / SUB;
    gh[l].kept_any[s] := true;
    if f % SUB = 1 & !isundefined(gh[l].last_kept) & gh[l].last_kept + 1 = f then
      gh[l].valid[s] := true;
    endif;
    gh[l].last_kept := f;
    assert s >= decided "kept frame published into a decided sub-int";
    assert !(mode = CT_PROC & s * SUB = pos & lst[l] != ADMITTED)
      "kept frame of a link not admitted at the boundary";
  endif;
  assert br[l].count < QDEPTH "publisher overran the item queue";
  br[l].q[br[l].count].kind := FRAME;
  br[l].q[br[l].count].spec := f;
  br[l].q[br[l].count].kept := kept;
  br[l].count := br[l].count + 1;
  br[l].started := true;
  br[l].last := f;
  if isundefined(newest) | f > newest then
    newest := f;
  endif;
end;

procedure publish_down(l: link_t);
begin
  assert br[l].count < QDEPTH "publisher overran the item queue";
  br[l].q[br[l].count].kind := DOWN;
  br[l].count := br[l].count + 1;
  gh[l].in_epoch := false;
  undefine gh[l].b;
  undefine gh[l].max;
  undefine gh[l].last_kept;
end;

------------------------------------------------------------------------
-- Corner-turn view of the item interface

-- A link is blind while its own pulse is outstanding and in the gap cycle
-- that follows, because item_valid does not mean "nothing unread" there.
function blind(l: link_t): boolean;
begin
  return pulse[l] != NONE | br[l].phase != SHOW;
end;

function vis_frame(l: link_t): boolean;
begin
  return !blind(l) & br[l].valid & br[l].head.kind = FRAME;
end;

function vis_down(l: link_t): boolean;
begin
  return !blind(l) & br[l].valid & br[l].head.kind = DOWN;
end;

function read_up(l: link_t): boolean;
begin
  return !blind(l) &
         (!br[l].valid | (lst[l] = PENDING & vis_frame(l) & br[l].head.spec >= bnd[l]));
end;

function waiting(l: link_t): boolean;
begin
  return lst[l] = ADMITTED & !blind(l) & !br[l].valid &
         (mode = CT_BOUND | (mode = CT_PROC & !served[l]));
end;

function boundary_ready(): boolean;
begin
  for l: link_t do
    if lst[l] = ADMITTED then
      if !vis_frame(l) then return false; endif;
      if br[l].head.spec < pos then return false; endif;
    elsif !read_up(l) then
      return false;
    endif;
  endfor;
  return true;
end;

function quiet(): boolean;
begin
  for l: link_t do
    if br[l].count > 0 | br[l].valid | br[l].phase != SHOW | pulse[l] != NONE |
       !br[l].started | br[l].last + 2 <= MAXS then
      return false;
    endif;
  endfor;
  return mode = CT_IDLE;
end;

------------------------------------------------------------------------
-- One core clock cycle of the corner turn: per-link actions and at most
-- one global decision, all from the state at the start of the cycle.

procedure corner_turn_cycle();
var nl: array [link_t] of lstate_t;
    nb: array [link_t] of pos_t;
    np: array [link_t] of pulse_t;
    any: boolean;
    all_ahead: boolean;
    low: pos_t;
    next: pos_t;
    s: sub_t;
    global: boolean;
    acted: boolean;
begin
  acted := false;
  nl := lst;
  nb := bnd;
  for l: link_t do
    np[l] := NONE;
  endfor;

  -- per-link reads
  for l: link_t do
    if lst[l] != ADMITTED & !blind(l) & br[l].valid &
       !(lst[l] = PENDING & vis_frame(l) & br[l].head.spec >= bnd[l]) then
      if vis_down(l) then
        nl[l] := WAIT_F0;
        undefine nb[l];
      elsif lst[l] = WAIT_F0 then
        nl[l] := PENDING;
        nb[l] := calc_b(br[l].head.spec);
      endif;
      np[l] := DROP;
    elsif mode = CT_BOUND & lst[l] = ADMITTED &
          (vis_down(l) | (vis_frame(l) & br[l].head.spec < pos)) then
      if vis_down(l) then
        nl[l] := WAIT_F0;
        undefine nb[l];
      endif;
      np[l] := DROP;
    elsif mode = CT_PROC & lst[l] = ADMITTED & !served[l] & !blind(l) & br[l].valid then
      if vis_down(l) then
        ok[l] := false;
        served[l] := true;
        nl[l] := WAIT_F0;
        undefine nb[l];
        np[l] := DROP;
      elsif br[l].head.spec < cur then
        np[l] := DROP;
      elsif br[l].head.spec = cur then
        assert br[l].head.kept "took a frame that the timeless rule discards";
        served[l] := true;
        np[l] := TAKE;
      else
        ok[l] := false;
        served[l] := true;
        acted := true;
      endif;
    endif;
  endfor;

  global := !acted & forall l: link_t do np[l] = NONE endforall;

  -- global decision, only in a cycle without per-link action
  if global & mode = CT_BOUND & boundary_ready() then
    if exists l: link_t do lst[l] = PENDING & bnd[l] <= pos endexists then
      for l: link_t do
        if lst[l] = PENDING & bnd[l] <= pos then
          nl[l] := ADMITTED;
        endif;
      endfor;
    else
      any := false;
      all_ahead := true;
      low := MAXB;
      for l: link_t do
        if lst[l] = ADMITTED then
          any := true;
          if br[l].head.spec < pos + SUB then all_ahead := false; endif;
          if br[l].head.spec < low then low := br[l].head.spec; endif;
        elsif lst[l] = PENDING & bnd[l] < low then
          low := bnd[l];
        endif;
      endfor;
      if !any then
        mode := CT_IDLE;
      elsif all_ahead then
        next := (low / SUB) * SUB;
        assert next > pos "jump does not advance";
        check_skipped(pos / SUB, next / SUB);
        decided := next / SUB;
        pos := next;
      else
        mode := CT_PROC;
        cur := pos;
        for l: link_t do
          ok[l] := lst[l] = ADMITTED;
          served[l] := lst[l] != ADMITTED;
        endfor;
      endif;
    endif;
  elsif global & mode = CT_PROC & forall l: link_t do served[l] endforall then
    if cur + 1 < pos + SUB then
      cur := cur + 1;
      for l: link_t do
        served[l] := lst[l] != ADMITTED;
      endfor;
    else
      if pos / SUB < NSUB then
        s := pos / SUB;
        assert exists l: link_t do gh[l].kept_any[s] endexists
          "processed a sub-int that the timeless rule skips";
        for l: link_t do
          assert ok[l] = gh[l].valid[s] "valid mask differs from the timeless rule";
        endfor;
        forget(s);
      endif;
      decided := pos / SUB + 1;
      pos := pos + SUB;
      mode := CT_BOUND;
      undefine cur;
      undefine ok;
      undefine served;
    endif;
  elsif global & mode = CT_IDLE &
        (forall l: link_t do read_up(l) endforall) &
        (exists l: link_t do lst[l] = PENDING & vis_frame(l) & br[l].head.spec >= bnd[l] endexists) then
    next := MAXB;
    for l: link_t do
      if lst[l] = PENDING & bnd[l] < next then
        next := bnd[l];
      endif;
    endfor;
    assert next >= decided * SUB "position moved back";
    check_skipped(decided, next / SUB);
    decided := next / SUB;
    pos := next;
    mode := CT_BOUND;
  endif;

  lst := nl;
  bnd := nb;
  pulse := np;
end;

------------------------------------------------------------------------
-- One cycle of a bridge read side. The pulse registered by the corner turn
-- in the previous cycle is sampled here.

procedure bridge_cycle(l: link_t; stream_end: boolean; sampled: pulse_t);
begin
  if sampled != NONE then
    if !br[l].valid | br[l].phase != SHOW then
      error "pulse without an item on show";
    endif;
    if sampled = TAKE & br[l].head.kind != FRAME then
      error "take of a down item";
    endif;
    br[l].valid := false;
    undefine br[l].head;
    if sampled = TAKE then
      br[l].phase := STREAM;
    else
      br[l].phase := GAP;
    endif;
  elsif br[l].phase = STREAM then
    if stream_end then
      br[l].phase := GAP;
    endif;
  elsif br[l].phase = GAP then
    br[l].phase := SHOW;
  endif;

  if br[l].phase = SHOW & !br[l].valid & br[l].count > 0 then
    br[l].head := br[l].q[0];
    br[l].valid := true;
    for i: qidx_t do
      if i + 1 < br[l].count then
        br[l].q[i] := br[l].q[i + 1];
      endif;
    endfor;
    br[l].count := br[l].count - 1;
    undefine br[l].q[br[l].count];
  endif;
end;

-- A sender that fell behind the timebase skips to it
function next_spectrum(l: link_t; e: event_t): 0..MAXS + 2;
var f: 0..MAXS + 2;
begin
  f := 0;
  if br[l].started then f := br[l].last + 1; endif;
  if !isundefined(newest) & f + SKEW < newest then f := newest - SKEW; endif;
  if e = EV_SKIP then f := f + 1; endif;
  return f;
end;

-- Publisher: increasing spectra within SKEW of the newest on any link,
-- one resend on link 0, one spontaneous loss a link, and the frame
-- timeout whenever the corner turn waits on an empty link.
function event_ok(l: link_t; e: event_t): boolean;
begin
  switch e
  case EV_NONE:
    return true;
  case EV_DOWN:
    return br[l].count < QDEPTH & (br[l].downs < MAXDOWN | (waiting(l) & br[l].count = 0));
  case EV_DUP:
    return l = 0 & br[l].started & br[l].dups < DUPS & br[l].count < QDEPTH &
           br[l].last + SKEW >= newest;
  else
    if br[l].count >= QDEPTH then return false; endif;
    return next_spectrum(l, e) <= MAXS;
  endswitch;
end;

startstate
begin
  for l: link_t do
    undefine br[l].q;
    br[l].count := 0;
    br[l].valid := false;
    undefine br[l].head;
    br[l].phase := SHOW;
    br[l].started := false;
    undefine br[l].last;
    br[l].downs := 0;
    br[l].dups := 0;
    gh[l].in_epoch := false;
    undefine gh[l].b;
    undefine gh[l].max;
    undefine gh[l].last_kept;
    for s: sub_t do
      gh[l].kept_any[s] := false;
      gh[l].valid[s] := false;
    endfor;
    lst[l] := WAIT_F0;
    undefine bnd[l];
    pulse[l] := NONE;
  endfor;
  undefine ok;
  undefine served;
  undefine newest;
  mode := CT_IDLE;
  pos := 0;
  undefine cur;
  decided := 0;
  fin := false;
end;

ruleset e0: event_t; e1: event_t; end0: boolean; end1: boolean do
  rule "core clock"
    event_ok(0, e0) & event_ok(1, e1) &
    (end0 -> br[0].phase = STREAM) & (end1 -> br[1].phase = STREAM)
  ==>
  var ev: array [link_t] of event_t;
      f: array [link_t] of 0..MAXS + 2;
      sampled: array [link_t] of pulse_t;
  begin
    sampled := pulse;
    ev[0] := e0;
    ev[1] := e1;
    for l: link_t do
      f[l] := next_spectrum(l, ev[l]);
    endfor;

    corner_turn_cycle();
    bridge_cycle(0, end0, sampled[0]);
    bridge_cycle(1, end1, sampled[1]);

    for l: link_t do
      switch ev[l]
      case EV_NEXT, EV_SKIP:
        publish_frame(l, f[l]);
      case EV_DUP:
        br[l].dups := br[l].dups + 1;
        publish_frame(l, br[l].last);
      case EV_DOWN:
        if br[l].downs < MAXDOWN then br[l].downs := br[l].downs + 1; endif;
        publish_down(l);
      else
      endswitch;
    endfor;
  end;
end;

rule "all streams consumed"
  quiet()
==>
begin
  fin := !fin;
end;
