-- bid side of one group, prices 0 to 2 with 0 for an empty level
const
  ROWS: 2;
  LEVELS: 2;
  PRICES: 2;
  QUEUE_DEPTH: 3;
  TAGS: 8;
  ARRIVALS: ROWS * (2 * PRICES + 2);

type
  row_t: 0..ROWS - 1;
  level_t: 0..LEVELS - 1;
  price_t: 0..PRICES;
  tag_t: 0..TAGS - 1;
  count_t: 0..QUEUE_DEPTH;
  gap_t: 1..3;

  ladder_t: array [level_t] of price_t;

  kind_t: enum { quote, row_clear, marker };

  -- a quote inserts its price, or deletes it when remove is set
  entry_t: record
    kind: kind_t;
    row: row_t;
    price: price_t;
    remove: boolean;
    tag: tag_t;
  end;

  stage_t: record
    valid: boolean;
    entry: entry_t;
    ladder: ladder_t;
  end;

var
  queue: array [0..QUEUE_DEPTH - 1] of entry_t;
  count: count_t;
  odd: boolean;

  -- pipeline
  read_stage: stage_t;
  ladder_stage: stage_t;
  select_stage: stage_t;
  sram: array [row_t] of ladder_t;

  -- ladder clear
  clearing: boolean;
  clear_row: row_t;

  -- reference and checks
  reference: array [row_t] of ladder_t;
  next_tag: tag_t;
  next_out: tag_t;
  missed: boolean;
  last_row: row_t;
  gap: gap_t;

function empty_ladder(): ladder_t;
var ladder: ladder_t;
begin
  for i: level_t do
    ladder[i] := 0;
  end;
  return ladder;
end;

-- compare every level, pick the first match or insert position, shift
function shift_ladder(ladder: ladder_t; entry: entry_t): ladder_t;
var result: ladder_t;
    position: 0..LEVELS;
    match: boolean;
begin
  result := ladder;
  if entry.kind = row_clear then
    return empty_ladder();
  end;
  if entry.kind = marker then
    return ladder;
  end;

  position := LEVELS;
  match := false;
  for i := LEVELS - 1 to 0 by -1 do
    if ladder[i] = entry.price then
      position := i;
      match := true;
    elsif ladder[i] = 0 | entry.price > ladder[i] then
      position := i;
      match := false;
    end;
  end;

  for i: level_t do
    if entry.remove & match & i >= position then
      if i + 1 < LEVELS then
        result[i] := ladder[i + 1];
      else
        result[i] := 0;
      end;
    elsif !entry.remove & !match & position < LEVELS & i >= position then
      if i = position then
        result[i] := entry.price;
      else
        result[i] := ladder[i - 1];
      end;
    end;
  end;
  return result;
end;

-- reference: the book rules applied one quote at a time
function book_rule(ladder: ladder_t; entry: entry_t): ladder_t;
var result: ladder_t;
    taken: 0..LEVELS;
    placed: boolean;
begin
  if entry.kind = row_clear then
    return empty_ladder();
  end;
  if entry.kind = marker then
    return ladder;
  end;
  if exists i: level_t do ladder[i] = entry.price end then
    if !entry.remove then
      return ladder;
    end;
    result := empty_ladder();
    taken := 0;
    for i: level_t do
      if ladder[i] != entry.price then
        result[taken] := ladder[i];
        taken := taken + 1;
      end;
    end;
    return result;
  end;
  if entry.remove then
    return ladder;
  end;
  result := empty_ladder();
  taken := 0;
  placed := false;
  for i: level_t do
    if !placed & (ladder[i] = 0 | ladder[i] < entry.price) then
      if taken < LEVELS then
        result[taken] := entry.price;
        taken := taken + 1;
      end;
      placed := true;
    end;
    if ladder[i] != 0 & taken < LEVELS then
      result[taken] := ladder[i];
      taken := taken + 1;
    end;
  end;
  return result;
end;

procedure clear_stage(var stage: stage_t);
begin
  undefine stage;
  stage.valid := false;
end;

function idle(): boolean;
begin
  return count = 0 & !read_stage.valid & !ladder_stage.valid & !select_stage.valid;
end;

startstate "after reset"
begin
  undefine queue;
  count := 0;
  odd := false;
  clear_stage(read_stage);
  clear_stage(ladder_stage);
  clear_stage(select_stage);
  undefine sram;
  clearing := true;
  clear_row := 0;
  for r: row_t do
    reference[r] := empty_ladder();
  end;
  next_tag := 0;
  next_out := 0;
  missed := false;
  undefine last_row;
  undefine gap;
