-- ===========================================================================
-- pipeline.m : lookup channel and completion pipeline, cycle by cycle
-- ===========================================================================

const
  KEYS       : 2;
  ENTRIES    : 2;
  FRAMES     : 4;
  CQ_CAP     : 3;
  CMD_CAP    : 3;
  READS      : 2;
  LIST_CAP   : 2;
  UPD_KEY    : 1;
  HOST_KEY1  : 1;
  SD_RESETS  : 1;
  WIDE_DATA  : 0;
  ANY_RESULT : 0;
  FAULT      : 0;

-- HOST_KEY1 0 gives the host no entry for key 1, so its replies are absent.
-- SD_RESETS allows a clk_sdram reset, after which the SDRAM clear is taken
-- to outlast the run.

-- WIDE_DATA 1 applies the data check to an update acknowledged as HOST too.
-- ANY_RESULT 1 lets an update change a live entry whatever its result, the
-- proposed rule.

-- Planted faults, 0 for none: 1 no set interlock, 2 no fill drop, 3 no
-- hazard table, 4 update leaves a live entry alone, 5 acknowledgement at
-- write-done only, 6 hit passes a live entry, 7 reply does not release,
-- 8 write_slot reply takes no hazard entry, 9 absent suppresses fill_line,
-- 10 updates wait for the SDRAM while the table is lost, 11 acknowledgement
-- before write-done.

type
  KeyId      : 0..KEYS-1;
  EntryId    : 0..ENTRIES-1;
  EntryRef   : 0..ENTRIES;
  FrameId    : 0..FRAMES-1;
  FrameRef   : -1..FRAMES-1;
  Version    : 0..3;
  CqIndex    : 0..CQ_CAP-1;
  CqCount    : 0..CQ_CAP;
  CqRef      : 0..CQ_CAP;
  CmdIndex   : 0..CMD_CAP-1;
  CmdCount   : 0..CMD_CAP;
  ListIndex  : 0..LIST_CAP-1;
  ListCount  : 0..LIST_CAP;
  Image      : array [KeyId] of Version;

  OpKind  : enum { LOOKUP, UPDATE, REPLY_SLOT, REPLY_LINE, TOKEN };
  Result  : enum { HIT, HOST, OVERLOAD, DONE };
  CqState : enum { WAIT_READ, READY };
  Arrival : enum { NONE, NEXT_FRAME, THE_UPDATE, A_REPLY };

  Op : record
    kind     : OpKind;
    key      : KeyId;
    frame    : FrameId;
    ent      : EntryId;
    ver      : Version;
    expected : Version;
    absent   : boolean;
    image    : Image;
  end;

  CqEntry : record
    op     : Op;
    state  : CqState;
    result : Result;
  end;

  Cmd : record
    is_write : boolean;
    key      : KeyId;
    ver      : Version;
    owner    : CqIndex;     -- completion slot waiting for the read
    drop     : boolean;     -- fill is dropped when data returns
    update   : boolean;     -- write of the update, acknowledged when done
  end;

  Stage : record
    valid   : boolean;
    op      : Op;
    result  : Result;
    hit_ent : EntryRef;     -- tag read in S1
    live    : boolean;      -- state read in S2
    ready   : boolean;
  end;

  Entry : record
    live       : boolean;
    key        : KeyId;
    reply_done : boolean;
    token      : boolean;
    ver        : Version;
    count      : ListCount;
    list       : array [ListIndex] of FrameId;
  end;

  HostPending : record
    valid : boolean;
    key   : KeyId;
    line  : boolean;
  end;

