-- =============================================================================
-- sf_pipeline.m : cycle model of the slice lookup pipeline
-- =============================================================================

-- -----------------------------------------------------------------------------
-- Sizes and design rules
-- -----------------------------------------------------------------------------

const
  REGIONS         : 2;
  WAYS            : 2;
  ENTRIES         : 2;
  PROBES          : 1;
  DECISION_SLOTS  : 2;
  INITIAL_CREDITS : 1;

  -- A remote request at E6 also cancels a probe entry written at the
  -- previous edge, and a local read at E6 also sees it.
  PROBE_PREVIOUS_EDGE : true;

type
  Region  : 0..REGIONS-1;
  Way     : 0..WAYS-1;
  EntryId : 0..ENTRIES-1;
  ProbeId : 0..PROBES-1;

  OpKind      : enum { OP_NONE, OP_LOCAL, OP_REMOTE, OP_INSTALL };
  RecallState : enum { RECALL_FREE, RECALL_WAITING, RECALL_GRANTED };
  ProbeState  : enum { PROBE_FREE, PROBE_OPEN, PROBE_CANCELLED };
  AnswerState : enum { ANSWER_NONE, ANSWER_PENDING, ANSWER_SENT };
  GrantState  : enum { GRANT_NONE, GRANT_SENT, GRANT_DELIVERED };

  -- E4: request whose address the macros captured
  Lookup : record
    kind   : OpKind;
    region : Region;
    probe  : ProbeId;
  end;

  -- E5: read data and registered compares
  Compare : record
    kind        : OpKind;
    region      : Region;
    probe       : ProbeId;
    hit         : boolean;
    hit_way     : Way;
    victim      : Way;
    tracker_hit : array [EntryId] of boolean;
    recall_hit  : boolean;
    probe_hit   : array [ProbeId] of boolean;
  end;

  -- E6: what the verdict wrote at the last edge, and the pending write slot
  Verdict : record
    kind          : OpKind;
    region        : Region;
    allocated     : boolean;
    entry         : EntryId;
    probe_written : boolean;
    probe         : ProbeId;
    write         : boolean;
    write_way     : Way;
    write_valid   : boolean;
  end;

  WayEntry : record
    valid  : boolean;
    region : Region;
  end;

  TrackerEntry : record
    valid  : boolean;
    region : Region;
  end;

  ProbeEntry : record
    state  : ProbeState;
    region : Region;
  end;

  RecallEntry : record
    state  : RecallState;
    region : Region;
    match  : array [EntryId] of boolean;
  end;

  Request : record
    valid  : boolean;
    region : Region;
  end;

var
  -- Pipeline
  e4            : Lookup;
  e5            : Compare;
  e6            : Verdict;

  -- Tables
  ways          : array [Way] of WayEntry;
  lru           : Way;
  tracker       : array [EntryId] of TrackerEntry;
  recall        : RecallEntry;
  probes        : array [ProbeId] of ProbeEntry;

  -- Ingress and output queues
  local_queue   : Request;
  remote_queue  : Request;
  install_queue : array [ProbeId] of boolean;
  decisions     : 0..DECISION_SLOTS;
  grant_credits : 0..INITIAL_CREDITS;
  initial_seen  : 0..INITIAL_CREDITS;

  -- Front end, link agent and other socket
  answers       : array [ProbeId] of record
                    state : AnswerState;
                    copy  : boolean;
                  end;
  grant         : GrantState;
  remote_holds  : array [Region] of boolean;
  local_open    : 0..4;
  remote_open   : 0..3;
  draining      : boolean;

-- -----------------------------------------------------------------------------
-- Helpers
-- -----------------------------------------------------------------------------

function WriteType(kind : OpKind) : boolean;
begin
  return kind = OP_REMOTE | kind = OP_INSTALL;
end;

-- The other socket may write a line of the region once its grant has left.
function MayWrite(region : Region) : boolean;
begin
  return remote_holds[region]
    | (grant = GRANT_SENT & recall.region = region);
end;

-- Set interlock: with one set, no lookup issues while a write-type request
-- is in E5 or E6 or holds the write slot.
function CanIssue() : boolean;
begin
  return !e6.write & !WriteType(e4.kind) & !WriteType(e5.kind);
end;

-- A local read reserves its decision slot at E4.
function LocalReady() : boolean;
begin
  return local_queue.valid
    & decisions
      + (e4.kind = OP_LOCAL ? 1 : 0)
      + (e5.kind = OP_LOCAL ? 1 : 0) < DECISION_SLOTS;
end;

-- A remote request reserves the recall entry at E4.
function RemoteReady() : boolean;
begin
  return remote_queue.valid
    & recall.state = RECALL_FREE
    & e4.kind != OP_REMOTE
    & e5.kind != OP_REMOTE;
