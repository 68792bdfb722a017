-- ----------------------------------------------------------------------------
-- rxd_pipe.m : context pipe stages 3 to 8, cycle by cycle
-- ----------------------------------------------------------------------------

-- ----------------------------------------------------------------------------
-- Sizes
-- ----------------------------------------------------------------------------

const
  BANKS    : 2;
  QPNS     : 3;
  DEPTH    : 3;
  VERSIONS : 2;
  IDS      : 1;
  WAIT     : 1;

type
  qpn_t     : 0..QPNS-1;
  bank_t    : 0..BANKS-1;
  version_t : 0..VERSIONS-1;
  id_t      : scalarset(IDS);
  stage_t   : 3..8;
  slot_t    : 0..DEPTH-1;
  fill_t    : 0..DEPTH;
  what_t    : enum { HEADER, UPDATE, SRQ_UPDATE };
  outcome_t : enum { ACCEPTED, FAILED, DEFERRED, DEPENDENT };

  context_t : record
    version : version_t;
    open    : boolean;
    msg     : id_t;
    broken  : boolean;
  end;

  entry_t : record
    valid    : boolean;
    what     : what_t;
    qpn      : qpn_t;
    known    : boolean;
    read     : boolean;
    start    : context_t;
    checked  : context_t;
    srq      : 0..1;
    bypass   : boolean;
    spec     : boolean;
    passed   : boolean;
    first    : boolean;
    next     : context_t;
    accepted : boolean;
  end;

  decision_t : record
    valid   : boolean;
    qpn     : qpn_t;
    outcome : outcome_t;
    first   : boolean;
    grant   : id_t;
  end;

  buffered_t : record
    qpn  : qpn_t;
    data : context_t;
  end;

  waiting_t : record
    valid   : boolean;
    srq     : boolean;
    qpn     : qpn_t;
    version : version_t;
    wait    : 0..WAIT;
  end;

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------

var
  bank_of       : array [qpn_t] of bank_t;
  stage         : array [stage_t] of entry_t;
  macro         : array [qpn_t] of context_t;
  buffer        : array [slot_t] of buffered_t;
  used          : fill_t;
  srq           : 0..1;
  previous      : decision_t;
  update        : waiting_t;
  reference     : array [qpn_t] of context_t;
  reference_srq : 0..1;

-- ----------------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------------

function same(a : context_t; b : context_t) : boolean;
begin
  if a.version != b.version | a.open != b.open then return false; end;
  if !a.open then return true; end;
  if isundefined(a.msg) | isundefined(b.msg) then return false; end;
  return a.msg = b.msg;
end;

-- The fields that the checks of codes 5 to 8 read. The identifier is not
-- among them, and a speculative context does not hold it yet.
function same_checked(a : context_t; b : context_t) : boolean;
begin
  return a.version = b.version & a.open = b.open;
end;

-- target-context entries: headers and target-context updates
function targets(e : entry_t; q : qpn_t) : boolean;
begin
  return e.valid & e.what != SRQ_UPDATE & e.qpn = q;
end;

procedure close(var c : context_t);
begin
  c.open := false;
  undefine c.msg;
  c.broken := false;
end;

function stored(q : qpn_t) : boolean;
var c : context_t;
begin
  c := macro[q];
  for i : slot_t do
    if i < used & buffer[i].qpn = q then c := buffer[i].data; end;
  end;
  return same(c, reference[q]);
end;

-- ----------------------------------------------------------------------------
-- Start
-- ----------------------------------------------------------------------------

startstate
var n : 0..QPNS; k : 0..BANKS;
begin
  n := 0;
  for q : qpn_t do
    k := 0;
    for b : bank_t do
      if k = n % BANKS then bank_of[q] := b; end;
      k := k + 1;
    end;
    n := n + 1;
  end;
  for s : stage_t do
    undefine stage[s];
    stage[s].valid := false;
  end;
  for q : qpn_t do
    macro[q].version := 0;
    close(macro[q]);
    reference[q] := macro[q];
  end;
  undefine buffer;
  used := 0;
  srq := 0;
  reference_srq := 0;
  undefine previous;
  previous.valid := false;
  undefine update;
  update.valid := false;
end;

-- ----------------------------------------------------------------------------
-- Update register
-- ----------------------------------------------------------------------------

