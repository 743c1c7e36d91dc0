const
  PLANTED : 0;
  BUBBLE_BLOCKS : 1;
  SQUASH_EVERY_SET : 1;
  QUEUE_BY_AGE : 1;
  LAYOUT : 0;

  ROWS : 4;
  GROUPS : 3;
  RANKS : 3;
  N : 2;
  SETS : 2;
  WAYS : 1;
  OVERFLOW : 1;
  HEAPS : 2;
  QUEUE : 8;
  QUEUE_RESERVE : 4;
  SIFTS : 3;

type
  group_t : 0..GROUPS-1;
  rank_t : 0..RANKS-1;
  row_t : 0..ROWS-1;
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

  decision_t : enum { REJECT, ACCEPT, ALLOCATE, EVICT, RETRY };
  evict_t : enum { VICTIM_IN_SET, VICTIM_ANY };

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

  probe_t : record
    valid : boolean;
    row : row_t;
    squashed : boolean;
    ways : ways_t;
    start : candidate_t;
    spill : spill_ways_t;
    match : candidate_t;
    heap : heap_t;
    key : group_t;
    root : rank_t;
    fill : fill_t;
    decision : decision_t;
    target : candidate_t;
    victim : evict_t;
  end;

  sift_t : record
    heap : heap_t;
    set : set_t;
    tag : tag_t;
    rank : rank_t;
    started : boolean;
  end;

  best_t : record
    count : fill_t;
    ranks : slots_t;
  end;

var
  -- rows sent so far, in arrival order
  row_group : array [row_t] of group_t;
  row_rank : array [row_t] of rank_t;
  sent : count_t;
  token_sent : boolean;
  token_left : boolean;
  input_next : count_t;
  committed : array [row_t] of boolean;

  -- probe pipeline, S2 to S4
  pipe : array [2..4] of probe_t;
  queue : array [0..QUEUE-1] of row_t;
  queue_count : 0..QUEUE;

  -- tables
  directory : array [set_t] of ways_t;
  spill_store : spill_ways_t;
  key_store : array [heap_t] of group_t;
  fill : array [heap_t] of fill_t;
  slots : array [heap_t] of slots_t;
  free : array [heap_t] of boolean;

  sifts : array [0..SIFTS-1] of sift_t;
  sift_count : 0..SIFTS;

  evicting : boolean;
  evict_case : evict_t;
  evict_set : set_t;

  -- fragments handed to the spill unit, merged per group
  spilled : array [group_t] of best_t;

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

procedure best_add(var b : best_t; r : rank_t);
var
  low : rank_t;
  position : slot_t;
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

  -- keep ascending so that equal multisets compare equal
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

procedure heap_replace_root(h : heap_t; r : rank_t);
var
  low : rank_t;
begin
  slots[h][0] := r;
  for pass : slot_t do
    for i : slot_t do
      if i + 1 < N then
        if slots[h][i] > slots[h][i + 1] then
          low := slots[h][i + 1];
          slots[h][i + 1] := slots[h][i];
          slots[h][i] := low;
        end;
      end;
    end;
  end;
end;

-- scoreboard and issue

function sift_busy(s : set_t; t : tag_t) : boolean;
begin
  for i : 0..SIFTS-1 do
    if i < sift_count then
      if sifts[i].set = s & sifts[i].tag = t then
        return true;
      end;
    end;
  end;
  return false;
end;

function queued_in_set(s : set_t) : boolean;
begin
  for i : 0..QUEUE-1 do
    if i < queue_count then
      if row_set(queue[i]) = s then
        return true;
      end;
    end;
  end;
  return false;
end;

function bubble_in_set(s : set_t) : boolean;
begin
  for stage : 2..4 do
    if pipe[stage].valid then
      if pipe[stage].squashed & row_set(pipe[stage].row) = s then
        return true;
      end;
    end;
  end;
  return false;
end;

function may_issue(r : row_t; head : boolean) : boolean;
begin
  if sift_busy(row_set(r), row_tag(r)) then
    return false;
  end;
  if !head & queued_in_set(row_set(r)) then
    return false;
  end;
  if BUBBLE_BLOCKS = 1 & bubble_in_set(row_set(r)) then
    return false;
  end;
  return true;
end;

function engine_drained() : boolean;
begin
  for stage : 2..4 do
    if pipe[stage].valid then
      return false;
    end;
  end;
  return sift_count = 0;
end;

function token_at_head() : boolean;
begin
  return token_sent & !token_left & input_next = sent;
end;

function engine_empty() : boolean;
begin
  for stage : 2..4 do
    if pipe[stage].valid then
      return false;
    end;
  end;
  if PLANTED != 2 & queue_count > 0 then
    return false;
  end;
  return sift_count = 0 & !evicting;
end;

procedure queue_pop();
begin
  for i : 0..QUEUE-2 do
    if i + 1 < queue_count then
      queue[i] := queue[i + 1];
    end;
  end;
  queue_count := queue_count - 1;
  undefine queue[queue_count];
