-- ============================================================================
-- pipeline.m
-- Request pipeline of one Duffel-MCS subchannel
-- ============================================================================

-- Sizes. Subchannel 0 has three entries and two lines, both in one bank with
-- different rows. The ready threshold (2) and the drop allowance (3) are kept,
-- because they follow from one request in the ingress register and one merge
-- plus one drop per cycle, not from the depths. The cancel FIFO is cut from
-- eight to four places, so a drop can still land behind another word and the
-- FIFO can still hold ready low. The merge counts are cut with it from four
-- bits to three, so that their range is still twice the FIFO depth. Credits
-- and output stage places are cut from four to two together, which keeps one
-- place per credit.
--
-- Tags. One live request at a time carries the tracked tag, and the mesh may
-- give it to any request just accepted, so every request is checked in some
-- run. The others carry no tag, which keeps tag permutations out of the state.
-- A cancel word also marks the merge cancel of a demand that joined the
-- tracked entry, so that its command can be checked against it.
--
-- Counts. The gate compares the recorded and transferred counts only by their
-- difference, so all counts are moved down by the transferred count at the
-- end of every cycle. This changes no gate and keeps eight copies of every
-- count out of the state.
--
-- Left out. The picker grants any eligible entry, which covers every ranking,
-- so keys, bands and ages are not held. A prefetch can expire between any two
-- cycles and stays expired, so a band change that lifts a drop age is left
-- out. Drop turns are not held. Subchannel 0 may take its turn in any cycle,
-- and subchannel 1 may drop in any cycle that subchannel 0 does not take. This
-- covers the even and odd turns of the block and halves the states, but it
-- lets the liveness check choose the turns.
-- Subchannel 1 appears only as merges and drops, because its other requests
-- leave subchannel 0 and the cancel FIFO as an idle cycle does, and its
-- command link is not held. Core reset, hints, the filter and the payload
-- store are not modelled.
--
-- Not covered at this size. A drop needs three of the four cancel places
-- free, so it finds at most one word in the FIFO, against five in the block.
-- With both links ready the four-place FIFO never backs up far enough to hold
-- a merge cancel past the cycle in which its joined command could leave. The
-- eight-place FIFO does, so here that case is reached only with the cancel
-- link stalled. A command waits behind at most one other in the output stage,
-- not three.

const
  ENTRIES      : 3;
  CREDITS      : 2;
  CANCEL_DEPTH : 4;
  COUNT_RANGE  : 8;
  READY_FREE   : 2;
  DROP_FREE    : 3;

type
  slot_t  : scalarset(ENTRIES);
  line_t  : scalarset(2);
  kind_t  : enum { READ, WRITE, PREFETCH };
  count_t : 0 .. COUNT_RANGE - 1;
  turn_t  : enum { NO_TURN, OWN_TURN, OTHER_DROP };

  pointer_t : record
    valid : boolean;
    slot  : slot_t;
  end;

  entry_t : record
    valid     : boolean;
    tracked   : boolean;
    prefetch  : boolean;
    merged    : boolean;
    line      : line_t;
    tail      : boolean;
    dep_valid : boolean;
    dep       : slot_t;
    expired   : boolean;
    row_hit   : boolean;
  end;

  -- other: a subchannel 1 demand read that merges
  ingress_t : record
    valid   : boolean;
    other   : boolean;
    tracked : boolean;
    kind    : kind_t;
    line    : line_t;
  end;

  -- A merged word is pending until the transferred count has reached the
  -- written count that it recorded.
  command_t : record
    tracked  : boolean;
    prefetch : boolean;
    pending  : boolean;
    recorded : count_t;
  end;

  capture_t : record
    valid   : boolean;
    command : command_t;
  end;

  cancel_t : record
    merge   : boolean;
    tracked : boolean;
    joins   : boolean;
  end;

  open_row_t : record
    valid : boolean;
    line  : line_t;
  end;

