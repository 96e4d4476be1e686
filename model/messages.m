-- Ordering protocol messages

const
  SLOTS: 3;
  BLOCKS: 4;
  WAYS: 2;
  NUMBERS: 5;
  BEATS: 2;
  QUEUE: 4;

  -- A block also re-probes behind an older unique block whose insert was
  -- still pending when its first probe was sent. Set false to check the
  -- narrower rule (older blocks that turned unique after that probe only).
  REPROBE_PENDING_INSERT: true;

type
  slot_t: 0..SLOTS-1;
  seq_t: 0..BLOCKS-1;
  seq_count_t: 0..BLOCKS;
  way_t: 0..WAYS-1;
  number_t: 0..NUMBERS-1;
  tag_t: 0..1;
  age_t: 0..3;
  beat_t: 0..BEATS-1;
  probe_count_t: 0..2;
  queue_index_t: 0..QUEUE-1;
  queue_count_t: 0..QUEUE;
  copies_t: 0..BLOCKS;

  content_t: enum { DATA_A, DATA_B };
  phase_t: enum { FREE, HELD, PROBE_READY, PROBE_WAIT, READ_READY, READ_WAIT, FAIL_WAIT,
                  REPROBE_WAIT, PASS_WAIT, PLACE_WAIT, INSERT_READY, TOUCH_READY, RESULT_WAIT };
  outcome_t: enum { UNDECIDED, UNIQUE, DUPLICATE, FRAMING };
  op_t: enum { PROBE, INSERT, TOUCH };
  cell_t: enum { EMPTY, STORED, RETIRED };

  way_rec: record
    valid: boolean;
    tag: tag_t;
    number: number_t;
    age: age_t;
  end;
  bucket_t: array [way_t] of way_rec;

  slot_rec: record
    phase: phase_t;
    seq: seq_t;
    data: content_t;
    tag: tag_t;
    outcome: outcome_t;
    hold_slot: slot_t;
    hold_seq: seq_t;
    probes: probe_count_t;
    hit_seen: boolean;
    way: way_t;
    number: number_t;
    beats: beat_t;
    differs: boolean;
    read_error: boolean;
    reprobe_need: boolean;
    reprobe_slot: slot_t;
    reprobe_seq: seq_t;
    reprobe_insert: boolean;
    passed: boolean;
    pass_done: boolean;
    index_done: boolean;
  end;

  buffer_rec: record
    owner: seq_t;
    data: content_t;
  end;

  cell_rec: record
    cell: cell_t;
    data: content_t;
  end;

  index_op_rec: record
    op: op_t;
    tag: tag_t;
    number: number_t;
    way: way_t;
    seq: seq_t;
    expect_hit: boolean;
    expect_way: way_t;
    expect_number: number_t;
  end;

  response_rec: record
    hit: boolean;
    way: way_t;
    number: number_t;
    seq: seq_t;
  end;

  burst_rec: record
    number: number_t;
    seq: seq_t;
  end;

  pass_rec: record
    slot: slot_t;
    seq: seq_t;
  end;

  stream_rec: record
    seq: seq_t;
    data: content_t;
    framing: boolean;
  end;

  placement_rec: record
    seq: seq_t;
    number: number_t;
  end;

var
  collide: boolean;
  slots: array [slot_t] of slot_rec;
  buffer: array [slot_t] of buffer_rec;
  bank: bucket_t;
  shadow: bucket_t;
  memory: array [number_t] of cell_rec;

  index_queue: array [queue_index_t] of index_op_rec;
  index_count: queue_count_t;
  responses: array [queue_index_t] of response_rec;
  response_count: queue_count_t;
  probe_order: array [queue_index_t] of slot_t;
  probe_order_count: queue_count_t;
  bursts: array [queue_index_t] of burst_rec;
  burst_count: queue_count_t;
  burst_beat: beat_t;
  read_order: array [queue_index_t] of slot_t;
  read_order_count: queue_count_t;
  pass_queue: array [queue_index_t] of pass_rec;
  pass_count: queue_count_t;
  stream: array [queue_index_t] of stream_rec;
  stream_count: queue_count_t;
  place_expect: array [queue_index_t] of pass_rec;
  place_expect_count: queue_count_t;
  placements: array [queue_index_t] of placement_rec;
  placement_count: queue_count_t;
  order: array [queue_index_t] of slot_t;
  order_count: queue_count_t;

  next_seq: seq_count_t;
  next_descriptor: seq_count_t;
  retired_once: boolean;
  copies: array [content_t] of copies_t;
  disturbed: array [content_t] of boolean;