var
  -- inputs
  next_frame   : 0..FRAMES;
  upd_sent     : boolean;
  ctl_q        : array [0..1] of Op;
  ctl_count    : 0..2;
  lkp_q        : array [0..1] of Op;
  lkp_count    : 0..2;
  host_view    : Image;                  -- host's table
  host_sdram   : Image;                  -- host's mirror of the bucket
  host_pending : array [EntryId] of HostPending;
  token_due    : array [EntryId] of boolean;
  token_given  : array [EntryId] of boolean;

  -- lookup channel
  issued_view  : Image;                  -- table in arbiter order
  table_view   : Image;                  -- table at the write point
  hazard       : boolean;
  stage_p      : Stage;
  cache_valid  : boolean;
  cache        : Image;
  cq           : array [CqIndex] of CqEntry;
  cq_count     : CqCount;
  cmd          : array [CmdIndex] of Cmd;
  cmd_count    : CmdCount;
  reads_out    : 0..READS;
  sdram        : Image;
  sd_lost      : boolean;
  sd_resets    : 0..SD_RESETS;
  image_valid  : boolean;                -- line must hold the last fill_line image
  image_line   : Image;

  -- acknowledgement of the update
  upd_written  : boolean;
  upd_host     : boolean;                -- completed as HOST, not applied
  upd_seen     : boolean;
  upd_acked    : boolean;
  upd_ack_done : boolean;

  -- miss_tracker
  s1, s2, s3   : Stage;
  entry        : array [EntryId] of Entry;
  punt_frame   : array [EntryId] of FrameRef;
  last_out     : array [KeyId] of FrameRef;
  settled      : array [FrameId] of boolean;

-- ---------------------------------------------------------------------------
-- Frames and flows
-- ---------------------------------------------------------------------------

-- Frames 0 and 3 are one flow of key 0, frames 1 and 2 one flow of key 1. Both keys share
-- one bucket, one cache line and one tracker set.

function FrameKey(f : FrameId) : KeyId;
begin
  if f = 0 | f = 3 then return 0; endif;
  return 1;
end;

procedure Leave(f : FrameId; v : Version);
begin
  if last_out[FrameKey(f)] >= f then
    error "flow reordered";
  endif;
  if upd_acked & (upd_ack_done | WIDE_DATA = 1) & FrameKey(f) = UPD_KEY & v < 2 then
    error "frame sent with a mapping removed by an acknowledged update";
  endif;
  last_out[FrameKey(f)] := f;
  settled[f] := true;
end;

-- ---------------------------------------------------------------------------
-- Lookup channel helpers
-- ---------------------------------------------------------------------------

procedure PushCmd(c : Cmd);
begin
  assert cmd_count < CMD_CAP "command queue bound of the model exceeded";
  cmd[cmd_count] := c;
  cmd_count := cmd_count + 1;
end;

procedure PopCmd();
begin
  for i : CmdIndex do
    if i < cmd_count - 1 then
      cmd[i] := cmd[i + 1];
    endif;
  endfor;
  cmd_count := cmd_count - 1;
  undefine cmd[cmd_count];
end;

-- An update passes its write point: the cache line is written, the SDRAM
-- write is queued and every fill whose read was issued before is dropped.
procedure WritePoint(base : Image; k : KeyId; v : Version; is_update : boolean);
var c : Cmd;
begin
  image_valid := false;
  undefine image_line;
  cache_valid := true;
  cache := base;
  cache[k] := v;
  table_view[k] := v;
  undefine c;
  c.is_write := true;
  c.key := k;
  c.ver := v;
  c.update := is_update;
  PushCmd(c);
  if FAULT != 2 then
    for i : CmdIndex do
      if i < cmd_count then
        if !cmd[i].is_write then
          cmd[i].drop := true;
        endif;
      endif;
    endfor;
  endif;
  hazard := false;
end;

-- A fill_line reply writes its image when the channel accepts it and takes
-- no hazard entry. Every read issued before it drops its fill.
procedure LineWritePoint(img : Image);
begin
  cache_valid := true;
  cache := img;
  if FAULT != 2 then
    for i : CmdIndex do
      if i < cmd_count then
        if !cmd[i].is_write then
          cmd[i].drop := true;
        endif;
      endif;
    endfor;
  endif;
end;

procedure Evict();
begin
  cache_valid := false;
  undefine cache;
  image_valid := false;
  undefine image_line;
end;

