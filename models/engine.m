const
  PLANTED : 0;
  LAYOUT : 0;
  ERRORS : 1;
  COUNT_ERRORS : 1;
  SCOREBOARD : 1;
  SIFT_DRAIN : 1;

  ROWS : 4;
  GROUPS : 3;
  RANKS : 3;
  N : 2;
  SETS : 2;
  WAYS : 1;
  OVERFLOW : 1;
  HEAPS : 2;
  DEPTH : 4;

type
  group_t : 0..GROUPS-1;
  rank_t : 0..RANKS-1;
  row_t : 0..ROWS-1;
  entry_t : 0..ROWS;
  count_t : 0..ROWS;
  heap_t : 0..HEAPS-1;
  set_t : 0..SETS-1;
  tag_t : 0..1;
  fill_t : 0..N;
  slot_t : 0..N-1;
  way_index : 0..WAYS-1;
  spill_index : 0..OVERFLOW-1;

  -- candidates are the set's ways, then the overflow ways
  candidate_t : 0..WAYS+OVERFLOW;

  decision_t : enum { REJECT, ACCEPT, ALLOCATE, EVICT, RETRY, READ_ERROR };
  evict_t : enum { VICTIM_IN_SET, VICTIM_ANY };
  fault_t : enum { NO_FAULT, READ_FAULT, COUNT_FLIP };

  way_t : record
    valid : boolean;
    tag : tag_t;
    heap : heap_t;
  end;

  spill_way_t : record
    valid : boolean;
    set : set_t;
    tag : tag_t;
    heap : heap_t;
  end;

  ways_t : array [way_index] of way_t;
  spill_ways_t : array [spill_index] of spill_way_t;
  slots_t : array [slot_t] of rank_t;

  -- squashed is only kept by the variant that retires bubbles, and count_word only by
  -- the variants whose repair writes the count word that the row read
  probe_t : record
    valid : boolean;
    squashed : boolean;
    row : row_t;
    busy : boolean;
    ways : ways_t;
    start : candidate_t;
    spill : spill_ways_t;
    match : candidate_t;
    heap : heap_t;
    key : group_t;
    root : rank_t;
    fill : fill_t;
    corrupt : boolean;
    count : count_t;
    count_error : boolean;
    forwarded : boolean;
    count_word : count_t;
    decision : decision_t;
    target : candidate_t;
    victim : evict_t;
  end;

  sift_t : record
    valid : boolean;
    heap : heap_t;
    set : set_t;
    tag : tag_t;
    rank : rank_t;
  end;

  score_t : record
    valid : boolean;
    set : set_t;
    tag : tag_t;
  end;

  best_t : record
    count : fill_t;
    ranks : slots_t;
  end;

  -- an accept or allocation decided at S4, written in the next cycle
  commit_t : record
    valid : boolean;
    decision : decision_t;
    heap : heap_t;
    fill : fill_t;
    target : candidate_t;
    ways : ways_t;
    group : group_t;
    rank : rank_t;
  end;

  -- the words a read error at S4 found, held until the repair writes them back
  repair_t : record
    set : set_t;
    ways : ways_t;
    found : boolean;
    heap : heap_t;
    key : group_t;
    root : rank_t;
    fill : fill_t;
    count_known : boolean;
    count : count_t;
  end;

  -- a final decision at S4, whose count is written in the next cycle
  count_write_t : record
    valid : boolean;
    heap : heap_t;
    count : count_t;
  end;

var
  -- replay buffer by arrival index, the token at index sent
  row_group : array [row_t] of group_t;
  row_rank : array [row_t] of rank_t;
  sent : entry_t;
  token_sent : boolean;
  token_left : boolean;
  issue : entry_t;
  retire : entry_t;
  committed : array [row_t] of boolean;
  errors_left : 0..ERRORS;
  count_errors_left : 0..COUNT_ERRORS;

  -- probe pipeline, S1 to S4, and the write cycle after S4
  pipe : array [1..4] of probe_t;
  commit : commit_t;

  -- tables
  directory : array [set_t] of ways_t;
  spill_store : spill_ways_t;
  key_store : array [heap_t] of group_t;
  fill : array [heap_t] of fill_t;
  slots : array [heap_t] of slots_t;
  free : array [heap_t] of boolean;
  row_count : array [heap_t] of count_t;
  count_flipped : array [heap_t] of boolean;
  count_write : count_write_t;

  -- sift stages 0 and 1, and scoreboard entries in their clearing cycle
  sift : array [0..1] of sift_t;
  ending : array [0..1] of score_t;

  -- an eviction or read error decided at S4 in the cycle before
  evict_pending : boolean;
  error_pending : boolean;

  evicting : boolean;
  evict_case : evict_t;
  evict_set : set_t;

  repairing : boolean;
  repair : repair_t;

  -- the directory word before the last S4 write, read by one planted variant
  stale : record
    valid : boolean;
    age : 1..2;
    set : set_t;
    word : ways_t;
  end;

  -- fragments handed to the spill unit, and the top N sent, per group
  spilled : array [group_t] of best_t;
  expected : array [group_t] of best_t;

  -- rows of each group retired since its heap was allocated
  retired_rows : array [group_t] of count_t;