-- Content, tag and index functions

function tag_of(data: content_t): tag_t;
begin
  if data = DATA_A | collide then
    return 0;
  end;
  return 1;
end;

function good_entry(data: content_t): boolean;
begin
  for w: way_t do
    if bank[w].valid then
      if bank[w].tag = tag_of(data) & memory[bank[w].number].cell = STORED then
        if memory[bank[w].number].data = data then
          return true;
        end;
      end;
    end;
  end;
  return false;
end;

procedure clear_way(var entry: way_rec);
begin
  entry.valid := false;
  undefine entry.tag;
  undefine entry.number;
  undefine entry.age;
end;

procedure insert_way(var bucket: bucket_t; tag: tag_t; number: number_t);
var
  victim: way_t;
  found: boolean;
  lowest: age_t;
begin
  found := false;
  for w: way_t do
    if !found & bucket[w].valid then
      if bucket[w].tag = tag then
        victim := w;
        found := true;
      end;
    end;
  end;
  for w: way_t do
    if !found & !bucket[w].valid then
      victim := w;
      found := true;
    end;
  end;
  if !found then
    lowest := 3;
    for w: way_t do
      if bucket[w].age < lowest then
        lowest := bucket[w].age;
      end;
    end;
    for w: way_t do
      bucket[w].age := bucket[w].age - lowest;
    end;
    for w: way_t do
      if !found & bucket[w].age = 0 then
        victim := w;
        found := true;
      end;
    end;
  end;
  assert found "insert found no victim way";
  bucket[victim].valid := true;
  bucket[victim].tag := tag;
  bucket[victim].number := number;
  bucket[victim].age := 3;
end;

procedure touch_way(var bucket: bucket_t; tag: tag_t; way: way_t);
begin
  if bucket[way].valid then
    if bucket[way].tag = tag then
      bucket[way].age := 3;
    end;
  end;
end;

procedure note_lost_entries(had_a: boolean; had_b: boolean);
begin
  if had_a & !good_entry(DATA_A) then
    disturbed[DATA_A] := true;
  end;
  if had_b & !good_entry(DATA_B) then
    disturbed[DATA_B] := true;
  end;
end;


-- Slot functions

function same_crc(t: slot_t; s: slot_t): boolean;
begin
  return slots[t].phase != FREE & slots[t].outcome != FRAMING & slots[t].tag = slots[s].tag;
end;

function older(t: slot_t; s: slot_t): boolean;
begin
  return slots[t].seq < slots[s].seq;
end;

function older_undecided(s: slot_t): boolean;
begin
  for t: slot_t do
    if same_crc(t, s) & older(t, s) & slots[t].outcome = UNDECIDED then
      return true;
    end;
  end;
  return false;
end;

function lowest_free_slot(): slot_t;
begin
  for s: slot_t do
    if slots[s].phase = FREE then
      return s;
    end;
  end;
  error "no free slot";
end;

function any_free_slot(): boolean;
begin
  for s: slot_t do
    if slots[s].phase = FREE then
      return true;
    end;
  end;
  return false;
end;

function read_pending(s: slot_t): boolean;
begin
  for i: queue_index_t do
    if i < read_order_count then
      if read_order[i] = s then
        return true;
      end;
    end;
  end;
  return false;
end;

procedure clear_slot(s: slot_t);
begin
  slots[s].phase := FREE;
  undefine slots[s].seq;
  undefine slots[s].data;
  undefine slots[s].tag;
  undefine slots[s].outcome;
  undefine slots[s].hold_slot;
  undefine slots[s].hold_seq;
  undefine slots[s].probes;
  undefine slots[s].hit_seen;
  undefine slots[s].way;
  undefine slots[s].number;
  undefine slots[s].beats;
  undefine slots[s].differs;
  undefine slots[s].read_error;
  undefine slots[s].reprobe_need;
  undefine slots[s].reprobe_slot;
  undefine slots[s].reprobe_seq;
  undefine slots[s].reprobe_insert;
  undefine slots[s].passed;
  undefine slots[s].pass_done;
  undefine slots[s].index_done;
  undefine buffer[s];
