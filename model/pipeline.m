-- Bank pipeline model

const
  CORES: 2;
  WAYS: 2;
  AGES: 8;
  WINDOW: 4;
  QUARTER: 2;
  SNOOP: 2;
  READ_STAGES: 3;
  TIMEOUT: 3;
  PROBE_WAIT_LIMIT: 4;

  -- Rules under test. A copy with one of them false must fail.
  RULE1_BYPASS: true;
  RULE2_WAIT: true;
  RULE5_CLEAR: true;
  RULE5_READS: true;
  RULE6_GUARD: true;

type
  core_t: 0..CORES-1;
  way_t: 0..WAYS-1;
  age_t: 0..AGES-1;
  quarter_t: 0..AGES/QUARTER-1;
  src_t: 0..SNOOP;
  stage_t: 1..READ_STAGES;
  probe_wait_t: 0..PROBE_WAIT_LIMIT;
  wait_t: 0..TIMEOUT;

  -- Inputs of one cycle. Every insert and probe goes to one line of the set.
  read_choice_t: enum { SCRUB_SET, OTHER_SET, PROBE_STORE, PROBE_SNOOP };
  insert_choice_t: enum { NO_INSERT, NEAR, FAR };

  entry_t: record
    core: core_t;
    age: age_t;
  end;

  -- stale: the load has retired at the core (ghost)
  way_rec_t: record
    valid: boolean;
    entry: entry_t;
    stale: boolean;
  end;

  read_way_t: record
    valid: boolean;
    entry: entry_t;
    stale_at_read: boolean;
    written: boolean;
  end;

  read_t: record
    busy: boolean;
    scrub: boolean;
    src: src_t;
    data: array[way_t] of read_way_t;
  end;

  -- before: accepted in an earlier cycle than the probe waiting in the spine or in B0
  insert_t: record
    busy: boolean;
    entry: entry_t;
    wait: wait_t;
    before: boolean;
    stale: boolean;
  end;

  probe_t: record
    busy: boolean;
    src: src_t;
    wait: probe_wait_t;
  end;

var
  retire_port: array[core_t] of age_t;
  retire_bank: array[core_t] of age_t;
  retire_bank_quarter: array[core_t] of quarter_t;

  ways: array[way_t] of way_rec_t;

  insert_slot: array[core_t] of insert_t;
  insert_turn: core_t;
  probe_slot: probe_t;

  b0_insert: insert_t;
  b0_probe: probe_t;

  reads: array[stage_t] of read_t;

-- Age arithmetic
function distance(age: age_t; pointer: age_t): age_t;
begin
  return (age + AGES - pointer) % AGES;
end;

function live(age: age_t; pointer: age_t): boolean;
begin
  return distance(age, pointer) < WINDOW;
end;

function quarter(age: age_t): quarter_t;
begin
  return age / QUARTER;
end;

-- Idle records
procedure idle_insert(var slot: insert_t);
begin
  undefine slot;
  slot.busy := false;
end;

procedure idle_probe(var slot: probe_t);
begin
  undefine slot;
  slot.busy := false;
end;

procedure idle_read(var stage: read_t);
begin
  undefine stage;
  stage.busy := false;
end;

procedure idle_way(var way: way_rec_t);
begin
  undefine way;
  way.valid := false;
end;

-- Mark the loads that retire at this edge
procedure retire_age(core: core_t; age: age_t);
begin
  for w: way_t do
    if ways[w].valid & ways[w].entry.core = core & ways[w].entry.age = age then
      ways[w].stale := true;
    endif;
  end;
  for c: core_t do
    if insert_slot[c].busy & insert_slot[c].entry.core = core & insert_slot[c].entry.age = age then
      insert_slot[c].stale := true;
    endif;
  end;
  if b0_insert.busy & b0_insert.entry.core = core & b0_insert.entry.age = age then
    b0_insert.stale := true;
  endif;
end;

