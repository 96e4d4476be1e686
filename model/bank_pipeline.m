-- Index bank read-modify-write pipeline

const
  WAYS: 2;
  TAGS: 3;
  BLOCKS: 2;
  IDX_RMW_GAP: 8;

  IN_STAGE: 0;
  SRAM_STAGE: 1;
  ROW_STAGE: 2;
  CORRECT_STAGE: 3;
  COMPARE_STAGE: 4;
  SELECT_STAGE: 5;
  WRITE_STAGE: 6;

  -- tag followed by the replacement checks
  X: 0;

type
  way_t: 0..WAYS-1;
  tag_t: 0..TAGS-1;
  block_t: 0..BLOCKS-1;
  age_t: 0..3;
  stage_t: IN_STAGE..WRITE_STAGE;
  wait_t: 0..IDX_RMW_GAP-1;
  count_t: 0..WAYS;
  op_t: enum { IDLE, PROBE, INSERT, TOUCH };

  way_rec: record
    valid: boolean;
    tag: tag_t;
    block: block_t;
    age: age_t;
  end;
  row_t: array [way_t] of way_rec;

  stage_rec: record
    op: op_t;
    tag: tag_t;
    block: block_t;
    way: way_t;
    row: row_t;
    expect: row_t;
  end;

var
  sram: row_t;
  pipe: array [stage_t] of stage_rec;
  wait: wait_t;

  shadow: row_t;
  untouched: row_t;
  clean: boolean;
  x_inserted: boolean;
  x_newer: count_t;


-- Row operations for the pipeline and the request-order rows

procedure clear_row(var row: row_t);
begin
  for w: way_t do
    row[w].valid := false;
    undefine row[w].tag;
    undefine row[w].block;
    undefine row[w].age;
  end;
end;

function holds(row: row_t; tag: tag_t): boolean;
begin
  for w: way_t do
    if row[w].valid then
      if row[w].tag = tag then
        return true;
      end;
    end;
  end;
  return false;
end;

procedure insert_way(var row: row_t; tag: tag_t; block: block_t);
var
  victim: way_t;
  found: boolean;
  lowest: age_t;
begin
  found := false;

  -- same tag first, then an invalid way
  for w: way_t do
    if !found & row[w].valid then
      if row[w].tag = tag then
        victim := w;
        found := true;
      end;
    end;
  end;
  for w: way_t do
    if !found & !row[w].valid then
      victim := w;
      found := true;
    end;
  end;

  -- lower every age by the lowest, take the first way of age 0
  if !found then
    lowest := 3;
    for w: way_t do
      if row[w].age < lowest then
        lowest := row[w].age;
      end;
    end;
    for w: way_t do
      row[w].age := row[w].age - lowest;
    end;
    for w: way_t do
      if !found & row[w].age = 0 then
        victim := w;
        found := true;
      end;
    end;
  end;

  assert found "insert found no victim way";
  row[victim].valid := true;
  row[victim].tag := tag;
  row[victim].block := block;
  row[victim].age := 3;
end;

procedure touch_way(var row: row_t; tag: tag_t; way: way_t);
begin
  if row[way].valid then
    if row[way].tag = tag then
      row[way].age := 3;
    end;
  end;
end;

procedure clear_stage(var stage: stage_rec);
begin
  stage.op := IDLE;
  undefine stage.tag;
  undefine stage.block;
  undefine stage.way;
  undefine stage.row;
  undefine stage.expect;
end;

function rmw(stage: stage_rec): boolean;
begin
  return stage.op = INSERT | stage.op = TOUCH;
end;


startstate "index cleared"
  clear_row(sram);
  for s: stage_t do
    clear_stage(pipe[s]);
  end;
  wait := 0;
  clear_row(shadow);
  clear_row(untouched);
  clean := true;
  x_inserted := false;
  x_newer := 0;
end;


-- Advance one core cycle
-- Every stage acts, then the pipeline shifts.

ruleset op: op_t; tag: tag_t; block: block_t; way: way_t do
rule "cycle"
  (op = IDLE & tag = 0 & block = 0 & way = 0)
  | (op = PROBE & block = 0 & way = 0 & wait = 0)
  | (op = INSERT & way = 0 & wait = 0)
  | (op = TOUCH & block = 0 & wait = 0)
==>
var
  rewrite: boolean;
begin
  -- SRAM is single-ported, so a read and a write in one cycle collide
  if pipe[SRAM_STAGE].op != IDLE & rmw(pipe[WRITE_STAGE]) then
    error "row read and row write in the same cycle";
  end;

  -- write the row that select built
  if rmw(pipe[WRITE_STAGE]) then
    sram := pipe[WRITE_STAGE].row;
  end;

  -- read the row and check it against request order
  if pipe[SRAM_STAGE].op != IDLE then
    pipe[SRAM_STAGE].row := sram;
    assert pipe[SRAM_STAGE].row = pipe[SRAM_STAGE].expect "operation misses the effect of an earlier one";
    undefine pipe[SRAM_STAGE].expect;

    -- Drop a probe once it has read its row. Its result follows from that
    -- row, and none of its later stages is seen by another operation.
    if pipe[SRAM_STAGE].op = PROBE then
      clear_stage(pipe[SRAM_STAGE]);
    end;
  end;

  -- build the new row
  switch pipe[SELECT_STAGE].op
  case INSERT:
    insert_way(pipe[SELECT_STAGE].row, pipe[SELECT_STAGE].tag, pipe[SELECT_STAGE].block);
  case TOUCH:
    touch_way(pipe[SELECT_STAGE].row, pipe[SELECT_STAGE].tag, pipe[SELECT_STAGE].way);
  else
  end;

  -- shift
  for s := WRITE_STAGE to SRAM_STAGE by -1 do
    pipe[s] := pipe[s - 1];
  end;
  clear_stage(pipe[IN_STAGE]);

  -- count down the gap after an insert or touch
  if wait > 0 then
    wait := wait - 1;
  end;

  -- send; the expected row is the request-order row before this operation
  if op != IDLE then
    pipe[IN_STAGE].op := op;
    pipe[IN_STAGE].tag := tag;
    pipe[IN_STAGE].expect := shadow;
    switch op
    case PROBE:
    case INSERT:
      pipe[IN_STAGE].block := block;
      wait := IDX_RMW_GAP - 1;

      rewrite := holds(shadow, tag);
      if rewrite then
        clean := false;
      elsif tag = X then
        x_inserted := true;
        x_newer := 0;
      elsif x_inserted & x_newer < WAYS then
        x_newer := x_newer + 1;
      end;
      insert_way(shadow, tag, block);
      if tag = X then
        untouched := shadow;
      else
        insert_way(untouched, tag, block);
      end;
    case TOUCH:
      pipe[IN_STAGE].way := way;
      wait := IDX_RMW_GAP - 1;
      if shadow[way].valid then
        if shadow[way].tag = tag then
          clean := false;
        end;
      end;
      touch_way(shadow, tag, way);
      if tag != X then
        for w: way_t do
          touch_way(untouched, tag, w);
        end;
      end;
    end;
  end;
end;
end;


-- Replacement, in request order, from a cleared bucket with no touch or rewrite since

invariant "X still hits after WAYS-1 newer tags"
  (clean & x_inserted & x_newer < WAYS) -> holds(shadow, X);

invariant "X is gone after WAYS newer tags"
  (clean & x_inserted & x_newer = WAYS) -> !holds(shadow, X);

invariant "a touched X outlives an untouched X"
  holds(untouched, X) -> holds(shadow, X);