end;

procedure queue_push(r : row_t);
var
  position : 0..QUEUE;
begin
  assert queue_count < QUEUE "re-issue queue overflow";
  position := queue_count;
  if QUEUE_BY_AGE = 1 then
    for i : 0..QUEUE-1 do
      if i < queue_count & position = queue_count then
        if queue[i] > r then
          position := i;
        end;
      end;
    end;
  end;
  for i : 0..QUEUE-1 do
    if QUEUE - 1 - i > position & QUEUE - 1 - i <= queue_count then
      queue[QUEUE - 1 - i] := queue[QUEUE - 2 - i];
    end;
  end;
  queue[position] := r;
  queue_count := queue_count + 1;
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
      else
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
  else
    p.match := WAYS + OVERFLOW;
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

  -- hit
  if p.match < WAYS + OVERFLOW then
    if p.key = row_group[p.row] then
      if p.fill < N | row_rank[p.row] > p.root then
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
        else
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

  if pool_has_heap() & (way_free | spill_free) then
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

-- S4 commit steps

procedure check_commit(r : row_t);
begin
  assert !committed[r] "row committed twice";
  for j : row_t do
    if j < r then
      if row_group[j] = row_group[r] then
        assert committed[j] "rows of one group committed out of order";
      end;
    end;
  end;
  committed[r] := true;
end;

procedure launch_sift(h : heap_t; r : row_t);
begin
  assert sift_count < SIFTS "sift pipeline overflow";
  sifts[sift_count].heap := h;
  sifts[sift_count].set := row_set(r);
  sifts[sift_count].tag := row_tag(r);
  sifts[sift_count].rank := row_rank[r];
  sifts[sift_count].started := false;
  sift_count := sift_count + 1;
end;

procedure squash(var p : probe_t; s : set_t; t : tag_t; any_tag : boolean; everything : boolean);
begin
  if p.valid & !p.squashed then
    if everything | (row_set(p.row) = s & (any_tag | row_tag(p.row) = t)) then
      p.squashed := true;
    end;
  end;
end;

procedure bubble(var p : probe_t);
var
  r : row_t;
begin
  r := p.row;
  undefine p;
  p.valid := true;
  p.row := r;
  p.squashed := true;
end;

-- sift stages: the root and the heap contents are written at the first stage

procedure sift_step();
var
  kept : 0..SIFTS;
  moving_wins : boolean;
begin
  kept := 0;
  for i : 0..SIFTS-1 do
    if i < sift_count then
      if !sifts[i].started then
        moving_wins := N = 1 | sifts[i].rank <= slots[sifts[i].heap][N - 1];
        heap_replace_root(sifts[i].heap, sifts[i].rank);
        if !moving_wins then
          sifts[kept] := sifts[i];
          sifts[kept].started := true;
          kept := kept + 1;
        end;
      end;
    end;
  end;
  for i : 0..SIFTS-1 do
    if i >= kept then
      undefine sifts[i];
    end;
  end;
  sift_count := kept;
end;

-- checks when the token leaves

procedure check_results();
var
  expect : best_t;
  have : best_t;
  resident : boolean;
begin
  for r : row_t do
    if r < sent then
      assert committed[r] "end token left ahead of a row";
    end;
  end;

  for g : group_t do
    undefine expect;
    expect.count := 0;
    for r : row_t do
      if r < sent then
        if row_group[r] = g then
          best_add(expect, row_rank[r]);
        end;
      end;
    end;

    have := spilled[g];
    resident := false;
    for h : heap_t do
      if !free[h] then
        if key_store[h] = g then
          assert !resident "group holds two heaps";
          resident := true;
          for i : slot_t do
            if i >= N - fill[h] then
              best_add(have, slots[h][i]);
            end;
          end;
        end;
      end;
    end;
    assert have.count = expect.count "kept row count differs from the rows sent";
    for i : slot_t do
      if i < have.count then
        assert have.ranks[i] = expect.ranks[i] "kept rows differ from the top N sent";
      end;
    end;
  end;
end;

-- one core clock

procedure clock();
var
  s2 : probe_t;
  s3 : probe_t;
  s4 : probe_t;
  s1 : probe_t;
  hold : boolean;
  s : set_t;
  t : tag_t;
  h : heap_t;
  found : boolean;
  word : ways_t;
