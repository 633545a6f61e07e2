-- Checker message model

const
  CORES: 2;
  LINES: 2;
  WAYS: 2;
  AGES: 8;
  WINDOW: 4;
  QUARTER: 2;
  SNOOP: 2;
  LOADS: 2;
  OUTCOMES: 1;
  RETIRING_CORE: 1;

  -- Rules under test. A copy with one of them false must fail.
  RULE2_WAIT: true;
  RULE5_CLEAR: true;
  MERGE_KEEPS_OLDEST: true;
  SUBSTITUTE_MERGED: true;

  -- Core rule of the interface: a taken squash that names a retired age flushes every load in flight
  RETIRED_SQUASH_FLUSHES: true;

  -- Substitution when the output register is loaded. The design keeps it, but the copy without it passes, because
  -- the core rule above already flushes every load for a retired age.
  SUBSTITUTE_LOADED: true;

type
  core_t: 0..CORES-1;
  line_t: 0..LINES-1;
  way_t: 0..WAYS-1;
  age_t: 0..AGES-1;
  src_t: 0..SNOOP;
  load_index_t: 0..LOADS-1;
  load_count_t: 0..LOADS;
  outcome_index_t: 0..OUTCOMES-1;
  outcome_count_t: 0..OUTCOMES;

  load_state_t: enum { LOAD_PLAIN, LOAD_PENDING, LOAD_REGISTERED };

  -- in_bank: the insert of this load was written (ghost)
  -- offended: a probe found the load and no squash taken since covers it (ghost)
  load_t: record
    state: load_state_t;
    line: line_t;
    in_bank: boolean;
    offended: boolean;
  end;

  -- held_retires: loads retired while a squash is presented (ghost)
  core_rec_t: record
    retire: age_t;
    held_retires: 0..WINDOW-1;
    count: load_count_t;
    loads: array[load_index_t] of load_t;
    expected: array[outcome_index_t] of record age: age_t; flushed: boolean; end;
    expected_count: outcome_count_t;
  end;

  -- flushed: the load was squashed after the insert left the core (ghost)
  -- passed: the retire pointer has passed the age (ghost)
  insert_t: record
    valid: boolean;
    line: line_t;
    age: age_t;
    flushed: boolean;
    passed: boolean;
  end;

  probe_t: record
    valid: boolean;
    line: line_t;
    src: src_t;
    before: array[core_t] of boolean;
  end;

  way_rec_t: record
    valid: boolean;
    line: line_t;
    core: core_t;
    age: age_t;
    retired: boolean;
  end;

  outcome_t: record
    age: age_t;
    reject: boolean;
  end;

  held_t: record
    valid: boolean;
    age: age_t;
  end;

var
  cores: array[core_t] of core_rec_t;
  insert_slot: array[core_t] of insert_t;
  probe_slot: probe_t;
  ways: array[way_t] of way_rec_t;
  outcomes: array[core_t] of record
    entry: array[outcome_index_t] of outcome_t;
    count: outcome_count_t;
  end;
  bank_result: array[core_t] of held_t;
  squash_out: array[core_t] of held_t;
  squash_merge: array[core_t] of held_t;

-- Age arithmetic
function distance(age: age_t; pointer: age_t): age_t;
begin
  return (age + AGES - pointer) % AGES;
end;

function live(age: age_t; pointer: age_t): boolean;
begin
  return distance(age, pointer) < WINDOW;
end;

function older(a: age_t; b: age_t; pointer: age_t): boolean;
begin
  return distance(a, pointer) <= distance(b, pointer);
end;

function quarter(age: age_t): age_t;
begin
  return age / QUARTER;
end;

function age_of(core: core_t; index: load_index_t): age_t;
begin
  return (cores[core].retire + index) % AGES;
end;

-- Idle records
procedure idle_insert(var insert: insert_t);
begin
  undefine insert;
  insert.valid := false;
end;

procedure idle_probe(var probe: probe_t);
begin
  undefine probe;
  probe.valid := false;
end;

procedure idle_held(var held: held_t);
begin
  undefine held;
  held.valid := false;
end;

procedure idle_way(var way: way_rec_t);
begin
  undefine way;
  way.valid := false;
end;

-- Shift the ages of one core by whole quarters, which changes no outcome
procedure shift_age(var age: age_t; shift: age_t);
begin
  age := (age + AGES - shift) % AGES;
end;

procedure normalize(core: core_t);
var
  shift: age_t;