-- group layout

function group_set(g : group_t) : set_t;
begin
  if LAYOUT = 1 & g = 2 then
    return 1;
  end;
  return 0;
end;

function group_tag(g : group_t) : tag_t;
begin
  if LAYOUT = 0 & g = 2 then
    return 1;
  end;
  if LAYOUT = 1 & g = 1 then
    return 1;
  end;
  return 0;
end;

function row_set(r : row_t) : set_t;
begin
  return group_set(row_group[r]);
end;

function row_tag(r : row_t) : tag_t;
begin
  return group_tag(row_group[r]);
end;

-- top-N bookkeeping

procedure sort_slots(var s : slots_t);
var
  low : rank_t;
begin
  for pass : slot_t do
    for i : slot_t do
      if i + 1 < N then
        if s[i] > s[i + 1] then
          low := s[i + 1];
          s[i + 1] := s[i];
          s[i] := low;
        end;
      end;
    end;
  end;
end;

procedure best_add(var b : best_t; r : rank_t);
var
  position : slot_t;
  low : rank_t;
begin
  if b.count < N then
    b.ranks[b.count] := r;
    b.count := b.count + 1;
  else
    position := 0;
    for i : slot_t do
      if b.ranks[i] < b.ranks[position] then
        position := i;
      end;
    end;
    if r > b.ranks[position] then
      b.ranks[position] := r;
    end;
  end;

  -- kept ascending so that equal multisets compare equal
  for pass : slot_t do
    for i : slot_t do
      if i + 1 < b.count then
        if b.ranks[i] > b.ranks[i + 1] then
          low := b.ranks[i + 1];
          b.ranks[i + 1] := b.ranks[i];
          b.ranks[i] := low;
        end;
      end;
    end;
  end;
end;

-- the f highest slots are the heap's rows, the rest sentinels or equal to them
procedure heap_rows(var b : best_t; h : heap_t);
var
  sorted : slots_t;
begin
  sorted := slots[h];
  sort_slots(sorted);
  for i : slot_t do
    if i >= N - fill[h] then
      best_add(b, sorted[i]);
    end;
  end;
end;

-- scoreboard

function sift_busy(s : set_t; t : tag_t) : boolean;
begin
  for i : 0..1 do
    if sift[i].valid then
      if sift[i].set = s & sift[i].tag = t then
        return true;
      end;
    end;
    if ending[i].valid then
      if ending[i].set = s & ending[i].tag = t then
        return true;
      end;
    end;
  end;
  return false;
end;

function sift_empty() : boolean;
begin
  return !sift[0].valid & !sift[1].valid;
end;

function probe_empty() : boolean;
begin
  if commit.valid | count_write.valid then
    return false;
  end;
  for stage : 1..4 do
    if pipe[stage].valid then
      return false;
    end;
  end;
  return true;
end;

function in_flight(r : row_t) : boolean;
begin
  for stage : 1..4 do
    if pipe[stage].valid & !pipe[stage].squashed then
      if pipe[stage].row = r then
        return true;
      end;
    end;
  end;
  return false;
end;

function write_pointer() : 0..ROWS+1;
begin
  if token_sent then
    return sent + 1;
  end;
  return sent;
end;

function in_ready() : boolean;
begin
  if PLANTED = 6 then
    return write_pointer() - issue < DEPTH;
  end;
  return write_pointer() - retire < DEPTH;
end;

-- S2: tag match on the S1 directory word and the overflow store, then reads

procedure probe_read(var p : probe_t);
var
  s : set_t;
  t : tag_t;
  found : boolean;
begin
  s := row_set(p.row);
  t := row_tag(p.row);
  p.spill := spill_store;
  found := false;
  for c : 0..WAYS+OVERFLOW-1 do
    if !found & c >= p.start then
      if c < WAYS then
        if p.ways[c].valid & p.ways[c].tag = t then
          found := true;
          p.match := c;
          p.heap := p.ways[c].heap;
        end;
      elsif PLANTED != 13 then
        if p.spill[c - WAYS].valid & p.spill[c - WAYS].set = s
           & p.spill[c - WAYS].tag = t then
          found := true;
          p.match := c;
          p.heap := p.spill[c - WAYS].heap;
        end;
      end;
    end;
  end;
  if found then
    p.key := key_store[p.heap];
    p.root := slots[p.heap][0];
    p.fill := fill[p.heap];
    p.count := row_count[p.heap];
    p.count_error := count_flipped[p.heap];
    p.forwarded := false;
    if PLANTED = 18 | PLANTED = 20 then
      p.count_word := row_count[p.heap];
    end;
  else
    p.match := WAYS + OVERFLOW;
  end;
