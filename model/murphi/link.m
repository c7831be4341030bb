-- depths cut down from 12 steer entries, 6 credits and 16 merge records
const
  SERIES: 2;
  ROWS: 3;
  GROUP0_ROWS: 2;
  VALUES: 2;
  OTHER: VALUES + 1;
  STEER_DEPTH: 2;
  CREDITS: 2;
  PIPE_DEPTH: 1;
  MERGE_DEPTH: 2;
  QUEUE_MAX: 2;

type
  series_t: 0..SERIES - 1;
  row_t: 0..ROWS - 1;
  group_t: 0..1;
  value_t: 1..VALUES;
  content_t: 0..OTHER;
  choice_t: 0..OTHER;
  count_t: 0..QUEUE_MAX;
  credit_t: 0..CREDITS;

  kind_t: enum { quote, row_clear, marker };

  -- expect and earlier are ghost fields for the checks
  entry_t: record
    kind: kind_t;
    series: series_t;
    row: row_t;
    value: value_t;
    expect: content_t;
    earlier: boolean;
  end;

  queue_t: record
    slot: array [0..QUEUE_MAX - 1] of entry_t;
    count: count_t;
  end;

  mode_t: enum { running, book_drain, clear_sent, clear_wait };
  place_t: enum { unmapped, mapped, draining };

var
  -- top
  mode: mode_t;
  directory: array [series_t] of row_t;
  steer: queue_t;
  credits: array [group_t] of credit_t;
  merge: queue_t;
  drained: boolean;
  busy_seen: boolean;

  -- link
  credit_path: array [group_t] of credit_t;
  clear_pulse: boolean;

  -- slice
  group_queue: array [group_t] of queue_t;
  pipe: array [group_t] of queue_t;
  ladder: array [row_t] of content_t;
  clearing: boolean;

  -- software
  place: array [series_t] of place_t;
  old_row: array [series_t] of row_t;

  -- reference, data of series 0 only
  book: content_t;
  last_out: content_t;
  owner: array [row_t] of series_t;

function group_of(row: row_t): group_t;
begin
  if row < GROUP0_ROWS then
    return 0;
  end;
  return 1;
end;

procedure push(var queue: queue_t; entry: entry_t; depth: count_t);
begin
  if queue.count >= depth then
    error "entry into a full queue";
  end;
  queue.slot[queue.count] := entry;
  queue.count := queue.count + 1;
end;

procedure emit(entry: entry_t);
begin
  if merge.count = MERGE_DEPTH then
    error "record into a full merge FIFO";
  end;
  push(merge, entry, MERGE_DEPTH);
end;

procedure pop(var queue: queue_t);
begin
  for i: 0..QUEUE_MAX - 2 do
    if i + 1 < queue.count then
      queue.slot[i] := queue.slot[i + 1];
    end;
  end;
  queue.count := queue.count - 1;
  undefine queue.slot[queue.count];
end;

procedure mark_group(var queue: queue_t; group: group_t);
begin
  for i: 0..QUEUE_MAX - 1 do
    if i < queue.count then
      if group_of(queue.slot[i].row) = group then
        queue.slot[i].earlier := true;
      end;
    end;
  end;
end;

function holds_earlier(queue: queue_t; from: count_t): boolean;
begin
  for i: 0..QUEUE_MAX - 1 do
    if i >= from & i < queue.count then
      if queue.slot[i].earlier then
        return true;
      end;
    end;
  end;
  return false;
end;

function holds_row(queue: queue_t; row: row_t): boolean;
begin
  for i: 0..QUEUE_MAX - 1 do
    if i < queue.count then
      if queue.slot[i].row = row then
        return true;
      end;
    end;
  end;
  return false;
end;

function row_in_flight(row: row_t): boolean;
begin
  return holds_row(steer, row)
       | holds_row(group_queue[0], row) | holds_row(group_queue[1], row)
       | holds_row(pipe[0], row) | holds_row(pipe[1], row)
       | holds_row(merge, row);
end;

-- records that can still reach the merge
function out_hold(): boolean;
begin
  return merge.count + pipe[0].count + pipe[1].count >= MERGE_DEPTH;
end;

function steer_room(needed: count_t): boolean;
begin
  return steer.count + needed <= STEER_DEPTH;
end;

function row_free(row: row_t): boolean;
begin
  for s: series_t do
    if place[s] != unmapped & old_row[s] = row then
      return false;
    end;
  end;
  return true;
end;

