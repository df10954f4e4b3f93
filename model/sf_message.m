-- =============================================================================
-- sf_message.m : message model of one region's coherence protocol
-- =============================================================================

-- -----------------------------------------------------------------------------
-- Sizes and protocol rules
-- -----------------------------------------------------------------------------

const
  READS           : 2;
  ENTRIES         : 2;
  INITIAL_CREDITS : 2;
  LAST_VERSION    : 2;
  NET_DEPTH       : 8;

  -- Each of these keeps one protocol rule. Setting one false must give a
  -- counterexample, except AGENT_INITIAL_FIRST, which the design does not need.
  RELEASE_ON_FREED_GRANT : true;
  AGENT_WAITS_WRITE_BACK : true;
  AGENT_FREES_DELIVERED  : true;
  AGENT_INITIAL_FIRST    : true;

type
  ReadId  : 0..READS-1;
  EntryId : 0..ENTRIES-1;
  Version : 0..LAST_VERSION;
  Credit  : 0..INITIAL_CREDITS;
  Slot    : scalarset(NET_DEPTH);

  -- Pin channels, and the write-back path of the other socket to DRAM
  MessageKind : enum {
    EMPTY,
    LOCAL_REQUEST,
    DECISION,
    COMPLETION,
    PROBE,
    PROBE_RESPONSE,
    REMOTE_REQUEST,
    GRANT,
    GRANT_CREDIT,
    WRITE_BACK
  };

  Message : record
    kind    : MessageKind;
    read    : ReadId;
    bypass  : boolean;
    entry   : EntryId;
    copy    : boolean;
    version : Version;
  end;

  ReadState   : enum { READ_IDLE, READ_WAITING, READ_BYPASSED, READ_DONE };
  ProbeState  : enum { PROBE_FREE, PROBE_OPEN, PROBE_CANCELLED };
  RecallState : enum { RECALL_FREE, RECALL_WAITING, RECALL_GRANTED };
  LineState   : enum { LINE_NONE, LINE_CLEAN, LINE_DIRTY };
  AgentState  : enum { AGENT_IDLE, AGENT_FORWARDED, AGENT_HOLDING, AGENT_DONE };

var
  -- Slice and top
  recorded        : boolean;
  tracker         : array [EntryId] of record
                      valid : boolean;
                      read  : ReadId;
                    end;
  probe           : ProbeState;
  recall          : RecallState;
  match           : array [EntryId] of boolean;
  grant_credits   : Credit;
  initial_seen    : Credit;
  grants_held     : 0..1;

  -- Front end
  read_state      : array [ReadId] of ReadState;
  read_entry      : array [ReadId] of EntryId;
  bypass_open     : array [ReadId] of boolean;

  -- Other socket, link agent and DRAM
  line            : LineState;
  line_version    : Version;
  latest          : Version;
  dram            : Version;
  agent           : AgentState;
  delivered       : boolean;
  freed           : boolean;
  initial_sent    : Credit;
  grant_in_flight : boolean;

  net             : array [Slot] of Message;

-- -----------------------------------------------------------------------------
-- Network
-- -----------------------------------------------------------------------------

procedure Send(message : Message);
var
  placed : boolean;
begin
  placed := false;
  for s : Slot do
    if !placed & net[s].kind = EMPTY then
      net[s] := message;
      placed := true;
    end;
  end;
  assert placed "network full";
end;

procedure SendKind(kind : MessageKind);
var
  message : Message;
begin
  undefine message;
  message.kind := kind;
  Send(message);
end;

procedure Drop(s : Slot);
begin
  undefine net[s];
  net[s].kind := EMPTY;
end;

function InFlight(kind : MessageKind) : boolean;
begin
  return exists s : Slot do net[s].kind = kind end;
end;

function NetEmpty() : boolean;
begin
  return forall s : Slot do net[s].kind = EMPTY end;
end;

-- -----------------------------------------------------------------------------
-- Reset
-- -----------------------------------------------------------------------------

-- The other socket may hold the line from before the slice's reset.
ruleset start_line : LineState do
  startstate "reset"
  begin
    recorded := false;
    for e : EntryId do
      tracker[e].valid := false;
      undefine tracker[e].read;
      match[e] := false;
    end;
    probe := PROBE_FREE;
    recall := RECALL_FREE;
    grant_credits := 0;
    initial_seen := 0;
    grants_held := 0;

    for r : ReadId do
      read_state[r] := READ_IDLE;
      undefine read_entry[r];
      bypass_open[r] := false;
    end;

    line := start_line;
    dram := 0;
    latest := 0;
    undefine line_version;
    if line = LINE_CLEAN then
      line_version := 0;
    elsif line = LINE_DIRTY then
      latest := 1;
      line_version := 1;
    end;
    agent := AGENT_IDLE;
    delivered := false;
    freed := false;
    initial_sent := 0;
    grant_in_flight := false;

    for s : Slot do
      Drop(s);
    end;
  end;