var
  ready        : boolean;
  ingress      : ingress_t;
  entry        : array [slot_t] of entry_t;
  older        : array [slot_t] of array [slot_t] of boolean;
  grant        : pointer_t;
  victim       : pointer_t;
  credits      : 0 .. CREDITS;
  capture      : capture_t;
  out_stage    : array [0 .. CREDITS - 1] of command_t;
  out_count    : 0 .. CREDITS;
  out_valid    : boolean;
  cancel       : array [0 .. CANCEL_DEPTH - 1] of cancel_t;
  cancel_count : 0 .. CANCEL_DEPTH;
  written      : count_t;
  transferred  : count_t;
  open_row     : open_row_t;

  -- Mesh side of the tracked tag
  live            : boolean;
  expect_prefetch : boolean;

-- ----------------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------------

procedure clear_entry(s : slot_t);
begin
  entry[s].valid := false;
  undefine entry[s].tracked;
  undefine entry[s].prefetch;
  undefine entry[s].merged;
  undefine entry[s].line;
  undefine entry[s].tail;
  entry[s].dep_valid := false;
  undefine entry[s].dep;
  undefine entry[s].expired;
  undefine entry[s].row_hit;
  for j : slot_t do
    older[s][j] := false;
    older[j][s] := false;
  end;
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

procedure end_tracked();
begin
  assert live "tracked tag ends twice";
  live := false;
  undefine expect_prefetch;
end;

function is_slot(p : pointer_t; s : slot_t) : boolean;
begin
  if p.valid then
    return p.slot = s;
  end;
  return false;
end;

function eligible(s : slot_t) : boolean;
begin
  return credits > 0 & entry[s].valid & !entry[s].dep_valid &
         !is_slot(grant, s) & !is_slot(victim, s);
end;

function any_eligible() : boolean;
begin
  return exists s : slot_t do eligible(s) end;
end;

function count_distance(base : count_t; value : count_t) : count_t;
begin
  return (value + COUNT_RANGE - base) % COUNT_RANGE;
end;

function merges_waiting() : 0 .. CANCEL_DEPTH;
var n : 0 .. CANCEL_DEPTH;
begin
  n := 0;
  for k := 0 to CANCEL_DEPTH - 1 do
    if k < cancel_count then
      if cancel[k].merge then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

function joining_cancel_waits() : boolean;
begin
  for k := 0 to CANCEL_DEPTH - 1 do
    if k < cancel_count then
      if cancel[k].joins then
        return true;
      end;
    end;
  end;
  return false;
end;

procedure push_cancel(merge : boolean; tracked : boolean; joins : boolean);
begin
  assert cancel_count < CANCEL_DEPTH "cancel FIFO overflow";
  if tracked then
    assert !exists k : 0 .. CANCEL_DEPTH - 1 do
             k < cancel_count & cancel[k].tracked end
      "second cancel of the tracked tag";
  end;
  cancel[cancel_count].merge := merge;
  cancel[cancel_count].tracked := tracked;
  cancel[cancel_count].joins := joins;
  cancel_count := cancel_count + 1;
  if merge then
    written := (written + 1) % COUNT_RANGE;
  end;
end;

-- A word notes in every cycle whether the transferred count has reached its
-- recorded count. The transferred count can run far past a word that waits
-- behind a stalled command link, so a comparison made only at the head of
-- the stage can hold the word for a cancel that left long before.
procedure note_transferred(var c : command_t; now : count_t);
begin
  if c.pending then
    if c.recorded = now then
      c.pending := false;
      undefine c.recorded;
    end;
  end;
end;

procedure rebase(var c : command_t);
begin
  if c.pending then
    c.recorded := count_distance(transferred, c.recorded);
  end;
end;

-- ----------------------------------------------------------------------------
-- One clock cycle
-- ----------------------------------------------------------------------------

procedure clock(offer : boolean; other : boolean; kind : kind_t; line : line_t;
                pick : pointer_t; cmd_ready : boolean;
                cxl_ready : boolean; turn : turn_t);