function slice_empty(): boolean;
begin
  return group_queue[0].count = 0 & group_queue[1].count = 0
       & pipe[0].count = 0 & pipe[1].count = 0;
end;

-- choice 0 is no quote, 1 to VALUES a series 0 quote of that value, OTHER a series 1 quote
procedure lookup(choice: choice_t);
var entry: entry_t;
    series: series_t;
begin
  if choice = 0 then
    return;
  end;
  series := (choice = OTHER ? 1 : 0);
  if isundefined(directory[series]) then
    return;
  end;
  undefine entry;
  entry.kind := quote;
  entry.series := series;
  entry.row := directory[series];
  entry.earlier := false;
  if series = 0 then
    entry.value := choice;
    entry.expect := book;
    book := choice;
  end;
  push(steer, entry, STEER_DEPTH);
end;

startstate "after core reset"
begin
  mode := clear_wait;
  for s: series_t do
    undefine directory[s];
    place[s] := unmapped;
    undefine old_row[s];
  end;
  undefine book;
  undefine last_out;
  undefine steer;
  steer.count := 0;
  undefine merge;
  merge.count := 0;
  for g: group_t do
    credits[g] := CREDITS;
    credit_path[g] := 0;
    undefine group_queue[g];
    group_queue[g].count := 0;
    undefine pipe[g];
    pipe[g].count := 0;
  end;
  for r: row_t do
    undefine ladder[r];
    undefine owner[r];
  end;
  drained := true;
  clear_pulse := false;
  clearing := true;
  busy_seen := true;
end;

-- top

ruleset stream0: choice_t; stream1: choice_t do
  rule "accept"
    mode = running & steer_room(2) & (stream0 != 0 | stream1 != 0)
  ==>
  begin
    cover "series 0 on both streams in one cycle"
      stream0 != 0 & stream0 != OTHER & stream1 != 0 & stream1 != OTHER
      & !isundefined(directory[0]);
    lookup(stream0);
    lookup(stream1);
  end;
endruleset;

rule "send on lane"
  steer.count > 0 & credits[group_of(steer.slot[0].row)] > 0
==>
var group: group_t;
begin
  group := group_of(steer.slot[0].row);
  credits[group] := credits[group] - 1;
  if clearing then
    error "lane entry during a ladder clear";
  end;
  if group_queue[group].count = CREDITS then
    error "lane entry into a full group queue";
  end;
  push(group_queue[group], steer.slot[0], CREDITS);
  pop(steer);
end;

ruleset g: group_t do
  rule "credit return"
    credit_path[g] > 0
  ==>
  begin
    credit_path[g] := credit_path[g] - 1;
    if credits[g] = CREDITS then
      error "credit returned beyond the group queue depth";
    end;
    credits[g] := credits[g] + 1;
  end;
endruleset;

rule "merge out"
  merge.count > 0
==>
var entry: entry_t;
begin
  entry := merge.slot[0];
  if entry.kind = marker then
    if drained then
      error "drain marker while no drain is outstanding";
    end;
    assert !holds_earlier(steer, 0)
         & !holds_earlier(group_queue[0], 0) & !holds_earlier(group_queue[1], 0)
         & !holds_earlier(pipe[0], 0) & !holds_earlier(pipe[1], 0)
         & !holds_earlier(merge, 1) "drain marker ahead of an earlier record";
    drained := true;
  elsif entry.series = 0 then
    assert entry.expect = last_out "records of one series out of order";
    last_out := entry.value;
  end;
  pop(merge);
end;

-- book clear

rule "book clear"
  mode = running
==>
begin
  mode := book_drain;
  if !isundefined(book) then
    book := 0;
  end;
end;

-- the timed wait after the last credit is modelled as an empty pipeline
rule "clear pulse"
  mode = book_drain & steer.count = 0 & slice_empty()
  & credits[0] = CREDITS & credits[1] = CREDITS & merge.count = 0
==>
begin
  clear_pulse := true;
  mode := clear_sent;
  if !isundefined(last_out) then
    last_out := 0;
  end;
end;

rule "clear busy seen"
  busy_seen != clearing
==>
begin
  if clearing & mode != clear_sent then
    error "clear_busy rises without a clear";
  end;
  if !clearing & mode != clear_wait then
    error "clear_busy falls while no clear is awaited";
  end;
  busy_seen := clearing;
end;

rule "clear started"
  mode = clear_sent & busy_seen
==>
begin
  mode := clear_wait;
end;