end;

function InstallReady() : boolean;
begin
  return exists p : ProbeId do install_queue[p] end;
end;

function Quiescent() : boolean;
begin
  return e4.kind = OP_NONE
    & e5.kind = OP_NONE
    & !e6.write
    & !local_queue.valid
    & !remote_queue.valid
    & (forall p : ProbeId do !install_queue[p] end)
    & decisions = 0
    & recall.state = RECALL_FREE
    & grant = GRANT_NONE
    & local_open = 0
    & remote_open = 0
    & (forall e : EntryId do !tracker[e].valid end)
    & (forall p : ProbeId do probes[p].state = PROBE_FREE end);
end;

procedure ClearLookup(var stage : Lookup);
begin
  undefine stage;
  stage.kind := OP_NONE;
end;

procedure ClearCompare(var stage : Compare);
begin
  undefine stage;
  stage.kind := OP_NONE;
end;

procedure ClearVerdict(var stage : Verdict);
begin
  undefine stage;
  stage.kind := OP_NONE;
  stage.allocated := false;
  stage.probe_written := false;
  stage.write := false;
end;

-- -----------------------------------------------------------------------------
-- Reset
-- -----------------------------------------------------------------------------

startstate "reset"
begin
  ClearLookup(e4);
  ClearCompare(e5);
  ClearVerdict(e6);

  for w : Way do
    ways[w].valid := false;
    undefine ways[w].region;
  end;
  lru := 0;
  for e : EntryId do
    tracker[e].valid := false;
    undefine tracker[e].region;
  end;
  recall.state := RECALL_FREE;
  undefine recall.region;
  for e : EntryId do
    recall.match[e] := false;
  end;
  for p : ProbeId do
    probes[p].state := PROBE_FREE;
    undefine probes[p].region;
    answers[p].state := ANSWER_NONE;
    undefine answers[p].copy;
  end;

  local_queue.valid := false;
  undefine local_queue.region;
  remote_queue.valid := false;
  undefine remote_queue.region;
  for p : ProbeId do
    install_queue[p] := false;
  end;
  decisions := 0;
  grant_credits := 0;
  initial_seen := 0;

  grant := GRANT_NONE;
  for r : Region do
    remote_holds[r] := false;
  end;
  local_open := 0;
  remote_open := 0;
  draining := false;
end;

-- -----------------------------------------------------------------------------
-- Clock edge
-- -----------------------------------------------------------------------------

-- Each argument is the arbiter's choice or one input at this edge. The
-- value one past a range means that nothing arrives. The arbiter never
-- idles while a request can go.
ruleset
  pick        : OpKind;
  local_in    : 0..REGIONS;
  remote_in   : 0..REGIONS;
  completion  : 0..ENTRIES
