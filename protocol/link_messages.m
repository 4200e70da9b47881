-- Link pause, bridge FIFO and corner-turn admission at message level

const
  NLINK: 2;
  SUB: 2;
  MAXS: 5;
  START: 1;
  SKEW: 1;
  MAXSTEP: 2;
  CAP: 2;
  PAUSE_FREE: 2;
  MAXDOWN: 1;

  NSUB: (MAXS + 1) / SUB;
  MAXB: MAXS + 2 * SUB;
  QLEN: CAP + MAXDOWN + 1;

type
  link_t: 0..NLINK-1;
  spec_t: 0..MAXS;
  pos_t: 0..MAXB;
  sub_t: 0..NSUB-1;
  decided_t: 0..MAXB;
  qidx_t: 0..QLEN-1;
  qcnt_t: 0..QLEN;
  lstate_t: enum { WAIT_F0, PENDING, ADMITTED };
  kind_t: enum { FRAME, DOWN };
  cmd_t: enum { NONE, TAKE, DROP };
  mode_t: enum { CT_IDLE, CT_BOUND, CT_PROC };

  item_t: record
    kind: kind_t;
    spec: spec_t;
    kept: boolean;
  end;

  sender_t: record
    started: boolean;
    last: spec_t;
    done: boolean;
  end;

  wire_t: record
    busy: boolean;
    spec: spec_t;
    live: boolean;
  end;

  bridge_t: record
    up: boolean;
    dead: boolean;
    downs: 0..MAXDOWN;
    pause: boolean;
    grace: boolean;
    q: array [qidx_t] of item_t;
    count: qcnt_t;
    cmd: cmd_t;
  end;

  -- timeless rule, kept incrementally in stream order
  ghost_t: record
    in_epoch: boolean;
    b: pos_t;
    max: spec_t;
    last_kept: spec_t;
    kept_any: array [sub_t] of boolean;
    valid: array [sub_t] of boolean;
  end;

var
  snd: array [link_t] of sender_t;
  wire: array [link_t] of wire_t;
  br: array [link_t] of bridge_t;
  gh: array [link_t] of ghost_t;

  mode: mode_t;
  pos: pos_t;
  cur: pos_t;
  decided: decided_t;
  lst: array [link_t] of lstate_t;
  bnd: array [link_t] of pos_t;
  ok: array [link_t] of boolean;
  served: array [link_t] of boolean;
  fin: boolean;
  newest: spec_t;

function calc_b(f: spec_t): pos_t;
var b: pos_t;
begin
  b := ((f + 2 * SUB - 1) / SUB) * SUB;
  if b < SUB * START then
    b := SUB * START;
  endif;
  return b;
end;

function frames_held(l: link_t): qcnt_t;
var n: qcnt_t;
begin
  n := 0;
  for i: qidx_t do
    if i < br[l].count & br[l].q[i].kind = FRAME then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

function used(l: link_t): 0..CAP + 2;
var n: 0..CAP + 2;
begin
  n := frames_held(l);
  if wire[l].busy & wire[l].live then n := n + 1; endif;
  return n;
end;

procedure update_pause(l: link_t);
var p: boolean;
begin
  p := !br[l].up | (CAP - used(l) < PAUSE_FREE);
  -- one frame may still start inside the pause latency
  if p & !br[l].pause then
    br[l].grace := true;
  endif;
  if !p then
    br[l].grace := false;
  endif;
  br[l].pause := p;
end;

function head_visible(l: link_t): boolean;
begin
  return br[l].cmd = NONE;
end;

function head_frame(l: link_t): boolean;
begin
  return br[l].count > 0 & br[l].q[0].kind = FRAME;
end;

function head_down(l: link_t): boolean;
begin
  return br[l].count > 0 & br[l].q[0].kind = DOWN;
end;

procedure push(l: link_t; k: kind_t; s: spec_t; kept: boolean);
begin
  assert br[l].count < QLEN "item queue overflow";
  br[l].q[br[l].count].kind := k;
  if k = FRAME then
    br[l].q[br[l].count].spec := s;
    br[l].q[br[l].count].kept := kept;
  endif;
  br[l].count := br[l].count + 1;
end;

procedure pop(l: link_t);
begin
  for i: qidx_t do
    if i + 1 < br[l].count then
      br[l].q[i] := br[l].q[i + 1];
    endif;
  endfor;
  br[l].count := br[l].count - 1;
  undefine br[l].q[br[l].count];
end;

-- Timeless rule applied to each frame as it enters the item stream
procedure publish(l: link_t; f: spec_t);
var kept: boolean;
    s: sub_t;