end;

-- one clock edge; arrival 0 is none, then per row the quotes, a row clear and a marker
ruleset arrival: 0..ARRIVALS; hold: boolean; pulse: boolean do
  rule "edge"
    (arrival = 0 | (count < QUEUE_DEPTH & !clearing))
    & (!pulse | (arrival = 0 & idle() & !clearing))
  ==>
  var writing: boolean;
      reading: boolean;
      issue: boolean;
      entry: entry_t;
      code: 0..2 * PRICES + 1;
      next_read: stage_t;
      next_ladder: stage_t;
      next_select: stage_t;
  begin
    -- write slot
    writing := false;
    if select_stage.valid then
      alias stage: select_stage do
        assert stage.entry.tag = next_out "entry completes out of order";
        next_out := (next_out + 1) % TAGS;
        sram[stage.entry.row] := stage.ladder;
        reference[stage.entry.row] := book_rule(reference[stage.entry.row], stage.entry);
        assert reference[stage.entry.row] = stage.ladder "write differs from the book rules";
        writing := true;
      end;
    elsif clearing & odd then
      sram[clear_row] := empty_ladder();
      writing := true;
      if clear_row = ROWS - 1 then
        clearing := false;
        clear_row := 0;
      else
        clear_row := clear_row + 1;
      end;
    end;

    -- select register
    clear_stage(next_select);
    if ladder_stage.valid then
      next_select.valid := true;
      next_select.entry := ladder_stage.entry;
      next_select.ladder := shift_ladder(ladder_stage.ladder, ladder_stage.entry);
    end;

    -- ladder register, bypass from the select register
    clear_stage(next_ladder);
    if read_stage.valid then
      next_ladder := read_stage;
      if select_stage.valid then
        if select_stage.entry.row = read_stage.entry.row then
          next_ladder.ladder := select_stage.ladder;
        end;
      end;
      assert next_ladder.ladder = reference[read_stage.entry.row] "entry sees a stale ladder";
      cover "quote on a row cleared two cycles before"
        read_stage.entry.kind = quote & select_stage.valid
        & select_stage.entry.kind = row_clear & select_stage.entry.row = read_stage.entry.row;
    end;

    -- issue and read
    issue := !odd & count > 0 & !hold & !clearing;
    clear_stage(next_read);
    reading := false;
    if issue then
      next_read.valid := true;
      next_read.entry := queue[0];
      next_read.ladder := sram[queue[0].row];
      reading := true;
      alias row: queue[0].row do
        if !isundefined(last_row) then
          cover "same row 2 cycles behind" last_row = row & gap = 1;
          cover "same row 4 cycles behind" last_row = row & gap = 2;
          cover "same row 6 cycles behind" last_row = row & gap = 3;
        end;
        last_row := row;
        gap := 1;
      end;
      for i: 0..QUEUE_DEPTH - 2 do
        queue[i] := queue[i + 1];
      end;
      count := count - 1;
      undefine queue[count];
    end;
    assert !(reading & writing) "SRAM read and written in one cycle";

    -- a waiting entry is issued within two cycles of out_hold falling
    if count > 0 & !hold & !clearing & !issue then
      assert !missed "issue slot lost";
      missed := true;
    else
      missed := false;
    end;

    -- slots since the last issue, for the spacing covers only
    if !odd & !issue & !isundefined(gap) then
      if gap = 3 then
        undefine gap;
        undefine last_row;
      else
        gap := gap + 1;
      end;
    end;

    -- arrival from the lane
    if arrival > 0 then
      undefine entry;
      entry.row := (arrival - 1) / (2 * PRICES + 2);
      code := (arrival - 1) % (2 * PRICES + 2);
      if code < 2 * PRICES then
        entry.kind := quote;
        entry.price := code / 2 + 1;
        entry.remove := code % 2 = 1;
      elsif code = 2 * PRICES then
        entry.kind := row_clear;
      else
        entry.kind := marker;
      end;
      entry.tag := next_tag;
      next_tag := (next_tag + 1) % TAGS;
      queue[count] := entry;
      count := count + 1;
    end;

    -- ladder clear
    if pulse then
      clearing := true;
      clear_row := 0;
      for r: row_t do
        reference[r] := empty_ladder();
      end;
    end;

    read_stage := next_read;
    ladder_stage := next_ladder;
    select_stage := next_select;
    odd := !odd;
  end;
endruleset;