end;

procedure release_holders(s: slot_t);
begin
  for t: slot_t do
    if slots[t].phase = HELD then
      if slots[t].hold_slot = s then
        assert slots[t].hold_seq = slots[s].seq "hold released by a block that does not own the slot";
        slots[t].phase := PROBE_READY;
        undefine slots[t].hold_slot;
        undefine slots[t].hold_seq;
      end;
    end;
  end;
end;

-- Keep the youngest older unique block as the re-probe target
procedure mark_reprobe(y: slot_t; x: slot_t);
begin
  if !slots[y].reprobe_need | slots[y].reprobe_seq < slots[x].seq then
    slots[y].reprobe_need := true;
    slots[y].reprobe_seq := slots[x].seq;
    if slots[x].index_done then
      slots[y].reprobe_insert := true;
      undefine slots[y].reprobe_slot;
    else
      slots[y].reprobe_insert := false;
      slots[y].reprobe_slot := x;
    end;
  end;
end;

procedure notify_insert(x: slot_t);
begin
  for y: slot_t do
    if slots[y].phase != FREE & slots[y].outcome = UNDECIDED then
      if slots[y].reprobe_need & !slots[y].reprobe_insert then
        if slots[y].reprobe_slot = x then
          assert slots[y].reprobe_seq = slots[x].seq "re-probe target slot was reused";
          slots[y].reprobe_insert := true;
          undefine slots[y].reprobe_slot;
          if slots[y].phase = REPROBE_WAIT then
            slots[y].phase := PROBE_READY;
          end;
        end;
      end;
    end;
  end;
end;

procedure send_to_pass(s: slot_t);
begin
  assert pass_count < QUEUE "pass-through queue overflow";
  pass_queue[pass_count].slot := s;
  pass_queue[pass_count].seq := slots[s].seq;
  pass_count := pass_count + 1;
  slots[s].passed := true;
  slots[s].pass_done := false;
  slots[s].phase := PASS_WAIT;
end;

procedure make_unique(s: slot_t);
begin
  slots[s].outcome := UNIQUE;
  copies[slots[s].data] := copies[slots[s].data] + 1;
  undefine slots[s].way;
  undefine slots[s].number;
  undefine slots[s].beats;
  undefine slots[s].reprobe_need;
  undefine slots[s].reprobe_slot;
  undefine slots[s].reprobe_seq;
  undefine slots[s].reprobe_insert;

  for y: slot_t do
    if y != s then
      if same_crc(y, s) & older(s, y) then
        if slots[y].outcome = UNDECIDED & slots[y].probes > 0 then
          mark_reprobe(y, s);
        end;
      end;
    end;
  end;

  send_to_pass(s);
end;

procedure send_index_op(op: op_t; s: slot_t);
begin
  assert index_count < QUEUE "index queue overflow";
  index_queue[index_count].op := op;
  index_queue[index_count].tag := slots[s].tag;
  index_queue[index_count].seq := slots[s].seq;
  switch op
  case PROBE:
    index_queue[index_count].expect_hit := false;
    for w: way_t do
      if !index_queue[index_count].expect_hit & shadow[w].valid then
        if shadow[w].tag = slots[s].tag then
          index_queue[index_count].expect_hit := true;
          index_queue[index_count].expect_way := w;
          index_queue[index_count].expect_number := shadow[w].number;
        end;
      end;
    end;
  case INSERT:
    index_queue[index_count].number := slots[s].number;
    insert_way(shadow, slots[s].tag, slots[s].number);
  case TOUCH:
    index_queue[index_count].way := slots[s].way;
    touch_way(shadow, slots[s].tag, slots[s].way);
  end;
  index_count := index_count + 1;
end;


-- Start with one bank and one bucket, possibly with a stale entry

