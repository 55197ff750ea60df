-- ============================================================================
-- lcas_link.m : LCAS control packets of one group, two members
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Sizes
-- ----------------------------------------------------------------------------

const
  MEMBERS  : 2;
  DEPTH    : 1;
  MAX_LAG  : 1;
  NO_OWNER : MEMBERS;
  REPAIR   : true;

type
  member_t : 0..MEMBERS-1;
  sq_t     : 0..MEMBERS-1;
  owner_t  : 0..MEMBERS;
  age_t    : 1..DEPTH;
  count_t  : 0..DEPTH;
  lag_t    : 0..MAX_LAG;

  ctrl_t   : enum { C_IDLE, C_ADD, C_NORM, C_EOS, C_DNU };
  class_t  : enum { K_IDLE, K_ADD, K_SEQ };
  state_t  : enum { S_IDLE, S_ADD, S_NORM, S_DNU, S_REMOVE };
  command_t: enum { CMD_NONE, CMD_ADD, CMD_REMOVE };

  packet_t : record
    ctrl : ctrl_t;
    sq   : sq_t;
  end;

  entry_t : record
    pkt : packet_t;
    age : age_t;
  end;

  channel_t : record
    count : count_t;
    entry : array [0..DEPTH-1] of entry_t;
  end;

  source_t : record
    state    : array [member_t] of state_t;
    sq       : array [member_t] of sq_t;
    command  : array [member_t] of command_t;
    awaiting : boolean;
    last_ack : boolean;
  end;

  sink_t : record
    rx      : array [member_t] of packet_t;
    fresh   : array [member_t] of boolean;
    applied : array [member_t] of packet_t;
    current : array [member_t] of boolean;
    rs_ack  : boolean;
    pending : boolean;
  end;

  return_t : record
    valid  : boolean;
    rs_ack : boolean;
    mst    : array [sq_t] of boolean;
    owner  : array [sq_t] of owner_t;
  end;

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------

var
  fail       : array [member_t] of boolean;
  src        : source_t;
  sink       : sink_t;
  lag        : lag_t;
  chan       : array [member_t] of channel_t;
  ret        : return_t;
  announced  : array [member_t] of packet_t;
  hit        : boolean;
  evaluations: 0..2;

-- ----------------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------------

function class_of(c : ctrl_t) : class_t;
begin
  if c = C_IDLE then
    return K_IDLE;
  elsif c = C_ADD then
    return K_ADD;
  else
    return K_SEQ;
  endif;
end;

function carries(c : ctrl_t) : boolean;
begin
  return c = C_NORM | c = C_EOS;
end;

function sequence_count() : 0..MEMBERS;
var n : 0..MEMBERS;
begin
  n := 0;
  for m : member_t do
    if src.state[m] = S_NORM | src.state[m] = S_DNU then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

function numbered_count() : 0..MEMBERS;
var n : 0..MEMBERS;
begin
  n := 0;
  for m : member_t do
    if src.state[m] = S_NORM | src.state[m] = S_DNU | src.state[m] = S_ADD then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

function packet_of(m : member_t) : packet_t;
var p : packet_t;
begin
  undefine p;
  if src.state[m] = S_IDLE | src.state[m] = S_REMOVE then
    p.ctrl := C_IDLE;
  else
    p.sq := src.sq[m];
    if src.state[m] = S_ADD then
      p.ctrl := C_ADD;
    elsif src.state[m] = S_DNU then
      p.ctrl := C_DNU;
    elsif src.sq[m] = sequence_count() - 1 then
      p.ctrl := C_EOS;
    else
      p.ctrl := C_NORM;
    endif;
  endif;
  return p;
end;

function source_class(m : member_t) : class_t;
begin
  if src.state[m] = S_IDLE | src.state[m] = S_REMOVE then
    return K_IDLE;
  elsif src.state[m] = S_ADD then
    return K_ADD;
  else
    return K_SEQ;
  endif;
end;

