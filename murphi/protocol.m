-- ===========================================================================
-- protocol.m : engine and host message protocol model
-- ===========================================================================

const
  KEYS         : 2;
  ENTRIES      : 2;
  FRAMES       : 3;
  FLOW_SET     : 0;
  GENS         : 4;
  LIST_CAP     : 2;
  QUEUE_CAP    : 2;
  HOST_RECS    : 3;
  CELL_LOSSES  : 1;
  LINK_LOSSES  : 1;
  CORE_RESETS  : 1;
  FAULT        : 0;

-- Planted faults, 0 for none: 1 hit passes a live entry, 2 inbound punt in
-- the punt class, 3 update repeated at link-up only, 4 release without the
-- token, 5 fixed generation and no key check, 6 update leaves a live entry
-- alone, 7 bound frees a punted entry, 8 HOST allocates a second entry,
-- 9 query not repeated.

type
  KeyId      : 0..KEYS-1;
  EntryId    : 0..ENTRIES-1;
  EntryRef   : 0..ENTRIES;
  FrameId    : 0..FRAMES-1;
  FrameRef   : -1..FRAMES-1;
  Gen        : 0..GENS-1;
  Version    : 0..2;
  ListIndex  : 0..LIST_CAP-1;
  ListCount  : 0..LIST_CAP;
  QueueIndex : 0..QUEUE_CAP-1;
  QueueCount : 0..QUEUE_CAP;

  Class  : enum { CONTROL, FRAME, PUNT };
  Kind   : enum { M_REQUEST, M_PUNT, M_QUERY, M_ACK, M_INBOUND,
                  M_REPLY, M_UPDATE, M_DIRECT, M_ANSWER };
  Result : enum { R_HIT, R_HOST, R_OVERLOAD };

  FrameState : enum { F_WAIT, F_HELD, F_PUNTED, F_TO_HOST, F_GONE };

  Msg : record
    kind     : Kind;
    key      : KeyId;
    ent      : EntryId;
    gen      : Gen;
    frame    : FrameId;
    ver      : Version;
  end;

  Queue : record
    count : QueueCount;
    slot  : array [QueueIndex] of Msg;
  end;

  Entry : record
    live       : boolean;
    gen        : Gen;
    key        : KeyId;
    punted     : boolean;
    outbound   : boolean;
    reply_done : boolean;
    token      : boolean;
    expired    : boolean;
    ver        : Version;
    ver_key    : KeyId;
    count      : ListCount;
    list       : array [ListIndex] of FrameId;
  end;

  HostRec : record
    valid       : boolean;
    key         : KeyId;
    ent         : EntryId;
    gen         : Gen;
    punted      : boolean;
    outbound    : boolean;
    frame       : FrameId;
    holds_frame : boolean;
    replied     : boolean;
  end;

  UpdateState : enum { U_IDLE, U_SENT, U_ACKED };

var
  frame_state  : array [FrameId] of FrameState;
  last_out     : array [KeyId] of FrameRef;
  entry        : array [EntryId] of Entry;
  eng_table    : array [KeyId] of Version;
  link_up      : boolean;
  to_host      : array [Class] of Queue;
  to_engine    : array [Class] of Queue;
  host_table   : array [KeyId] of Version;
  host_rec     : array [0..HOST_RECS-1] of HostRec;
  upd          : UpdateState;
  repeat_due   : boolean;
  cell_losses  : 0..CELL_LOSSES;
  link_losses  : 0..LINK_LOSSES;
  core_resets  : 0..CORE_RESETS;

-- ---------------------------------------------------------------------------
-- Frame set
-- ---------------------------------------------------------------------------

-- Flow set 0 has two outbound frames of key 0 and one inbound frame of key
-- 1, flow set 1 one outbound frame of key 0 and two inbound frames of key 1.
-- Both keys share one bucket, so one channel.

function FrameKey(f : FrameId) : KeyId;
begin
  if FLOW_SET = 0 then
    return f / 2;
  endif;
  return (f + 1) / 2;
end;

function IsOutbound(f : FrameId) : boolean;
begin
  return FrameKey(f) = 0;
end;

function FirstOfFlow(f : FrameId) : boolean;
begin
  if FLOW_SET = 0 then
    return f != 1;
  endif;
  return f != 2;