procedure LookupResult(var e : CqEntry; img : Image);
begin
  if img[e.op.key] != 0 then
    e.result := HIT;
    e.op.ver := img[e.op.key];
  else
    e.result := HOST;
  endif;
  e.state := READY;
end;

-- ---------------------------------------------------------------------------
-- Tracker helpers
-- ---------------------------------------------------------------------------

function TagRead(k : KeyId) : EntryRef;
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

procedure Release(e : EntryId);
begin
  if entry[e].reply_done & entry[e].token then
    for i : ListIndex do
      if i < entry[e].count then
        Leave(entry[e].list[i], entry[e].ver);
      endif;
    endfor;
    undefine entry[e];
    entry[e].live := false;
  endif;
end;

-- S3: the step that writes the tracker state, using what S1 and S2 read.
procedure Complete(s : Stage);
var e : EntryRef; f : FrameId;
begin
  switch s.op.kind
  case LOOKUP:
    f := s.op.frame;
    if s.hit_ent < ENTRIES & s.live & !(FAULT = 6 & s.result = HIT) then
      e := s.hit_ent;
      if entry[e].count = LIST_CAP then
        settled[f] := true;
      else
        entry[e].list[entry[e].count] := f;
        entry[e].count := entry[e].count + 1;
      endif;
    elsif s.result = HIT then
      if s.op.ver != s.op.expected then
        error "lookup missed an update that entered the channel before it";
      endif;
      Leave(f, s.op.ver);
    else
      e := FreeEntry();
      if e = ENTRIES then
        settled[f] := true;
      else
        entry[e].live := true;
        entry[e].key := s.op.key;
        entry[e].reply_done := false;
        entry[e].token := false;
        entry[e].count := 0;
        punt_frame[e] := f;
        token_given[e] := false;
        host_pending[e].valid := true;
        host_pending[e].key := s.op.key;
        host_pending[e].line := (s.result = OVERLOAD);
      endif;
    endif;

  case UPDATE:
    if s.hit_ent < ENTRIES & s.live & (s.result = DONE | ANY_RESULT = 1) & FAULT != 4 then
      entry[s.hit_ent].ver := s.op.ver;
    endif;
    upd_seen := true;

  case REPLY_SLOT, REPLY_LINE:
    e := s.op.ent;
    if entry[e].live & entry[e].key = s.op.key then
      entry[e].reply_done := true;
      entry[e].ver := s.op.ver;
      if FAULT != 7 then
        Release(e);
      endif;
    endif;

  case TOKEN:
    e := s.op.ent;
    if !entry[e].live then
      error "token for an entry that is not live";
    endif;
    Leave(punt_frame[e], 3);
    punt_frame[e] := -1;
    entry[e].token := true;
    Release(e);
  endswitch;
end;

-- ---------------------------------------------------------------------------
-- Start
-- ---------------------------------------------------------------------------

startstate "start"
begin
  next_frame := 0;
  upd_sent := false;
  undefine ctl_q;
  ctl_count := 0;
  undefine lkp_q;
  lkp_count := 0;
  host_view[0] := 1;
  host_view[1] := HOST_KEY1;
  host_sdram[0] := 1;
  host_sdram[1] := 0;
  for e : EntryId do
    undefine host_pending[e];
    host_pending[e].valid := false;
    token_due[e] := false;
    token_given[e] := false;
    undefine entry[e];
    entry[e].live := false;
    punt_frame[e] := -1;
  endfor;
  issued_view[0] := 1;
  issued_view[1] := 0;
  table_view := issued_view;
  sdram := issued_view;
  hazard := false;
  undefine stage_p;
  stage_p.valid := false;
  cache_valid := false;
  undefine cache;
  undefine cq;
  cq_count := 0;
  undefine cmd;
  cmd_count := 0;
  reads_out := 0;
  sd_lost := false;
  sd_resets := 0;
  image_valid := false;
  undefine image_line;
  upd_written := false;
  upd_host := false;
  upd_seen := false;
  upd_acked := false;
  upd_ack_done := false;
  undefine s1; s1.valid := false;
  undefine s2; s2.valid := false;
  undefine s3; s3.valid := false;
  for k : KeyId do
    last_out[k] := -1;
  endfor;
  for f : FrameId do
    settled[f] := false;
  endfor;