end;

-- A final decision's count replaces the word that a younger row of the same heap read
-- before the count was written, and that word's syndrome with it. Passing the count
-- on at S2 and S3 gives a row at S4 the decisions of the three cycles before.
procedure forward_count(var p : probe_t; h : heap_t; c : count_t);
begin
  if p.valid & !p.squashed & PLANTED != 19 then
    if p.match < WAYS + OVERFLOW then
      if p.heap = h then
        p.count := c;
        p.forwarded := true;
        if PLANTED != 20 then
          p.count_error := false;
        end;
      end;
    end;
  end;
end;

-- S3: decision

function pool_has_heap() : boolean;
begin
  for h : heap_t do
    if free[h] then
      return true;
    end;
  end;
  return false;
end;

procedure probe_decide(var p : probe_t);
var
  s : set_t;
  t : tag_t;
  later : boolean;
  way_free : boolean;
  spill_free : boolean;
begin
  s := row_set(p.row);
  t := row_tag(p.row);

  -- a row that read a bad word does not act on it, not even by a retry
  if p.corrupt then
    p.decision := READ_ERROR;
    return;
  end;

  -- hit
  if p.match < WAYS + OVERFLOW then
    if p.key = row_group[p.row] then
      if p.count_error then
        p.decision := READ_ERROR;
      elsif p.fill < N | row_rank[p.row] > p.root then
        p.decision := ACCEPT;
      else
        p.decision := REJECT;
      end;
      return;
    end;

    later := false;
    for c : 0..WAYS+OVERFLOW-1 do
      if c > p.match then
        if c < WAYS then
          if p.ways[c].valid & p.ways[c].tag = t then
            later := true;
          end;
        elsif PLANTED != 13 then
          if p.spill[c - WAYS].valid & p.spill[c - WAYS].set = s
             & p.spill[c - WAYS].tag = t then
            later := true;
          end;
        end;
      end;
    end;
    if later then
      p.decision := RETRY;
      return;
    end;
  end;

  -- miss
  way_free := false;
  for w : way_index do
    if !way_free & !p.ways[w].valid then
      way_free := true;
      p.target := w;
    end;
  end;
  spill_free := false;
  if !way_free then
    for o : spill_index do
      if !spill_free & !p.spill[o].valid then
        spill_free := true;
        p.target := WAYS + o;
      end;
    end;
  end;

  if (pool_has_heap() | PLANTED = 10) & (way_free | spill_free) then
    p.decision := ALLOCATE;
  else
    undefine p.target;
    p.decision := EVICT;
    if !way_free & !spill_free then
      p.victim := VICTIM_IN_SET;
    else
      p.victim := VICTIM_ANY;
    end;
  end;
end;

-- S4 steps

-- a retired row is only needed again by the result check, which keeps its own copy
procedure retire_row(r : row_t);
begin
  committed[r] := true;
  retire := retire + 1;
  undefine row_group[r];
  undefine row_rank[r];
end;

procedure launch_sift(h : heap_t; g : group_t; r : rank_t);
begin
  sift[0].valid := true;
  sift[0].heap := h;
  sift[0].set := group_set(g);
  sift[0].tag := group_tag(g);
  sift[0].rank := r;
end;

-- the writes and the launch of the commit decided at S4 in the cycle before
procedure write_commit();
var
  found : boolean;
  h : heap_t;
  s : set_t;
  t : tag_t;
  word : ways_t;
begin
  s := group_set(commit.group);
  t := group_tag(commit.group);
  if commit.decision = ACCEPT then
    if commit.fill < N then
      fill[commit.heap] := commit.fill + 1;
    end;
    launch_sift(commit.heap, commit.group, commit.rank);
  else
    found := false;
    for candidate : heap_t do
      if !found & free[candidate] then
        found := true;
        h := candidate;
      end;
    end;
    assert found "allocation from an empty heap pool";
    if commit.target < WAYS then
      word := commit.ways;
      word[commit.target].valid := true;
      word[commit.target].tag := t;
      word[commit.target].heap := h;
      if PLANTED = 9 then
        stale.valid := true;
        stale.age := 2;
        stale.set := s;
        stale.word := directory[s];
      end;
      directory[s] := word;
    else
      spill_store[commit.target - WAYS].valid := true;
      spill_store[commit.target - WAYS].set := s;
      spill_store[commit.target - WAYS].tag := t;
      spill_store[commit.target - WAYS].heap := h;
    end;
    free[h] := false;
    key_store[h] := commit.group;
    fill[h] := 1;
    row_count[h] := 1;
    count_flipped[h] := false;
    launch_sift(h, commit.group, commit.rank);
  end;
  undefine commit;
  commit.valid := false;
