-- ----------------------------------------------------------------------------
-- rxd_msg.m : message protocol, identifiers and completion credits
-- ----------------------------------------------------------------------------

-- ----------------------------------------------------------------------------
-- Sizes
-- ----------------------------------------------------------------------------

const
  QPS           : 2;
  BANKS         : 2;
  IDS           : 4;
  QUEUE_DEPTH   : 1;
  CREDITS       : 2;
  OFFSETS       : 4;
  TICKETS       : 2;
  TARGET_ERRORS : 1;

type
  qpn_t    : scalarset(QPS);
  id_t     : 0..IDS-1;
  bank_t   : 0..BANKS-1;
  lane_t   : 0..1;
  offset_t : 0..OFFSETS-1;
  credit_t : 0..CREDITS;
  ticket_t : 0..TICKETS-1;
  fill_t   : 0..QUEUE_DEPTH;
  kind_t   : enum { ONLY, FIRST, MIDDLE, LAST };
  place_t  : enum { BEAT, WAITING, FLIGHT };

  target_t : record
    open   : boolean;
    msg    : id_t;
    broken : boolean;
  end;

  message_t : record
    offset : offset_t;
    failed : boolean;
    qpn    : qpn_t;
  end;

  queue_t : record
    count : fill_t;
    slot  : array [0..QUEUE_DEPTH-1] of id_t;
  end;

  completion_t : record
    place  : place_t;
    ticket : ticket_t;
  end;

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------

var
  target    : array [qpn_t] of target_t;
  context   : array [id_t] of message_t;
  received  : array [qpn_t] of offset_t;
  used      : array [id_t] of boolean;
  queue     : array [bank_t] of queue_t;
  freed     : array [lane_t] of id_t;
  lost      : array [id_t] of boolean;
  credits   : credit_t;
  path      : array [0..CREDITS-1] of completion_t;
  held      : credit_t;
  returning : credit_t;
  issued    : ticket_t;
  errors    : 0..TARGET_ERRORS;

-- ----------------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------------

function bank_of(id : id_t) : bank_t;
begin
  return id % BANKS;
end;

function owners(id : id_t) : 0..QPS;
var n : 0..QPS;
begin
  n := 0;
  for q : qpn_t do
    if target[q].open & target[q].msg = id then n := n + 1; end;
  end;
  return n;
end;

function queued(id : id_t) : 0..BANKS*QUEUE_DEPTH;
var n : 0..BANKS*QUEUE_DEPTH;
begin
  n := 0;
  for b : bank_t do
    for i : 0..QUEUE_DEPTH-1 do
      if i < queue[b].count & queue[b].slot[i] = id then n := n + 1; end;
    end;
  end;
  return n;
end;

function freeing(id : id_t) : 0..2;
var n : 0..2;
begin
  n := 0;
  for l : lane_t do
    if !isundefined(freed[l]) & freed[l] = id then n := n + 1; end;
  end;
  return n;
end;

function places(id : id_t) : 0..8;
begin
  return (lost[id] ? 1 : 0) + (used[id] ? 0 : 1) + queued(id) + freeing(id) + owners(id);
end;

function waiting() : credit_t;
var n : credit_t;
begin
  n := 0;
  for i : 0..CREDITS-1 do
    if i < held & path[i].place = WAITING then n := n + 1; end;
  end;
  return n;
end;

function beat() : credit_t;
var n : credit_t;
begin
  n := 0;
  for i : 0..CREDITS-1 do
    if i < held & path[i].place = BEAT then n := n + 1; end;
  end;
  return n;
end;

function expected(q : qpn_t; k : 0..5) : boolean;
begin
  return k >= 4 | (k < 2) = !target[q].open;
end;

-- ----------------------------------------------------------------------------
-- Identifier queues
-- ----------------------------------------------------------------------------

procedure pop(b : bank_t; var id : id_t);
begin
  id := queue[b].slot[0];
  for i : 0..QUEUE_DEPTH-1 do
    if i + 1 < queue[b].count then
      queue[b].slot[i] := queue[b].slot[i+1];
    end;
  end;
  queue[b].count := queue[b].count - 1;
  undefine queue[b].slot[queue[b].count];
end;

procedure push(id : id_t);
var b : bank_t;
begin
  b := bank_of(id);
  if queue[b].count < QUEUE_DEPTH then
    queue[b].slot[queue[b].count] := id;
    queue[b].count := queue[b].count + 1;
  else
    cover "freed identifier meets a full queue" true;
    used[id] := false;
  end;
end;

-- ----------------------------------------------------------------------------
-- Completions
-- ----------------------------------------------------------------------------

procedure complete();
begin
  assert credits > 0 "completion without a credit";
  credits := credits - 1;
  path[held].place := FLIGHT;
  path[held].ticket := issued;
  held := held + 1;
  issued := (issued + 1) % TICKETS;
end;