begin
  shift := quarter(cores[core].retire) * QUARTER;
  shift_age(cores[core].retire, shift);
  for i: outcome_index_t do
    if i < cores[core].expected_count then
      shift_age(cores[core].expected[i].age, shift);
    endif;
    if i < outcomes[core].count then
      shift_age(outcomes[core].entry[i].age, shift);
    endif;
  end;
  if insert_slot[core].valid then
    shift_age(insert_slot[core].age, shift);
  endif;
  for w: way_t do
    if ways[w].valid & ways[w].core = core then
      shift_age(ways[w].age, shift);
    endif;
  end;
  if squash_out[core].valid then
    shift_age(squash_out[core].age, shift);
  endif;
  if squash_merge[core].valid then
    shift_age(squash_merge[core].age, shift);
  endif;
  if bank_result[core].valid then
    shift_age(bank_result[core].age, shift);
  endif;
end;

-- Core side

-- Take an insert outcome, in acceptance order
procedure core_outcome(core: core_t; outcome: outcome_t);
var
  index: age_t;
begin
  if cores[core].expected_count = 0 then
    error "unexpected outcome: no insert in flight";
  endif;
  if cores[core].expected[0].age != outcome.age then
    error "unexpected outcome: age differs from the oldest insert in flight";
  endif;

  if !cores[core].expected[0].flushed then
    index := distance(outcome.age, cores[core].retire);
    if index >= cores[core].count then
      error "unexpected outcome: load not in flight";
    endif;
    switch cores[core].loads[index].state
      case LOAD_PENDING:
        if outcome.reject then
          cores[core].loads[index].state := LOAD_PLAIN;
        else
          cores[core].loads[index].state := LOAD_REGISTERED;
        endif;
      else
        error "unexpected outcome: load not waiting for one";
    endswitch;
  endif;

  for i: outcome_index_t do
    if i + 1 < cores[core].expected_count then
      cores[core].expected[i] := cores[core].expected[i + 1];
    endif;
  end;
  cores[core].expected_count := cores[core].expected_count - 1;
  undefine cores[core].expected[cores[core].expected_count];
end;

-- Take a squash: flush the named load and every younger one, or every load for a retired age
procedure core_squash(core: core_t; age: age_t);
var
  index: age_t;
begin
  index := distance(age, cores[core].retire);
  if RETIRED_SQUASH_FLUSHES & !live(age, cores[core].retire) then
    index := 0;
  endif;
  if index < cores[core].count then
    for i: load_index_t do
      if i >= index & i < cores[core].count then
        undefine cores[core].loads[i];
      endif;
    end;
    for i: outcome_index_t do
      if i < cores[core].expected_count
         & distance(cores[core].expected[i].age, cores[core].retire) >= index
         & distance(cores[core].expected[i].age, cores[core].retire) < cores[core].count then
        cores[core].expected[i].flushed := true;
      endif;
    end;
    if insert_slot[core].valid & distance(insert_slot[core].age, cores[core].retire) >= index
       & distance(insert_slot[core].age, cores[core].retire) < cores[core].count then
      insert_slot[core].flushed := true;
    endif;
    cores[core].count := index;
  endif;
end;

-- Spine and bank side

procedure push_outcome(core: core_t; age: age_t; reject: boolean);
begin
  assert outcomes[core].count < OUTCOMES "outcome queue overflow";
  outcomes[core].entry[outcomes[core].count].age := age;
  outcomes[core].entry[outcomes[core].count].reject := reject;
  outcomes[core].count := outcomes[core].count + 1;
end;

-- Name the retire pointer in place of a retired age
function substitute(core: core_t; age: age_t; enabled: boolean): age_t;
begin
  if enabled & !live(age, cores[core].retire) then
    return cores[core].retire;
  endif;
  return age;
end;

-- Load the output register, or merge into the second register keeping the oldest
procedure report(core: core_t; age: age_t);
var
  named: age_t;
begin
  if !squash_out[core].valid then
    squash_out[core].valid := true;
    squash_out[core].age := substitute(core, age, SUBSTITUTE_LOADED);
  else
    named := substitute(core, age, SUBSTITUTE_MERGED);
    if !squash_merge[core].valid | !MERGE_KEEPS_OLDEST | older(named, squash_merge[core].age, cores[core].retire) then
      squash_merge[core].valid := true;
      squash_merge[core].age := named;
    endif;
  endif;
end;

-- Insert port, ready while the spine holds no insert of the core and the outcome queue can take one more
ruleset c: core_t; l: line_t do
  rule "spine accepts an insert"
    cores[c].count < ((c = RETIRING_CORE) ? LOADS : 1) & !insert_slot[c].valid & cores[c].expected_count < OUTCOMES
  ==>
  begin
    cores[c].loads[cores[c].count].state := LOAD_PENDING;
    cores[c].loads[cores[c].count].line := l;
    cores[c].loads[cores[c].count].in_bank := false;
    cores[c].loads[cores[c].count].offended := false;
    insert_slot[c].valid := true;
    insert_slot[c].line := l;
    insert_slot[c].age := age_of(c, cores[c].count);
    insert_slot[c].flushed := false;
    insert_slot[c].passed := false;
    cores[c].expected[cores[c].expected_count].age := insert_slot[c].age;
    cores[c].expected[cores[c].expected_count].flushed := false;
    cores[c].expected_count := cores[c].expected_count + 1;
    cores[c].count := cores[c].count + 1;
  end;
