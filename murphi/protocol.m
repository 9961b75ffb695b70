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
  TABLE_MSGS   : 4;
  CELL_LOSSES  : 1;
  LINK_LOSSES  : 1;
  CORE_RESETS  : 1;
  TIMEOUTS     : 1;
  SEQ_RULE     : 0;
  HOST_LATE    : 0;
  FAULT        : 0;

-- SEQ_RULE selects the TABLE_SEQ handling. 1 is the rule as specified:
-- the applied marks survive a clk_core reset, a message is applied only
-- once, and TABLE_SEQ is set past the newest acknowledged number. 0 is the
-- earlier rule, which rewinds to the oldest unacknowledged number at
-- link-up and resends the unacknowledged messages, and 2 its reading that
-- also resends the messages acknowledged meanwhile; both are kept as
-- planted faults.

-- HOST_LATE 1 lets the host keep one query and answer it later, even after
-- the link has gone down and come up again, which H7 forbids.

-- Planted faults, 0 for none: 1 hit passes a live entry, 2 inbound punt in
-- the punt class, 3 no resend on time-out, 4 release without the token,
-- 5 fixed generation and no key check, 6 update leaves a live entry alone,
-- 7 bound frees a punted entry, 8 HOST allocates a second entry, 9 query
-- not repeated, 10 table message applied whatever its number, 11 repeat not
-- acknowledged, 12 age runs before the punt is sent, 13 generations cleared
-- by a core reset, 14 answer matched by its key alone, 15 link-up free
-- without waiting for the punt receive path.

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
  SeqNo      : 0..TABLE_MSGS-1;
  SeqCount   : 0..TABLE_MSGS;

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
    seq      : SeqNo;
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
    sent       : boolean;
    old_punt   : boolean;
    reply_done : boolean;
    token      : boolean;
    expired    : boolean;
    queried    : boolean;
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

  TableMsg : record
    is_update : boolean;
    key       : KeyId;
    ent       : EntryId;
    gen       : Gen;
    ver       : Version;
    acked     : boolean;
  end;

var
  frame_state  : array [FrameId] of FrameState;
  last_out     : array [KeyId] of FrameRef;

  -- engine
  entry        : array [EntryId] of Entry;
  eng_table    : array [KeyId] of Version;
  table_seq    : SeqCount;
  applied      : array [SeqNo] of boolean;
  eng_out      : array [Class] of Queue;
  egress_busy  : boolean;
  egress       : Msg;
  free_due     : boolean;
  link_up      : boolean;

  -- link
  to_host      : array [Class] of Queue;
  to_engine    : array [Class] of Queue;

  -- host
  host_table   : array [KeyId] of Version;
  host_rec     : array [0..HOST_RECS-1] of HostRec;
  tm           : array [SeqNo] of TableMsg;
  tm_count     : SeqCount;
  tm_send      : SeqCount;
  upd_made     : boolean;
  upd_seq      : SeqNo;
  upd_acked    : boolean;
  resend_all   : boolean;
  late_valid   : boolean;
  late         : Msg;

  -- environment budgets
  cell_losses  : 0..CELL_LOSSES;
  link_losses  : 0..LINK_LOSSES;
  core_resets  : 0..CORE_RESETS;
  timeouts     : 0..TIMEOUTS;
  due_timeouts : 0..CELL_LOSSES;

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

procedure Empty(var q : Queue);
begin
  undefine q;
  q.count := 0;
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

function SeqInFlight(n : SeqNo) : boolean;
begin
  for i : QueueIndex do
    if i < to_engine[CONTROL].count then
      if to_engine[CONTROL].slot[i].seq = n then
        return true;
      endif;
    endif;
    if i < to_host[CONTROL].count then
      if to_host[CONTROL].slot[i].kind = M_ACK & to_host[CONTROL].slot[i].seq = n then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

function AllRoom() : boolean;
begin
  return Room(to_host[CONTROL]) & Room(to_host[FRAME])
       & Room(eng_out[FRAME]) & Room(eng_out[PUNT]);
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

function UpdateAcked() : boolean;
begin
  return upd_acked;
end;

procedure CheckData(f : FrameId; v : Version; vk : KeyId);
begin
  if vk != FrameKey(f) then
    error "frame sent with the mapping of another key";
  endif;
  if UpdateAcked() & FrameKey(f) = 0 & v = 1 then
    error "frame sent with a mapping removed by an acknowledged update";
  endif;
end;