ruleset crc_collision: boolean; entry: 0..3 do
startstate "empty engine"
  collide := crc_collision;
  for s: slot_t do
    clear_slot(s);
  end;
  for w: way_t do
    clear_way(bank[w]);
  end;
  for n: number_t do
    memory[n].cell := EMPTY;
    undefine memory[n].data;
  end;

  -- Entry 1 is good, 2 is stale with other data, 3 is stale and retired.
  if entry != 0 then
    bank[0].valid := true;
    bank[0].tag := tag_of(DATA_A);
    bank[0].number := 0;
    bank[0].age := 3;
    switch entry
    case 1:
      memory[0].cell := STORED;
      memory[0].data := DATA_A;
    case 2:
      memory[0].cell := STORED;
      memory[0].data := DATA_B;
    case 3:
      memory[0].cell := RETIRED;
    end;
  end;
  shadow := bank;

  undefine index_queue;
  index_count := 0;
  undefine responses;
  response_count := 0;
  undefine probe_order;
  probe_order_count := 0;
  undefine bursts;
  burst_count := 0;
  undefine burst_beat;
  undefine read_order;
  read_order_count := 0;
  undefine pass_queue;
  pass_count := 0;
  undefine stream;
  stream_count := 0;
  undefine place_expect;
  place_expect_count := 0;
  undefine placements;
  placement_count := 0;
  undefine order;
  order_count := 0;

  next_seq := 0;
  next_descriptor := 0;
  retired_once := false;
  for c: content_t do
    copies[c] := 0;
    disturbed[c] := false;
  end;
end;
end;


-- Ingest takes the lowest free slot at the first beat

-- The first beat and blk_valid are one step. Verify sees blocks in seq
-- order either way, and nothing in between reads the slot.

ruleset data: content_t; framing: boolean do
rule "ingest block"
  next_seq < BLOCKS & any_free_slot() & order_count < QUEUE
==>
var
  s: slot_t;
  found: boolean;
  target: slot_t;
begin
  s := lowest_free_slot();
  slots[s].seq := next_seq;
  slots[s].probes := 0;
  slots[s].hit_seen := false;
  slots[s].passed := false;
  slots[s].index_done := false;
  slots[s].reprobe_need := false;
  if framing then
    slots[s].data := DATA_A;
  else
    slots[s].data := data;
  end;
  buffer[s].owner := next_seq;
  buffer[s].data := slots[s].data;
  order[order_count] := s;
  order_count := order_count + 1;
  next_seq := next_seq + 1;

  if framing then
    slots[s].outcome := FRAMING;
    send_to_pass(s);
  else
    slots[s].outcome := UNDECIDED;
    slots[s].tag := tag_of(data);
    slots[s].phase := PROBE_READY;

    -- find the youngest older same-CRC block
    found := false;
    for t: slot_t do
      if t != s & same_crc(t, s) then
        if !found then
          target := t;
          found := true;
        elsif slots[target].seq < slots[t].seq then
          target := t;
        end;
      end;
    end;

    -- hold unless it has already hit or sent its insert
    if found then
      if !slots[target].hit_seen & !slots[target].index_done then
        slots[s].phase := HELD;
        slots[s].hold_slot := target;
        slots[s].hold_seq := slots[target].seq;
      end;
    end;
  end;
end;
end;


-- Verify sends a probe

ruleset s: slot_t do
rule "send probe"
  slots[s].phase = PROBE_READY & index_count < QUEUE & probe_order_count < QUEUE
==>
begin
  if REPROBE_PENDING_INSERT & slots[s].probes = 0 then
    for x: slot_t do
      if x != s & same_crc(x, s) & older(x, s) then
        if slots[x].outcome = UNIQUE & !slots[x].index_done then
          mark_reprobe(s, x);
        end;
      end;
    end;
  end;

  send_index_op(PROBE, s);
  probe_order[probe_order_count] := s;
  probe_order_count := probe_order_count + 1;
  slots[s].probes := slots[s].probes + 1;
  slots[s].phase := PROBE_WAIT;
end;
end;


-- Bank applies the oldest operation

rule "bank applies operation"
  index_count > 0
==>
var
  op: index_op_rec;
  had_a: boolean;
  had_b: boolean;
  hit: boolean;