do
  rule "clock"
    (pick = OP_NONE -> !CanIssue()
                       | (!LocalReady() & !RemoteReady() & !InstallReady()))
    & (pick = OP_LOCAL -> CanIssue() & LocalReady())
    & (pick = OP_REMOTE -> CanIssue() & RemoteReady())
    & (pick = OP_INSTALL -> CanIssue() & InstallReady())

    -- environment inputs
    & (local_in < REGIONS ->
       (!draining & (!local_queue.valid | pick = OP_LOCAL)))
    & (remote_in < REGIONS ->
       (!draining & (!remote_queue.valid | pick = OP_REMOTE)))
    & (completion < ENTRIES -> tracker[completion].valid)
  ==>
  var
    old_e4      : Lookup;
    old_e5      : Compare;
    old_e6      : Verdict;
    old_tracker : array [EntryId] of TrackerEntry;
    old_recall  : RecallEntry;
    old_ways    : array [Way] of WayEntry;
    old_lru     : Way;
    old_probes  : array [ProbeId] of ProbeEntry;
    bypass      : boolean;
    recall_hit  : boolean;
    probe_hit   : boolean;
    cancel      : boolean;
    entry       : EntryId;
    found       : boolean;
    free_probe  : ProbeId;
    free_found  : boolean;
    skip        : boolean;
    victim_set  : boolean;
  begin
    old_e4 := e4;
    old_e5 := e5;
    old_e6 := e6;
    old_tracker := tracker;
    old_recall := recall;
    old_ways := ways;
    old_lru := lru;
    old_probes := probes;

    -- grant from a recall entry whose match set has emptied
    if recall.state = RECALL_WAITING
       & (forall e : EntryId do !recall.match[e] end)
       & grant_credits > 0 then
      assert forall e : EntryId do
               !(old_tracker[e].valid & old_tracker[e].region = recall.region)
             end
        "grant sent with a bypassed read in flight";
      assert remote_open > 0 "grant without a remote request";
      remote_open := remote_open - 1;
      grant_credits := grant_credits - 1;
      recall.state := RECALL_GRANTED;
      grant := GRANT_SENT;
    end;

    -- completion
    if completion < ENTRIES then
      tracker[completion].valid := false;
      undefine tracker[completion].region;
      recall.match[completion] := false;
    end;

    -- write slot
    if old_e6.write then
      ways[old_e6.write_way].valid := old_e6.write_valid;
      if old_e6.write_valid then
        ways[old_e6.write_way].region := old_e6.region;
        lru := (old_e6.write_way = 0 ? 1 : 0);
      else
        undefine ways[old_e6.write_way].region;
      end;
    end;

    -- E6 verdict
    ClearVerdict(e6);
    e6.kind := old_e5.kind;
    if old_e5.kind != OP_NONE then
      e6.region := old_e5.region;
    end;

    recall_hit := old_e5.kind != OP_NONE
      & (old_e5.recall_hit
         | (old_e6.kind = OP_REMOTE & old_e6.region = old_e5.region));
    probe_hit := old_e5.kind != OP_NONE
      & ((exists p : ProbeId do old_e5.probe_hit[p] end)
         | (PROBE_PREVIOUS_EDGE & old_e6.probe_written
            & old_e6.region = old_e5.region));

    if old_e5.kind = OP_LOCAL then
      found := false;
      for e : EntryId do
        if !found & !old_tracker[e].valid then
          found := true;
          entry := e;
        end;
      end;
      bypass := old_e5.hit & !recall_hit & !probe_hit & found;
      if bypass then
        assert !MayWrite(old_e5.region)
          "bypass while the other socket may write the region";
        tracker[entry].valid := true;
        tracker[entry].region := old_e5.region;
        e6.allocated := true;
        e6.entry := entry;
      end;

      free_found := false;
      for p : ProbeId do
        if !free_found & old_probes[p].state = PROBE_FREE then
          free_found := true;
          free_probe := p;
        end;
      end;
      if !old_e5.hit & !probe_hit & !recall_hit & free_found then
        probes[free_probe].state := PROBE_OPEN;
        probes[free_probe].region := old_e5.region;
        answers[free_probe].state := ANSWER_PENDING;
        e6.probe_written := true;
        e6.probe := free_probe;
      end;

      assert local_open > 0 "decision without a local request";
      local_open := local_open - 1;
      assert decisions < DECISION_SLOTS "decision queue overflow";
      decisions := decisions + 1;

    elsif old_e5.kind = OP_REMOTE then
      if old_recall.state != RECALL_FREE then
        error "remote request reached E6 without a recall entry";
      end;
      recall.state := RECALL_WAITING;
      recall.region := old_e5.region;
      for e : EntryId do
        recall.match[e] :=
          (old_e5.tracker_hit[e]
           | (old_e6.allocated & old_e6.entry = e
              & old_e6.region = old_e5.region))
          & tracker[e].valid;
      end;

      for p : ProbeId do
        cancel := old_e5.probe_hit[p]
          | (PROBE_PREVIOUS_EDGE & old_e6.probe_written & old_e6.probe = p
             & old_e6.region = old_e5.region);
        if cancel & probes[p].state = PROBE_OPEN then
          probes[p].state := PROBE_CANCELLED;
        end;
      end;

      if old_e5.hit then
        e6.write := true;
        e6.write_way := old_e5.hit_way;
        e6.write_valid := false;
      end;

    elsif old_e5.kind = OP_INSTALL then
      e6.probe := old_e5.probe;
      skip := old_probes[old_e5.probe].state = PROBE_CANCELLED | old_e5.hit;
      if !skip then
        e6.write := true;
        e6.write_way := old_e5.victim;
        e6.write_valid := true;
      end;
      probes[old_e5.probe].state := PROBE_FREE;
      undefine probes[old_e5.probe].region;
    end;

    -- E5 read data and compares, against the tables before this edge
    ClearCompare(e5);
    e5.kind := old_e4.kind;
    if old_e4.kind != OP_NONE then
      e5.region := old_e4.region;
      if old_e4.kind = OP_INSTALL then
        e5.probe := old_e4.probe;
      end;
      e5.hit := false;
      for w : Way do
        if old_ways[w].valid & old_ways[w].region = old_e4.region then
          e5.hit := true;
          e5.hit_way := w;
        end;
      end;
      if old_e4.kind = OP_INSTALL then
        victim_set := false;
        for w : Way do
          if !victim_set & !old_ways[w].valid then
            victim_set := true;
            e5.victim := w;
          end;
        end;
        if !victim_set then
          e5.victim := old_lru;
        end;
      end;
      for e : EntryId do
        e5.tracker_hit[e] := old_tracker[e].valid
          & old_tracker[e].region = old_e4.region;
      end;
      e5.recall_hit := old_recall.state != RECALL_FREE
        & old_recall.region = old_e4.region;
      for p : ProbeId do
        e5.probe_hit[p] := old_probes[p].state != PROBE_FREE
          & old_probes[p].region = old_e4.region;
      end;
    end;

    -- E4 arbitration
    ClearLookup(e4);
    if pick = OP_LOCAL then
      e4.kind := OP_LOCAL;
      e4.region := local_queue.region;
      local_queue.valid := false;
      undefine local_queue.region;
    elsif pick = OP_REMOTE then
      e4.kind := OP_REMOTE;
      e4.region := remote_queue.region;
      remote_queue.valid := false;
      undefine remote_queue.region;
    elsif pick = OP_INSTALL then
      e4.kind := OP_INSTALL;
      found := false;
      for p : ProbeId do
        if !found & install_queue[p] then
          found := true;
          e4.probe := p;
        end;
      end;
      e4.region := old_probes[e4.probe].region;
      install_queue[e4.probe] := false;
    end;

    -- E3 ingress writes
    if local_in < REGIONS then
      local_queue.valid := true;
      local_queue.region := local_in;
      local_open := local_open + 1;
    end;
    if remote_in < REGIONS then
      remote_queue.valid := true;
      remote_queue.region := remote_in;
      remote_open := remote_open + 1;
    end;
  end;