begin
  kept := false;
  if !gh[l].in_epoch then
    gh[l].in_epoch := true;
    gh[l].b := calc_b(f);
    gh[l].max := f;
  else
    if f >= gh[l].b & f > gh[l].max then
      kept := true;
      gh[l].max := f;
      s := f / SUB;
      gh[l].kept_any[s] := true;
      -- two spectra a sub-int: valid once both are kept in one epoch
      if f % SUB = 1 & !isundefined(gh[l].last_kept) & gh[l].last_kept + 1 = f then
        gh[l].valid[s] := true;
      endif;
      gh[l].last_kept := f;
      -- a frame may not change a sub-int the corner turn has passed
      assert s >= decided "kept frame published into a decided sub-int";
      assert !(mode = CT_PROC & s * SUB = pos & lst[l] != ADMITTED)
        "kept frame of a link not admitted at the boundary";
    endif;
  endif;
  push(l, FRAME, f, kept);
end;

procedure go_down(l: link_t);
begin
  br[l].up := false;
  wire[l].live := false;
  push(l, DOWN, 0, false);
  gh[l].in_epoch := false;
  undefine gh[l].b;
  undefine gh[l].max;
  undefine gh[l].last_kept;
  update_pause(l);
end;

function waiting(l: link_t): boolean;
begin
  return lst[l] = ADMITTED & head_visible(l) & br[l].count = 0 &
         (mode = CT_BOUND | (mode = CT_PROC & !served[l]));
end;

-- Ghost bits of a decided sub-int are cleared to keep the state space small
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

function read_up(l: link_t): boolean;
begin
  return head_visible(l) &
         (br[l].count = 0 | (lst[l] = PENDING & head_frame(l) & br[l].q[0].spec >= bnd[l]));
end;

function boundary_ready(): boolean;
begin
  for l: link_t do
    if !head_visible(l) then return false; endif;
    if lst[l] = ADMITTED then
      if !head_frame(l) then return false; endif;
      if br[l].q[0].spec < pos then return false; endif;
    else
      if br[l].count > 0 & !(lst[l] = PENDING & head_frame(l) & br[l].q[0].spec >= bnd[l]) then
        return false;
      endif;
    endif;
  endfor;
  return true;
end;

function quiet(): boolean;
begin
  for l: link_t do
    if !snd[l].done | wire[l].busy | br[l].count > 0 | br[l].cmd != NONE then
      return false;
    endif;
  endfor;
  return mode = CT_IDLE;
end;

startstate
begin
  for l: link_t do
    snd[l].started := false;
    undefine snd[l].last;
    snd[l].done := false;
    wire[l].busy := false;
    undefine wire[l].spec;
    wire[l].live := false;
    br[l].up := true;
    br[l].dead := false;
    br[l].downs := 0;
    br[l].pause := false;
    br[l].grace := false;
    undefine br[l].q;
    br[l].count := 0;
    br[l].cmd := NONE;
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
    undefine ok[l];
    undefine served[l];
  endfor;
  mode := CT_IDLE;
  pos := 0;
  undefine cur;
  decided := 0;
  fin := false;
  undefine newest;
end;

------------------------------------------------------------------------
-- Sender and link receiver

-- Senders share one timebase. No frame starts more than SKEW spectra behind
-- the newest frame started on any link, up or not, or ahead of a frame still
-- on another link's wire by more than SKEW.
function skew_ok(s: spec_t): boolean;
begin
  for o: link_t do
    if wire[o].busy & wire[o].spec + SKEW < s then
      return false;
    endif;
  endfor;
  return isundefined(newest) | s + SKEW >= newest;
end;

ruleset l: link_t; s: spec_t do
  rule "sender starts a frame"
    !snd[l].done & !wire[l].busy & (!br[l].pause | br[l].grace) &
    ((!snd[l].started & s < MAXSTEP) |
     ((!snd[l].started | s > snd[l].last) & !isundefined(newest) & s <= newest + 1) |
     (snd[l].started & s > snd[l].last & s <= snd[l].last + MAXSTEP)) &
    skew_ok(s)
  ==>
  begin
    if br[l].pause then
      br[l].grace := false;
    endif;
    wire[l].busy := true;
    wire[l].spec := s;
    if br[l].up then
      assert used(l) < CAP "bridge overflow: frame lost while the link is up";
      wire[l].live := true;
    else
      wire[l].live := false;
    endif;
    snd[l].started := true;
    snd[l].last := s;
    if isundefined(newest) | s > newest then
      newest := s;
    endif;
    if s = MAXS then
      snd[l].done := true;
    endif;
    update_pause(l);
  end;
end;

ruleset l: link_t do
  rule "frame ends"
    wire[l].busy
  ==>
  begin
    if wire[l].live then
      publish(l, wire[l].spec);
    endif;
    wire[l].busy := false;
    undefine wire[l].spec;
    wire[l].live := false;
    update_pause(l);
  end;