procedure load();
var n : credit_t;
begin
  n := 0;
  for i : 0..CREDITS-1 do
    if i < held & path[i].place = WAITING & n < 2 then
      path[i].place := BEAT;
      n := n + 1;
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Accepted header
-- ----------------------------------------------------------------------------

-- A packet that its queue pair's state does not expect is an error here.
-- The block's STATE defer keeps every such packet away from this point.
procedure deliver(q : qpn_t; kind : kind_t; bad_read : boolean; lane : lane_t; id : id_t);
var m : id_t;
begin
  switch kind
  case ONLY:
    if target[q].open then error "only packet inside a message"; end;
    complete();

  case FIRST:
    if target[q].open then error "first packet inside a message"; end;
    assert used[id] & queued(id) = 0 & owners(id) = 0 "granted identifier not reserved";
    target[q].open := true;
    target[q].msg := id;
    context[id].offset := 1;
    context[id].failed := false;
    context[id].qpn := q;
    received[q] := 1;

  case MIDDLE:
    if !target[q].open then error "middle packet outside a message"; end;
    m := target[q].msg;
    if bad_read | context[m].failed then
      cover "middle packet marks its message failed" true;
      context[m].failed := true;
      context[m].offset := 0;
    else
      assert context[m].qpn = q "middle packet reached another message";
      assert context[m].offset = received[q] "middle packet offset";
      context[m].offset := (context[m].offset + 1) % OFFSETS;
    end;
    received[q] := (received[q] + 1) % OFFSETS;

  case LAST:
    if !target[q].open then error "last packet outside a message"; end;
    m := target[q].msg;
    if bad_read | context[m].failed then
      cover "failed message closed with an error completion" true;
    else
      assert context[m].qpn = q "last packet reached another message";
      assert context[m].offset = received[q] "completion byte count";
    end;
    complete();
    freed[lane] := m;
    undefine context[m];
    target[q].open := false;
    undefine target[q].msg;
    undefine received[q];
  end;
end;

-- ----------------------------------------------------------------------------
-- Update over a target context
-- ----------------------------------------------------------------------------

procedure replace(q : qpn_t);
begin
  if target[q].open then
    if target[q].broken then
      cover "identifier lost under an uncorrectable target context" true;
      lost[target[q].msg] := true;
    else
      cover "update frees the open message identifier" true;
      freed[1] := target[q].msg;
    end;
    undefine context[target[q].msg];
    undefine received[q];
  end;
  target[q].open := false;
  undefine target[q].msg;
  target[q].broken := false;
end;

-- ----------------------------------------------------------------------------
-- Start
-- ----------------------------------------------------------------------------

startstate
begin
  for q : qpn_t do
    target[q].open := false;
    undefine target[q].msg;
    target[q].broken := false;
    undefine received[q];
  end;
  for id : id_t do
    undefine context[id];
    used[id] := false;
    lost[id] := false;
  end;
  for b : bank_t do
    queue[b].count := 0;
    undefine queue[b].slot;
  end;
  undefine freed;
  undefine path;
  credits := CREDITS;
  held := 0;
  returning := 0;
  issued := 0;
  errors := 0;
end;

-- ----------------------------------------------------------------------------
-- Decision cycle
-- ----------------------------------------------------------------------------

-- Kind 4 is an empty lane. On lane 1, kind 5 is a target-context update that
-- took the slot. The variant is the preferred bank of a first packet, or an
-- uncorrectable message-context read of a middle or last packet. Headers that
-- the pipe or MCWBUF defers change nothing, so they are not offered, and a
-- header that its context does not expect is offered only beside an empty
-- lane.
ruleset q0 : qpn_t; k0 : 0..4; v0 : 0..1; q1 : qpn_t; k1 : 0..5; v1 : 0..1 do
rule "cycle"
  (k0 < 4 | v0 = 0) &
  (k1 < 4 | v1 = 0) &
  (k0 = 4 | k1 = 4 | q0 != q1) &
  (k0 != 0 | v0 = 0) & (k1 != 0 | v1 = 0) &
  (k0 = 4 | k1 = 4 | (expected(q0, k0) & (k1 = 5 | expected(q1, k1))))
==>
var
  old      : array [lane_t] of id_t;
  kind     : kind_t;
  q        : qpn_t;
  v        : 0..1;
  k        : 0..5;
  accepted : array [lane_t] of boolean;
  mcbank   : array [lane_t] of bank_t;
  grant    : array [lane_t] of bank_t;
  id       : id_t;
  b        : bank_t;
  go       : boolean;