begin
  op := index_queue[0];
  for i: queue_index_t do
    if i < index_count - 1 then
      index_queue[i] := index_queue[i + 1];
    end;
  end;
  undefine index_queue[index_count - 1];
  index_count := index_count - 1;

  switch op.op
  case PROBE:
    assert response_count < QUEUE "response queue overflow";
    hit := false;
    for w: way_t do
      if !hit & bank[w].valid then
        if bank[w].tag = op.tag then
          hit := true;
          responses[response_count].way := w;
          responses[response_count].number := bank[w].number;
        end;
      end;
    end;
    responses[response_count].hit := hit;
    responses[response_count].seq := op.seq;

    -- probe must see every earlier operation, in request order
    assert hit = op.expect_hit "probe hit differs from request order";
    if hit then
      assert responses[response_count].way = op.expect_way & responses[response_count].number = op.expect_number
        "probe way differs from request order";
    end;
    response_count := response_count + 1;
  case INSERT:
    had_a := good_entry(DATA_A);
    had_b := good_entry(DATA_B);
    insert_way(bank, op.tag, op.number);
    note_lost_entries(had_a, had_b);
  case TOUCH:
    touch_way(bank, op.tag, op.way);
  end;

  if index_count = 0 then
    assert shadow = bank "bank differs from request order when idle";
  end;
end;


-- Verify routes a probe response by request order

rule "probe response"
  response_count > 0
==>
var
  r: response_rec;
  s: slot_t;
begin
  r := responses[0];
  for i: queue_index_t do
    if i < response_count - 1 then
      responses[i] := responses[i + 1];
    end;
  end;
  undefine responses[response_count - 1];
  response_count := response_count - 1;

  assert probe_order_count > 0 "probe response with no probe outstanding";
  s := probe_order[0];
  for i: queue_index_t do
    if i < probe_order_count - 1 then
      probe_order[i] := probe_order[i + 1];
    end;
  end;
  undefine probe_order[probe_order_count - 1];
  probe_order_count := probe_order_count - 1;

  if slots[s].phase != PROBE_WAIT then
    error "probe response for a slot that is not probing";
  end;
  assert slots[s].seq = r.seq "probe response for another block in the slot";

  if r.hit then
    slots[s].hit_seen := true;
    slots[s].way := r.way;
    slots[s].number := r.number;
    slots[s].phase := READ_READY;
    release_holders(s);
  else
    make_unique(s);
  end;
end;


-- Verify sends a read-back address

ruleset s: slot_t do
rule "send read-back"
  slots[s].phase = READ_READY & burst_count < QUEUE & read_order_count < QUEUE
==>
begin
  bursts[burst_count].number := slots[s].number;
  bursts[burst_count].seq := slots[s].seq;
  if burst_count = 0 then
    burst_beat := 0;
  end;
  burst_count := burst_count + 1;
  read_order[read_order_count] := s;
  read_order_count := read_order_count + 1;
  slots[s].beats := 0;
  slots[s].differs := false;
  slots[s].read_error := false;
  slots[s].phase := READ_WAIT;
end;
end;


-- Memory returns one beat for the compare

rule "read-back beat"
  burst_count > 0
==>
var
  b: burst_rec;
  s: slot_t;
  last: boolean;
begin
  b := bursts[0];
  last := burst_beat = BEATS - 1;
  assert read_order_count > 0 "read-back beat with no read outstanding";
  s := read_order[0];

  if slots[s].phase != READ_WAIT then
    error "read-back beat for a slot that is not reading";
  end;
  assert slots[s].seq = b.seq "read-back beat compared against another block";
  assert slots[s].beats = burst_beat "read-back beat out of step";
  assert !isundefined(buffer[s].owner) & buffer[s].owner = slots[s].seq "compare reads another block's buffer";

  switch memory[b.number].cell
  case EMPTY:
    error "read-back of a number that was never placed";
  case RETIRED:
    slots[s].read_error := true;
  case STORED:
    if memory[b.number].data != buffer[s].data then
      slots[s].differs := true;
    end;
  end;

  if !last then
    burst_beat := burst_beat + 1;
    slots[s].beats := slots[s].beats + 1;
  else
    for i: queue_index_t do
      if i < burst_count - 1 then
        bursts[i] := bursts[i + 1];
        read_order[i] := read_order[i + 1];
      end;
    end;
    undefine bursts[burst_count - 1];
    undefine read_order[read_order_count - 1];
    burst_count := burst_count - 1;
    read_order_count := read_order_count - 1;
    if burst_count = 0 then
      undefine burst_beat;
    else
      burst_beat := 0;
    end;

    -- outcome at RLAST
    if !slots[s].differs & !slots[s].read_error then
      assert memory[b.number].cell = STORED & memory[b.number].data = slots[s].data
        "duplicate of a stored block holding other data";
      slots[s].outcome := DUPLICATE;
      slots[s].phase := TOUCH_READY;
    elsif slots[s].probes = 2 then
      make_unique(s);
    else
      slots[s].phase := FAIL_WAIT;
    end;
    undefine slots[s].beats;
    undefine slots[s].differs;
    undefine slots[s].read_error;
  end;