end;

-- ---------------------------------------------------------------------------
-- Queues
-- ---------------------------------------------------------------------------

function Room(q : Queue) : boolean;
begin
  return q.count < QUEUE_CAP;
end;

procedure Push(var q : Queue; m : Msg);
begin
  assert q.count < QUEUE_CAP "queue bound of the model exceeded";
  q.slot[q.count] := m;
  q.count := q.count + 1;
end;

procedure Pop(var q : Queue);
begin
  for i : QueueIndex do
    if i < q.count - 1 then
      q.slot[i] := q.slot[i + 1];
    endif;
  endfor;
  q.count := q.count - 1;
  undefine q.slot[q.count];
end;

function InFlight(q : Queue; k : Kind; e : EntryId; g : Gen) : boolean;
begin
  for i : QueueIndex do
    if i < q.count then
      if q.slot[i].kind = k & q.slot[i].ent = e & q.slot[i].gen = g then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

function KindInFlight(q : Queue; k : Kind) : boolean;
begin
  for i : QueueIndex do
    if i < q.count then
      if q.slot[i].kind = k then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

function AllRoom() : boolean;
begin
  return Room(to_host[CONTROL]) & Room(to_host[FRAME]) & Room(to_host[PUNT]);
end;

-- ---------------------------------------------------------------------------
-- Delivery and checks
-- ---------------------------------------------------------------------------

procedure Deliver(f : FrameId);
begin
  if last_out[FrameKey(f)] >= f then
    error "flow reordered";
  endif;
  last_out[FrameKey(f)] := f;
  frame_state[f] := F_GONE;
end;

procedure CheckData(f : FrameId; v : Version; vk : KeyId);
begin
  if vk != FrameKey(f) then
    error "frame sent with the mapping of another key";
  endif;
  if upd = U_ACKED & FrameKey(f) = 0 & v = 1 then
    error "frame sent with a mapping removed by an acknowledged update";
  endif;
end;

-- an engine decision to forward frame f with version v of key vk
procedure Forward(f : FrameId; v : Version; vk : KeyId);
var m : Msg;
begin
  CheckData(f, v, vk);
  if IsOutbound(f) then
    Deliver(f);
  elsif link_up then
    undefine m;
    m.kind := M_INBOUND;
    m.frame := f;
    Push(to_host[FRAME], m);
    frame_state[f] := F_TO_HOST;
  else
    frame_state[f] := F_GONE;
  endif;
end;

-- ---------------------------------------------------------------------------
-- Engine entries
-- ---------------------------------------------------------------------------

function LiveEntry(k : KeyId) : EntryRef;
begin
  for e : EntryId do
    if entry[e].live then
      if entry[e].key = k then
        return e;
      endif;
    endif;
  endfor;
  return ENTRIES;
end;

function FreeEntry() : EntryRef;
begin
  for e : EntryId do
    if !entry[e].live then
      return e;
    endif;
  endfor;
  return ENTRIES;
end;

procedure FreeIt(e : EntryId);
var g : Gen;
begin
  g := entry[e].gen;
  undefine entry[e];
  entry[e].live := false;
  entry[e].gen := g;
end;

procedure Discard(e : EntryId);
begin
  for i : ListIndex do
    if i < entry[e].count then
      frame_state[entry[e].list[i]] := F_GONE;
    endif;
  endfor;
  for i : ListIndex do
    undefine entry[e].list[i];
  endfor;
  entry[e].count := 0;
end;

function ReleaseReady(e : EntryId) : boolean;
begin
  if FAULT = 4 then
    return entry[e].reply_done;
  endif;
  return entry[e].reply_done & (!entry[e].punted | !entry[e].outbound | entry[e].token);
end;

procedure TryRelease(e : EntryId);
begin
  if ReleaseReady(e) then
    for i : ListIndex do
      if i < entry[e].count then
        Forward(entry[e].list[i], entry[e].ver, entry[e].ver_key);
      endif;
    endfor;
    FreeIt(e);
  endif;
end;

procedure Allocate(e : EntryId; k : KeyId);
var g : Gen;
begin
  g := (entry[e].gen + 1) % GENS;
  if FAULT = 5 then
    g := entry[e].gen;
  endif;
  undefine entry[e];
  entry[e].live := true;
  entry[e].gen := g;
  entry[e].key := k;
  entry[e].punted := false;
  entry[e].reply_done := false;
  entry[e].expired := false;
  entry[e].count := 0;