begin
  s2 := pipe[2];
  s3 := pipe[3];
  s4 := pipe[4];
  undefine s1;
  s1.valid := false;

  -- S3 decides on the words read at S2
  if s3.valid & !s3.squashed then
    probe_decide(s3);
  end;
  hold := s3.valid & !s3.squashed & s3.decision = RETRY;

  -- S2 reads
  if s2.valid & !s2.squashed then
    probe_read(s2);
  end;

  -- S1 issue
  if token_at_head() & engine_empty() then
    check_results();
    token_left := true;
  elsif !evicting & !hold then
    if queue_count > 0 & may_issue(queue[0], true) then
      s1.valid := true;
      s1.row := queue[0];
      queue_pop();
    elsif input_next < sent & QUEUE - queue_count >= QUEUE_RESERVE
          & may_issue(input_next, false) then
      s1.valid := true;
      s1.row := input_next;
      input_next := input_next + 1;
    end;
    if s1.valid then
      s1.squashed := false;
      s1.ways := directory[row_set(s1.row)];
      s1.start := 0;
    end;
  end;

  -- sift stages of earlier launches
  sift_step();

  -- S4 commit
  if s4.valid then
    if s4.squashed then
      queue_push(s4.row);
    else
      s := row_set(s4.row);
      t := row_tag(s4.row);
      switch s4.decision
      case REJECT:
        check_commit(s4.row);

      case ACCEPT:
        check_commit(s4.row);
        if s4.fill < N then
          fill[s4.heap] := s4.fill + 1;
        end;
        launch_sift(s4.heap, s4.row);
        squash(s3, s, t, false, false);
        squash(s2, s, t, false, false);
        squash(s1, s, t, false, false);

      case ALLOCATE:
        check_commit(s4.row);
        found := false;
        for candidate : heap_t do
          if !found & free[candidate] then
            found := true;
            h := candidate;
          end;
        end;
        assert found "allocation from an empty heap pool";
        if s4.target < WAYS then
          word := s4.ways;
          word[s4.target].valid := true;
          word[s4.target].tag := t;
          word[s4.target].heap := h;
          directory[s] := word;
        else
          spill_store[s4.target - WAYS].valid := true;
          spill_store[s4.target - WAYS].set := s;
          spill_store[s4.target - WAYS].tag := t;
          spill_store[s4.target - WAYS].heap := h;
        end;
        free[h] := false;
        key_store[h] := row_group[s4.row];
        fill[h] := 1;
        launch_sift(h, s4.row);
        squash(s3, s, t, PLANTED != 1, SQUASH_EVERY_SET = 1 & PLANTED != 1);
        squash(s2, s, t, PLANTED != 1, SQUASH_EVERY_SET = 1 & PLANTED != 1);
        squash(s1, s, t, PLANTED != 1, SQUASH_EVERY_SET = 1 & PLANTED != 1);

      case EVICT:
        evicting := true;
        evict_case := s4.victim;
        evict_set := s;
        queue_push(s4.row);
        squash(s3, s, t, true, true);
        squash(s2, s, t, true, true);
        squash(s1, s, t, true, true);
      end;
    end;
  end;

  -- advance
  if hold & !s3.squashed then
    s3.start := s3.match + 1;
    undefine s3.spill;
    undefine s3.match;
    undefine s3.heap;
    undefine s3.key;
    undefine s3.root;
    undefine s3.fill;
    undefine s3.decision;
    pipe[2] := s3;
    pipe[3] := s2;
    undefine pipe[4];
    pipe[4].valid := false;
  else
    pipe[4] := s3;
    pipe[3] := s2;
    pipe[2] := s1;
  end;
  for stage : 2..4 do
    if pipe[stage].valid & pipe[stage].squashed then
      bubble(pipe[stage]);
    end;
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
  input_next := 0;
  for r : row_t do
    committed[r] := false;
  end;

  undefine pipe;
  for stage : 2..4 do
    pipe[stage].valid := false;
  end;
  undefine queue;
  queue_count := 0;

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
  end;

  undefine sifts;
  sift_count := 0;
  evicting := false;
  undefine evict_case;
  undefine evict_set;

  undefine spilled;
  for g : group_t do
    spilled[g].count := 0;
  end;
end;

-- eviction step, once the probe and sift pipelines are empty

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

ruleset v : heap_t do
  rule "eviction takes victim"
    evicting & engine_drained() & victim_allowed(v)
  ==>
  var
    g : group_t;
  begin
    g := key_store[v];
    for i : slot_t do
      if i >= N - fill[v] then
        best_add(spilled[g], slots[v][i]);
      end;
      slots[v][i] := 0;
    end;
    undefine fill[v];
    undefine key_store[v];
    free[v] := true;

    for s : set_t do
      for w : way_index do
        if directory[s][w].valid then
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

-- inputs arrive with the clock edge and are seen from the next cycle

rule "clock"
  !token_left & !(evicting & engine_drained())
==>
begin
  clock();
end;

ruleset g : group_t; r : rank_t do
  rule "clock, row arrives"
    !token_left & !token_sent & sent < ROWS & !(evicting & engine_drained())
  ==>
  begin
    clock();
    row_group[sent] := g;
    row_rank[sent] := r;
    sent := sent + 1;
  end;
end;

rule "clock, end token arrives"
  !token_left & !token_sent & !(evicting & engine_drained())
==>
begin
  clock();
  token_sent := true;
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

liveness "end token leaves"
  token_left;