end;

-- -----------------------------------------------------------------------------
-- Front end
-- -----------------------------------------------------------------------------

ruleset r : ReadId do
  rule "front end sends local read"
    read_state[r] = READ_IDLE
  ==>
  var
    message : Message;
  begin
    undefine message;
    message.kind := LOCAL_REQUEST;
    message.read := r;
    Send(message);
    read_state[r] := READ_WAITING;
  end;

  -- The DRAM read and its completion are one step, because nothing can
  -- observe the time between them.
  rule "front end reads DRAM and completes"
    read_state[r] = READ_BYPASSED
  ==>
  var
    message : Message;
  begin
    assert dram = latest "bypassed read returned stale data";
    undefine message;
    message.kind := COMPLETION;
    message.entry := read_entry[r];
    Send(message);
    undefine read_entry[r];
    read_state[r] := READ_DONE;
  end;
end;

ruleset s : Slot do
  rule "front end takes decision"
    net[s].kind = DECISION
  ==>
  var
    r : ReadId;
  begin
    r := net[s].read;
    if read_state[r] != READ_WAITING then
      error "decision not expected";
    end;
    if net[s].bypass then
      read_state[r] := READ_BYPASSED;
      read_entry[r] := net[s].entry;
    else
      read_state[r] := READ_DONE;
    end;
    Drop(s);
  end;
end;

-- -----------------------------------------------------------------------------
-- Slice
-- -----------------------------------------------------------------------------

ruleset s : Slot do
  rule "slice takes local read"
    net[s].kind = LOCAL_REQUEST
  ==>
  var
    r       : ReadId;
    entry   : EntryId;
    found   : boolean;
    message : Message;
  begin
    r := net[s].read;
    Drop(s);

    found := false;
    if recorded & recall = RECALL_FREE & probe = PROBE_FREE then
      for e : EntryId do
        if !found & !tracker[e].valid then
          found := true;
          entry := e;
        end;
      end;
    end;

    undefine message;
    message.kind := DECISION;
    message.read := r;
    message.bypass := found;
    if found then
      tracker[entry].valid := true;
      tracker[entry].read := r;
      bypass_open[r] := true;
      message.entry := entry;
    end;
    Send(message);

    if !recorded & probe = PROBE_FREE & recall = RECALL_FREE then
      probe := PROBE_OPEN;
      SendKind(PROBE);
    end;
  end;

  rule "slice takes completion"
    net[s].kind = COMPLETION
  ==>
  var
    entry : EntryId;
  begin
    entry := net[s].entry;
    Drop(s);
    if !tracker[entry].valid then
      error "completion for a free tracker entry";
    end;
    bypass_open[tracker[entry].read] := false;
    tracker[entry].valid := false;
    undefine tracker[entry].read;
    match[entry] := false;
  end;

  rule "slice takes probe response"
    net[s].kind = PROBE_RESPONSE
  ==>
  var
    copy : boolean;
  begin
    copy := net[s].copy;
    Drop(s);
    if probe = PROBE_FREE then
      error "probe response not expected";
    end;
    if probe = PROBE_OPEN & !copy & !recorded then
      recorded := true;
    end;
    probe := PROBE_FREE;
  end;

  rule "slice takes remote request"
    net[s].kind = REMOTE_REQUEST
  ==>
  begin
    Drop(s);
    if recall != RECALL_FREE then
      error "remote request with the recall entry busy";
    end;
    for e : EntryId do
      match[e] := tracker[e].valid;
    end;
    recorded := false;
    if probe = PROBE_OPEN then
      probe := PROBE_CANCELLED;
    end;
    recall := RECALL_WAITING;
  end;

  -- The first INITIAL_CREDITS pulses are credit only. Every later pulse
  -- releases the oldest granted recall.
  rule "top takes grant credit"
    net[s].kind = GRANT_CREDIT
  ==>
  begin
    Drop(s);
    assert grant_credits < INITIAL_CREDITS "grant credit overflow";
    grant_credits := grant_credits + 1;
    if initial_seen < INITIAL_CREDITS then
      initial_seen := initial_seen + 1;
    else
      if grants_held = 0 then
        error "grant credit with no grant held";
      end;
      grants_held := 0;
      if RELEASE_ON_FREED_GRANT then
        assert recall = RECALL_GRANTED "released recall is not granted";
        assert freed "recall released before the agent freed its grant";
        recall := RECALL_FREE;
      end;
    end;
  end;
end;

rule "slice sends grant"
  recall = RECALL_WAITING
  & (forall e : EntryId do !match[e] end)
  & grant_credits > 0