end;

-- younger rows that a state change squashes
function squashed_by(p : probe_t; d : decision_t; s : set_t; t : tag_t) : boolean;
begin
  if !p.valid | p.squashed then
    return false;
  end;
  if PLANTED = 1 & d = ACCEPT then
    return row_set(p.row) = s & row_tag(p.row) = t;
  end;
  return true;
end;

procedure drop(var p : probe_t);
var
  r : row_t;
begin
  if p.valid then
    r := p.row;
    undefine p;
    p.valid := PLANTED = 5;
    if PLANTED = 5 then
      p.row := r;
      p.squashed := true;
    end;
  end;
end;

-- sift stages: stage 0 compares m with the level 1 child, stage 1 writes m there

procedure sift_step();
var
  child : rank_t;
  moving : sift_t;
begin
  child := 0;
  if sift[0].valid & N > 1 then
    child := slots[sift[0].heap][1];
  end;

  undefine ending;
  for i : 0..1 do
    ending[i].valid := false;
  end;

  if sift[1].valid then
    slots[sift[1].heap][1] := sift[1].rank;
    ending[1].valid := true;
    ending[1].set := sift[1].set;
    ending[1].tag := sift[1].tag;
  end;
  undefine sift[1];
  sift[1].valid := false;

  if sift[0].valid then
    moving := sift[0];
    if N = 1 | moving.rank <= child then
      slots[moving.heap][0] := moving.rank;
      ending[0].valid := true;
      ending[0].set := moving.set;
      ending[0].tag := moving.tag;
    else
      slots[moving.heap][0] := child;
      sift[1] := moving;
    end;
  end;
  undefine sift[0];
  sift[0].valid := false;
end;

-- checks when the token leaves

procedure check_results();
var
  have : best_t;
  same : boolean;
begin
  for r : row_t do
    if r < sent then
      assert committed[r] "end token left ahead of a row";
    end;
  end;

  for g : group_t do
    have := spilled[g];
    for h : heap_t do
      if !free[h] then
        if key_store[h] = g then
          heap_rows(have, h);
        end;
      end;
    end;
    same := have.count = expected[g].count;
    for i : slot_t do
      if same & i < have.count then
        same := have.ranks[i] = expected[g].ranks[i];
      end;
    end;
    assert same "kept rows differ from the top N sent";
  end;
end;

-- one core clock

procedure clock(read_error : boolean; count_flip : boolean);
var
  s1 : probe_t;
  s2 : probe_t;
  s3 : probe_t;
  s4 : probe_t;
  fresh : probe_t;
  busy : boolean;
  squash : boolean;
  retry : boolean;
  held : boolean;
  writing : boolean;
  write_accepted : boolean;
  write_set : set_t;
  oldest : 0..3;
  evict_now : boolean;
  error_now : boolean;
  blocked : boolean;
  next_issue : entry_t;
  issue_ways : ways_t;
  counting : boolean;
  count_heap : heap_t;
  new_count : count_t;
  s : set_t;
  t : tag_t;