end;

ruleset c: core_t do
  -- Only one core retires, to keep the state count within the time limit. Its pointer never passes a flushed
  -- insert in flight by more than three ages, and never moves more than three ages while a squash is presented.
  rule "core retires its oldest load"
    c = RETIRING_CORE & cores[c].count > 0 & cores[c].loads[0].state != LOAD_PENDING
    & (!squash_out[c].valid | cores[c].held_retires < WINDOW - 1)
    & !(insert_slot[c].valid & insert_slot[c].passed & distance(insert_slot[c].age, cores[c].retire) = AGES - 3)
  ==>
  var
    old_retire: age_t;
  begin
    old_retire := cores[c].retire;

    -- Mark what retires
    for w: way_t do
      if ways[w].valid & ways[w].core = c & ways[w].age = old_retire then
        ways[w].retired := true;
      endif;
    end;
    if insert_slot[c].valid & insert_slot[c].age = old_retire then
      insert_slot[c].passed := true;
    endif;

    -- Move the pointer
    for i: load_index_t do
      if i + 1 < cores[c].count then
        cores[c].loads[i] := cores[c].loads[i + 1];
      endif;
    end;
    cores[c].count := cores[c].count - 1;
    undefine cores[c].loads[cores[c].count];
    cores[c].retire := (old_retire + 1) % AGES;
    if squash_out[c].valid then
      cores[c].held_retires := cores[c].held_retires + 1;
    endif;

    -- Re-evaluate the merge register against the new pointer
    if squash_merge[c].valid then
      squash_merge[c].age := substitute(c, squash_merge[c].age, SUBSTITUTE_MERGED);
    endif;

    -- Clear the quarter the pointer left
    if RULE5_CLEAR & quarter(cores[c].retire) != quarter(old_retire) then
      for w: way_t do
        if ways[w].valid & ways[w].core = c & quarter(ways[w].age) = quarter(old_retire) then
          assert ways[w].retired "no_live_entry_missed";
          idle_way(ways[w]);
        endif;
      end;
    endif;

    normalize(c);
  end;

  rule "core takes a squash"
    squash_out[c].valid
  ==>
  var
    age: age_t;
  begin
    age := squash_out[c].age;
    idle_held(squash_out[c]);

    -- Present the merged offender unless the age taken covers it. The spine counts a retired age as covering
    -- nothing, even though the core flushes every load for it.
    if squash_merge[c].valid then
      if !live(age, cores[c].retire) | !older(age, squash_merge[c].age, cores[c].retire) then
        squash_out[c] := squash_merge[c];
      endif;
      idle_held(squash_merge[c]);
    endif;
    core_squash(c, age);
    if !squash_out[c].valid then
      cores[c].held_retires := 0;
    endif;
  end;

  -- The spine merges the bank's result after the core may have retired more loads
  rule "spine merges a bank result"
    bank_result[c].valid
  ==>
  begin
    report(c, bank_result[c].age);
    idle_held(bank_result[c]);
  end;

  rule "core takes an insert outcome"
    outcomes[c].count > 0
  ==>
  begin
    core_outcome(c, outcomes[c].entry[0]);
    for i: outcome_index_t do
      if i + 1 < outcomes[c].count then
        outcomes[c].entry[i] := outcomes[c].entry[i + 1];
      endif;
    end;
    outcomes[c].count := outcomes[c].count - 1;
    undefine outcomes[c].entry[outcomes[c].count];
  end;

  rule "bank takes an insert"
    insert_slot[c].valid
  ==>
  var
    chosen: way_t;
    found: boolean;
    index: age_t;
  begin
    found := false;
    if live(insert_slot[c].age, cores[c].retire) then
      for w: way_t do
        if !found & !ways[w].valid then
          found := true;
          chosen := w;
        endif;
      end;
      if found then
        ways[chosen].valid := true;
        ways[chosen].line := insert_slot[c].line;
        ways[chosen].core := c;
        ways[chosen].age := insert_slot[c].age;
        ways[chosen].retired := insert_slot[c].passed;
        if !insert_slot[c].flushed then
          index := distance(insert_slot[c].age, cores[c].retire);
          cores[c].loads[index].in_bank := true;
        endif;
      endif;
      push_outcome(c, insert_slot[c].age, !found);
    else
      -- Not live at the bank: the load has retired, so nothing is written and nothing is rejected
      assert insert_slot[c].passed "no_live_entry_missed";
      push_outcome(c, insert_slot[c].age, false);
    endif;
    idle_insert(insert_slot[c]);
    if probe_slot.valid then
      probe_slot.before[c] := false;
    endif;
  end;

  rule "insert times out in the spine"
    insert_slot[c].valid
  ==>
  begin
    push_outcome(c, insert_slot[c].age, true);
    idle_insert(insert_slot[c]);
    if probe_slot.valid then
      probe_slot.before[c] := false;
    endif;
  end;