end;


-- Failed compare waits for older same-CRC blocks

ruleset s: slot_t do
rule "failed compare settles"
  slots[s].phase = FAIL_WAIT & !older_undecided(s)
==>
begin
  if slots[s].reprobe_need then
    undefine slots[s].way;
    undefine slots[s].number;
    if slots[s].reprobe_insert then
      slots[s].phase := PROBE_READY;
    else
      slots[s].phase := REPROBE_WAIT;
    end;
  else
    make_unique(s);
  end;
end;
end;


-- Pass-through unit reads the slot from the buffer

rule "pass-through"
  pass_count > 0 & stream_count < QUEUE & place_expect_count < QUEUE
==>
var
  p: pass_rec;
  s: slot_t;
begin
  p := pass_queue[0];
  for i: queue_index_t do
    if i < pass_count - 1 then
      pass_queue[i] := pass_queue[i + 1];
    end;
  end;
  undefine pass_queue[pass_count - 1];
  pass_count := pass_count - 1;
  s := p.slot;

  if slots[s].phase != PASS_WAIT then
    error "pass-through of a slot that is not waiting for it";
  end;
  assert slots[s].seq = p.seq "pass-through of another block in the slot";
  assert !isundefined(buffer[s].owner) & buffer[s].owner = slots[s].seq "pass-through reads another block's buffer";

  stream[stream_count].seq := p.seq;
  stream[stream_count].data := buffer[s].data;
  stream[stream_count].framing := slots[s].outcome = FRAMING;
  stream_count := stream_count + 1;
  slots[s].pass_done := true;

  if slots[s].outcome = FRAMING then
    slots[s].phase := RESULT_WAIT;
  else
    place_expect[place_expect_count] := p;
    place_expect_count := place_expect_count + 1;
    slots[s].phase := PLACE_WAIT;
  end;
end;


-- FTL stores the block and returns its placement

rule "placement by FTL"
  stream_count > 0 & placement_count < QUEUE
==>
var
  e: stream_rec;
  found: boolean;
  n: number_t;
begin
  e := stream[0];
  for i: queue_index_t do
    if i < stream_count - 1 then
      stream[i] := stream[i + 1];
    end;
  end;
  undefine stream[stream_count - 1];
  stream_count := stream_count - 1;

  if !e.framing then
    found := false;
    for m: number_t do
      if !found & memory[m].cell = EMPTY then
        n := m;
        found := true;
      end;
    end;
    assert found "no stored-block number left";
    memory[n].cell := STORED;
    memory[n].data := e.data;
    placements[placement_count].seq := e.seq;
    placements[placement_count].number := n;
    placement_count := placement_count + 1;
  end;
end;


-- Top matches the placement with its pass-through order

rule "placement return"
  placement_count > 0
==>
var
  r: placement_rec;
  p: pass_rec;
  s: slot_t;
begin
  r := placements[0];
  for i: queue_index_t do
    if i < placement_count - 1 then
      placements[i] := placements[i + 1];
    end;
  end;
  undefine placements[placement_count - 1];
  placement_count := placement_count - 1;

  assert place_expect_count > 0 "placement with no pass-through outstanding";
  p := place_expect[0];
  for i: queue_index_t do
    if i < place_expect_count - 1 then
      place_expect[i] := place_expect[i + 1];
    end;
  end;
  undefine place_expect[place_expect_count - 1];
  place_expect_count := place_expect_count - 1;

  assert p.seq = r.seq "placement seq differs from pass-through order";
  s := p.slot;
  if slots[s].phase != PLACE_WAIT then
    error "placement for a slot that is not waiting for one";
  end;
  assert slots[s].seq = r.seq & slots[s].pass_done "placement for another block in the slot";
  slots[s].number := r.number;
  slots[s].phase := INSERT_READY;