begin
  s1 := pipe[1];
  s2 := pipe[2];
  s3 := pipe[3];
  s4 := pipe[4];

  -- the token leaves on the pointers as they stand at the start of the cycle
  if token_sent & issue = sent & (retire = sent | PLANTED = 4)
     & sift_empty() & !commit.valid & !evicting & !repairing
     & !evict_pending & !error_pending then
    check_results();
    token_left := true;
    return;
  end;

  -- eviction and read error decisions of the cycle before
  evict_now := evict_pending;
  error_now := error_pending;
  evict_pending := false;
  error_pending := false;

  -- the cycle after an accept or allocation writes its tables and issues no row
  writing := commit.valid;
  write_accepted := commit.valid & commit.decision = ACCEPT;
  undefine write_set;
  if write_accepted then
    write_set := group_set(commit.group);
  end;

  -- a row issued now reads the directory as it stands before this cycle's writes
  undefine issue_ways;
  if issue < sent then
    issue_ways := directory[row_set(issue)];
    if PLANTED = 9 & stale.valid then
      if stale.set = row_set(issue) then
        issue_ways := stale.word;
      end;
    end;
  end;

  -- count of the S4 row
  counting := false;
  if s4.valid & !s4.squashed then
    if s4.decision = REJECT | s4.decision = ACCEPT
       | (PLANTED = 17 & s4.decision = READ_ERROR & s4.match < WAYS + OVERFLOW) then
      counting := true;
      count_heap := s4.heap;
      new_count := s4.count + 1;
    end;
  end;

  -- S3 decides on the words read at issue and S2, and on the forwarded count
  if counting then
    forward_count(s3, count_heap, new_count);
  end;
  if s3.valid & !s3.squashed then
    probe_decide(s3);
  end;

  -- S2 reads
  if s2.valid & !s2.squashed then
    probe_read(s2);
    if read_error then
      s2.corrupt := true;
      errors_left := errors_left - 1;
    end;
  end;
  if count_write.valid then
    forward_count(s2, count_write.heap, count_write.count);
  end;
  if counting then
    forward_count(s2, count_heap, new_count);
  end;

  -- S1 drops a row that the scoreboard found busy at issue
  held := false;
  if s1.valid & !s1.squashed then
    if s1.busy then
      held := true;
    end;
    undefine s1.busy;
  end;

  -- scoreboard as it stands at the start of the cycle
  busy := false;
  if issue < sent & SCOREBOARD = 1 then
    busy := sift_busy(row_set(issue), row_tag(issue));
  end;

  -- sift stages of earlier launches
  sift_step();

  if PLANTED = 9 & stale.valid then
    if stale.age = 2 then
      stale.age := 1;
    else
      undefine stale;
      stale.valid := false;
    end;
  end;

  if writing then
    write_commit();
  end;

  -- S4 commit
  squash := false;
  retry := false;
  next_issue := issue;
  if s4.valid & s4.squashed then
    -- bubbles are kept only by variant 5, which retires them
    retire := retire + 1;
  elsif s4.valid then
    s := row_set(s4.row);
    t := row_tag(s4.row);
    switch s4.decision
    case REJECT:
      retired_rows[row_group[s4.row]] := retired_rows[row_group[s4.row]] + 1;
      retire_row(s4.row);
      if PLANTED = 11 then
        retire := retire - 1;
      end;

    case ACCEPT:
      commit.valid := true;
      commit.decision := ACCEPT;
      commit.heap := s4.heap;
      commit.fill := s4.fill;
      commit.group := row_group[s4.row];
      commit.rank := row_rank[s4.row];
      retired_rows[commit.group] := retired_rows[commit.group] + 1;
      retire_row(s4.row);
      -- the younger rows go only when the row behind is of the accepted set
      if s3.valid & !s3.squashed & PLANTED != 22 then
        squash := row_set(s3.row) = s;
      end;
      next_issue := s4.row + 1;
      if PLANTED = 7 then
        next_issue := s4.row;
      end;

    case ALLOCATE:
      commit.valid := true;
      commit.decision := ALLOCATE;
      commit.target := s4.target;
      commit.ways := s4.ways;
      commit.group := row_group[s4.row];
      commit.rank := row_rank[s4.row];
      retired_rows[commit.group] := retired_rows[commit.group] + 1;
      retire_row(s4.row);
      squash := true;
      next_issue := s4.row + 1;

    case EVICT:
      assert !evicting & !evict_now "eviction decided while another is pending or in progress";
      evict_pending := true;
      evict_case := s4.victim;
      evict_set := s;
      squash := true;
      next_issue := s4.row;
      if PLANTED = 3 then
        next_issue := s4.row + 1;
      end;

    case READ_ERROR:
      if PLANTED = 8 then
        retire_row(s4.row);
      else
        error_pending := true;
        repair.set := s;
        repair.ways := s4.ways;
        repair.found := s4.match < WAYS + OVERFLOW;
        if repair.found then
          repair.heap := s4.heap;
          repair.key := s4.key;
          repair.root := s4.root;
          repair.fill := s4.fill;
          repair.count_known := !s4.forwarded;
          repair.count := s4.count;
          if PLANTED = 18 | PLANTED = 20 then
            repair.count_known := true;
            repair.count := s4.count_word;
          end;
        end;
        squash := true;
        next_issue := s4.row;
      end;

    case RETRY:
      -- the row goes back to S2 with its next way and the younger rows issue again
      retry := true;
      next_issue := s4.row + 1;
    end;
  end;

  -- The count write has a port of its own and is made a cycle after the decision. A
  -- flip stays in the word until it is written again.
  if count_write.valid then
    row_count[count_write.heap] := count_write.count;
    count_flipped[count_write.heap] := count_flip;
    if count_flip then
      count_errors_left := count_errors_left - 1;
    end;
  end;
  undefine count_write;
  count_write.valid := counting;
  if counting then
    count_write.heap := count_heap;
    count_write.count := new_count;
  end;

  -- the write cycle of an accept takes the younger rows of its set, the oldest of
  -- them with every row behind it
  oldest := 0;
  if write_accepted & !squash & !retry & PLANTED != 21 then
    if s1.valid & !s1.squashed then
      if row_set(s1.row) = write_set then
        oldest := 1;
      end;
    end;
    if s2.valid & !s2.squashed then
      if row_set(s2.row) = write_set then
        oldest := 2;
      end;
    end;
    if s3.valid & !s3.squashed then
      if row_set(s3.row) = write_set then
        oldest := 3;
      end;
    end;
  end;

  -- issue
  blocked := (evict_now & PLANTED != 15) | (error_now & PLANTED != 16);
  undefine fresh;
  fresh.valid := false;
  if !squash & !retry & !held & !blocked & !evicting & !repairing & issue < sent
     & (!writing | PLANTED = 14) then
    fresh.valid := true;
    fresh.squashed := false;
    fresh.row := issue;
    fresh.busy := busy;
    if !busy then
      fresh.ways := issue_ways;
    end;
    fresh.start := 0;
    fresh.corrupt := false;
  end;

  -- advance
  if squash then
    if squashed_by(s3, s4.decision, s, t) then
      drop(s3);
    end;
    if squashed_by(s2, s4.decision, s, t) then
      drop(s2);
    end;
    if held | squashed_by(s1, s4.decision, s, t) then
      drop(s1);
    end;
    pipe[4] := s3;
    pipe[3] := s2;
    pipe[2] := s1;
    issue := next_issue;
  elsif retry then
    if PLANTED != 2 then
      drop(s3);
      drop(s2);
    end;
    drop(s1);
    pipe[4] := s3;
    pipe[3] := s2;
    s4.start := s4.match + 1;
    s4.corrupt := false;
    undefine s4.count;
    undefine s4.count_error;
    undefine s4.forwarded;
    undefine s4.count_word;
    undefine s4.match;
    undefine s4.decision;
    pipe[2] := s4;
    issue := next_issue;
  elsif oldest = 3 then
    issue := s3.row;
    drop(s3);
    drop(s2);
    drop(s1);
    pipe[4] := s3;
    pipe[3] := s2;
    pipe[2] := s1;
  elsif oldest = 2 then
    issue := s2.row;
    drop(s2);
    drop(s1);
    pipe[4] := s3;
    pipe[3] := s2;
    pipe[2] := s1;
  elsif held | oldest = 1 then
    -- a busy row is dropped and the pointer returns to it
    pipe[4] := s3;
    pipe[3] := s2;
    undefine pipe[2];
    pipe[2].valid := false;
    issue := s1.row;
  else
    pipe[4] := s3;
    pipe[3] := s2;
    pipe[2] := s1;
    if fresh.valid then
      issue := issue + 1;
    end;
  end;
  pipe[1] := fresh;

  -- sequencers started from the decisions of the cycle before
  if evict_now then
    evicting := true;
  end;
  if error_now then
    repairing := true;
  end;

  -- fields that S4 no longer needs
  if pipe[4].valid & !pipe[4].squashed then
    switch pipe[4].decision
    case REJECT:
      undefine pipe[4].ways;
      undefine pipe[4].spill;
      undefine pipe[4].match;
      undefine pipe[4].key;
      undefine pipe[4].root;
      undefine pipe[4].fill;
      undefine pipe[4].count_word;
    case ACCEPT:
      undefine pipe[4].ways;
      undefine pipe[4].spill;
      undefine pipe[4].match;
      undefine pipe[4].key;
      undefine pipe[4].root;
      undefine pipe[4].count_word;
    case ALLOCATE:
      undefine pipe[4].spill;
      undefine pipe[4].match;
      undefine pipe[4].heap;
      undefine pipe[4].key;
      undefine pipe[4].root;
      undefine pipe[4].fill;
      undefine pipe[4].count;
      undefine pipe[4].count_word;
    case EVICT:
      undefine pipe[4].ways;
      undefine pipe[4].spill;
      undefine pipe[4].match;
      undefine pipe[4].heap;
      undefine pipe[4].key;
      undefine pipe[4].root;
      undefine pipe[4].fill;
      undefine pipe[4].count;
      undefine pipe[4].count_word;
    case READ_ERROR:
      undefine pipe[4].spill;
    case RETRY:
      undefine pipe[4].spill;
      undefine pipe[4].heap;
      undefine pipe[4].key;
      undefine pipe[4].root;
      undefine pipe[4].fill;
      undefine pipe[4].count;
      undefine pipe[4].count_word;
    end;
    if pipe[4].decision != READ_ERROR then
      undefine pipe[4].forwarded;
    end;
    undefine pipe[4].start;
    undefine pipe[4].corrupt;
    undefine pipe[4].count_error;
  end;
  for stage : 1..4 do
    if !pipe[stage].valid then
      undefine pipe[stage];
      pipe[stage].valid := false;
    end;
  end;