procedure LoseMsg(m : Msg);
begin
  if m.kind = M_INBOUND | m.kind = M_PUNT | m.kind = M_DIRECT then
    frame_state[m.frame] := F_GONE;
  endif;
  if m.kind = M_QUERY | m.kind = M_ANSWER then
    if entry[m.ent].live & entry[m.ent].gen = m.gen then
      entry[m.ent].queried := false;
    endif;
  endif;
end;

-- An INBOUND frame goes behind any punt still waiting in tunnel_in's host
-- stream, so the frame class keeps the flow's order.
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
    if eng_out[FRAME].count > 0 then
      Push(eng_out[FRAME], m);
    else
      Push(to_host[FRAME], m);
    endif;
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

procedure SendQuery(e : EntryId);
var m : Msg;
begin
  undefine m;
  m.kind := M_QUERY;
  m.ent := e;
  m.gen := entry[e].gen;
  m.key := entry[e].key;
  Push(to_host[PUNT], m);
  entry[e].queried := true;
end;

procedure LinkUpFree();
begin
  for e : EntryId do
    if entry[e].live then
      if entry[e].expired & entry[e].outbound & entry[e].old_punt then
        FreeIt(e);
      endif;
    endif;
  endfor;
  free_due := false;
end;

-- ---------------------------------------------------------------------------
-- Link and reset
-- ---------------------------------------------------------------------------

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
    Empty(to_host[c]);
    Empty(to_engine[c]);
  endfor;
end;

-- ---------------------------------------------------------------------------
-- Host table messages
-- ---------------------------------------------------------------------------

function OldestUnacked() : SeqCount;
begin
  for i : SeqNo do
    if i < tm_count then
      if !tm[i].acked then
        return i;
      endif;
    endif;
  endfor;
  return tm_count;
end;

function NewestAcked() : SeqCount;
var n : SeqCount;
begin
  n := 0;
  for i : SeqNo do
    if i < tm_count then
      if tm[i].acked then
        n := i + 1;
      endif;
    endif;
  endfor;
  return n;
end;

procedure SendTableMsg(i : SeqNo);
var m : Msg;
begin
  undefine m;
  if tm[i].is_update then
    m.kind := M_UPDATE;
  else
    m.kind := M_REPLY;
    m.ent := tm[i].ent;
    m.gen := tm[i].gen;
  endif;
  m.key := tm[i].key;
  m.ver := tm[i].ver;
  m.seq := i;
  Push(to_engine[CONTROL], m);
  tm_send := i + 1;
end;

-- A new message is sent at once unless older ones are still to be sent
-- again.
procedure NewTableMsg(is_update : boolean; k : KeyId; e : EntryId; g : Gen; v : Version);
var i : SeqNo;
begin
  assert tm_count < TABLE_MSGS "table message bound of the model exceeded";
  i := tm_count;
  tm[i].is_update := is_update;
  tm[i].key := k;
  if is_update then
    undefine tm[i].ent;
    undefine tm[i].gen;
  else
    tm[i].ent := e;
    tm[i].gen := g;
  endif;
  tm[i].ver := v;
  tm[i].acked := false;
  tm_count := tm_count + 1;
  if tm_send = i & Room(to_engine[CONTROL]) then
    SendTableMsg(i);
  endif;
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
  table_seq := 0;
  for i : SeqNo do
    applied[i] := false;
  endfor;
  for c : Class do
    Empty(eng_out[c]);
    Empty(to_host[c]);
    Empty(to_engine[c]);
  endfor;
  egress_busy := false;
  undefine egress;
  free_due := false;
  link_up := true;
  for r : 0..HOST_RECS-1 do
    undefine host_rec[r];
    host_rec[r].valid := false;
  endfor;
  undefine tm;
  tm_count := 0;
  tm_send := 0;
  upd_made := false;
  undefine upd_seq;
  upd_acked := false;
  resend_all := false;
  late_valid := false;
  undefine late;
  cell_losses := 0;
  link_losses := 0;
  core_resets := 0;
  timeouts := 0;
  due_timeouts := 0;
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
          entry[e].sent := false;
          entry[e].old_punt := false;
          m.kind := M_PUNT;
          m.frame := f;
          frame_state[f] := F_PUNTED;
          if IsOutbound(f) | FAULT = 2 then
            Push(eng_out[PUNT], m);
          else
            Push(eng_out[FRAME], m);
          endif;
        endif;
      endif;
    endif;
  endrule;
endruleset;