-- a member that the sink tracks; the reader waits for it
function waited(m : member_t) : boolean;
begin
  return !fail[m]
       & (class_of(sink.applied[m].ctrl) != K_IDLE
          | (!isundefined(sink.rx[m].ctrl) & sink.rx[m].ctrl = C_ADD));
end;

-- a new CTRL class, a new SQ or a move of EOS
function differs(old : packet_t; new : packet_t) : boolean;
begin
  return class_of(old.ctrl) != class_of(new.ctrl)
       | (carries(old.ctrl) & carries(new.ctrl) & old.ctrl != new.ctrl)
       | (class_of(old.ctrl) != K_IDLE & old.sq != new.sq);
end;

function caught_up(m : member_t) : boolean;
begin
  return chan[m].count = 0 | chan[m].entry[0].age < lag;
end;

-- a repaired member claims nothing until its first packet is applied
function claims(m : member_t; s : sq_t) : boolean;
begin
  return !fail[m] & sink.current[m]
       & class_of(sink.applied[m].ctrl) != K_IDLE
       & sink.applied[m].sq = s;
end;

function reads(m : member_t) : boolean;
begin
  return !fail[m] & sink.current[m] & carries(sink.applied[m].ctrl);
end;

procedure pop(m : member_t);
begin
  for i : 0..DEPTH-1 do
    if i + 1 < DEPTH then
      chan[m].entry[i] := chan[m].entry[(i + 1) % DEPTH];
    endif;
  endfor;
  undefine chan[m].entry[DEPTH-1];
  chan[m].count := chan[m].count - 1;
end;

procedure renumber_above(s : sq_t);
begin
  for m : member_t do
    if (src.state[m] = S_NORM | src.state[m] = S_DNU | src.state[m] = S_ADD)
       & src.sq[m] > s then
      src.sq[m] := src.sq[m] - 1;
    endif;
  endfor;
end;

-- ----------------------------------------------------------------------------
-- Operator and line
-- ----------------------------------------------------------------------------

ruleset m : member_t do

  rule "add command"
    forall n : member_t do src.command[n] = CMD_NONE endforall & src.state[m] = S_IDLE
  ==>
  begin
    src.command[m] := CMD_ADD;
  end;

  rule "remove command"
    forall n : member_t do src.command[n] = CMD_NONE endforall
    & (src.state[m] = S_ADD | src.state[m] = S_NORM | src.state[m] = S_DNU)
  ==>
  begin
    src.command[m] := CMD_REMOVE;
  end;

  rule "member fails"
    forall n : member_t do !fail[n] endforall
  ==>
  begin
    fail[m] := true;
    for i : 0..DEPTH-1 do
      if i < chan[m].count then
        if chan[m].entry[i].age <= lag then
          hit := true;
        endif;
      endif;
    endfor;
    chan[m].count := 0;
    undefine chan[m].entry;
  end;

  rule "member repaired"
    fail[m] & REPAIR
  ==>
  begin
    fail[m] := false;
  end;

  -- a packet finished at the sink: good or discarded for CRC-3
  rule "sink receives a packet"
    chan[m].count > 0 & chan[m].entry[0].age >= lag
  ==>
  begin
    sink.rx[m] := chan[m].entry[0].pkt;
    sink.fresh[m] := chan[m].entry[0].age = lag;
    if !differs(sink.applied[m], sink.rx[m]) then
      sink.current[m] := true;
    endif;
    pop(m);
  end;

  rule "packet lost"
    chan[m].count > 0 & chan[m].entry[0].age >= lag
  ==>
  begin
    if chan[m].entry[0].age = lag then
      hit := true;
    endif;
    pop(m);
  end;

endruleset;

-- ----------------------------------------------------------------------------
-- Source packet boundary
-- ----------------------------------------------------------------------------

rule "source starts a packet"
  lag < MAX_LAG
  & forall m : member_t do
      fail[m] | chan[m].count = 0 | chan[m].entry[0].age < DEPTH
    endforall
==>
var
  changed : boolean;
  done    : boolean;
  p       : packet_t;