rule "clear done"
  mode = clear_wait & !busy_seen & !clear_pulse
==>
begin
  mode := running;
end;

-- directory commits

ruleset s: series_t; r: row_t do
  rule "commit set with clear row"
    mode = running & place[s] = unmapped & row_free(r) & steer_room(1)
  ==>
  var entry: entry_t;
  begin
    directory[s] := r;
    place[s] := mapped;
    old_row[s] := r;
    if s = 0 then
      book := 0;
      last_out := 0;
    end;
    undefine entry;
    entry.kind := row_clear;
    entry.series := s;
    entry.row := r;
    entry.earlier := false;
    push(steer, entry, STEER_DEPTH);
  end;
endruleset;

ruleset s: series_t do
  rule "commit invalidate with drain"
    mode = running & place[s] = mapped & drained & steer_room(1)
  ==>
  var entry: entry_t;
      group: group_t;
  begin
    group := group_of(directory[s]);
    mark_group(steer, group);
    mark_group(group_queue[group], group);
    mark_group(pipe[group], group);
    mark_group(merge, group);
    undefine entry;
    entry.kind := marker;
    entry.row := directory[s];
    entry.earlier := false;
    cover "drain with earlier entries of its group in flight"
      holds_earlier(steer, 0) | holds_earlier(group_queue[group], 0)
      | holds_earlier(pipe[group], 0) | holds_earlier(merge, 0);
    push(steer, entry, STEER_DEPTH);
    undefine directory[s];
    place[s] := draining;
    drained := false;
    if s = 0 then
      undefine book;
    end;
  end;

  -- the old row holds nothing of value from here until its next set
  rule "drained seen"
    place[s] = draining & drained
  ==>
  begin
    assert !row_in_flight(old_row[s]) "drained with an entry of the old row in flight";
    undefine ladder[old_row[s]];
    undefine owner[old_row[s]];
    place[s] := unmapped;
    undefine old_row[s];
    if s = 0 then
      undefine last_out;
    end;
  end;
endruleset;

-- slice

ruleset g: group_t do
  rule "issue"
    group_queue[g].count > 0 & pipe[g].count < PIPE_DEPTH & !out_hold() & !clearing
  ==>
  begin
    push(pipe[g], group_queue[g].slot[0], PIPE_DEPTH);
    pop(group_queue[g]);
    credit_path[g] := credit_path[g] + 1;
  end;

  rule "write back"
    pipe[g].count > 0
  ==>
  var entry: entry_t;
  begin
    entry := pipe[g].slot[0];
    switch entry.kind
    case quote:
      assert !isundefined(owner[entry.row]) "quote on a row that no series owns";
      assert owner[entry.row] = entry.series "quote on a row owned by another series";
      if entry.series = 0 then
        assert ladder[entry.row] = entry.expect "quote applied to a stale ladder";
        if ladder[entry.row] != entry.value then
          emit(entry);
        end;
        ladder[entry.row] := entry.value;
      else
        emit(entry);
        ladder[entry.row] := OTHER;
      end;
    case row_clear:
      ladder[entry.row] := 0;
      owner[entry.row] := entry.series;
    case marker:
      emit(entry);
    end;
    pop(pipe[g]);
  end;
endruleset;

rule "clear pulse in"
  clear_pulse
==>
begin
  if !slice_empty() then
    error "ladder clear with an entry in the slice";
  end;
  clearing := true;
  clear_pulse := false;
end;

-- the clear takes 256 cycles, so the top always sees clear_busy high
rule "ladder clear done"
  clearing & busy_seen & mode != clear_sent
==>
begin
  for r: row_t do
    if !isundefined(ladder[r]) then
      ladder[r] := 0;
    end;
  end;
  clearing := false;
end;

liveness "work drains and credits return"
  steer.count = 0 & group_queue[0].count = 0 & group_queue[1].count = 0
  & pipe[0].count = 0 & pipe[1].count = 0 & merge.count = 0
  & credits[0] = CREDITS & credits[1] = CREDITS & !out_hold() & mode = running;

cover "group queue full" group_queue[0].count = CREDITS;
cover "credits of a group spent" credits[1] = 0;
cover "out_hold with entries waiting" out_hold() & (group_queue[0].count > 0 | group_queue[1].count > 0);
cover "row clear ahead of a quote on its row in one queue"
  group_queue[0].count = 2 & group_queue[0].slot[0].kind = row_clear
  & group_queue[0].slot[1].kind = quote;