end;

procedure Hold(e : EntryId; f : FrameId);
begin
  entry[e].list[entry[e].count] := f;
  entry[e].count := entry[e].count + 1;
  frame_state[f] := F_HELD;
end;

-- ---------------------------------------------------------------------------
-- Link and reset
-- ---------------------------------------------------------------------------

procedure LoseMsg(m : Msg);
begin
  if m.kind = M_INBOUND | m.kind = M_PUNT | m.kind = M_DIRECT then
    frame_state[m.frame] := F_GONE;
  endif;
end;

procedure LinkDown();
begin
  link_up := false;
  for c : Class do
    for i : QueueIndex do
      if i < to_host[c].count then
        LoseMsg(to_host[c].slot[i]);
      endif;
      if i < to_engine[c].count then
        LoseMsg(to_engine[c].slot[i]);
      endif;
    endfor;
    undefine to_host[c];
    to_host[c].count := 0;
    undefine to_engine[c];
    to_engine[c].count := 0;
  endfor;
end;

-- ---------------------------------------------------------------------------
-- Start
-- ---------------------------------------------------------------------------

startstate "start"
begin
  for f : FrameId do
    frame_state[f] := F_WAIT;
  endfor;
  for k : KeyId do
    last_out[k] := -1;
    host_table[k] := 1;
  endfor;
  eng_table[0] := 0;
  eng_table[1] := 1;
  for e : EntryId do
    undefine entry[e];
    entry[e].live := false;
    entry[e].gen := 0;
  endfor;
  link_up := true;
  for c : Class do
    undefine to_host[c];
    to_host[c].count := 0;
    undefine to_engine[c];
    to_engine[c].count := 0;
  endfor;
  for r : 0..HOST_RECS-1 do
    undefine host_rec[r];
    host_rec[r].valid := false;
  endfor;
  upd := U_IDLE;
  repeat_due := false;
  cell_losses := 0;
  link_losses := 0;
  core_resets := 0;
end;

-- ===========================================================================
-- Engine
-- ===========================================================================

-- Lookup and completion are one step: with one channel, completion order is
-- arrival order, so the channel adds only latency.
ruleset f : FrameId; r : Result; full : boolean do
  rule "frame arrives and completes"
    frame_state[f] = F_WAIT
    & (FirstOfFlow(f) | frame_state[f - 1] != F_WAIT)
    & (r != R_HIT | eng_table[FrameKey(f)] != 0)
    & (r != R_HOST | eng_table[FrameKey(f)] = 0)
    & AllRoom()
  ==>
  var k : KeyId; e : EntryRef; m : Msg;
  begin
    k := FrameKey(f);
    e := LiveEntry(k);
    if FAULT = 1 & r = R_HIT then
      e := ENTRIES;
    endif;
    if FAULT = 8 & r = R_HOST then
      e := ENTRIES;
    endif;

    if e < ENTRIES then
      if entry[e].expired then
        frame_state[f] := F_GONE;
      elsif full | entry[e].count = LIST_CAP then
        frame_state[f] := F_GONE;
      else
        Hold(e, f);
      endif;

    elsif r = R_HIT then
      Forward(f, eng_table[k], k);

    elsif !link_up then
      frame_state[f] := F_GONE;

    else
      e := FreeEntry();
      if e = ENTRIES then
        frame_state[f] := F_GONE;
      else
        Allocate(e, k);
        undefine m;
        m.key := k;
        m.ent := e;
        m.gen := entry[e].gen;
        if r = R_HOST & !full then
          Hold(e, f);
          m.kind := M_REQUEST;
          Push(to_host[CONTROL], m);
        else
          entry[e].punted := true;
          entry[e].outbound := IsOutbound(f);
          entry[e].token := false;
          m.kind := M_PUNT;
          m.frame := f;
          frame_state[f] := F_PUNTED;
          -- An inbound punt travels in the frame class behind the INBOUND
          -- frames of its port, so the host cannot deliver it ahead of them.
          if IsOutbound(f) | FAULT = 2 then
            Push(to_host[PUNT], m);
          else
            Push(to_host[FRAME], m);
          endif;
        endif;
      endif;
    endif;
  endrule;