var
  held              : pointer_t;
  held_entry        : entry_t;
  cancel_free       : 0 .. CANCEL_DEPTH;
  written_start     : count_t;
  transferred_start : count_t;
  dropping          : boolean;
  inserting         : boolean;
  found             : boolean;
  matched           : slot_t;
  matches           : 0 .. ENTRIES;
  merging           : boolean;
  was_valid         : array [slot_t] of boolean;
  candidate         : array [slot_t] of boolean;
  next_victim       : pointer_t;
  old_open_row      : open_row_t;
  command           : command_t;
  placed            : boolean;
  new_slot          : slot_t;
  free_slots        : 0 .. ENTRIES;
begin
  -- flops at the start of the cycle
  held := grant;
  if held.valid then
    held_entry := entry[held.slot];
  end;
  cancel_free := CANCEL_DEPTH - cancel_count;
  written_start := written;
  transferred_start := transferred;
  old_open_row := open_row;
  for i : slot_t do
    was_valid[i] := entry[i].valid;
  end;

  -- drop of the registered victim
  dropping := false;
  if victim.valid & turn = OWN_TURN & cancel_free >= DROP_FREE then
    assert entry[victim.slot].valid "victim register names a free slot";
    if entry[victim.slot].prefetch & !is_slot(held, victim.slot) then
      dropping := true;
    end;
  end;

  -- same-line match
  inserting := ingress.valid & !ingress.other;
  found := false;
  merging := false;
  if inserting then
    matches := 0;
    for i : slot_t do
      if entry[i].valid then
        if entry[i].tail & entry[i].line = ingress.line &
           !is_slot(held, i) & !(dropping & is_slot(victim, i)) then
          matches := matches + 1;
          found := true;
          matched := i;
        end;
      end;
    end;
    assert matches <= 1 "two entries match one line";
    if found then
      merging := ingress.kind = READ & entry[matched].prefetch;
    end;
  end;

  -- pick, checked against older entries of its line
  if pick.valid then
    assert !is_slot(victim, pick.slot) "victim picked";
    assert !(exists j : slot_t do
               j != pick.slot & entry[j].valid & !is_slot(held, j) &
               entry[j].line = entry[pick.slot].line & older[j][pick.slot] end)
      "grant ahead of an older entry of its line";
  end;

  -- next victim, from this cycle's flops
  for i : slot_t do
    candidate[i] := false;
    if entry[i].valid then
      if entry[i].prefetch then
        candidate[i] := entry[i].expired & !entry[i].dep_valid &
                        !is_slot(held, i) & !(dropping & is_slot(victim, i));
      end;
    end;
  end;
  next_victim.valid := false;
  undefine next_victim.slot;
  for i : slot_t do
    if candidate[i] &
       forall j : slot_t do (candidate[j] & j != i) -> older[i][j] end then
      next_victim.valid := true;
      next_victim.slot := i;
    end;
  end;

  -- coverage of the meeting cases
  cover merging "merge";
  cover dropping "drop";
  cover merging & dropping "merge and drop in one cycle";
  cover merging & turn = OTHER_DROP "merge and subchannel 1 drop in one cycle";
  cover merging & cancel_free = 1 "merge into the last cancel place";
  cover turn = OWN_TURN & is_slot(held, victim.slot)
    "victim granted the cycle before";
  cover turn = OWN_TURN & cancel_free >= DROP_FREE &
        !entry[victim.slot].prefetch "victim merged the cycle before";
  cover turn = OWN_TURN & cancel_free < DROP_FREE
    "drop held back by the cancel FIFO";
  cover dropping & (exists i : slot_t do
          entry[i].valid & entry[i].dep_valid & !is_slot(victim, i) &
          entry[i].dep = victim.slot end)
    "drop releases a dependent";
  cover inserting & dropping & entry[victim.slot].tail &
        entry[victim.slot].line = ingress.line
    "request meets an entry being dropped";
  cover inserting & held.valid & entry[held.slot].tail &
        entry[held.slot].line = ingress.line
    "request meets an entry held in its grant cycle";
  cover found & is_slot(pick, matched) & !merging
    "request queued behind an entry picked in this cycle";
  cover merging & is_slot(pick, matched) "merge into an entry picked in this cycle";
  cover inserting & !merging & held.valid "insertion in a broadcast cycle";
  cover held.valid & held_entry.merged & written_start = transferred_start
    "merged entry granted after its merge cancel left";

  -- command link
  if out_valid & cmd_ready then
    command := out_stage[0];
    if command.tracked then
      assert command.prefetch = expect_prefetch "wrong prefetch bit";
      assert !joining_cancel_waits()
        "joined command leaves before its merge cancel";
      end_tracked();
    end;
    for n := 1 to CREDITS - 1 do
      out_stage[n - 1] := out_stage[n];
    end;
    undefine out_stage[CREDITS - 1];
    out_count := out_count - 1;
    out_valid := false;
    credits := credits + 1;
  end;

  -- command word into the output stage
  if capture.valid then
    assert out_count < CREDITS "output stage overflow";
    out_stage[out_count] := capture.command;
    out_count := out_count + 1;
  end;
  capture.valid := false;
  undefine capture.command;

  -- output register gate
  for n := 0 to CREDITS - 1 do
    if n < out_count then
      note_transferred(out_stage[n], transferred_start);
    end;
  end;
  if !out_valid & out_count > 0 then
    if out_stage[0].pending then
      assert count_distance(transferred_start, out_stage[0].recorded) <=
             count_distance(transferred_start, written_start)
        "command held for a merge cancel that has left";
      cover out_stage[0].tracked "joined command held by a merge cancel";
      cover out_count = CREDITS "command held with another behind it";
    else
      out_valid := true;
    end;
  end;

  -- cancel link
  if cancel_count > 0 & cxl_ready then
    if cancel[0].tracked then
      end_tracked();
    end;
    if cancel[0].merge then
      transferred := (transferred + 1) % COUNT_RANGE;
    end;
    for n := 1 to CANCEL_DEPTH - 1 do
      cancel[n - 1] := cancel[n];
    end;
    undefine cancel[CANCEL_DEPTH - 1];
    cancel_count := cancel_count - 1;
  end;

  -- merges first, then drops
  if merging then
    assert cancel_free >= 1 "merge finds no cancel place";
    push_cancel(true, ingress.tracked, entry[matched].tracked);
    entry[matched].prefetch := false;
    entry[matched].merged := true;
    entry[matched].expired := false;
    if entry[matched].tracked then
      expect_prefetch := false;
    end;
  end;
  if ingress.valid & ingress.other then
    assert cancel_free >= 1 "merge finds no cancel place";
    push_cancel(true, false, false);
  end;
  if dropping then
    assert !is_slot(held, victim.slot) & !is_slot(pick, victim.slot)
      "victim also granted";
    if entry[victim.slot].tracked then
      assert expect_prefetch "joined entry dropped";
    end;
    push_cancel(false, entry[victim.slot].tracked, false);
    release(victim.slot);
    clear_entry(victim.slot);
  end;
  if turn = OTHER_DROP then
    push_cancel(false, false, false);
  end;

  -- grant held: capture, record, row-hit broadcast, release, free
  if held.valid then
    capture.valid := true;
    capture.command.tracked := held_entry.tracked;
    if held_entry.tracked then
      capture.command.prefetch := held_entry.prefetch;
    else
      undefine capture.command.prefetch;
    end;
    capture.command.pending := held_entry.merged &
                               written_start != transferred_start;
    if capture.command.pending then
      capture.command.recorded := written_start;
    else
      undefine capture.command.recorded;
    end;
    for i : slot_t do
      if entry[i].valid then
        entry[i].row_hit := entry[i].line = held_entry.line;
      end;
    end;
    open_row.valid := true;
    open_row.line := held_entry.line;
    release(held.slot);
    clear_entry(held.slot);
  end;

  -- insertion into a slot free at the start of the cycle
  if inserting & !merging then
    placed := false;
    for i : slot_t do
      if !placed & !was_valid[i] then
        placed := true;
        new_slot := i;
      end;
    end;
    assert placed "queue overflow";
    entry[new_slot].valid := true;
    entry[new_slot].tracked := ingress.tracked;
    entry[new_slot].prefetch := ingress.kind = PREFETCH;
    entry[new_slot].merged := false;
    entry[new_slot].line := ingress.line;
    entry[new_slot].tail := true;
    entry[new_slot].dep_valid := found;
    if found then
      entry[new_slot].dep := matched;
      entry[matched].tail := false;
    end;
    entry[new_slot].expired := false;
    if held.valid then
      entry[new_slot].row_hit := ingress.line = held_entry.line;
    else
      entry[new_slot].row_hit := old_open_row.valid & old_open_row.line = ingress.line;
    end;
    for j : slot_t do
      if j != new_slot then
        older[j][new_slot] := entry[j].valid;
        older[new_slot][j] := false;
      end;
    end;
  end;

  -- grant register
  if pick.valid then
    grant := pick;
    credits := credits - 1;
  else
    grant.valid := false;
    undefine grant.slot;
  end;

  victim := next_victim;

  -- request link
  ingress.valid := offer;
  ingress.other := offer & other;
  undefine ingress.tracked;
  undefine ingress.kind;
  undefine ingress.line;
  if offer & !other then
    ingress.tracked := false;
    ingress.kind := kind;
    ingress.line := line;
  end;

  -- ready flop
  free_slots := 0;
  for i : slot_t do
    if !entry[i].valid then
      free_slots := free_slots + 1;
    end;
  end;
  ready := free_slots >= READY_FREE & CANCEL_DEPTH - cancel_count >= READY_FREE;

  -- counts relative to the transferred count
  if capture.valid then
    rebase(capture.command);
  end;
  for n := 0 to CREDITS - 1 do
    if n < out_count then
      rebase(out_stage[n]);
    end;
  end;
  written := count_distance(transferred, written);
  transferred := 0;