begin
  old := freed;
  undefine freed;
  accepted[0] := false;
  accepted[1] := false;
  undefine id;

  for lane : lane_t do
    if lane = 0 then q := q0; k := k0; v := v0; else q := q1; k := k1; v := v1; end;

    if k = 5 then
      replace(q);
    elsif k < 4 then
      switch k
      case 0: kind := ONLY;
      case 1: kind := FIRST;
      case 2: kind := MIDDLE;
      case 3: kind := LAST;
      end;
      go := true;

      -- pipe codes 5 and 8
      if target[q].broken then
        go := false;
      elsif (kind = ONLY | kind = FIRST) = target[q].open then
        if kind = FIRST then cover "first packet on an open message deferred STATE" true; end;
        if kind = MIDDLE then cover "middle packet on a closed context deferred STATE" true; end;
        go := false;
      end;

      if go & (kind = MIDDLE | kind = LAST) then
        mcbank[lane] := bank_of(target[q].msg);
      end;

      -- MCBANK
      if go & lane = 1 & accepted[0] & (kind = MIDDLE | kind = LAST) &
         (k0 = 2 | k0 = 3) then
        if mcbank[0] = mcbank[1] then
          cover "lane 1 deferred MCBANK" true;
          go := false;
        end;
      end;

      -- NOMSG and grant
      if go & kind = FIRST then
        go := false;
        for pass : 0..1 do
          b := (v + pass) % BANKS;
          if !go & queue[b].count > 0 & (lane = 0 | !accepted[0] | k0 != 1 | grant[0] != b) then
            go := true;
            grant[lane] := b;
          end;
        end;
      end;

      -- CREDIT
      if go & (kind = ONLY | kind = LAST) & credits = 0 then
        if kind = LAST then
          if context[target[q].msg].failed then
            cover "failed message waits for a credit" true;
          end;
        end;
        go := false;
      end;

      if go then
        if kind = FIRST then
          pop(grant[lane], id);
          if lane = 1 & accepted[0] & k0 = 1 then
            cover "both lanes granted in one cycle" true;
          end;
        end;
        deliver(q, kind, v = 1 & kind != FIRST, lane, id);
        accepted[lane] := true;
        undefine id;
      end;
    end;
  end;

  -- identifiers freed last cycle, after this cycle's grants
  for l : lane_t do
    if !isundefined(old[l]) then push(old[l]); end;
  end;
end;
end;

-- ----------------------------------------------------------------------------
-- Queue top-up, pipelined off the grant path
-- ----------------------------------------------------------------------------

ruleset id : id_t do
rule "search"
  !used[id] & queue[bank_of(id)].count < QUEUE_DEPTH
==>
begin
  used[id] := true;
  queue[bank_of(id)].slot[queue[bank_of(id)].count] := id;
  queue[bank_of(id)].count := queue[bank_of(id)].count + 1;
end;
end;

-- ----------------------------------------------------------------------------
-- Completion path and port
-- ----------------------------------------------------------------------------

rule "completion reaches the queue"
  held > 0 & path[held-1].place = FLIGHT
==>
var i : 0..CREDITS-1;
begin
  i := held - 1;
  while i > 0 & path[i-1].place = FLIGHT do i := i - 1; end;
  path[i].place := WAITING;
  assert waiting() <= CREDITS "completion queue overflow";
end;

rule "beat loads"
  beat() = 0 & waiting() > 0
==>
begin
  load();
end;

rule "beat taken"
  beat() > 0
==>
var n : credit_t;
begin
  n := beat();
  assert path[0].ticket = (issued + TICKETS - held) % TICKETS "completion order";
  if n = 2 then
    assert path[1].ticket = (path[0].ticket + 1) % TICKETS "completion order";
  end;
  for i : 0..CREDITS-1 do
    if i + n < CREDITS then
      path[i] := path[i + n];
    else
      undefine path[i];
    end;
  end;
  held := held - n;
  for i : 0..CREDITS-1 do
    if i >= held then undefine path[i]; end;
  end;
  returning := returning + n;
  load();
end;

rule "credit returns"
  returning > 0
==>
begin
  returning := returning - 1;
  credits := credits + 1;
end;

-- ----------------------------------------------------------------------------
-- Uncorrectable error in a stored target context
-- ----------------------------------------------------------------------------

ruleset q : qpn_t do
rule "target context breaks"
  errors < TARGET_ERRORS & !target[q].broken
==>
begin
  errors := errors + 1;
  target[q].broken := true;
  if target[q].open then cover "open message under a broken target context" true; end;
end;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "every identifier in exactly one place"
  forall id : id_t do places(id) = 1 end;

invariant "queues hold their own bank"
  forall b : bank_t do
    forall i : 0..QUEUE_DEPTH-1 do
      i >= queue[b].count | bank_of(queue[b].slot[i]) = b
    end
  end;

invariant "message offset equals bytes accepted"
  forall q : qpn_t do
    !target[q].open |
    context[target[q].msg].failed |
    (context[target[q].msg].offset = received[q] & context[target[q].msg].qpn = q)
  end;

invariant "credits conserved"
  credits + held + returning = CREDITS;

invariant "beat holds at most two slots"
  beat() <= 2;

liveness "all messages closed and every identifier back"
  credits = CREDITS &
  (forall q : qpn_t do !target[q].open end) &
  (forall id : id_t do lost[id] | queued(id) = 1 | !used[id] end);