end;

startstate "after clear"
begin
  undefine row_group;
  undefine row_rank;
  sent := 0;
  token_sent := false;
  token_left := false;
  issue := 0;
  retire := 0;
  for r : row_t do
    committed[r] := false;
  end;
  errors_left := ERRORS;
  count_errors_left := COUNT_ERRORS;

  undefine pipe;
  for stage : 1..4 do
    pipe[stage].valid := false;
  end;
  undefine commit;
  commit.valid := false;

  undefine directory;
  for s : set_t do
    for w : way_index do
      directory[s][w].valid := false;
    end;
  end;
  undefine spill_store;
  for o : spill_index do
    spill_store[o].valid := false;
  end;
  undefine key_store;
  undefine fill;
  for h : heap_t do
    for i : slot_t do
      slots[h][i] := 0;
    end;
    free[h] := true;
    count_flipped[h] := false;
  end;
  undefine row_count;
  undefine count_write;
  count_write.valid := false;

  undefine sift;
  undefine ending;
  for i : 0..1 do
    sift[i].valid := false;
    ending[i].valid := false;
  end;
  evict_pending := false;
  error_pending := false;
  evicting := false;
  undefine evict_case;
  undefine evict_set;
  repairing := false;
  undefine repair;
  undefine stale;
  stale.valid := false;

  undefine spilled;
  undefine expected;
  for g : group_t do
    spilled[g].count := 0;
    expected[g].count := 0;
    retired_rows[g] := 0;
  end;