end;

-- ===========================================================================
-- One clk_core cycle
-- ===========================================================================

-- The environment picks what arrives, whether SDRAM finishes its head
-- command, whether a returned-punt token arrives and whether another bucket
-- evicts the line. Everything else is fixed by the design.
ruleset arrival : Arrival; which : EntryId;
        serve : boolean; token : boolean; evict : boolean do
  rule "cycle"
    (arrival != NEXT_FRAME | (next_frame < FRAMES & lkp_count < 2))
    & (arrival != THE_UPDATE | (!upd_sent & ctl_count < 2))
    & (arrival != A_REPLY | (host_pending[which].valid & ctl_count < 2))
    & (!serve | cmd_count > 0)
    & (!token | (entry[which].live & !token_given[which]))
    & (token | arrival = A_REPLY | which = 0)
    & (!evict | cache_valid)
  ==>
  var op : Op; c : Cmd; n1, n2, n3 : Stage; e : EntryRef; ce : CqEntry;
      s1_go : boolean; data : Image; owner : CqIndex;
      needs_cmd, writes, blocked : boolean;
  begin
    -- ---------------------------------------------------------------------
    -- Tracker pipeline: S3 writes, S2 reads state, S1 reads tags
    -- ---------------------------------------------------------------------
    if s3.valid then
      Complete(s3);
    endif;

    n3 := s2;
    if n3.valid then
      -- S2 state read of the entry found by the S1 tag read
      if n3.hit_ent < ENTRIES then
        n3.live := entry[n3.hit_ent].live;
      else
        n3.live := false;
      endif;
    endif;

    -- Set interlock: S1 waits while S2 or S3 holds an op of its set. Every
    -- op of this model is in one set.
    s1_go := s1.valid & (FAULT = 1 | (!s2.valid & !s3.valid));
    if s1_go then
      n2 := s1;
      if n2.op.kind = LOOKUP | n2.op.kind = UPDATE then
        n2.hit_ent := TagRead(n2.op.key);
      endif;
    else
      undefine n2;
      n2.valid := false;
    endif;

    -- S1 input: tokens first, then the completion at the head
    if !s1.valid | s1_go then
      undefine n1;
      n1.valid := false;
      for t : EntryId do
        if !n1.valid & token_due[t] then
          token_due[t] := false;
          n1.valid := true;
          undefine n1.op;
          n1.op.kind := TOKEN;
          n1.op.ent := t;
          n1.hit_ent := ENTRIES;
        endif;
      endfor;
      if !n1.valid & cq_count > 0 then
        if cq[0].state = READY then
          n1.valid := true;
          n1.op := cq[0].op;
          n1.result := cq[0].result;
          n1.hit_ent := ENTRIES;
          for i : CqIndex do
            if i < cq_count - 1 then
              cq[i] := cq[i + 1];
            endif;
          endfor;
          cq_count := cq_count - 1;
          undefine cq[cq_count];
          for i : CmdIndex do
            if i < cmd_count then
              if !cmd[i].is_write & cmd[i].owner > 0 then
                cmd[i].owner := cmd[i].owner - 1;
              endif;
            endif;
          endfor;
        endif;
      endif;
    else
      n1 := s1;
    endif;

    s3 := n3;
    s2 := n2;
    s1 := n1;

    -- acknowledgement: write done or not applied, and taken by S3
    if (upd_written | upd_host | (FAULT = 11 & upd_seen)) & (upd_seen | FAULT = 5) & !upd_acked then
      upd_acked := true;
      upd_ack_done := !upd_host;
    endif;

    -- ---------------------------------------------------------------------
    -- SDRAM: the head command ends, reads and writes in order
    -- ---------------------------------------------------------------------
    if serve then
      c := cmd[0];
      PopCmd();
      if c.is_write then
        sdram[c.key] := c.ver;
        if c.update then
          upd_written := true;
        endif;
      else
        reads_out := reads_out - 1;
        data := sdram;
        owner := c.owner;
        ce := cq[owner];
        if ce.op.kind = LOOKUP then
          LookupResult(ce, data);
          if !c.drop then
            cache_valid := true;
            cache := data;
          endif;
        else
          -- update or slot reply: modify the bucket read from SDRAM
          WritePoint(data, ce.op.key, ce.op.ver, ce.op.kind = UPDATE);
          ce.result := DONE;
          ce.state := READY;
        endif;
        cq[owner] := ce;
      endif;
    endif;

    if evict then
      Evict();
    endif;

    -- ---------------------------------------------------------------------
    -- Cache stage P: one op a cycle from the arbiter
    -- ---------------------------------------------------------------------
    -- An op waits for a command slot only when it will queue a command, so
    -- a lookup can end in OVERLOAD while the read slots are full. An update
    -- that must read its bucket waits for a free read slot.
    if stage_p.valid then
      op := stage_p.op;
      writes := !sd_lost & (op.kind = UPDATE | (op.kind = REPLY_SLOT & !op.absent));
      needs_cmd := writes | (!sd_lost & op.kind = LOOKUP & !cache_valid & reads_out < READS);
      blocked := writes & !cache_valid & reads_out = READS;
    endif;
    if stage_p.valid & cq_count < CQ_CAP & (!needs_cmd | cmd_count < CMD_CAP - 1) & !blocked
       & !(FAULT = 10 & sd_lost & (stage_p.op.kind = UPDATE | stage_p.op.kind = REPLY_SLOT)) then
      op := stage_p.op;
      undefine ce;
      ce.op := op;
      if sd_lost then
        -- nothing waits for the SDRAM while the table is lost
        if op.kind = LOOKUP then
          ce.result := HOST;
        elsif op.kind = UPDATE | (op.kind = REPLY_SLOT & !op.absent) then
          ce.result := HOST;
          hazard := false;
          if op.kind = UPDATE then
            upd_host := true;
          endif;
        else
          ce.result := DONE;
        endif;
        ce.state := READY;
      elsif op.kind = LOOKUP then
        if cache_valid then
          LookupResult(ce, cache);
        elsif reads_out = READS then
          ce.result := OVERLOAD;
          ce.state := READY;
        else
          undefine c;
          c.is_write := false;
          c.owner := cq_count;
          c.drop := false;
          PushCmd(c);
          reads_out := reads_out + 1;
          ce.state := WAIT_READ;
        endif;
      elsif op.kind = REPLY_LINE | op.absent then
        -- written at acceptance, or nothing to write
        ce.result := DONE;
        ce.state := READY;
      else
        if cache_valid then
          WritePoint(cache, op.key, op.ver, op.kind = UPDATE);
          ce.result := DONE;
          ce.state := READY;
        else
          undefine c;
          c.is_write := false;
          c.owner := cq_count;
          c.drop := true;
          PushCmd(c);
          reads_out := reads_out + 1;
          ce.state := WAIT_READ;
        endif;
      endif;
      cq[cq_count] := ce;
      cq_count := cq_count + 1;
      undefine stage_p;
      stage_p.valid := false;
    endif;

    -- ---------------------------------------------------------------------
    -- Arbiter: updates and replies first, nothing of the bucket passes an
    -- update in flight
    -- ---------------------------------------------------------------------
    if !stage_p.valid & (!hazard | FAULT = 3) then
      if ctl_count > 0 then
        op := ctl_q[0];
        ctl_q[0] := ctl_q[1];
        undefine ctl_q[1];
        ctl_count := ctl_count - 1;
        stage_p.valid := true;
        stage_p.op := op;
        if op.kind = REPLY_LINE then
          if !sd_lost then
            for k : KeyId do
              if op.image[k] != issued_view[k] then
                error "fill_line image differs from the table";
              endif;
            endfor;
            image_valid := true;
            image_line := op.image;
            if !(FAULT = 9 & op.absent) then
              LineWritePoint(op.image);
            endif;
          endif;
        elsif !op.absent then
          hazard := !(FAULT = 8 & op.kind = REPLY_SLOT);
          if !sd_lost then
            issued_view[op.key] := op.ver;
          endif;
        endif;
      elsif lkp_count > 0 then
        op := lkp_q[0];
        op.expected := issued_view[op.key];
        lkp_q[0] := lkp_q[1];
        undefine lkp_q[1];
        lkp_count := lkp_count - 1;
        stage_p.valid := true;
        stage_p.op := op;
      endif;
    endif;

    -- ---------------------------------------------------------------------
    -- Arrivals
    -- ---------------------------------------------------------------------
    switch arrival
    case NEXT_FRAME:
      undefine op;
      op.kind := LOOKUP;
      op.frame := next_frame;
      op.key := FrameKey(next_frame);
      lkp_q[lkp_count] := op;
      lkp_count := lkp_count + 1;
      next_frame := next_frame + 1;
    case THE_UPDATE:
      undefine op;
      op.kind := UPDATE;
      op.key := UPD_KEY;
      op.ver := 2;
      op.absent := false;
      host_view[UPD_KEY] := 2;
      host_sdram[UPD_KEY] := 2;
      ctl_q[ctl_count] := op;
      ctl_count := ctl_count + 1;
      upd_sent := true;
    case A_REPLY:
      undefine op;
      if host_pending[which].line then
        op.kind := REPLY_LINE;
      else
        op.kind := REPLY_SLOT;
      endif;
      op.key := host_pending[which].key;
      op.ent := which;
      op.ver := host_view[op.key];
      op.absent := op.ver = 0;
      if op.kind = REPLY_LINE then
        op.image := host_sdram;
      elsif !op.absent then
        host_sdram[op.key] := op.ver;
      endif;
      ctl_q[ctl_count] := op;
      ctl_count := ctl_count + 1;
      undefine host_pending[which];
      host_pending[which].valid := false;
    else
    endswitch;

    if token then
      token_due[which] := true;
      token_given[which] := true;
    endif;
  endrule;