-- A read way that was live at the read has retired since only if the port pointer has passed it, because the
-- pointer moves far less than the window during a read.
function stale_now(data: read_way_t): boolean;
begin
  return data.stale_at_read | !live(data.entry.age, retire_port[data.entry.core]);
end;

-- Shift every age of one core by whole quarters. Behaviour depends only on age differences and on quarter
-- differences, so the shifted state is equivalent and the state count drops by the number of quarters.
procedure shift_entry(var entry: entry_t; core: core_t; shift: age_t);
begin
  if entry.core = core then
    entry.age := (entry.age + AGES - shift) % AGES;
  endif;
end;

procedure normalize(core: core_t);
var
  shift: age_t;
begin
  shift := quarter(retire_port[core]) * QUARTER;
  retire_port[core] := (retire_port[core] + AGES - shift) % AGES;
  retire_bank[core] := (retire_bank[core] + AGES - shift) % AGES;
  retire_bank_quarter[core] := (retire_bank_quarter[core] + AGES / QUARTER - shift / QUARTER) % (AGES / QUARTER);
  for w: way_t do
    if ways[w].valid then
      shift_entry(ways[w].entry, core, shift);
    endif;
    for s: stage_t do
      if reads[s].busy & reads[s].data[w].valid then
        shift_entry(reads[s].data[w].entry, core, shift);
      endif;
    end;
  end;
  for c: core_t do
    if insert_slot[c].busy then
      shift_entry(insert_slot[c].entry, core, shift);
    endif;
  end;
  if b0_insert.busy then
    shift_entry(b0_insert.entry, core, shift);
  endif;
end;

-- Spine grants. While a probe waits, the bank's insert grant may go to one of the cores outside the model.
function insert_granted(core: core_t; outside: boolean): boolean;
begin
  return !outside & insert_slot[core].busy & (insert_turn = core | !insert_slot[1 - core].busy);
end;

function probe_granted(outside: boolean): boolean;
begin
  if !probe_slot.busy then
    return false;
  endif;
  if RULE2_WAIT then
    for c: core_t do
      if insert_slot[c].busy & insert_slot[c].before & !insert_granted(c, outside) then
        return false;
      endif;
    end;
  endif;
  return true;
end;

-- One read of the set in flight at a time keeps the state count within the time limit
function read_in_flight(): boolean;
begin
  return probe_slot.busy | b0_probe.busy | exists s: stage_t do s < READ_STAGES & reads[s].busy end;
end;

procedure accept_insert(core: core_t; choice: insert_choice_t);
begin
  insert_slot[core].busy := true;
  insert_slot[core].entry.core := core;
  insert_slot[core].entry.age := (retire_port[core] + ((choice = NEAR) ? 1 : WINDOW - 1)) % AGES;
  insert_slot[core].wait := 0;
  insert_slot[core].before := false;
  insert_slot[core].stale := false;
end;

-- Clock edge. Core 1 keeps its pointer and offers only near inserts.
ruleset read_choice: read_choice_t; insert0: insert_choice_t; insert1: insert_choice_t; move0: boolean;
        outside: boolean do
rule "edge"
  (!outside | probe_slot.busy)
  & (read_choice = OTHER_SET | !read_in_flight())
  & (insert0 = NO_INSERT | !insert_slot[0].busy | insert_granted(0, outside))
  & (insert1 != FAR)
  & (insert1 = NO_INSERT | !insert_slot[1].busy | insert_granted(1, outside))
==>
var
  write_way: way_t;
  writes: boolean;
  clear_way: array[way_t] of boolean;
  report_valid: array[core_t] of boolean;
  report_age: array[core_t] of age_t;
  next_read: read_t;
  judged: read_t;
  grant_core: core_t;
  grant_insert: boolean;
  grant_probe: boolean;