endruleset;

rule "engine takes control message"
  to_engine[CONTROL].count > 0 & Room(to_host[CONTROL])
==>
var m : Msg; a : Msg; e : EntryRef;
begin
  m := to_engine[CONTROL].slot[0];
  Pop(to_engine[CONTROL]);

  if m.kind = M_UPDATE then
    eng_table[m.key] := m.ver;
    e := LiveEntry(m.key);
    if e < ENTRIES & FAULT != 6 then
      entry[e].ver := m.ver;
      entry[e].ver_key := m.key;
    endif;
    undefine a;
    a.kind := M_ACK;
    Push(to_host[CONTROL], a);

  elsif m.kind = M_REPLY then
    if m.ver != 0 then
      eng_table[m.key] := m.ver;
    endif;
    if entry[m.ent].live & entry[m.ent].gen = m.gen
       & (entry[m.ent].key = m.key | FAULT = 5) then
      if entry[m.ent].reply_done then
        error "second reply for one allocation";
      endif;
      entry[m.ent].reply_done := true;
      entry[m.ent].ver := m.ver;
      entry[m.ent].ver_key := m.key;
      TryRelease(m.ent);
    endif;

  else
    error "unexpected message in the control class";
  endif;
end;

rule "engine takes punt message"
  to_engine[PUNT].count > 0
==>
var m : Msg;
begin
  m := to_engine[PUNT].slot[0];
  Pop(to_engine[PUNT]);

  if m.kind = M_DIRECT then
    Deliver(m.frame);
    if !(entry[m.ent].live & entry[m.ent].gen = m.gen) then
      error "returned frame for an entry that is not live";
    endif;
    if !entry[m.ent].punted | !entry[m.ent].outbound | entry[m.ent].token then
      error "returned frame not expected by its entry";
    endif;
    entry[m.ent].token := true;
    TryRelease(m.ent);

  elsif m.kind = M_ANSWER then
    if entry[m.ent].live & entry[m.ent].gen = m.gen then
      if !entry[m.ent].expired then
        error "punt answer for an entry that sent no query";
      endif;
      FreeIt(m.ent);
    endif;

  else
    error "unexpected message in the punt class";
  endif;
end;

ruleset e : EntryId do
  rule "hold bound expires"
    entry[e].live & !entry[e].expired & !ReleaseReady(e) & Room(to_host[PUNT])
  ==>
  var m : Msg;
  begin
    Discard(e);
    if !entry[e].punted | FAULT = 7 then
      FreeIt(e);
    else
      entry[e].expired := true;
      if link_up then
        undefine m;
        m.kind := M_QUERY;
        m.ent := e;
        m.gen := entry[e].gen;
        Push(to_host[PUNT], m);
      endif;
    endif;
  endrule;

  -- One query is outstanding at a time: the bound is taken to be longer
  -- than the host's answer time.
  rule "punt query repeats"
    FAULT != 9
    & entry[e].live & entry[e].expired & link_up & Room(to_host[PUNT])
    & !InFlight(to_host[PUNT], M_QUERY, e, entry[e].gen)
    & !InFlight(to_engine[PUNT], M_ANSWER, e, entry[e].gen)
  ==>
  var m : Msg;
  begin
    undefine m;
    m.kind := M_QUERY;
    m.ent := e;
    m.gen := entry[e].gen;
    Push(to_host[PUNT], m);
  endrule;
endruleset;

-- ===========================================================================
-- Host
-- ===========================================================================

function FreeHostRec() : 0..HOST_RECS;
begin
  for r : 0..HOST_RECS-1 do
    if !host_rec[r].valid then
      return r;
    endif;
  endfor;
  return HOST_RECS;
end;

procedure AddHostRec(m : Msg; punted : boolean; outbound : boolean);
var r : 0..HOST_RECS;
begin
  r := FreeHostRec();
  assert r < HOST_RECS "host record bound of the model exceeded";
  host_rec[r].valid := true;
  host_rec[r].key := m.key;
  host_rec[r].ent := m.ent;
  host_rec[r].gen := m.gen;
  host_rec[r].punted := punted;
  host_rec[r].replied := false;
  host_rec[r].holds_frame := punted;
  if punted then
    host_rec[r].outbound := outbound;
    host_rec[r].frame := m.frame;
  endif;