end;

-- ----------------------------------------------------------------------------
-- Start, cycle C0 after reset
-- ----------------------------------------------------------------------------

startstate "reset"
begin
  ready := false;
  ingress.valid := false;
  ingress.other := false;
  undefine ingress.tracked;
  undefine ingress.kind;
  undefine ingress.line;
  for i : slot_t do
    clear_entry(i);
  end;
  grant.valid := false;
  undefine grant.slot;
  victim.valid := false;
  undefine victim.slot;
  credits := CREDITS;
  capture.valid := false;
  undefine capture.command;
  undefine out_stage;
  out_count := 0;
  out_valid := false;
  undefine cancel;
  cancel_count := 0;
  written := 0;
  transferred := 0;
  open_row.valid := false;
  undefine open_row.line;
  live := false;
  undefine expect_prefetch;
end;

-- ----------------------------------------------------------------------------
-- Clock rules
-- ----------------------------------------------------------------------------

-- Inputs that cannot matter in a state are held at their idle value, so that
-- no two rules give the same successor.

function inputs_ok(cmd_ready : boolean; cxl_ready : boolean;
                   turn : turn_t) : boolean;
begin
  return (cmd_ready -> out_valid) &
         (cxl_ready -> cancel_count > 0) &
         (turn = OWN_TURN -> victim.valid) &
         (turn = OTHER_DROP -> CANCEL_DEPTH - cancel_count >= DROP_FREE);