end;


-- Verify sends the insert or touch, then the result

ruleset s: slot_t do
rule "send insert"
  slots[s].phase = INSERT_READY & index_count < QUEUE
==>
begin
  send_index_op(INSERT, s);
  slots[s].index_done := true;
  slots[s].phase := RESULT_WAIT;
  release_holders(s);
  notify_insert(s);
end;

rule "send touch"
  slots[s].phase = TOUCH_READY & index_count < QUEUE
==>
begin
  send_index_op(TOUCH, s);
  slots[s].index_done := true;
  slots[s].phase := RESULT_WAIT;
end;
end;


-- Sequencer sends descriptors in seq order and frees the slot

rule "descriptor accepted"
  order_count > 0 & slots[order[0]].phase = RESULT_WAIT
==>
var
  s: slot_t;
begin
  s := order[0];
  for i: queue_index_t do
    if i < order_count - 1 then
      order[i] := order[i + 1];
    end;
  end;
  undefine order[order_count - 1];
  order_count := order_count - 1;

  assert slots[s].seq = next_descriptor "descriptor out of seq order";
  switch slots[s].outcome
  case UNIQUE:
    assert memory[slots[s].number].cell != EMPTY "unique block names an empty number";
    if memory[slots[s].number].cell = STORED then
      assert memory[slots[s].number].data = slots[s].data "unique block stored with other data";
    end;
  case DUPLICATE:
    assert !isundefined(slots[s].number) "duplicate names no stored block";
  case FRAMING:
    assert slots[s].pass_done "framing block described before its pass-through";
  else
    error "descriptor for an undecided block";
  end;

  -- every release condition must already hold here
  assert !read_pending(s) "slot freed before RLAST";
  assert !slots[s].passed | slots[s].pass_done "slot freed before pass-through read its last beat";
  assert slots[s].outcome = FRAMING | slots[s].index_done "slot freed before its index operation";

  next_descriptor := next_descriptor + 1;
  clear_slot(s);
end;


-- FTL retires one stored block during the run

ruleset n: number_t do
rule "FTL retires a stored block"
  !retired_once & memory[n].cell = STORED
==>
begin
  disturbed[memory[n].data] := true;
  memory[n].cell := RETIRED;
  undefine memory[n].data;
  retired_once := true;
end;
end;


-- End of run

function run_complete(): boolean;
begin
  if next_seq != BLOCKS | next_descriptor != BLOCKS then
    return false;
  end;
  return index_count = 0 & response_count = 0 & burst_count = 0 & pass_count = 0 & stream_count = 0
         & placement_count = 0;
end;

rule "run complete"
  run_complete()
==>
begin
end;


-- Properties

invariant "hold target is an older block in flight"
  forall s: slot_t do
    slots[s].phase = HELD ->
      (slots[slots[s].hold_slot].phase != FREE & slots[slots[s].hold_slot].seq = slots[s].hold_seq
       & slots[s].hold_seq < slots[s].seq)
  end;

-- A content may be stored again once the index lost its good entry or the
-- FTL retired the stored copy, so those runs are exempt.
invariant "one copy of each content passed through"
  forall c: content_t do
    !disturbed[c] -> copies[c] <= 1
  end;

liveness "every run completes"
  run_complete();

cover "duplicate found by a re-probe"
  exists s: slot_t do
    slots[s].phase != FREE & slots[s].outcome = DUPLICATE & slots[s].probes = 2
  end;

cover "third block of a run is a duplicate after a re-probe"
  exists s: slot_t do
    slots[s].phase != FREE & slots[s].seq = 2 & slots[s].outcome = DUPLICATE & slots[s].probes = 2
  end;

cover "three same-CRC blocks in flight"
  slots[0].phase != FREE & slots[1].phase != FREE & slots[2].phase != FREE
  & slots[0].outcome != FRAMING & slots[1].outcome != FRAMING & slots[2].outcome != FRAMING
  & slots[0].tag = slots[1].tag & slots[1].tag = slots[2].tag;

cover "last beat due after a failed first beat"
  burst_count > 0 & burst_beat = 1 & (slots[read_order[0]].differs | slots[read_order[0]].read_error);

cover "fourth block reuses a slot"
  next_seq = BLOCKS & order_count < BLOCKS;