end;

-- Records are kept packed from slot 0 so that one set of requests is one
-- state.
procedure RetireHostRec(r : 0..HOST_RECS-1);
begin
  if host_rec[r].replied & !host_rec[r].holds_frame then
    for i : 0..HOST_RECS-1 do
      if i >= r & i < HOST_RECS - 1 then
        host_rec[i] := host_rec[i + 1];
      endif;
    endfor;
    undefine host_rec[HOST_RECS - 1];
    host_rec[HOST_RECS - 1].valid := false;
  endif;
end;

rule "host takes control message"
  to_host[CONTROL].count > 0
==>
var m : Msg;
begin
  m := to_host[CONTROL].slot[0];
  Pop(to_host[CONTROL]);
  if m.kind = M_REQUEST then
    AddHostRec(m, false, false);
  elsif m.kind = M_ACK then
    if upd = U_IDLE then
      error "acknowledgement without an update";
    endif;
    upd := U_ACKED;
    repeat_due := false;
  else
    error "unexpected message in the control class";
  endif;
end;

rule "host takes frame message"
  to_host[FRAME].count > 0
==>
var m : Msg;
begin
  m := to_host[FRAME].slot[0];
  Pop(to_host[FRAME]);
  if m.kind = M_INBOUND then
    Deliver(m.frame);
  elsif m.kind = M_PUNT & !IsOutbound(m.frame) then
    -- The host delivers an inbound punt before it takes the next frame
    -- message, so later frames of the flow stay behind it.
    AddHostRec(m, false, false);
    Deliver(m.frame);
  else
    error "unexpected message in the frame class";
  endif;
end;

-- A query is answered at once. A punted frame that the host still holds is
-- first returned or discarded, so the answer follows it in the punt class.
ruleset give_back : boolean do
  rule "host takes punt message"
    to_host[PUNT].count > 0 & to_engine[PUNT].count = 0
  ==>
  var m : Msg; a : Msg;
  begin
    m := to_host[PUNT].slot[0];
    Pop(to_host[PUNT]);
    if m.kind = M_PUNT then
      AddHostRec(m, true, IsOutbound(m.frame));
    elsif m.kind = M_QUERY then
      for r := HOST_RECS - 1 to 0 by -1 do
        if host_rec[r].valid then
          if host_rec[r].holds_frame & host_rec[r].ent = m.ent & host_rec[r].gen = m.gen then
            if give_back & host_rec[r].outbound then
              undefine a;
              a.kind := M_DIRECT;
              a.frame := host_rec[r].frame;
              a.ent := m.ent;
              a.gen := m.gen;
              Push(to_engine[PUNT], a);
            else
              frame_state[host_rec[r].frame] := F_GONE;
            endif;
            host_rec[r].holds_frame := false;
            RetireHostRec(r);
          endif;
        endif;
      endfor;
      undefine a;
      a.kind := M_ANSWER;
      a.ent := m.ent;
      a.gen := m.gen;
      Push(to_engine[PUNT], a);
    else
      error "unexpected message in the punt class";
    endif;
  endrule;
endruleset;

ruleset r : 0..HOST_RECS-1 do
  rule "host returns outbound punt"
    host_rec[r].valid & host_rec[r].punted & host_rec[r].outbound
    & host_rec[r].holds_frame & link_up & Room(to_engine[PUNT])
  ==>
  var m : Msg;
  begin
    undefine m;
    m.kind := M_DIRECT;
    m.frame := host_rec[r].frame;
    m.ent := host_rec[r].ent;
    m.gen := host_rec[r].gen;
    Push(to_engine[PUNT], m);
    host_rec[r].holds_frame := false;
    RetireHostRec(r);
  endrule;

  rule "host delivers inbound punt"
    host_rec[r].valid & host_rec[r].punted & !host_rec[r].outbound
    & host_rec[r].holds_frame
  ==>
  begin
    Deliver(host_rec[r].frame);
    host_rec[r].holds_frame := false;
    RetireHostRec(r);
  endrule;

  -- Replies leave in any order. An inbound punt is delivered first.
  rule "host replies"
    host_rec[r].valid & !host_rec[r].replied & link_up & Room(to_engine[CONTROL])
    & (!host_rec[r].holds_frame | host_rec[r].outbound)
  ==>
  var m : Msg;
  begin
    undefine m;
    m.kind := M_REPLY;
    m.key := host_rec[r].key;
    m.ent := host_rec[r].ent;
    m.gen := host_rec[r].gen;
    m.ver := host_table[host_rec[r].key];
    Push(to_engine[CONTROL], m);
    host_rec[r].replied := true;
    RetireHostRec(r);
  endrule;