end;

function nth_slot(p : 0 .. ENTRIES) : pointer_t;
var n : 0 .. ENTRIES;
    r : pointer_t;
begin
  r.valid := false;
  undefine r.slot;
  n := 0;
  for s : slot_t do
    n := n + 1;
    if n = p then
      r.valid := true;
      r.slot := s;
    end;
  end;
  return r;
end;

-- Choice p picks the p-th slot, or nothing when p is 0 and none is eligible.
function pick_ok(p : 0 .. ENTRIES) : boolean;
var r : pointer_t;
begin
  if p = 0 then
    return !any_eligible();
  end;
  r := nth_slot(p);
  return eligible(r.slot);
end;

ruleset p : 0 .. ENTRIES; cmd_ready : boolean; cxl_ready : boolean;
        turn : turn_t do

  ruleset k : kind_t; l : line_t do
    rule "request"
      ready & inputs_ok(cmd_ready, cxl_ready, turn) & pick_ok(p)
    ==>
    var kind : kind_t;
        line : line_t;
    begin
      kind := k;
      line := l;
      clock(true, false, kind, line, nth_slot(p), cmd_ready,
            cxl_ready, turn);
    end;
  end;

  rule "subchannel 1 merge"
    ready & inputs_ok(cmd_ready, cxl_ready, turn) & pick_ok(p)
  ==>
  var kind : kind_t;
      line : line_t;
  begin
    undefine kind;
    undefine line;
    clock(true, true, kind, line, nth_slot(p), cmd_ready, cxl_ready, turn);
  end;

  rule "no request"
    inputs_ok(cmd_ready, cxl_ready, turn) & pick_ok(p)
  ==>
  var kind : kind_t;
      line : line_t;
  begin
    undefine kind;
    undefine line;
    clock(false, false, kind, line, nth_slot(p), cmd_ready, cxl_ready,
          turn);
  end;