-- One update is in the register or in the pipe at a time, because upd_ready
-- stays low until it has passed the pipes.
function pipe_free() : boolean;
begin
  return !update.valid &
         forall s : stage_t do !stage[s].valid | stage[s].what = HEADER end;
end;

-- The new context differs from the current one, so that a header that
-- misses the update sees a different version.
ruleset q : qpn_t do
rule "target-context update arrives"
  pipe_free()
==>
begin
  update.valid := true;
  update.wait := 0;
  update.srq := false;
  update.qpn := q;
  update.version := (reference[q].version + 1) % VERSIONS;
end;
end;

rule "SRQ update arrives"
  pipe_free()
==>
begin
  update.valid := true;
  update.wait := 0;
  update.srq := true;
end;

-- ----------------------------------------------------------------------------
-- Cycle
-- ----------------------------------------------------------------------------

-- arrival: 0 nothing, 1 a header of qpn arrive, 2 the waiting update.
-- check: stage 6 outcome, 0 a failed check of codes 5 to 7, 1 only or middle,
-- 2 first or last. decide: stage 7, 0 a defer of codes 9 to 12, 1 accepted,
-- with grant for a first packet. flip: uncorrectable word at stage 4.
ruleset arrival : 0..2; arrive : qpn_t; check : 0..2; decide : 0..1; grant : id_t; flip : 0..1 do
rule "cycle"
  (arrival = 1 | arrive = 0) &
  (arrival < 2 | update.valid) &
  (arrival = 2 | !update.valid | update.wait < WAIT) &
  (check = 0 | (stage[6].valid & stage[6].what = HEADER)) &
  (decide = 0 | (stage[7].valid & stage[7].what = HEADER & stage[7].passed)) &
  (flip = 0 | (stage[4].valid & stage[4].what != SRQ_UPDATE & stage[4].read))
==>
var
  e3, e4, e5, e6, e7, e8 : entry_t;
  outgoing : context_t;
  decision : decision_t;
  replaced : context_t;
  reserved : 0..6;
  hit      : boolean;
  drained  : boolean;
  found    : boolean;
  busy     : boolean;
  q        : qpn_t;
  swap     : buffered_t;