endruleset;

rule "host sends update"
  upd = U_IDLE & link_up & Room(to_engine[CONTROL])
==>
var m : Msg;
begin
  undefine m;
  m.kind := M_UPDATE;
  m.key := 0;
  m.ver := 2;
  host_table[0] := 2;
  Push(to_engine[CONTROL], m);
  upd := U_SENT;
end;

-- The host repeats an unacknowledged update after link-up and after its own
-- time-out, which is taken to be longer than a round trip.
rule "host repeats update"
  upd = U_SENT & link_up & Room(to_engine[CONTROL])
  & !KindInFlight(to_engine[CONTROL], M_UPDATE)
  & !KindInFlight(to_host[CONTROL], M_ACK)
  & (repeat_due | FAULT != 3)
==>
var m : Msg;
begin
  undefine m;
  m.kind := M_UPDATE;
  m.key := 0;
  m.ver := 2;
  Push(to_engine[CONTROL], m);
  repeat_due := false;
end;

-- ===========================================================================
-- Link
-- ===========================================================================

ruleset c : Class; toward_host : boolean do
  rule "cell lost"
    cell_losses < CELL_LOSSES
    & ((toward_host & to_host[c].count > 0) | (!toward_host & to_engine[c].count > 0))
  ==>
  begin
    cell_losses := cell_losses + 1;
    if toward_host then
      LoseMsg(to_host[c].slot[0]);
      Pop(to_host[c]);
    else
      LoseMsg(to_engine[c].slot[0]);
      Pop(to_engine[c]);
    endif;
  endrule;
endruleset;

rule "link lost"
  link_up & link_losses < LINK_LOSSES
==>
begin
  link_losses := link_losses + 1;
  LinkDown();
end;

-- The host settles every punted frame it holds before it reports link-up.
rule "link up"
  !link_up
==>
begin
  for r := HOST_RECS - 1 to 0 by -1 do
    if host_rec[r].valid then
      if host_rec[r].holds_frame then
        frame_state[host_rec[r].frame] := F_GONE;
        host_rec[r].holds_frame := false;
      endif;
      RetireHostRec(r);
    endif;
  endfor;
  repeat_due := (upd = U_SENT);
  link_up := true;
end;

rule "core reset"
  core_resets < CORE_RESETS
==>
begin
  core_resets := core_resets + 1;
  for e : EntryId do
    if entry[e].live then
      Discard(e);
      FreeIt(e);
    endif;
  endfor;
  LinkDown();
end;

-- ===========================================================================
-- Properties
-- ===========================================================================

function Quiet() : boolean;
begin
  return (forall f : FrameId do
            frame_state[f] = F_GONE endforall)
       & upd = U_ACKED & link_up
       & (forall e : EntryId do !entry[e].live endforall)
       & (forall c : Class do to_host[c].count = 0 & to_engine[c].count = 0 endforall)
       & (forall r : 0..HOST_RECS-1 do !host_rec[r].valid endforall);
end;

rule "idle"
  Quiet()
==>
begin
end;

invariant "one live entry per key"
  forall a : EntryId do forall b : EntryId do
    (a != b & entry[a].live & entry[b].live) -> entry[a].key != entry[b].key
  endforall endforall;

invariant "held frames belong to their entry"
  forall f : FrameId do
    frame_state[f] = F_HELD ->
      exists e : EntryId do
        entry[e].live & entry[e].key = FrameKey(f)
        & exists i : ListIndex do i < entry[e].count & entry[e].list[i] = f endexists
      endexists
  endforall;

invariant "expired entries hold no frames"
  forall e : EntryId do
    (entry[e].live & entry[e].expired) -> entry[e].count = 0
  endforall;

liveness "every frame, update and entry settles"
  Quiet();