begin
  -- Decide the spine grants
  grant_insert := false;
  for c: core_t do
    if insert_granted(c, outside) then
      grant_core := c;
      grant_insert := true;
    endif;
  end;
  grant_probe := probe_granted(outside);

  -- Decide the write of the insert in B0
  writes := false;
  if b0_insert.busy & live(b0_insert.entry.age, retire_bank[b0_insert.entry.core]) then
    for w: way_t do
      if !writes & !ways[w].valid then
        writes := true;
        write_way := w;
      endif;
    end;
  endif;

  -- Read the set for the probe in B0, or scrub it
  undefine next_read;
  next_read.busy := false;
  if b0_probe.busy | read_choice = SCRUB_SET then
    next_read.busy := true;
    next_read.scrub := !b0_probe.busy;
    if b0_probe.busy then
      next_read.src := b0_probe.src;
    endif;
    for w: way_t do
      next_read.data[w].valid := ways[w].valid;
      next_read.data[w].written := false;
      if ways[w].valid then
        next_read.data[w].entry := ways[w].entry;
        next_read.data[w].stale_at_read := ways[w].stale;
      endif;
    end;
    if RULE1_BYPASS & b0_probe.busy & writes then
      next_read.data[write_way].valid := true;
      next_read.data[write_way].entry := b0_insert.entry;
      next_read.data[write_way].stale_at_read := b0_insert.stale;
    endif;

    -- Check that the probe reads every insert accepted before it
    if b0_probe.busy then
      for c: core_t do
        if insert_slot[c].busy & insert_slot[c].before & !insert_slot[c].stale then
          error "insert_then_probe_seen";
        endif;
      end;
      if b0_insert.busy & b0_insert.before & writes then
        assert next_read.data[write_way].valid & next_read.data[write_way].entry = b0_insert.entry
          "insert_then_probe_seen";
      endif;
    endif;
  endif;

  -- Judge the oldest read against the bank pointers
  for w: way_t do
    clear_way[w] := false;
  end;
  for c: core_t do
    report_valid[c] := false;
  end;
  judged := reads[READ_STAGES];
  if judged.busy then
    for w: way_t do
      if judged.data[w].valid then
        if !live(judged.data[w].entry.age, retire_bank[judged.data[w].entry.core]) then
          if !RULE6_GUARD | (!judged.data[w].written & !(writes & write_way = w)) then
            clear_way[w] := true;
          endif;
        elsif !judged.scrub & judged.data[w].entry.core != judged.src then
          if !report_valid[judged.data[w].entry.core]
             | distance(judged.data[w].entry.age, retire_bank[judged.data[w].entry.core])
               < distance(report_age[judged.data[w].entry.core], retire_bank[judged.data[w].entry.core]) then
            report_valid[judged.data[w].entry.core] := true;
            report_age[judged.data[w].entry.core] := judged.data[w].entry.age;
          endif;
        endif;
      endif;
    end;

    -- Check the report against the ghost state of the read
    if !judged.scrub then
      for c: core_t do
        for w: way_t do
          if judged.data[w].valid & judged.data[w].entry.core = c & c != judged.src then
            if !stale_now(judged.data[w]) then
              assert report_valid[c] "no_live_entry_missed";
              assert distance(report_age[c], retire_bank[c]) <= distance(judged.data[w].entry.age, retire_bank[c])
                "oldest_reported";
            endif;
            if report_valid[c] & report_age[c] = judged.data[w].entry.age & judged.data[w].stale_at_read then
              -- A second way of the same age may hold a live copy
              assert exists v: way_t do
                       v != w & judged.data[v].valid & judged.data[v].entry.core = c
                       & judged.data[v].entry.age = report_age[c] & !judged.data[v].stale_at_read
                     end "no_retired_report";
            endif;
          endif;
        end;
      end;
    endif;
  endif;

  -- Clear the quarter left by each bank pointer
  if RULE5_CLEAR then
    for c: core_t do
      if quarter(retire_bank[c]) != retire_bank_quarter[c] then
        for w: way_t do
          if ways[w].valid & ways[w].entry.core = c & quarter(ways[w].entry.age) = retire_bank_quarter[c] then
            clear_way[w] := true;
          endif;

          -- Clear it in the reads in flight too. A read taken before the clear would otherwise be judged after
          -- the pointer has moved on, and a retired age can then look live again.
          if RULE5_READS then
            if next_read.busy & next_read.data[w].valid & next_read.data[w].entry.core = c
               & quarter(next_read.data[w].entry.age) = retire_bank_quarter[c] then
              next_read.data[w].valid := false;
            endif;
            for s: stage_t do
              if s < READ_STAGES & reads[s].busy & reads[s].data[w].valid & reads[s].data[w].entry.core = c
                 & quarter(reads[s].data[w].entry.age) = retire_bank_quarter[c] then
                reads[s].data[w].valid := false;
              endif;
            end;
          endif;
        end;
      endif;
    end;
  endif;

  -- Apply clears, then the write
  for w: way_t do
    if clear_way[w] & ways[w].valid then
      assert ways[w].stale "no_live_entry_missed";
      idle_way(ways[w]);
    endif;
  end;
  if writes then
    ways[write_way].valid := true;
    ways[write_way].entry := b0_insert.entry;
    ways[write_way].stale := b0_insert.stale;
    for s: stage_t do
      if s < READ_STAGES & reads[s].busy then
        reads[s].data[write_way].written := true;
      endif;
    end;
  endif;

  -- Shift the read stages
  for s: stage_t do
    if s < READ_STAGES then
      reads[READ_STAGES + 1 - s] := reads[READ_STAGES - s];
    endif;
  end;
  reads[1] := next_read;

  -- Move requests into B0
  idle_insert(b0_insert);
  if grant_insert then
    b0_insert := insert_slot[grant_core];
    b0_insert.wait := 0;
    idle_insert(insert_slot[grant_core]);
    insert_turn := 1 - grant_core;
  endif;

  -- Reject inserts that waited too long
  for c: core_t do
    if insert_slot[c].busy then
      if insert_slot[c].wait = TIMEOUT then
        idle_insert(insert_slot[c]);
      else
        insert_slot[c].wait := insert_slot[c].wait + 1;
      endif;
    endif;
  end;
  idle_probe(b0_probe);
  if grant_probe then
    b0_probe := probe_slot;
    b0_probe.wait := 0;
    idle_probe(probe_slot);
  elsif probe_slot.busy then
    assert probe_slot.wait < PROBE_WAIT_LIMIT "no_handshake_deadlock";
    probe_slot.wait := probe_slot.wait + 1;
  endif;

  -- Accept a probe, behind the inserts still waiting
  if read_choice = PROBE_STORE | read_choice = PROBE_SNOOP then
    probe_slot.busy := true;
    probe_slot.src := (read_choice = PROBE_STORE) ? 1 : SNOOP;
    probe_slot.wait := 0;
    for c: core_t do
      if insert_slot[c].busy then
        insert_slot[c].before := true;
      endif;
    end;
  endif;

  -- Accept inserts
  if insert0 != NO_INSERT then
    accept_insert(0, insert0);
  endif;
  if insert1 != NO_INSERT then
    accept_insert(1, insert1);
  endif;

  -- Register the pointers
  for c: core_t do
    retire_bank_quarter[c] := quarter(retire_bank[c]);
    retire_bank[c] := retire_port[c];
  end;
  if move0 then
    retire_age(0, retire_port[0]);
    retire_port[0] := (retire_port[0] + 1) % AGES;
  endif;
  normalize(0);
end;
end;

startstate "reset"
begin
  for c: core_t do
    retire_port[c] := 0;
    retire_bank[c] := 0;
    retire_bank_quarter[c] := 0;
    idle_insert(insert_slot[c]);
  end;
  for w: way_t do
    idle_way(ways[w]);
  end;
  for s: stage_t do
    idle_read(reads[s]);
  end;
  insert_turn := 0;
  idle_probe(probe_slot);
  idle_probe(b0_probe);
  idle_insert(b0_insert);
end;