begin
  -- finish the current packet
  for m : member_t do
    p := packet_of(m);
    announced[m] := p;
    if !fail[m] then
      for i : 0..DEPTH-1 do
        if i < chan[m].count then
          chan[m].entry[i].age := chan[m].entry[i].age + 1;
        endif;
      endfor;
      chan[m].entry[chan[m].count].pkt := p;
      chan[m].entry[chan[m].count].age := 1;
      chan[m].count := chan[m].count + 1;
    else
      hit := true;
    endif;
  endfor;
  lag := lag + 1;

  -- return path
  changed := false;
  if ret.valid then
    if ret.rs_ack != src.last_ack then
      assert src.awaiting "RS-Ack toggled with no change outstanding";
      src.awaiting := false;
      src.last_ack := ret.rs_ack;
    endif;
    if !src.awaiting then
      for m : member_t do
        if src.state[m] = S_NORM & !ret.mst[src.sq[m]] then
          src.state[m] := S_DNU;
        elsif src.state[m] = S_DNU & ret.mst[src.sq[m]] then
          assert ret.owner[src.sq[m]] = m "member restored on the status of another";
          src.state[m] := S_NORM;
        endif;
      endfor;
      for m : member_t do
        if !changed & src.state[m] = S_ADD & src.sq[m] = sequence_count()
           & ret.mst[src.sq[m]] then
          assert ret.owner[src.sq[m]] = m "member added on the status of another";
          src.state[m] := S_NORM;
          src.awaiting := true;
          evaluations := 0;
          changed := true;
        endif;
      endfor;
    endif;
    ret.valid := false;
    undefine ret.rs_ack;
    undefine ret.mst;
    undefine ret.owner;
  endif;

  -- commands
  if !src.awaiting & !changed then
    for m : member_t do
      if src.state[m] = S_REMOVE then
        src.state[m] := S_IDLE;
        undefine src.sq[m];
      endif;
    endfor;
    done := false;
    for m : member_t do
      if !done & src.command[m] = CMD_ADD then
        src.sq[m] := numbered_count();
        src.state[m] := S_ADD;
        src.awaiting := true;
        evaluations := 0;
        src.command[m] := CMD_NONE;
        done := true;
      elsif !done & src.command[m] = CMD_REMOVE then
        renumber_above(src.sq[m]);
        src.state[m] := S_REMOVE;
        undefine src.sq[m];
        src.awaiting := true;
        evaluations := 0;
        src.command[m] := CMD_NONE;
        done := true;
      endif;
    endfor;
  endif;
end;

-- ----------------------------------------------------------------------------
-- Sink read boundary
-- ----------------------------------------------------------------------------

rule "sink starts a read period"
  lag > 0 & forall m : member_t do waited(m) -> caught_up(m) endforall
==>
var
  complete : boolean;
  changed  : boolean;
  excused  : boolean;
  eos      : 0..MEMBERS;
  old      : packet_t;
begin
  complete := forall m : member_t do waited(m) -> sink.fresh[m] endforall;
  changed := false;

  -- apply each packet of the period that ends, a lost one keeps its member
  for m : member_t do
    if sink.fresh[m] then
      old := sink.applied[m];
      if sink.current[m] & class_of(old.ctrl) = K_IDLE then
        assert class_of(sink.rx[m].ctrl) != K_SEQ "sequence control word from an idle member";
      endif;
      if differs(old, sink.rx[m]) & sink.current[m] then
        changed := true;
      endif;
      sink.applied[m] := sink.rx[m];
      sink.current[m] := true;
      undefine sink.rx[m];
    endif;
    if fail[m] then
      sink.current[m] := false;
    endif;
    if fail[m] & carries(sink.applied[m].ctrl) then
      sink.applied[m].ctrl := C_DNU;
    endif;
  endfor;
  -- a lost packet may hold the rest of a change, so the toggle waits for it
  if !complete then
    sink.pending := sink.pending | changed;
  elsif changed | sink.pending then
    sink.rs_ack := !sink.rs_ack;
    sink.pending := false;
  endif;
  if evaluations < 2 & forall m : member_t do fail[m] | sink.fresh[m] endforall then
    evaluations := evaluations + 1;
  endif;

  -- ownership, once every waited member has delivered this packet
  if complete then
    eos := 0;
    for m : member_t do
      if reads(m) & sink.applied[m].ctrl = C_EOS then
        eos := eos + 1;
      endif;
    endfor;
    assert eos <= 1 "two members send EOS";
    for a : member_t do
      for b : member_t do
        if a != b & reads(a) & reads(b) then
          assert sink.applied[a].sq != sink.applied[b].sq "two members read with one SQ";
        endif;
      endfor;
    endfor;
  endif;

  -- data and order against what the source announced
  excused := hit;
  for m : member_t do
    if fail[m] & carries(announced[m].ctrl) then
      excused := true;
    endif;
  endfor;
  if !excused then
    for m : member_t do
      assert reads(m) = carries(announced[m].ctrl)
        "payload and read set differ";
      if reads(m) then
        assert sink.applied[m].sq = announced[m].sq "read order differs";
      endif;
    endfor;
  endif;

  -- next period
  undefine announced;
  hit := false;
  for m : member_t do
    sink.fresh[m] := false;
  endfor;
  lag := lag - 1;