end;

-- eviction, once the probe and sift pipelines are empty

function victim_allowed(v : heap_t) : boolean;
begin
  if free[v] then
    return false;
  end;
  if evict_case = VICTIM_ANY then
    return true;
  end;
  for w : way_index do
    if directory[evict_set][w].valid & directory[evict_set][w].heap = v then
      return true;
    end;
  end;
  return false;
end;

function evict_ready() : boolean;
begin
  return evicting & probe_empty() & (sift_empty() | SIFT_DRAIN = 0);
end;

ruleset v : heap_t do
  rule "eviction takes victim"
    evict_ready() & victim_allowed(v)
  ==>
  begin
    heap_rows(spilled[key_store[v]], v);
    for i : slot_t do
      slots[v][i] := 0;
    end;

    -- The count leaves with the fragment and the group starts again from zero. Nothing
    -- is lost by not keeping the fragment counts, because the count is checked in
    -- every state and the eviction only moves it.
    retired_rows[key_store[v]] := 0;
    undefine row_count[v];
    count_flipped[v] := false;

    undefine fill[v];
    undefine key_store[v];
    free[v] := true;

    for s : set_t do
      for w : way_index do
        if directory[s][w].valid & PLANTED != 12 then
          if directory[s][w].heap = v then
            undefine directory[s][w];
            directory[s][w].valid := false;
          end;
        end;
      end;
    end;
    for o : spill_index do
      if spill_store[o].valid then
        if spill_store[o].heap = v then
          undefine spill_store[o];
          spill_store[o].valid := false;
        end;
      end;
    end;

    evicting := false;
    undefine evict_case;
    undefine evict_set;
  end;
end;

-- repair, once the probe and sift pipelines are empty

function repair_ready() : boolean;
begin
  return repairing & probe_empty() & sift_empty();
end;

function repair_current() : boolean;
begin
  for w : way_index do
    if directory[repair.set][w].valid != repair.ways[w].valid then
      return false;
    end;
    if repair.ways[w].valid then
      if directory[repair.set][w].tag != repair.ways[w].tag
         | directory[repair.set][w].heap != repair.ways[w].heap then
        return false;
      end;
    end;
  end;
  if repair.found then
    if free[repair.heap] then
      return false;
    end;
    if key_store[repair.heap] != repair.key | slots[repair.heap][0] != repair.root
       | fill[repair.heap] != repair.fill then
      return false;
    end;
  end;
  return true;
end;

-- The memories hold true values and the error belongs to the read, so the repair
-- would write back what they already hold. It only checks that they still do. The
-- count word is written for a row whose base was the word it read, because a flip
-- stays in the word until it is written.
rule "repair writes the corrected words"
  repair_ready()
==>
begin
  assert repair_current() "repair overwrites a word changed since its read";
  if repair.found then
    if repair.count_known then
      row_count[repair.heap] := repair.count;
      count_flipped[repair.heap] := false;
    end;
  end;
  repairing := false;
  undefine repair;
end;

-- inputs are written with the clock edge and seen from the next cycle

function can_clock(fault : fault_t) : boolean;
begin
  if fault = READ_FAULT then
    if errors_left = 0 | !pipe[2].valid | pipe[2].squashed then
      return false;
    end;
  end;

  -- a flip is stored by the count write of a reject or an accept
  if fault = COUNT_FLIP then
    if count_errors_left = 0 | !count_write.valid then
      return false;
    end;
  end;

  return !token_left & !evict_ready() & !repair_ready();