-- host_link takes the head of a tunnel's host stream. A PUNT taken, or
-- dropped because the link is down, is reported sent to its entry.
ruleset c : Class do
  rule "tunnel stream to link"
    c != CONTROL & eng_out[c].count > 0 & (!link_up | Room(to_host[c]))
  ==>
  var m : Msg;
  begin
    m := eng_out[c].slot[0];
    Pop(eng_out[c]);
    if link_up then
      Push(to_host[c], m);
    else
      LoseMsg(m);
    endif;
    if m.kind = M_PUNT then
      if !(entry[m.ent].live & entry[m.ent].gen = m.gen) then
        error "punt sent for an entry that is not live";
      endif;
      entry[m.ent].sent := true;
    endif;
  endrule;
endruleset;

rule "engine takes control message"
  to_engine[CONTROL].count > 0 & Room(to_host[CONTROL])
==>
var m : Msg; a : Msg; e : EntryRef; apply : boolean; ack : boolean;
begin
  m := to_engine[CONTROL].slot[0];
  Pop(to_engine[CONTROL]);
  if m.kind != M_UPDATE & m.kind != M_REPLY then
    error "unexpected message in the control class";
  endif;

  -- sequence check
  apply := false;
  ack := false;
  if FAULT = 10 then
    apply := true;
    ack := true;
    if m.seq >= table_seq then
      table_seq := m.seq + 1;
    endif;
  elsif m.seq > table_seq then
    -- gap: discarded, not acknowledged
  elsif m.seq = table_seq then
    apply := !(SEQ_RULE = 1 & applied[m.seq]);
    ack := true;
    table_seq := table_seq + 1;
  else
    apply := SEQ_RULE = 1 & !applied[m.seq];
    ack := FAULT != 11 | apply;
  endif;

  if apply then
    if SEQ_RULE = 1 then
      applied[m.seq] := true;
    endif;
    if m.kind = M_UPDATE then
      eng_table[m.key] := m.ver;
      e := LiveEntry(m.key);
      if e < ENTRIES & FAULT != 6 then
        entry[e].ver := m.ver;
        entry[e].ver_key := m.key;
      endif;
    else
      if m.ver != 0 then
        eng_table[m.key] := m.ver;
      endif;
      -- A reply applied again after a rewind finds its entry resolved or
      -- gone and is counted as unmatched.
      if entry[m.ent].live & entry[m.ent].gen = m.gen
         & (entry[m.ent].key = m.key | FAULT = 5) then
        if !entry[m.ent].reply_done then
          entry[m.ent].reply_done := true;
          entry[m.ent].ver := m.ver;
          entry[m.ent].ver_key := m.key;
          TryRelease(m.ent);
        endif;
      endif;
    endif;
  endif;

  if ack then
    undefine a;
    a.kind := M_ACK;
    a.seq := m.seq;
    Push(to_host[CONTROL], a);
  endif;
end;

-- egress_queues handles the punt class one message at a time. A returned
-- DIRECT waits for room in its port queue, and the messages behind it wait.
rule "engine takes punt message"
  to_engine[PUNT].count > 0 & !egress_busy
==>
var m : Msg;
begin
  m := to_engine[PUNT].slot[0];
  Pop(to_engine[PUNT]);

  if m.kind = M_DIRECT then
    egress := m;
    egress_busy := true;

  elsif m.kind = M_ANSWER then
    if entry[m.ent].live & (entry[m.ent].gen = m.gen | FAULT = 14)
       & entry[m.ent].key = m.key then
      if !entry[m.ent].expired then
        error "punt answer for an entry that sent no query";
      endif;
      FreeIt(m.ent);
    endif;

  else
    error "unexpected message in the punt class";
  endif;
end;

rule "returned frame written to its port"
  egress_busy
==>
var m : Msg;
begin
  m := egress;
  undefine egress;
  egress_busy := false;
  Deliver(m.frame);
  if !(entry[m.ent].live & entry[m.ent].gen = m.gen) then
    error "returned frame for an entry that is not live";
  endif;
  if !entry[m.ent].punted | !entry[m.ent].outbound | entry[m.ent].token then
    error "returned frame not expected by its entry";
  endif;
  entry[m.ent].token := true;
  TryRelease(m.ent);
end;

ruleset e : EntryId do
  rule "hold bound expires"
    entry[e].live & !entry[e].expired & !ReleaseReady(e)
    & (!entry[e].punted | entry[e].sent | FAULT = 12)
    & Room(to_host[PUNT])
  ==>
  begin
    Discard(e);
    if !entry[e].punted | FAULT = 7 then
      FreeIt(e);
    else
      entry[e].expired := true;
      entry[e].queried := false;
      if link_up then
        SendQuery(e);
      endif;
    endif;
  endrule;

  -- The bound is taken to be longer than the host's answer time, so a
  -- query is repeated only when it or its answer was lost.
  rule "punt query repeats"
    FAULT != 9
    & entry[e].live & entry[e].expired & !entry[e].queried
    & link_up & Room(to_host[PUNT])
  ==>
  begin
    SendQuery(e);
  endrule;
