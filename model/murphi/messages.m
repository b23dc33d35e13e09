-- ============================================================================
-- messages.m
-- Request, command and cancel messages of Duffel-MCS
-- ============================================================================

-- Two lines of one subchannel, two sources with two tags each. Tags are
-- unique per source only, as on the request link, so one tag value can be
-- live for both sources at once. The queue is abstract: a grant moves an
-- entry to the command link at once, and drops need no expiry or turn.
--
-- A merged entry notes at its grant how many merge cancels are still to be
-- transferred, which is the written count less the transferred count, and its
-- command cannot leave the head of the link until they have all gone.

const
  SOURCES   : 2;
  TAGS      : 2;
  LINES     : 2;
  ENTRIES   : 3;
  CMD_DEPTH : 2;
  CXL_DEPTH : 2;

type
  source_t : scalarset(SOURCES);
  tag_t    : scalarset(TAGS);
  line_t   : scalarset(LINES);
  slot_t   : scalarset(ENTRIES);
  kind_t   : enum { READ, WRITE, PREFETCH };
  reason_t : enum { DROPPED, MERGED };

  -- The epoch is not on any wire. It tells one use of a tag from the next.
  id_t : record
    source : source_t;
    tag    : tag_t;
    epoch  : boolean;
  end;

  request_t : record
    id   : id_t;
    kind : kind_t;
    line : line_t;
  end;

  command_t : record
    id       : id_t;
    line     : line_t;
    prefetch : boolean;
    waits    : 0 .. CXL_DEPTH;
  end;

  -- The joined epoch is not on the wire and serves only the mesh checks.
  cancel_t : record
    id            : id_t;
    reason        : reason_t;
    joined_source : source_t;
    joined        : tag_t;
    joined_epoch  : boolean;
  end;

  entry_t : record
    valid     : boolean;
    id        : id_t;
    prefetch  : boolean;
    line      : line_t;
    tail      : boolean;
    merged    : boolean;
    dep_valid : boolean;
    dep       : slot_t;
  end;

  -- Mesh view of one (source, tag)
  outstanding_t : record
    live   : boolean;
    epoch  : boolean;
    kind   : kind_t;
    line   : line_t;
    joined : boolean;
    before : array [source_t] of array [tag_t] of boolean;
  end;

var
  mesh      : array [source_t] of array [tag_t] of outstanding_t;
  req_valid : boolean;
  req       : request_t;
  entry     : array [slot_t] of entry_t;
  cmd_link  : array [0 .. CMD_DEPTH - 1] of command_t;
  cmd_count : 0 .. CMD_DEPTH;
  cxl_link  : array [0 .. CXL_DEPTH - 1] of cancel_t;
  cxl_count : 0 .. CXL_DEPTH;

  -- Acceptance order of requests that can still end as a command
  bound : array [source_t] of array [tag_t] of boolean;
  older : array [source_t] of array [tag_t] of
          array [source_t] of array [tag_t] of boolean;

-- ----------------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------------

procedure clear_entry(var e : entry_t);
begin
  e.valid := false;
  undefine e.id;
  undefine e.prefetch;
  undefine e.line;
  undefine e.tail;
  undefine e.merged;
  e.dep_valid := false;
  undefine e.dep;
end;

procedure release(s : slot_t);
begin
  for i : slot_t do
    if entry[i].valid & entry[i].dep_valid then
      if entry[i].dep = s then
        entry[i].dep_valid := false;
        undefine entry[i].dep;
      end;
    end;
  end;
end;

procedure unbind(id : id_t);
begin
  bound[id.source][id.tag] := false;
  for s : source_t do
    for t : tag_t do
      older[id.source][id.tag][s][t] := false;
      older[s][t][id.source][id.tag] := false;
    end;
  end;
end;

procedure end_request(id : id_t);
begin
  mesh[id.source][id.tag].live := false;
  undefine mesh[id.source][id.tag].kind;
  undefine mesh[id.source][id.tag].line;
  mesh[id.source][id.tag].joined := false;
  for s : source_t do
    for t : tag_t do
      mesh[id.source][id.tag].before[s][t] := false;
      mesh[s][t].before[id.source][id.tag] := false;
    end;
  end;
  unbind(id);
end;

function is_live(id : id_t) : boolean;
begin
  return mesh[id.source][id.tag].live & mesh[id.source][id.tag].epoch = id.epoch;
end;

function match_count(l : line_t) : 0 .. ENTRIES;
var n : 0 .. ENTRIES;
begin
  n := 0;
  for i : slot_t do
    if entry[i].valid then
      if entry[i].tail & entry[i].line = l then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

function merges_waiting() : 0 .. CXL_DEPTH;
var n : 0 .. CXL_DEPTH;
begin
  n := 0;
  for k := 0 to CXL_DEPTH - 1 do
    if k < cxl_count then
      if cxl_link[k].reason = MERGED then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

function has_free_slot() : boolean;
begin
  return exists i : slot_t do !entry[i].valid end;