end;

procedure write_entry();
var
  w : entry_t;
begin
  w := write_pointer();
  if w >= DEPTH then
    assert committed[w - DEPTH] "input FIFO overflow";
  end;
end;

-- the two kinds of fault are never drawn in the same clock
ruleset fault : fault_t do
  rule "clock"
    can_clock(fault)
  ==>
  begin
    clock(fault = READ_FAULT, fault = COUNT_FLIP);
  end;

  ruleset g : group_t; r : rank_t do
    rule "clock, row arrives"
      can_clock(fault) & !token_sent & sent < ROWS & in_ready()
    ==>
    begin
      clock(fault = READ_FAULT, fault = COUNT_FLIP);
      write_entry();
      row_group[sent] := g;
      row_rank[sent] := r;
      best_add(expected[g], r);
      sent := sent + 1;
    end;
  end;

  rule "clock, end token arrives"
    can_clock(fault) & !token_sent & in_ready()
  ==>
  begin
    clock(fault = READ_FAULT, fault = COUNT_FLIP);
    write_entry();
    token_sent := true;
  end;
end;

rule "finished"
  token_left
==>
begin
end;

-- ownership

function way_count(h : heap_t) : 0..SETS*WAYS+OVERFLOW;
var
  count : 0..SETS*WAYS+OVERFLOW;
begin
  count := 0;
  for s : set_t do
    for w : way_index do
      if directory[s][w].valid then
        if directory[s][w].heap = h then
          count := count + 1;
        end;
      end;
    end;
  end;
  for o : spill_index do
    if spill_store[o].valid then
      if spill_store[o].heap = h then
        count := count + 1;
      end;
    end;
  end;
  return count;
end;

function ways_match_keys() : boolean;
begin
  for s : set_t do
    for w : way_index do
      if directory[s][w].valid then
        if free[directory[s][w].heap] then
          return false;
        end;
        if group_set(key_store[directory[s][w].heap]) != s
           | group_tag(key_store[directory[s][w].heap]) != directory[s][w].tag then
          return false;
        end;
      end;
    end;
  end;
  for o : spill_index do
    if spill_store[o].valid then
      if free[spill_store[o].heap] then
        return false;
      end;
      if group_set(key_store[spill_store[o].heap]) != spill_store[o].set
         | group_tag(key_store[spill_store[o].heap]) != spill_store[o].tag then
        return false;
      end;
    end;
  end;
  return true;
end;

invariant "every live heap has exactly one way"
  forall h : heap_t do
    free[h] | way_count(h) = 1
  end;

invariant "every way points at a live heap of its set and tag"
  ways_match_keys();

invariant "one heap per group"
  forall h : heap_t do
    forall k : heap_t do
      (h != k & !free[h] & !free[k]) -> key_store[h] != key_store[k]
    end
  end;

-- replay buffer

invariant "probe pipeline out of FIFO order"
  forall younger : 1..4 do
    forall older : 1..4 do
      (younger < older & pipe[younger].valid & !pipe[younger].squashed
       & pipe[older].valid & !pipe[older].squashed)
      -> pipe[younger].row > pipe[older].row
    end
  end;

invariant "row in flight at or beyond the issue pointer"
  forall stage : 1..4 do
    (pipe[stage].valid & !pipe[stage].squashed) -> pipe[stage].row < issue
  end;

invariant "retire pointer passed a row that has not taken effect"
  forall r : row_t do
    r < retire -> committed[r]
  end;

invariant "issue pointer behind the retire pointer"
  retire <= issue;

invariant "issue pointer passed a row that is neither in flight nor retired"
  forall r : row_t do
    r < issue -> (committed[r] | in_flight(r))
  end;

-- the token can be sent from any state where the FIFO has room, so this is as strong as
-- asking for the token to leave from every state, and much faster to prove
liveness "end token leaves"
  token_left | (!token_sent & in_ready());

-- row count

function heap_count_pending(h : heap_t) : boolean;
begin
  if count_write.valid then
    return count_write.heap = h;
  end;
  return false;
end;

function group_count(g : group_t) : 0..HEAPS*ROWS+1;
var
  total : 0..HEAPS*ROWS+1;
begin
  total := 0;
  for h : heap_t do
    if !free[h] then
      if key_store[h] = g then
        if heap_count_pending(h) then
          total := total + count_write.count;
        else
          total := total + row_count[h];
        end;
      end;
    end;
  end;

  -- an allocation's count is written with its key in the cycle after S4
  if commit.valid then
    if commit.decision = ALLOCATE & commit.group = g then
      total := total + 1;
    end;
  end;
  return total;
end;

invariant "each group's row count equals its retired rows"
  forall g : group_t do
    group_count(g) = retired_rows[g]
  end;