end;

-- -----------------------------------------------------------------------------
-- Inputs between edges
-- -----------------------------------------------------------------------------

-- These inputs give the same outcome in either order against the other
-- updates of an edge, so each is a separate step, seen by the next edge.
rule "top takes decision"
  decisions > 0
==>
begin
  decisions := decisions - 1;
end;

-- The first INITIAL_CREDITS pulses are credit only. Every later pulse
-- releases the granted recall.
rule "top takes grant credit"
  initial_seen < INITIAL_CREDITS | grant = GRANT_DELIVERED
==>
begin
  grant_credits := grant_credits + 1;
  if initial_seen < INITIAL_CREDITS then
    initial_seen := initial_seen + 1;
  else
    if recall.state != RECALL_GRANTED then
      error "grant credit with no granted recall";
    end;
    recall.state := RECALL_FREE;
    undefine recall.region;
    for e : EntryId do
      recall.match[e] := false;
    end;
    grant := GRANT_NONE;
  end;
end;

-- A response with a copy frees its entry without a lookup slot.
ruleset p : ProbeId do
  rule "slice takes probe response"
    answers[p].state = ANSWER_SENT
  ==>
  begin
    if probes[p].state = PROBE_FREE then
      error "probe response for a free entry";
    end;
    if answers[p].copy then
      probes[p].state := PROBE_FREE;
      undefine probes[p].region;
    else
      install_queue[p] := true;
    end;
    answers[p].state := ANSWER_NONE;
    undefine answers[p].copy;
  end;
end;

-- -----------------------------------------------------------------------------
-- Link agent and other socket
-- -----------------------------------------------------------------------------

-- No copy is reported only while the other socket holds no line of the
-- region. A grant still on its way is not yet held.
ruleset p : ProbeId; copy : boolean do
  rule "agent answers probe"
    answers[p].state = ANSWER_PENDING
    & (copy | !remote_holds[probes[p].region])
  ==>
  begin
    answers[p].state := ANSWER_SENT;
    answers[p].copy := copy;
  end;
end;

rule "agent gives ownership"
  grant = GRANT_SENT
==>
begin
  grant := GRANT_DELIVERED;
  remote_holds[recall.region] := true;
end;

ruleset r : Region do
  rule "other socket drops region"
    remote_holds[r]
  ==>
  begin
    remote_holds[r] := false;
  end;
end;

-- Requests stop for good at any point. Every state reached after that
-- must drain, and one in which no step changes anything is a deadlock.
rule "environment stops sending requests"
  !draining
==>
begin
  draining := true;
end;

rule "environment sends again"
  draining & Quiescent()
==>
begin
  draining := false;
end;

-- -----------------------------------------------------------------------------
-- Properties
-- -----------------------------------------------------------------------------

invariant "ownership: no bypassed read while the other socket may write"
  forall e : EntryId do
    tracker[e].valid -> !MayWrite(tracker[e].region)
  end;

invariant "record only while the other socket may not write"
  forall w : Way do
    ways[w].valid -> !MayWrite(ways[w].region)
  end;

invariant "one probe per region"
  forall p : ProbeId do
    forall q : ProbeId do
      (p != q & probes[p].state != PROBE_FREE & probes[q].state != PROBE_FREE)
        -> probes[p].region != probes[q].region
    end
  end;

invariant "one way per region"
  forall w : Way do
    forall v : Way do
      (w != v & ways[w].valid & ways[v].valid) ->
        ways[w].region != ways[v].region
    end
  end;