==>
begin
  assert forall r : ReadId do !bypass_open[r] end
    "grant sent with a bypassed read in flight";
  grant_credits := grant_credits - 1;
  assert grants_held = 0 "grant FIFO overflow";
  grants_held := 1;
  grant_in_flight := true;
  SendKind(GRANT);
  if RELEASE_ON_FREED_GRANT then
    recall := RECALL_GRANTED;
  else
    recall := RECALL_FREE;
  end;
end;

-- -----------------------------------------------------------------------------
-- Link agent
-- -----------------------------------------------------------------------------

rule "agent sends initial credit"
  initial_sent < INITIAL_CREDITS
==>
begin
  initial_sent := initial_sent + 1;
  SendKind(GRANT_CREDIT);
end;

ruleset s : Slot do
  rule "agent takes grant"
    net[s].kind = GRANT
  ==>
  begin
    Drop(s);
    if agent != AGENT_FORWARDED then
      error "grant not expected";
    end;
    agent := AGENT_HOLDING;
    delivered := false;
    freed := false;
  end;

  -- A copy is reported while a write-back is still on its way, because the
  -- agent cannot yet answer no copy.
  rule "agent answers probe with copy"
    net[s].kind = PROBE
    & (line != LINE_NONE | InFlight(WRITE_BACK))
  ==>
  var
    message : Message;
  begin
    Drop(s);
    undefine message;
    message.kind := PROBE_RESPONSE;
    message.copy := true;
    Send(message);
  end;

  rule "agent answers probe with no copy"
    net[s].kind = PROBE
    & line = LINE_NONE
    & (!AGENT_WAITS_WRITE_BACK | !InFlight(WRITE_BACK))
  ==>
  var
    message : Message;
  begin
    Drop(s);
    undefine message;
    message.kind := PROBE_RESPONSE;
    message.copy := false;
    Send(message);
  end;
end;

rule "agent gives ownership"
  agent = AGENT_HOLDING & !delivered
==>
begin
  delivered := true;
  grant_in_flight := false;
  line := LINE_CLEAN;
  line_version := latest;
  if freed then
    agent := AGENT_DONE;
  end;
end;

rule "agent frees grant"
  agent = AGENT_HOLDING
  & !freed
  & (delivered | !AGENT_FREES_DELIVERED)
  & (initial_sent = INITIAL_CREDITS | !AGENT_INITIAL_FIRST)
==>
begin
  freed := true;
  SendKind(GRANT_CREDIT);
  if delivered then
    agent := AGENT_DONE;
  end;
end;

-- -----------------------------------------------------------------------------
-- Other socket and DRAM
-- -----------------------------------------------------------------------------

-- A new ownership request waits for the socket's own write-back, because
-- the home orders the two for one line.
rule "other socket asks for ownership"
  agent = AGENT_IDLE & line = LINE_NONE & !InFlight(WRITE_BACK)
==>
begin
  agent := AGENT_FORWARDED;
  SendKind(REMOTE_REQUEST);
end;

rule "other socket writes line"
  line != LINE_NONE & latest < LAST_VERSION
==>
begin
  latest := latest + 1;
  line_version := latest;
  line := LINE_DIRTY;
end;

rule "other socket evicts line"
  line != LINE_NONE
==>
var
  message : Message;
begin
  if line = LINE_DIRTY then
    undefine message;
    message.kind := WRITE_BACK;
    message.version := line_version;
    Send(message);
  end;
  line := LINE_NONE;
  undefine line_version;
end;

ruleset s : Slot do
  rule "DRAM takes write-back"
    net[s].kind = WRITE_BACK
  ==>
  begin
    dram := net[s].version;
    Drop(s);
  end;
end;

-- -----------------------------------------------------------------------------
-- End of run
-- -----------------------------------------------------------------------------

-- Enabled only when every request has had its answer. Any other state
-- without an enabled rule is reported as a deadlock.
rule "quiescent"
  (forall r : ReadId do read_state[r] = READ_DONE end)
  & NetEmpty()
  & recall = RECALL_FREE
  & probe = PROBE_FREE
  & (forall e : EntryId do !tracker[e].valid end)
  & agent != AGENT_FORWARDED
  & agent != AGENT_HOLDING
==>
begin
end;

-- -----------------------------------------------------------------------------
-- Properties
-- -----------------------------------------------------------------------------

invariant "ownership: no bypassed read while the other socket may write"
  forall r : ReadId do
    bypass_open[r] -> (line = LINE_NONE & !grant_in_flight)
  end;

invariant "record only while the other socket holds nothing"
  recorded -> (line = LINE_NONE & !grant_in_flight & !InFlight(WRITE_BACK));

invariant "open bypass has its tracker entry"
  forall r : ReadId do
    bypass_open[r] ->
      exists e : EntryId do tracker[e].valid & tracker[e].read = r end
  end;