begin
  e3 := stage[3]; e4 := stage[4]; e5 := stage[5];
  e6 := stage[6]; e7 := stage[7]; e8 := stage[8];
  undefine outgoing;
  undefine decision;
  decision.valid := false;

  -- stage 8 outgoing context
  if e8.valid & e8.what != SRQ_UPDATE then
    if e8.what = HEADER & !e8.accepted then
      outgoing := e8.start;
    else
      outgoing := e8.next;
    end;
  end;

  -- stage 7 decision
  if e7.valid & e7.what = SRQ_UPDATE then
    reference_srq := e7.srq;
  elsif e7.valid then
    q := e7.qpn;

    -- A bypass source is decided by now and sits in stage 8. Its outgoing
    -- context replaces the speculative one, which supplies the granted
    -- identifier and undoes a context from a deferred header.
    if e7.bypass then
      assert targets(e8, q) "bypass source left the pipe";
      if previous.outcome = DEFERRED | previous.outcome = DEPENDENT then
        cover "speculative context replaced at stage 7" true;
      end;
      e7.start := outgoing;
      if e7.what = HEADER & e7.start.open & e7.next.open & isundefined(e7.next.msg) then
        e7.next.msg := e7.start.msg;
      end;
      if previous.outcome = ACCEPTED & previous.first & e7.start.open then
        cover "identifier handed to the header one cycle behind" true;
        assert e7.start.msg = previous.grant "identifier hand-over";
      end;
    end;

    decision.valid := true;
    decision.qpn := q;
    decision.first := false;

    if e7.what = UPDATE then
      replaced := e7.start;
      if e7.bypass & (previous.outcome = DEFERRED | previous.outcome = DEPENDENT) then
        cover "update behind a header deferred after the bypass" true;
      end;
      if replaced.open then cover "update replaces an open message" true; end;
      if !replaced.broken then
        assert replaced.open = reference[q].open "update frees the wrong identifier";
        if replaced.open then
          assert !isundefined(replaced.msg) & replaced.msg = reference[q].msg
            "update frees the wrong identifier";
        end;
      end;
      decision.outcome := ACCEPTED;
      reference[q] := e7.next;
    else
      if previous.valid & previous.qpn = q & previous.outcome = DEFERRED then
        cover "header deferred DEP" true;
        decision.outcome := DEPENDENT;
      elsif !e7.passed then
        decision.outcome := FAILED;
      elsif decide = 0 then
        decision.outcome := DEFERRED;
      else
        decision.outcome := ACCEPTED;
      end;

      if decision.outcome != DEPENDENT then
        assert e7.start.broken -> !e7.passed "uncorrectable context passed the checks";
        if !e7.start.broken then
          assert same(e7.start, reference[q]) "header saw a stale target context";
        end;
        assert e7.srq = reference_srq "header saw a stale SRQ context";
        if !e7.checked.broken then
          assert same_checked(e7.checked, reference[q]) "header checked against a stale target context";
        end;
      end;

      if decision.outcome = ACCEPTED then
        if e7.first then
          e7.next.msg := grant;
          decision.first := true;
          decision.grant := grant;
        end;
        reference[q] := e7.next;
      end;
      e7.accepted := decision.outcome = ACCEPTED;
    end;
  end;

  -- stage 6 bypass, capture and checks. A stage-7 header whose context
  -- rests on the stage-8 header passing (spec) is deferred DEP when that
  -- header is not accepted, so the entry behind it takes the stage-8
  -- header's outgoing context in place of the stage-7 one.
  if e6.valid & e6.what != SRQ_UPDATE then
    if e7.valid & e7.what != SRQ_UPDATE & e7.qpn = e6.qpn then
      if stage[7].what = HEADER & stage[7].spec & !e8.accepted then
        cover "header behind a DEP header takes the stage-8 context" true;
        e6.start := outgoing;
        e6.spec := false;
      else
        e6.start := stage[7].next;
        e6.spec := e6.what = HEADER & stage[7].what = HEADER & stage[7].passed;
      end;
      e6.known := true;
      e6.bypass := true;
    elsif targets(e8, e6.qpn) then
      e6.start := outgoing;
      e6.known := true;
      e6.bypass := false;
      e6.spec := false;
    else
      e6.bypass := false;
      e6.spec := false;
    end;
    assert e6.known "no target context at stage 6";

    if e6.what = HEADER then
      e6.checked := e6.start;
      e6.first := false;
      e6.next := e6.start;
      if e6.start.broken | check = 0 then
        e6.passed := false;
      else
        e6.passed := true;
        e6.next.version := (e6.start.version + 1) % VERSIONS;
        if check = 2 then
          if e6.start.open then
            close(e6.next);
          else
            e6.next.open := true;
            undefine e6.next.msg;
            e6.first := true;
          end;
        end;
      end;
    end;
  end;

  -- stage 5 capture
  if e5.valid & e5.what != SRQ_UPDATE & targets(e8, e5.qpn) then
    e5.start := outgoing;
    e5.known := true;
  end;

  -- stage 4 macro read and capture
  if e4.valid & e4.what = SRQ_UPDATE then
    srq := e4.srq;
  elsif e4.valid then
    if e4.what = HEADER then
      e4.srq := srq;
      if e5.valid & e5.what = SRQ_UPDATE then cover "header right behind an SRQ update" true; end;
    end;
    if e4.read then
      assert !targets(e8, e4.qpn) "bank read while stage 8 holds the same qpn";
      e4.start := macro[e4.qpn];
      e4.start.broken := false;
      if flip = 1 then
        e4.start.version := 0;
        close(e4.start);
        e4.start.broken := true;
      end;
      e4.known := true;
    elsif targets(e8, e4.qpn) then
      e4.start := outgoing;
      e4.known := true;
    end;
  end;

  -- stage 3 reservation and compare
  if e3.valid & e3.what = HEADER then
    reserved := 0;
    for s : 4..8 do
      if stage[s].valid & stage[s].what = HEADER then reserved := reserved + 1; end;
    end;
    if used + reserved >= DEPTH - 1 then
      cover "header deferred WBUF" true;
      undefine e3;
      e3.valid := false;
    end;
  end;
  if e3.valid & e3.what != SRQ_UPDATE then
    q := e3.qpn;
    hit := false;
    e3.known := false;
    for s : 4..8 do
      if targets(stage[s], q) then hit := true; end;
    end;
    if targets(e8, q) then
      cover "stage 3 captures from stage 8" true;
      e3.start := outgoing;
      e3.known := true;
    end;
    for i : slot_t do
      if i < used & buffer[i].qpn = q then
        hit := true;
        if !e3.known then
          e3.start := buffer[i].data;
          e3.known := true;
        end;
      end;
    end;
    e3.read := !hit;
    if !e3.known then undefine e3.start; end;
  end;

  -- drains, one a bank, banks read at stage 4 excepted
  for bank : bank_t do
    busy := e4.valid & e4.what != SRQ_UPDATE & e4.read & bank_of[e4.qpn] = bank;
    drained := false;
    for i : slot_t do
      if !busy & !drained & i < used & bank_of[buffer[i].qpn] = bank then
        if e3.valid & e3.what != SRQ_UPDATE & e3.qpn = buffer[i].qpn then
          cover "buffer hit on an entry that drains" true;
        end;
        macro[buffer[i].qpn] := buffer[i].data;
        for j : slot_t do
          if j >= i & j + 1 < used then buffer[j] := buffer[j+1]; end;
        end;
        used := used - 1;
        undefine buffer[used];
        drained := true;
      end;
    end;
  end;

  -- stage 8 write-back
  if e8.valid & (e8.what = UPDATE | (e8.what = HEADER & e8.accepted)) then
    found := false;
    for i : slot_t do
      if i < used & buffer[i].qpn = e8.qpn then
        buffer[i].data := outgoing;
        found := true;
      end;
    end;
    if !found then
      assert used < DEPTH "write buffer overflow";
      buffer[used].qpn := e8.qpn;
      buffer[used].data := outgoing;
      used := used + 1;
      undefine macro[e8.qpn];
    end;
  end;

  -- shift
  stage[8] := e7;
  stage[7] := e6;
  stage[6] := e5;
  stage[5] := e4;
  stage[4] := e3;
  undefine stage[3];
  stage[3].valid := false;
  if arrival = 1 then
    stage[3].valid := true;
    stage[3].what := HEADER;
    stage[3].qpn := arrive;
    if update.valid then
      update.wait := update.wait + 1;
    end;
  elsif arrival = 2 then
    if update.wait = WAIT then cover "update displaces a header" true; end;
    stage[3].valid := true;
    if update.srq then
      stage[3].what := SRQ_UPDATE;
      stage[3].srq := 1 - reference_srq;
    else
      stage[3].what := UPDATE;
      stage[3].qpn := update.qpn;
      stage[3].next.version := update.version;
      close(stage[3].next);
      stage[3].passed := true;
    end;
    undefine update;
    update.valid := false;
  end;

  -- fields that the later stages never read
  for s : stage_t do
    if !stage[s].valid then undefine stage[s]; stage[s].valid := false; end;
  end;
  for s : 5..8 do
    if stage[s].valid then undefine stage[s].read; end;
  end;
  for s : 7..8 do
    if stage[s].valid then undefine stage[s].known; end;
  end;
  if stage[8].valid & stage[8].what = HEADER & stage[8].accepted then
    undefine stage[8].start;
  elsif stage[8].valid & stage[8].what = HEADER then
    undefine stage[8].next;
  elsif stage[8].valid & stage[8].what = UPDATE then
    undefine stage[8].start;
  end;
  if stage[8].valid then
    undefine stage[8].bypass;
    undefine stage[8].spec;
    undefine stage[8].checked;
    undefine stage[8].first;
    undefine stage[8].passed;
    undefine stage[8].srq;
  end;
  -- Only the next stage-7 entry of the same qpn reads the record.
  previous := decision;
  if !previous.valid | !targets(stage[7], previous.qpn) then
    undefine previous;
    previous.valid := false;
  end;

  -- A drain takes the oldest entry of its own bank, so the order between
  -- banks never matters. Keep the buffer sorted by bank to merge states.
  for i : slot_t do
    for j : slot_t do
      if j + 1 < used then
        if bank_of[buffer[j].qpn] > bank_of[buffer[j+1].qpn] then
          swap := buffer[j];
          buffer[j] := buffer[j+1];
          buffer[j+1] := swap;
        end;
      end;
    end;
  end;
end;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "stored context follows the accepted headers"
  forall q : qpn_t do
    (stage[8].valid & stage[8].what != SRQ_UPDATE & stage[8].qpn = q &
     (stage[8].what = UPDATE | stage[8].accepted)) |
    stored(q)
  end;

invariant "one buffer entry a qpn"
  forall i : slot_t do
    forall j : slot_t do
      i = j | i >= used | j >= used | buffer[i].qpn != buffer[j].qpn
    end
  end;