end;

-- The mesh tracks the request just accepted.
rule "track request"
  ingress.valid & !ingress.other & !live
==>
begin
  assert !ingress.tracked "tracked request without a live tag";
  ingress.tracked := true;
  live := true;
  expect_prefetch := ingress.kind = PREFETCH;
end;

-- Ticks expire a prefetch between any two cycles. A prefetch expires only
-- once it could be a victim, which loses no case because it can still expire
-- just before that cycle, and avoids states that differ only in the flag.
ruleset i : slot_t do
  rule "prefetch expires"
    entry[i].valid & entry[i].prefetch & !entry[i].expired &
    !entry[i].dep_valid & !is_slot(grant, i)
  ==>
  begin
    entry[i].expired := true;
  end;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

function places() : 0 .. 16;
var n : 0 .. 16;
begin
  n := 0;
  if ingress.valid & !ingress.other then
    if ingress.tracked then
      n := n + 1;
    end;
  end;
  for i : slot_t do
    if entry[i].valid then
      if entry[i].tracked then
        n := n + 1;
      end;
    end;
  end;
  if capture.valid then
    if capture.command.tracked then
      n := n + 1;
    end;
  end;
  for k := 0 to CREDITS - 1 do
    if k < out_count then
      if out_stage[k].tracked then
        n := n + 1;
      end;
    end;
  end;
  for k := 0 to CANCEL_DEPTH - 1 do
    if k < cancel_count then
      if cancel[k].tracked then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

invariant "tracked tag in one place"
  places() = (live ? 1 : 0);

invariant "credits match commands in flight"
  credits + (grant.valid ? 1 : 0) + (capture.valid ? 1 : 0) + out_count = CREDITS;

invariant "output register holds the head of the stage"
  out_valid -> out_count > 0;

invariant "written count less transferred count is the merges in the FIFO"
  count_distance(transferred, written) = merges_waiting();

invariant "dependency on an older queued entry of its line"
  forall i : slot_t do
    (entry[i].valid & entry[i].dep_valid) ->
      (entry[i].dep != i & entry[entry[i].dep].valid &
       entry[entry[i].dep].line = entry[i].line & older[entry[i].dep][i])
  end;

invariant "one tail per line"
  forall i : slot_t do forall j : slot_t do
    (i != j & entry[i].valid & entry[j].valid) ->
      !(entry[i].tail & entry[j].tail & entry[i].line = entry[j].line)
  end end;

invariant "row hit agrees with the open row"
  forall i : slot_t do
    entry[i].valid ->
      entry[i].row_hit = (open_row.valid & open_row.line = entry[i].line)
  end;

invariant "victim names a queued entry"
  victim.valid -> entry[victim.slot].valid;

cover "queue full" forall i : slot_t do entry[i].valid end;
cover "cancel FIFO full" cancel_count = CANCEL_DEPTH;
cover "ready low for the cancel FIFO"
  !ready & CANCEL_DEPTH - cancel_count < READY_FREE &
  (exists i : slot_t do !entry[i].valid end);
cover "tracked tag waits behind other cancels"
  cancel_count > 2 & cancel[2].tracked;

liveness "tracked request ends" !live;
