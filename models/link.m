const
  PLANTED : 0;
  TRAINING_WAIT : 1;

  CREDITS : 2;
  SEQ_MOD : 4;
  ROW_FRAMES : 2;
  FORWARD_DEPTH : 2;
  BACK_DEPTH : 1;

type
  seq_t : 0..SEQ_MOD-1;
  replay_t : 0..3;
  tag_t : scalarset(2);
  index_t : 0..ROW_FRAMES;
  kind_t : enum { ROW, END_MARK, BLOCK };

  payload_t : record
    kind : kind_t;
    tag : tag_t;
    index : index_t;
  end;

  -- stale marks messages sent before the far end saw the latest training request
  message_t : record
    payload : payload_t;
    seq : seq_t;
    good : boolean;
    stale : boolean;
  end;

  word_t : record
    train : boolean;
    aligned : boolean;
    running : boolean;
    tag : tag_t;
    replay : replay_t;
    limit : seq_t;
    ack : seq_t;
    stale : boolean;
  end;

  rx_mode_t : enum { RX_WAIT, RX_TRAINING, RX_ALIGNED };
  tx_mode_t : enum { TX_RESET, TX_TRAINING, TX_RUNNING };
  card_t : enum { DONE, ARMED, RUN, ABORT };

var
  forward : array [0..FORWARD_DEPTH-1] of message_t;
  forward_count : 0..FORWARD_DEPTH;
  back : array [0..BACK_DEPTH-1] of word_t;
  back_count : 0..BACK_DEPTH;

  -- receiver
  rx_mode : rx_mode_t;
  expected : seq_t;
  pending : boolean;
  replay : replay_t;
  read_frames : seq_t;
  row_count : index_t;
  fifo : array [0..CREDITS-1] of payload_t;
  fifo_count : 0..CREDITS;

  -- transmitter
  tx_mode : tx_mode_t;
  tx_ack : seq_t;
  tx_limit : seq_t;
  tx_next : seq_t;
  tx_high : seq_t;
  tx_used : seq_t;
  tx_replay : replay_t;
  tx_buffer : array [seq_t] of payload_t;
  tx_query : boolean;
  tx_tag : tag_t;
  tx_made : index_t;
  tx_running : boolean;
  tx_running_tag : tag_t;

  -- core and query control
  card : card_t;
  card_tag : tag_t;
  core_next : index_t;
  completed : boolean;

  -- set once, after which no fault, reset or abort happens
  calm : boolean;

function distance(later : seq_t; earlier : seq_t) : seq_t;
begin
  return (later + SEQ_MOD - earlier) % SEQ_MOD;
end;

function increment(s : seq_t) : seq_t;
begin
  return (s + 1) % SEQ_MOD;
end;

-- channel operations

procedure forward_remove(position : 0..FORWARD_DEPTH-1);
begin
  for i : 0..FORWARD_DEPTH-1 do
    if i >= position & i + 1 < forward_count then
      forward[i] := forward[i + 1];
    end;
  end;
  forward_count := forward_count - 1;
  undefine forward[forward_count];
end;

procedure forward_send(m : message_t);
begin
  assert forward_count < FORWARD_DEPTH "forward channel full";
  forward[forward_count] := m;
  forward_count := forward_count + 1;
end;

procedure mark_forward_stale();
begin
  for i : 0..FORWARD_DEPTH-1 do
    if i < forward_count then
      forward[i].stale := true;
    end;
  end;
end;

function back_stale() : boolean;
begin
  for i : 0..BACK_DEPTH-1 do
    if i < back_count then
      if back[i].stale then
        return true;
      end;
    end;
  end;
  return false;
end;

function forward_stale() : boolean;
begin
  for i : 0..FORWARD_DEPTH-1 do
    if i < forward_count then
      if forward[i].stale then
        return true;
      end;
    end;
  end;
  return false;
end;

-- The transmitter has consumed every word sent before the request once the
-- last stale word is gone, so whatever it sent up to then is stale too.
procedure back_remove(position : 0..BACK_DEPTH-1);
var
  was_stale : boolean;