end;

-- ----------------------------------------------------------------------------
-- Return path: MST and RS-Ack, the latest value overwrites
-- ----------------------------------------------------------------------------

rule "sink sends status"
  true
==>
var
  claimants : 0..MEMBERS;
begin
  ret.valid := true;
  ret.rs_ack := sink.rs_ack;
  for s : sq_t do
    claimants := 0;
    ret.owner[s] := NO_OWNER;
    for m : member_t do
      if claims(m, s) then
        claimants := claimants + 1;
        ret.owner[s] := m;
      endif;
    endfor;
    if claimants != 1 then
      ret.owner[s] := NO_OWNER;
    endif;
    ret.mst[s] := claimants = 1;
  endfor;
end;

-- The timeout stands for one longer than the round trip. It is taken only
-- once the sink has evaluated the changed packet without a toggle, and it
-- drops any status that was sent before then.
rule "RS-Ack timeout"
  src.awaiting & evaluations = 2 & sink.rs_ack = src.last_ack
==>
begin
  src.awaiting := false;
  ret.valid := false;
  undefine ret.rs_ack;
  undefine ret.mst;
  undefine ret.owner;
end;

rule "status lost"
  ret.valid
==>
begin
  ret.valid := false;
  undefine ret.rs_ack;
  undefine ret.mst;
  undefine ret.owner;
end;

-- ----------------------------------------------------------------------------
-- Start
-- ----------------------------------------------------------------------------

startstate
  begin
    undefine src;
    undefine sink;
    undefine chan;
    undefine ret;
    undefine announced;
    for m : member_t do
      fail[m] := false;
      src.state[m] := S_IDLE;
      src.command[m] := CMD_NONE;
      sink.applied[m].ctrl := C_IDLE;
      sink.fresh[m] := false;
      sink.current[m] := true;
      chan[m].count := 0;
    endfor;
    hit := false;
    evaluations := 2;
    src.awaiting := false;
    src.last_ack := false;
    sink.rs_ack := false;
    sink.pending := false;
    ret.valid := false;
    lag := 0;
  end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "source SQ unique and contiguous"
  forall a : member_t do forall b : member_t do
    (a != b
     & (src.state[a] = S_ADD | src.state[a] = S_NORM | src.state[a] = S_DNU)
     & (src.state[b] = S_ADD | src.state[b] = S_NORM | src.state[b] = S_DNU))
    -> src.sq[a] != src.sq[b]
  endforall endforall
  & forall m : member_t do
    (src.state[m] = S_NORM | src.state[m] = S_DNU) -> src.sq[m] < sequence_count()
  endforall;

liveness "every operation completes"
  !src.awaiting
  & forall m : member_t do
      src.command[m] = CMD_NONE
      & src.state[m] != S_ADD & src.state[m] != S_REMOVE
      & (fail[m] -> src.state[m] != S_NORM)
      & (!fail[m] -> class_of(sink.applied[m].ctrl) = source_class(m))
    endforall;