end;

-- A merge needs a cancel place; anything else needs a slot.
function would_merge(r : request_t) : boolean;
begin
  if r.kind != READ then
    return false;
  end;
  for i : slot_t do
    if entry[i].valid then
      if entry[i].tail & entry[i].line = r.line & entry[i].prefetch then
        return true;
      end;
    end;
  end;
  return false;
end;

-- ----------------------------------------------------------------------------
-- Start
-- ----------------------------------------------------------------------------

startstate "reset"
begin
  for s : source_t do
    for t : tag_t do
      mesh[s][t].live := false;
      mesh[s][t].epoch := false;
      undefine mesh[s][t].kind;
      undefine mesh[s][t].line;
      mesh[s][t].joined := false;
      bound[s][t] := false;
      for s2 : source_t do
        for t2 : tag_t do
          mesh[s][t].before[s2][t2] := false;
          older[s][t][s2][t2] := false;
        end;
      end;
    end;
  end;
  req_valid := false;
  undefine req;
  for i : slot_t do
    clear_entry(entry[i]);
  end;
  undefine cmd_link;
  cmd_count := 0;
  undefine cxl_link;
  cxl_count := 0;
end;

-- ----------------------------------------------------------------------------
-- Mesh sends a request
-- ----------------------------------------------------------------------------

ruleset s : source_t; t : tag_t; k : kind_t; l : line_t do
  rule "mesh sends request"
    !mesh[s][t].live & !req_valid
  ==>
  begin
    mesh[s][t].live := true;
    mesh[s][t].epoch := !mesh[s][t].epoch;
    mesh[s][t].kind := k;
    mesh[s][t].line := l;

    -- prefetches a read could join
    if k = READ then
      for s2 : source_t do
        for t2 : tag_t do
          if mesh[s2][t2].live then
            if mesh[s2][t2].kind = PREFETCH & mesh[s2][t2].line = l &
               !mesh[s2][t2].joined then
              mesh[s][t].before[s2][t2] := true;
            end;
          end;
        end;
      end;
    end;

    -- order ghost
    for s2 : source_t do
      for t2 : tag_t do
        if bound[s2][t2] & mesh[s2][t2].line = l then
          older[s2][t2][s][t] := true;
        end;
      end;
    end;
    bound[s][t] := true;

    req_valid := true;
    req.id.source := s;
    req.id.tag := t;
    req.id.epoch := mesh[s][t].epoch;
    req.kind := k;
    req.line := l;
  end;
end;

-- ----------------------------------------------------------------------------
-- Block accepts a request
-- ----------------------------------------------------------------------------

rule "block accepts request"
  req_valid &
  (would_merge(req) -> cxl_count < CXL_DEPTH) &
  (!would_merge(req) -> has_free_slot())
==>
var r : request_t;
    x : cancel_t;
    found : boolean;
    m : slot_t;
    placed : boolean;
begin
  r := req;
  req_valid := false;
  undefine req;

  -- same-line match
  assert match_count(r.line) <= 1 "two tails of one line";
  found := false;
  for i : slot_t do
    if entry[i].valid then
      if entry[i].tail & entry[i].line = r.line then
        found := true;
        m := i;
      end;
    end;
  end;

  -- merge
  cover found & r.kind = READ & entry[m].prefetch "read merges";
  cover found & !entry[m].prefetch "request queued behind a demand";
  if found & r.kind = READ & entry[m].prefetch then
    x.id := r.id;
    x.reason := MERGED;
    x.joined_source := entry[m].id.source;
    x.joined := entry[m].id.tag;
    x.joined_epoch := entry[m].id.epoch;
    cxl_link[cxl_count] := x;
    cxl_count := cxl_count + 1;
    entry[m].prefetch := false;
    entry[m].merged := true;
    unbind(r.id);
    return;
  end;

  -- queue behind the tail, or free
  placed := false;
  for i : slot_t do
    if !placed & !entry[i].valid then
      placed := true;
      entry[i].valid := true;
      entry[i].id := r.id;
      entry[i].prefetch := r.kind = PREFETCH;
      entry[i].line := r.line;
      entry[i].tail := true;
      entry[i].merged := false;
      entry[i].dep_valid := found;
      if found then
        entry[i].dep := m;
        entry[m].tail := false;
      end;
    end;
  end;
  assert placed "queue overflow";
end;

-- ----------------------------------------------------------------------------
-- Block grants or drops an entry
-- ----------------------------------------------------------------------------