begin
  was_stale := back[position].stale;
  for i : 0..BACK_DEPTH-1 do
    if i >= position & i + 1 < back_count then
      back[i] := back[i + 1];
    end;
  end;
  back_count := back_count - 1;
  undefine back[back_count];
  if was_stale & !back_stale() then
    mark_forward_stale();
  end;
end;

-- receiver

procedure rx_request();
begin
  expected := 0;
  pending := false;
  read_frames := 0;
  row_count := 0;
  undefine fifo;
  fifo_count := 0;

  if TRAINING_WAIT = 1 then
    rx_mode := RX_WAIT;
    for i : 0..BACK_DEPTH-1 do
      if i < back_count then
        back[i].stale := true;
      end;
    end;
    if back_count = 0 then
      mark_forward_stale();
    end;
  else
    rx_mode := RX_TRAINING;
  end;
end;

procedure rx_accept(m : message_t);
begin
  assert fifo_count < CREDITS "row FIFO overrun";
  fifo[fifo_count] := m.payload;
  fifo_count := fifo_count + 1;
  expected := increment(expected);
  pending := false;

  if m.payload.kind = ROW then
    assert row_count < ROW_FRAMES "more row frames than the query holds";
    row_count := row_count + 1;
  else
    assert m.payload.index = row_count "end frame count mismatch";
    row_count := 0;
  end;
end;

procedure rx_frame(m : message_t);
var
  offset : seq_t;
begin
  offset := distance(m.seq, expected);
  if !m.good | (offset >= 1 & offset < SEQ_MOD / 2) then
    if !pending then
      pending := true;
      replay := (replay + 1) % 4;
    end;
  elsif offset = 0 then
    rx_accept(m);
  end;
end;

-- transmitter

procedure tx_drop_query();
begin
  tx_query := false;
  undefine tx_tag;
  tx_made := 0;
end;

procedure tx_clear();
begin
  undefine tx_buffer;
  tx_running := false;
  undefine tx_running_tag;
  tx_limit := 0;
  if PLANTED != 3 then
    tx_ack := 0;
    tx_next := 0;
    tx_high := 0;
  else
    tx_ack := tx_high;
    tx_next := tx_high;
  end;
  if PLANTED = 1 then
    tx_used := tx_high;
  end;
end;

procedure tx_word(w : word_t);
var
  sent : seq_t;
  moved : seq_t;
begin
  if tx_mode != TX_RESET then
    tx_running := w.running;
    if w.running then
      tx_running_tag := w.tag;
    else
      undefine tx_running_tag;
    end;
    if tx_query & tx_made > 0 & !(w.running & w.tag = tx_tag) then
      tx_drop_query();
    end;
  end;

  switch tx_mode
  case TX_RESET:
    if w.train then
      tx_mode := TX_TRAINING;
    end;

  case TX_TRAINING:
    if !w.train then
      assert w.aligned "training request cleared without alignment";
      if PLANTED != 3 then
        assert w.ack = 0 "training ended with a non-zero acknowledgment";
      end;
      tx_mode := TX_RUNNING;
      tx_limit := w.limit;
      tx_replay := w.replay;
    end;

  case TX_RUNNING:
    if w.train then
      tx_mode := TX_TRAINING;
      tx_clear();
    else
      assert w.aligned "aligned flag cleared without a training request";

      -- acknowledgment
      sent := distance(tx_high, tx_ack);
      moved := distance(w.ack, tx_ack);
      assert moved <= sent "acknowledgment beyond the frames sent";
      for s : seq_t do
        if distance(s, tx_ack) < moved then
          undefine tx_buffer[s];
        end;
      end;
      if distance(tx_next, tx_ack) < moved then
        tx_next := w.ack;
      end;
      tx_ack := w.ack;

      -- credit limit
      assert distance(w.limit, tx_high) <= CREDITS "credit limit beyond the FIFO space";
      tx_limit := w.limit;

      -- replay request
      if w.replay != tx_replay then
        tx_replay := w.replay;
        tx_next := tx_ack;
      end;
    end;
  end;