endruleset;

-- A clk_sdram reset between two cycles: the contents are lost, every read
-- and write outstanding is abandoned, and its op completes as HOST.
rule "clk_sdram reset"
  sd_resets < SD_RESETS
==>
begin
  sd_resets := sd_resets + 1;
  sd_lost := true;
  for k : KeyId do
    sdram[k] := 0;
    table_view[k] := 0;
    issued_view[k] := 0;
  endfor;
  Evict();
  for i : CmdIndex do
    if i < cmd_count then
      if cmd[i].is_write & cmd[i].update then
        upd_host := true;
      endif;
    endif;
  endfor;
  undefine cmd;
  cmd_count := 0;
  reads_out := 0;
  for i : CqIndex do
    if i < cq_count then
      if cq[i].state = WAIT_READ then
        cq[i].result := HOST;
        cq[i].state := READY;
        if cq[i].op.kind != LOOKUP then
          hazard := false;
          if cq[i].op.kind = UPDATE then
            upd_host := true;
          endif;
        endif;
      endif;
    endif;
  endfor;
end;

-- ===========================================================================
-- Properties
-- ===========================================================================

function Quiet() : boolean;
begin
  return (forall f : FrameId do settled[f] endforall)
       & upd_acked
       & (forall e : EntryId do !entry[e].live endforall);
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

invariant "cache never older than the table"
  cache_valid -> forall k : KeyId do cache[k] >= table_view[k] endforall;

invariant "fill_line image stays in its line until evicted or updated"
  image_valid -> (cache_valid & forall k : KeyId do cache[k] = image_line[k] endforall);

invariant "acknowledged update is in SDRAM"
  (upd_acked & upd_ack_done & !sd_lost) -> sdram[UPD_KEY] = 2;

liveness "frames, update and entries settle"
  Quiet();