end;

-- Probes

-- Every probe is a snoop, to keep the state count within the time limit. The pipeline model checks the core filter
-- of a store.
ruleset l: line_t do
  rule "spine accepts a probe"
    !probe_slot.valid
  ==>
  begin
    probe_slot.valid := true;
    probe_slot.line := l;
    probe_slot.src := SNOOP;
    for c: core_t do
      probe_slot.before[c] := insert_slot[c].valid;
    end;
  end;
end;

rule "bank judges a probe"
  probe_slot.valid & forall c: core_t do !bank_result[c].valid end
  & (!RULE2_WAIT | forall c: core_t do !probe_slot.before[c] end)
==>
var
  found: boolean;
  oldest: age_t;
begin
  for c: core_t do
    if c != probe_slot.src then
      found := false;
      for w: way_t do
        if ways[w].valid & ways[w].line = probe_slot.line & ways[w].core = c & live(ways[w].age, cores[c].retire) then
          assert !ways[w].retired "no_retired_report";
          if !found | older(ways[w].age, oldest, cores[c].retire) then
            found := true;
            oldest := ways[w].age;
          endif;
        endif;
      end;

      -- Compare with the loads the core holds
      for i: load_index_t do
        if i < cores[c].count & cores[c].loads[i].state != LOAD_PLAIN & cores[c].loads[i].line = probe_slot.line then
          if cores[c].loads[i].in_bank then
            assert found & distance(oldest, cores[c].retire) <= i "oldest_reported";
            cores[c].loads[i].offended := true;
          endif;
        endif;
      end;

      -- An insert accepted before the probe and still in the spine would be written after the judgement
      if probe_slot.before[c] & insert_slot[c].valid & !insert_slot[c].flushed & !insert_slot[c].passed
         & insert_slot[c].line = probe_slot.line then
        error "insert_then_probe_seen";
      endif;

      -- Only the retiring core's result waits for the spine. Another core's pointer cannot move meanwhile.
      if found & c = RETIRING_CORE then
        bank_result[c].valid := true;
        bank_result[c].age := oldest;
      elsif found then
        report(c, oldest);
      endif;
    endif;
  end;
  idle_probe(probe_slot);
end;

-- Scrubber and probe-read clears
rule "bank clears retired ways"
  exists w: way_t do ways[w].valid & !live(ways[w].age, cores[ways[w].core].retire) end
==>
begin
  for w: way_t do
    if ways[w].valid & !live(ways[w].age, cores[ways[w].core].retire) then
      assert ways[w].retired "no_live_entry_missed";
      idle_way(ways[w]);
    endif;
  end;
end;

startstate "reset"
begin
  for c: core_t do
    undefine cores[c];
    cores[c].retire := 0;
    cores[c].count := 0;
    cores[c].held_retires := 0;
    cores[c].expected_count := 0;
    idle_insert(insert_slot[c]);
    undefine outcomes[c];
    outcomes[c].count := 0;
    idle_held(squash_out[c]);
    idle_held(squash_merge[c]);
    idle_held(bank_result[c]);
  end;
  idle_probe(probe_slot);
  for w: way_t do
    idle_way(ways[w]);
  end;
end;

-- Every written load of a core is held until it retires or is flushed
invariant "no_live_entry_missed"
  forall c: core_t do
    forall i: load_index_t do
      (i < cores[c].count & cores[c].loads[i].state != LOAD_PLAIN & cores[c].loads[i].in_bank)
      -> exists w: way_t do
           ways[w].valid & ways[w].core = c & ways[w].age = age_of(c, i) & ways[w].line = cores[c].loads[i].line
         end
    end
  end;

-- A load found by a probe stays covered by a result or a squash until a taken squash flushes it or it retires
invariant "oldest_reported"
  forall c: core_t do
    (exists i: load_index_t do i < cores[c].count & cores[c].loads[i].offended end)
    -> (bank_result[c].valid | squash_out[c].valid)
  end;

-- A waiting probe only waits for an insert that is still in the spine, and the verifier's own deadlock check
-- covers the rest
invariant "no_handshake_deadlock"
  forall c: core_t do
    probe_slot.valid & probe_slot.before[c] -> insert_slot[c].valid
  end;