end;

function tx_credit() : boolean;
var
  room : seq_t;
begin
  if PLANTED = 1 then
    room := distance(tx_limit, tx_used);
  else
    room := distance(tx_limit, tx_high);
  end;
  return room >= 1 & room <= SEQ_MOD / 2;
end;

-- start

startstate "after power-up"
begin
  undefine forward;
  forward_count := 0;
  undefine back;
  back_count := 0;

  undefine fifo;
  replay := 0;
  rx_request();

  tx_mode := TX_RESET;
  tx_ack := 0;
  tx_next := 0;
  tx_high := 0;
  undefine tx_used;
  tx_replay := 0;
  tx_clear();
  tx_drop_query();

  card := DONE;
  undefine card_tag;
  core_next := 0;
  completed := false;
  calm := false;
end;

-- transmitter rules

rule "tx sends training block"
  tx_mode = TX_TRAINING & forward_count < FORWARD_DEPTH
==>
var
  m : message_t;
begin
  undefine m;
  m.payload.kind := BLOCK;
  m.good := true;
  m.stale := false;
  forward_send(m);
end;

rule "tx replays frame"
  tx_mode = TX_RUNNING & tx_next != tx_high & forward_count < FORWARD_DEPTH
==>
var
  m : message_t;
begin
  m.payload := tx_buffer[tx_next];
  m.seq := tx_next;
  m.good := true;
  m.stale := false;
  forward_send(m);
  tx_next := increment(tx_next);
  if PLANTED = 1 then
    tx_used := increment(tx_used);
  end;
end;

rule "tx sends new frame"
  tx_mode = TX_RUNNING & tx_next = tx_high & tx_query & tx_credit()
  & tx_running & tx_running_tag = tx_tag & forward_count < FORWARD_DEPTH
==>
var
  m : message_t;
begin
  undefine m;
  if tx_made < ROW_FRAMES then
    m.payload.kind := ROW;
  else
    m.payload.kind := END_MARK;
  end;
  m.payload.tag := tx_tag;
  m.payload.index := tx_made;
  m.seq := tx_high;
  m.good := true;
  m.stale := false;

  tx_buffer[tx_high] := m.payload;
  forward_send(m);
  tx_high := increment(tx_high);
  tx_next := tx_high;
  if PLANTED = 1 then
    tx_used := increment(tx_used);
  end;

  if tx_made < ROW_FRAMES then
    tx_made := tx_made + 1;
  else
    tx_query := false;
    undefine tx_tag;
    tx_made := 0;
  end;
end;

rule "tx takes back-channel word"
  back_count > 0
==>
var
  w : word_t;
begin
  w := back[0];
  back_remove(0);
  tx_word(w);
end;

rule "tx goes back after acknowledgment timeout"
  tx_mode = TX_RUNNING & tx_ack != tx_high & tx_next != tx_ack
==>
begin
  tx_next := tx_ack;
end;

-- receiver rules

rule "rx takes forward message"
  forward_count > 0
==>
var
  m : message_t;
begin
  m := forward[0];
  forward_remove(0);
  switch rx_mode
  case RX_WAIT:

  case RX_TRAINING:
    if m.payload.kind = BLOCK then
      rx_mode := RX_ALIGNED;
    end;

  case RX_ALIGNED:
    if m.payload.kind != BLOCK then
      rx_frame(m);
    end;
  end;
end;

rule "rx sends back-channel word"
  back_count < BACK_DEPTH
==>
var
  w : word_t;
begin
  w.train := rx_mode != RX_ALIGNED;
  w.aligned := rx_mode = RX_ALIGNED;
  w.running := card = RUN;
  if card = RUN then
    w.tag := card_tag;
  else
    undefine w.tag;
  end;
  w.replay := replay;
  w.limit := (read_frames + CREDITS) % SEQ_MOD;
  w.ack := expected;
  w.stale := false;
  back[back_count] := w;
  back_count := back_count + 1;