ruleset i : slot_t do
  rule "block grants entry"
    entry[i].valid & !entry[i].dep_valid & cmd_count < CMD_DEPTH
  ==>
  var c : command_t;
  begin
    c.id := entry[i].id;
    c.line := entry[i].line;
    c.prefetch := entry[i].prefetch;
    c.waits := 0;
    if entry[i].merged then
      c.waits := merges_waiting();
    end;
    cover exists j : slot_t do entry[j].valid & entry[j].dep_valid & entry[j].dep = i end
      "grant releases a dependent";
    cmd_link[cmd_count] := c;
    cmd_count := cmd_count + 1;
    release(i);
    clear_entry(entry[i]);
  end;

  rule "block drops entry"
    entry[i].valid & entry[i].prefetch & !entry[i].dep_valid &
    cxl_count < CXL_DEPTH
  ==>
  var x : cancel_t;
  begin
    x.id := entry[i].id;
    x.reason := DROPPED;
    undefine x.joined_source;
    undefine x.joined;
    undefine x.joined_epoch;
    cover exists j : slot_t do entry[j].valid & entry[j].dep_valid & entry[j].dep = i end
      "drop releases a dependent";
    cxl_link[cxl_count] := x;
    cxl_count := cxl_count + 1;
    unbind(entry[i].id);
    release(i);
    clear_entry(entry[i]);
  end;
end;

-- ----------------------------------------------------------------------------
-- Command leaves on the command link
-- ----------------------------------------------------------------------------

rule "command leaves"
  cmd_count > 0 & cmd_link[0].waits = 0
==>
var c : command_t;
begin
  c := cmd_link[0];
  for n := 1 to CMD_DEPTH - 1 do
    cmd_link[n - 1] := cmd_link[n];
  end;
  undefine cmd_link[CMD_DEPTH - 1];
  cmd_count := cmd_count - 1;

  assert is_live(c.id) "command for a tag that is not live";
  assert mesh[c.id.source][c.id.tag].line = c.line "command for another line";
  assert (c.prefetch -> mesh[c.id.source][c.id.tag].kind = PREFETCH)
    "prefetch bit on a demand";
  assert (mesh[c.id.source][c.id.tag].joined -> !c.prefetch)
    "joined command still a prefetch";
  assert !(exists s : source_t do exists t : tag_t do
             older[s][t][c.id.source][c.id.tag] end end)
    "command leaves ahead of an older one of its line";

  end_request(c.id);
end;

-- ----------------------------------------------------------------------------
-- Mesh takes a cancel
-- ----------------------------------------------------------------------------

rule "cancel leaves"
  cxl_count > 0
==>
var x : cancel_t;
    hits : 0 .. SOURCES;
begin
  x := cxl_link[0];
  for n := 1 to CXL_DEPTH - 1 do
    cxl_link[n - 1] := cxl_link[n];
  end;
  undefine cxl_link[CXL_DEPTH - 1];
  cxl_count := cxl_count - 1;

  -- transferred count
  if x.reason = MERGED then
    for n := 0 to CMD_DEPTH - 1 do
      if n < cmd_count then
        if cmd_link[n].waits > 0 then
          cmd_link[n].waits := cmd_link[n].waits - 1;
        end;
      end;
    end;
  end;

  assert is_live(x.id) "cancel for a tag that is not live";

  if x.reason = DROPPED then
    assert mesh[x.id.source][x.id.tag].kind = PREFETCH "drop cancel of a demand";
    assert !mesh[x.id.source][x.id.tag].joined "joined request dropped";
  else
    assert mesh[x.id.source][x.id.tag].kind = READ "merge cancel of a non-read";

    -- The mesh looks for the joined request among the prefetches of the
    -- read's line that it sent before the read, that have not ended and that
    -- no other read has joined, by the source and tag of the word.
    hits := 0;
    for s : source_t do
      if s = x.joined_source then
        if mesh[x.id.source][x.id.tag].before[s][x.joined] &
           !mesh[s][x.joined].joined then
          hits := hits + 1;
        end;
      end;
    end;
    assert hits != 0 "joined request has already ended";
    assert hits = 1 "joined tag names two requests";
    assert mesh[x.joined_source][x.joined].epoch = x.joined_epoch
      "joined tag names another request";
    mesh[x.joined_source][x.joined].joined := true;
  end;

  end_request(x.id);
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

function places(s : source_t; t : tag_t) : 0 .. 8;
var n : 0 .. 8;
begin
  n := 0;
  for i : slot_t do
    if entry[i].valid then
      if entry[i].id.source = s & entry[i].id.tag = t then
        n := n + 1;
      end;
    end;
  end;
  if req_valid then
    if req.id.source = s & req.id.tag = t then
      n := n + 1;
    end;
  end;
  for k := 0 to CMD_DEPTH - 1 do
    if k < cmd_count then
      if cmd_link[k].id.source = s & cmd_link[k].id.tag = t then
        n := n + 1;
      end;
    end;
  end;
  for k := 0 to CXL_DEPTH - 1 do
    if k < cxl_count then
      if cxl_link[k].id.source = s & cxl_link[k].id.tag = t then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

invariant "each tag in one place"
  forall s : source_t do forall t : tag_t do
    places(s, t) = (mesh[s][t].live ? 1 : 0)
  end end;

cover "command held by a merge cancel" cmd_count > 0 & cmd_link[0].waits > 0;

ruleset s : source_t; t : tag_t do
  liveness "every request ends" !mesh[s][t].live;
end;