endruleset;

-- Expired outbound entries whose punt was sent before link-up are freed
-- once egress_queues holds no punt-class message of the old link epoch.
rule "link-up free"
  free_due & link_up & !egress_busy
==>
begin
  LinkUpFree();
end;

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

procedure AddHostRec(m : Msg; punted : boolean; outbound : boolean; holds : boolean);
var r : 0..HOST_RECS;
begin
  r := FreeHostRec();
  assert r < HOST_RECS "host record bound of the model exceeded";
  host_rec[r].valid := true;
  host_rec[r].key := m.key;
  host_rec[r].ent := m.ent;
  host_rec[r].gen := m.gen;
  host_rec[r].punted := punted;
  host_rec[r].outbound := outbound;
  host_rec[r].replied := false;
  host_rec[r].holds_frame := holds;
  if holds then
    host_rec[r].frame := m.frame;
  endif;
end;

-- Records are kept packed from slot 0 so that one set of requests is one
-- state.
procedure RemoveHostRec(r : 0..HOST_RECS-1);
begin
  for i : 0..HOST_RECS-1 do
    if i >= r & i < HOST_RECS - 1 then
      host_rec[i] := host_rec[i + 1];
    endif;
  endfor;
  undefine host_rec[HOST_RECS - 1];
  host_rec[HOST_RECS - 1].valid := false;
end;

procedure RetireHostRec(r : 0..HOST_RECS-1);
begin
  if host_rec[r].replied & !host_rec[r].holds_frame then
    RemoveHostRec(r);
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
    AddHostRec(m, false, false, false);
  elsif m.kind = M_ACK then
    if m.seq >= tm_count then
      error "acknowledgement of a number never sent";
    endif;
    if upd_made & m.seq = upd_seq then
      upd_acked := true;
    endif;
    if SEQ_RULE != 2 then
      undefine tm[m.seq];
    endif;
    tm[m.seq].acked := true;
  else
    error "unexpected message in the control class";
  endif;
end;

-- The host delivers an inbound punt when it takes it from the frame class,
-- before the next frame message.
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
    AddHostRec(m, true, false, false);
    Deliver(m.frame);
  else
    error "unexpected message in the frame class";
  endif;
end;

-- A query is answered at once. A punted frame that the host still holds is
-- first returned or discarded, so the answer follows it in the punt class.
ruleset give_back : boolean; defer : boolean do
  rule "host takes punt message"
    to_host[PUNT].count > 0 & to_engine[PUNT].count = 0
    & (!defer | (HOST_LATE = 1 & !late_valid & to_host[PUNT].slot[0].kind = M_QUERY))
  ==>
  var m : Msg; a : Msg;
  begin
    m := to_host[PUNT].slot[0];
    Pop(to_host[PUNT]);
    if m.kind = M_PUNT & IsOutbound(m.frame) then
      AddHostRec(m, true, true, true);
    elsif m.kind = M_PUNT then
      AddHostRec(m, true, false, false);
      Deliver(m.frame);
    elsif m.kind = M_QUERY then
      for r := HOST_RECS - 1 to 0 by -1 do
        if host_rec[r].valid then
          if host_rec[r].holds_frame & host_rec[r].ent = m.ent & host_rec[r].gen = m.gen then
            if give_back then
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
      a.key := m.key;
      if defer then
        late := a;
        late_valid := true;
      else
        Push(to_engine[PUNT], a);
      endif;
    else
      error "unexpected message in the punt class";
    endif;
  endrule;
endruleset;

rule "host answers a kept query"
  late_valid & link_up & Room(to_engine[PUNT])
==>
begin
  Push(to_engine[PUNT], late);
  undefine late;
  late_valid := false;
end;

ruleset r : 0..HOST_RECS-1 do
  rule "host returns outbound punt"
    host_rec[r].valid & host_rec[r].holds_frame
    & link_up & Room(to_engine[PUNT])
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

  -- Replies are numbered in any order of the requests. A reply is built
  -- from the table after every update already numbered.
  rule "host replies"
    host_rec[r].valid & !host_rec[r].replied & link_up
  ==>
  begin
    NewTableMsg(false, host_rec[r].key, host_rec[r].ent, host_rec[r].gen,
                host_table[host_rec[r].key]);
    host_rec[r].replied := true;
    RetireHostRec(r);
  endrule;