end;

rule "rx replay request times out"
  rx_mode = RX_ALIGNED & pending
==>
begin
  pending := false;
end;

-- The wait ends only when both channels hold nothing sent before the
-- transmitter saw the request, which a fixed wait longer than the round trip
-- guarantees in the hardware.
rule "rx training wait ends"
  rx_mode = RX_WAIT & !back_stale() & !forward_stale()
==>
begin
  rx_mode := RX_TRAINING;
end;

rule "core reads row FIFO"
  card = RUN & fifo_count > 0
==>
var
  entry : payload_t;
begin
  entry := fifo[0];
  for i : 0..CREDITS-2 do
    fifo[i] := fifo[i + 1];
  end;
  fifo_count := fifo_count - 1;
  undefine fifo[fifo_count];

  assert entry.tag = card_tag "entry of another query";
  if entry.kind = ROW then
    assert entry.index = core_next "row lost, repeated or out of order";
    core_next := core_next + 1;
    read_frames := increment(read_frames);
  else
    assert core_next = ROW_FRAMES "end marker ahead of a row";
    card := DONE;
    completed := true;
    if PLANTED != 2 then
      read_frames := increment(read_frames);
    end;
  end;
end;

-- host and query control

-- the source gets the query's rows at the same time
ruleset tag : tag_t do
rule "host arms query"
  card = DONE & (isundefined(card_tag) | tag != card_tag)
==>
begin
  card := ARMED;
  card_tag := tag;
  core_next := 0;
  completed := false;
  tx_query := true;
  tx_tag := card_tag;
  tx_made := 0;
end;
end;

rule "half aligned, query runs"
  card = ARMED & rx_mode = RX_ALIGNED
==>
begin
  card := RUN;
end;

rule "query aborts"
  !calm & (card = ARMED | card = RUN)
==>
begin
  card := ABORT;
  rx_request();
end;

rule "abort ends after retraining"
  card = ABORT & rx_mode = RX_ALIGNED
==>
begin
  card := DONE;
end;

rule "receiver reset or alignment loss"
  !calm
==>
begin
  rx_request();
  if card = ARMED | card = RUN then
    card := ABORT;
  end;
end;

-- The forwarded clock stops for longer than the loss detection, so both
-- channels drain and the receiver is held in reset.
rule "transmitter reset"
  !calm
==>
begin
  undefine forward;
  forward_count := 0;
  undefine back;
  back_count := 0;

  tx_mode := TX_RESET;
  tx_ack := 0;
  tx_next := 0;
  tx_high := 0;
  tx_clear();
  tx_drop_query();

  rx_request();
  if card = ARMED | card = RUN then
    card := ABORT;
  end;
end;

-- faults

ruleset i : 0..FORWARD_DEPTH-1 do
  rule "forward message lost"
    !calm & i < forward_count
  ==>
  begin
    forward_remove(i);
  end;

end;

-- A frame is corrupted as it arrives, which loses nothing because only the
-- head of the channel is ever observed.
rule "forward frame corrupted"
  !calm & forward_count > 0 & forward[0].payload.kind != BLOCK & forward[0].good
==>
begin
  forward[0].good := false;
end;

ruleset i : 0..BACK_DEPTH-1 do
  rule "back-channel word lost"
    !calm & i < back_count
  ==>
  begin
    back_remove(i);
  end;
end;

rule "faults stop"
  !calm
==>
begin
  calm := true;
end;

-- properties

invariant "credit count matches the row FIFO"
  distance(expected, read_frames) = fifo_count;

invariant "transmitter holds at most the credit window"
  tx_mode = TX_RUNNING -> distance(tx_high, tx_ack) <= CREDITS;

invariant "both ends count from the same training"
  (tx_mode = TX_RUNNING & rx_mode = RX_ALIGNED)
  -> (distance(expected, tx_ack) <= distance(tx_high, tx_ack)
      & distance(tx_limit, tx_high) <= CREDITS);

liveness "a query completes"
  card = DONE & completed;