end;

ruleset l: link_t; forever: boolean do
  rule "link lost or reset"
    br[l].up & br[l].downs < MAXDOWN
  ==>
  begin
    br[l].downs := br[l].downs + 1;
    go_down(l);
    if forever then
      br[l].dead := true;
      snd[l].done := true;
    endif;
  end;
end;

ruleset l: link_t do
  rule "frame timeout"
    br[l].up & waiting(l)
  ==>
  begin
    go_down(l);
  end;

  rule "link realigned"
    !br[l].up & !br[l].dead
  ==>
  begin
    br[l].up := true;
    update_pause(l);
  end;
end;

------------------------------------------------------------------------
-- Bridge read side

ruleset l: link_t do
  rule "bridge takes command"
    br[l].cmd != NONE
  ==>
  begin
    if br[l].cmd = TAKE then
      if !head_frame(l) then
        error "take without a frame at the head";
      endif;
      pop(l);
    else
      if br[l].count = 0 then
        error "drop without an item at the head";
      endif;
      pop(l);
    endif;
    br[l].cmd := NONE;
    update_pause(l);
  end;
end;

------------------------------------------------------------------------
-- Corner turn

ruleset l: link_t do
  rule "read a link that is not admitted"
    lst[l] != ADMITTED & head_visible(l) & br[l].count > 0 &
    !(lst[l] = PENDING & head_frame(l) & br[l].q[0].spec >= bnd[l])
  ==>
  begin
    if head_down(l) then
      lst[l] := WAIT_F0;
      undefine bnd[l];
    elsif lst[l] = WAIT_F0 then
      bnd[l] := calc_b(br[l].q[0].spec);
      lst[l] := PENDING;
      assert br[l].q[0].spec < bnd[l] "first frame at or above its own boundary";
    endif;
    br[l].cmd := DROP;
  end;

  rule "boundary clears an admitted head"
    mode = CT_BOUND & lst[l] = ADMITTED & head_visible(l) &
    (head_down(l) | (head_frame(l) & br[l].q[0].spec < pos))
  ==>
  begin
    if head_down(l) then
      lst[l] := WAIT_F0;
      undefine bnd[l];
    endif;
    br[l].cmd := DROP;
  end;
end;

rule "boundary decision"
  mode = CT_BOUND & boundary_ready()
==>
var any: boolean;
    all_ahead: boolean;
    low: pos_t;
    next: pos_t;
begin
  -- newly admitted links are waited for like the others before the jump test
  if exists l: link_t do lst[l] = PENDING & bnd[l] <= pos endexists then
    for l: link_t do
      if lst[l] = PENDING & bnd[l] <= pos then
        lst[l] := ADMITTED;
      endif;
    endfor;
    return;
  endif;

  any := false;
  all_ahead := true;
  low := MAXB;
  for l: link_t do
    if lst[l] = ADMITTED then
      any := true;
      if br[l].q[0].spec < pos + SUB then
        all_ahead := false;
      endif;
      if br[l].q[0].spec < low then
        low := br[l].q[0].spec;
      endif;
    elsif lst[l] = PENDING then
      if bnd[l] < low then
        low := bnd[l];
      endif;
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
end;

ruleset l: link_t do
  rule "process one link"
    mode = CT_PROC & lst[l] = ADMITTED & !served[l] & head_visible(l) & br[l].count > 0
  ==>
  begin
    if head_down(l) then
      ok[l] := false;
      served[l] := true;
      lst[l] := WAIT_F0;
      undefine bnd[l];
      br[l].cmd := DROP;
    elsif br[l].q[0].spec < cur then
      br[l].cmd := DROP;
    elsif br[l].q[0].spec = cur then
      assert br[l].q[0].kept "took a frame that the timeless rule discards";
      served[l] := true;
      br[l].cmd := TAKE;
    else
      ok[l] := false;
      served[l] := true;
    endif;
  end;
end;

rule "next spectrum"
  mode = CT_PROC & forall l: link_t do served[l] endforall
==>
var s: sub_t;
begin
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
    for l: link_t do
      undefine ok[l];
      undefine served[l];
    endfor;
  endif;
end;

rule "leave idle"
  mode = CT_IDLE &
  forall l: link_t do read_up(l) endforall &
  exists l: link_t do
    lst[l] = PENDING & head_visible(l) & head_frame(l) & br[l].q[0].spec >= bnd[l]
  endexists
==>
var next: pos_t;
begin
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
end;

rule "all streams consumed"
  quiet()
==>
begin
  fin := !fin;
end;

------------------------------------------------------------------------
-- Properties

invariant "pause covers every frame in flight"
  forall l: link_t do
    used(l) <= CAP
  endforall;