endruleset;

rule "host makes update"
  !upd_made & link_up
==>
begin
  upd_seq := tm_count;
  host_table[0] := 2;
  NewTableMsg(true, 0, 0, 0, 2);
  upd_made := true;
end;

-- Go-back-N: the host sends its unacknowledged table messages in number
-- order from tm_send, skipping those acknowledged meanwhile.
rule "host sends table message"
  link_up & tm_send < tm_count & Room(to_engine[CONTROL])
==>
var done : boolean;
begin
  done := false;
  for i : SeqNo do
    if !done & i >= tm_send & i < tm_count then
      if !tm[i].acked | resend_all then
        SendTableMsg(i);
        done := true;
      endif;
    endif;
  endfor;
  if !done then
    tm_send := tm_count;
  endif;
  if tm_send = tm_count then
    resend_all := false;
  endif;
end;

-- The time-out expires once for each cell loss when the oldest
-- unacknowledged message and its acknowledgement are both gone, and up to
-- TIMEOUTS times while one of them is still in flight. A message that is
-- never acknowledged therefore ends in a deadlock.
rule "host time-out"
  FAULT != 3 & link_up & OldestUnacked() < tm_send
  & (SeqInFlight(OldestUnacked()) -> timeouts < TIMEOUTS)
  & (!SeqInFlight(OldestUnacked()) -> due_timeouts < CELL_LOSSES)
==>
begin
  if SeqInFlight(OldestUnacked()) then
    timeouts := timeouts + 1;
  else
    due_timeouts := due_timeouts + 1;
  endif;
  tm_send := OldestUnacked();
  resend_all := false;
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

-- Before it reports link-up the host settles every punted frame it holds,
-- drops the inbound punts it has not replied to, and sets TABLE_SEQ.
rule "link up"
  !link_up
==>
var oldest : SeqCount; newest : SeqCount;
begin
  for r := HOST_RECS - 1 to 0 by -1 do
    if host_rec[r].valid then
      if host_rec[r].holds_frame then
        frame_state[host_rec[r].frame] := F_GONE;
        host_rec[r].holds_frame := false;
      endif;
      if host_rec[r].punted & !host_rec[r].outbound & !host_rec[r].replied then
        RemoveHostRec(r);
      else
        RetireHostRec(r);
      endif;
    endif;
  endfor;

  oldest := OldestUnacked();
  newest := NewestAcked();
  if SEQ_RULE = 1 & newest > oldest then
    table_seq := newest;
  else
    table_seq := oldest;
  endif;
  tm_send := oldest;
  resend_all := SEQ_RULE = 2 & oldest < tm_count;

  for e : EntryId do
    if entry[e].live then
      if entry[e].punted then
        entry[e].old_punt := entry[e].sent;
      endif;
    endif;
  endfor;
  link_up := true;
  free_due := true;
  if FAULT = 15 then
    LinkUpFree();
  endif;
end;

-- A clk_core reset frees every entry, empties the engine's queues and takes
-- the link down. Generations and the SDRAM table survive.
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
    if FAULT = 13 then
      entry[e].gen := 0;
    endif;
  endfor;
  for c : Class do
    for i : QueueIndex do
      if i < eng_out[c].count then
        LoseMsg(eng_out[c].slot[i]);
      endif;
    endfor;
    Empty(eng_out[c]);
  endfor;
  if egress_busy then
    LoseMsg(egress);
    undefine egress;
    egress_busy := false;
  endif;
  table_seq := 0;
  if SEQ_RULE != 1 then
    for i : SeqNo do
      applied[i] := false;
    endfor;
  endif;
  free_due := false;
  LinkDown();
end;

-- ===========================================================================
-- Properties
-- ===========================================================================

function Quiet() : boolean;
begin
  return (forall f : FrameId do frame_state[f] = F_GONE endforall)
       & UpdateAcked() & link_up & !free_due & !egress_busy & !late_valid
       & (forall i : SeqNo do i < tm_count -> tm[i].acked endforall)
       & (forall e : EntryId do !entry[e].live endforall)
       & (forall c : Class do
            to_host[c].count = 0 & to_engine[c].count = 0 & eng_out[c].count = 0
          endforall)
       & (forall r : 0..HOST_RECS-1 do !host_rec[r].valid endforall);
end;

-- Every environment budget is finite and no other rule repeats without
-- progress, so a livelock ends in a state with no enabled rule, which the
-- verifier reports as a deadlock.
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

invariant "table keeps every acknowledged update"
  UpdateAcked() -> eng_table[0] = 2;
