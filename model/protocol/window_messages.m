-- Row window messages

const
  SLOTS : 4;
  ROWS : 6;
  WORDS : 2;
  GROUPS : 2;
  BUFFER : 2;
  PIPE : 2;
  FRAMES : 3;

  -- maps, by the source row of each group
  MAP_DOWN : 0;
  MAP_UP : 1;
  MAP_FALL : 2;
  MAP_FAR : 3;
  MAPS : 4;

  -- broken variants, selected by the Makefile
  FAULT_NONE : 0;
  FAULT_MARK_NO_ROW_END : 1;
  FAULT_RELEASE_BEFORE_GRANT : 2;
  FAULT_RELEASE_AFTER_READ : 3;
  FAULT_MARK_AT_ENTRY : 4;
  FAULT_RELEASE_INCOMPLETE : 5;
  FAULT_KEEP_READ_WORDS : 6;
  FAULT_ROW_CHECK_ONE_AHEAD : 7;
  FAULT_NO_SLOT_CHECK : 8;
  FAULT_OWN_AT_WRITE : 9;
  FAULT_COUNT_ANY_ORDER : 10;
  FAULT_WRITE_BYPASS : 11;
  FAULT_WRONG_ENTRY : 12;
  FAULT : FAULT_NONE;

type
  slot_t : 0..SLOTS-1;
  row_t : 0..ROWS-1;
  rows_t : 0..ROWS;
  word_t : 0..WORDS-1;
  words_t : 0..WORDS;
  group_t : 0..GROUPS-1;
  group_index_t : 0..ROWS*GROUPS;
  serial_t : 0..FRAMES-1;
  frames_t : 0..FRAMES;
  tag_t : 0..1;
  map_t : 0..MAPS-1;
  entry_t : 0..BUFFER-1;
  stage_t : 0..PIPE-1;
  depth_t : 0..PIPE;
  source_t : -4..ROWS+4;
  half_t : 0..1;

  input_state_t : enum { INPUT_IDLE, INPUT_OPEN, INPUT_HELD };
  sched_state_t : enum { SCHED_IDLE, SCHED_WAIT, SCHED_READ };

  context_t : record
    used : boolean;
    serial : serial_t;
    map : map_t;
    rows : rows_t;
    ended : boolean;
    frame_rows : rows_t;
    read : boolean;
  end;

  slot_state_t : record
    busy : boolean;
    serial : serial_t;
    row : row_t;
    written : words_t;
    was_read : boolean;
  end;

  row_id_t : record
    serial : serial_t;
    row : row_t;
  end;

  buffer_entry_t : record
    valid : boolean;
    serial : serial_t;
    row : row_t;
    word : word_t;
  end;

  access_t : record
    write : boolean;
    serial : serial_t;
    row : row_t;
    word : word_t;
  end;

var
  -- input port and row writer
  in_state : input_state_t;
  in_serial : serial_t;
  in_row : row_t;
  in_word : word_t;
  started : frames_t;
  buffer : array [entry_t] of buffer_entry_t;

  -- frame contexts, by frame tag
  ctx : array [tag_t] of context_t;

  -- window
  slot : array [slot_t] of slot_state_t;
  pipe : array [stage_t] of access_t;
  pipe_count : depth_t;
  content : array [slot_t] of array [word_t] of row_id_t;

  -- fetch scheduler
  sched : sched_state_t;
  cur : tag_t;
  grp_v : row_t;
  grp_g : group_t;
  pending : array [half_t] of boolean;
  mark : rows_t;
  next_out : frames_t;

-- Map and mark

function tag_of(serial : serial_t) : tag_t;
begin
  return serial % 2;
end;

function source_row(map : map_t; v : rows_t; g : group_t) : source_t;
begin
  if map = MAP_DOWN then
    return v + 2;
  elsif map = MAP_UP then
    return v - 2;
  elsif map = MAP_FALL then
    if g = 0 then
      return v + 1;
    else
      return v;
    end;
  else
    return v + 3;
  end;
end;

function lower(a : source_t; b : source_t) : source_t;
begin
  if a < b then
    return a;
  else
    return b;
  end;
end;

function mark_of(map : map_t; v : row_t; g : group_t) : rows_t;
var low : source_t;
begin
  low := lower(source_row(map, v, g),
               lower(source_row(map, v + 1, 0), source_row(map, v + 1, GROUPS - 1)));
  if FAULT != FAULT_MARK_NO_ROW_END then
    low := lower(low, source_row(map, v, GROUPS - 1));
  end;
  if low < 0 then
    return 0;
  elsif low > ROWS then
    return ROWS;
  else
    return low;
  end;
end;

-- Row state as the scheduler sees it

function row_outside(t : tag_t; r : source_t) : boolean;
begin
  if r < 0 | r >= ROWS then
    return true;
  end;
  if ctx[t].ended then
    return r >= ctx[t].frame_rows;
  end;
  return false;
end;

function row_ready(t : tag_t; r : source_t) : boolean;
begin
  if row_outside(t, r) then
    return true;
  end;
  if FAULT = FAULT_ROW_CHECK_ONE_AHEAD then
    return r <= ctx[t].rows;
  end;
  return r < ctx[t].rows;
end;

function same_row(s : slot_t; serial : serial_t; r : row_t) : boolean;
begin
  return slot[s].busy & slot[s].serial = serial & slot[s].row = r;
end;

-- Reads still to come, for the order check

function pipe_reads(from : depth_t; serial : serial_t; r : row_t) : boolean;
begin
  for i : stage_t do
    if i >= from & i < pipe_count then
      if !pipe[i].write & pipe[i].serial = serial & pipe[i].row = r then
        return true;
      end;
    end;
  end;
  return false;
end;

function pipe_reads_slot(s : slot_t) : boolean;
begin
  for i : stage_t do
    if i < pipe_count then
      if !pipe[i].write & pipe[i].row % SLOTS = s then
        return true;
      end;
    end;
  end;
  return false;
end;

function will_read(behind : depth_t; serial : serial_t; r : row_t) : boolean;
var t : tag_t;
    y : source_t;
    first : group_index_t;
begin
  if pipe_reads(behind, serial, r) then
    return true;
  end;
  t := tag_of(serial);
  if !ctx[t].used then
    return false;
  end;
  if ctx[t].serial != serial | ctx[t].read | row_outside(t, r) then
    return false;
  end;
  first := 0;
  if sched != SCHED_IDLE & cur = t then
    first := grp_v * GROUPS + grp_g;
    if sched = SCHED_READ then
      y := source_row(ctx[t].map, grp_v, grp_g);
      for h : half_t do
        if pending[h] & y + h = r then
          return true;
        end;
      end;
      first := first + 1;
    end;
  end;
  for k := first to ROWS * GROUPS - 1 do
    y := source_row(ctx[t].map, k / GROUPS, k % GROUPS);
    if y = r | y + 1 = r then
      return true;
    end;
  end;
  return false;
end;

-- Window handlers

procedure release_slot(s : slot_t);
begin
  assert slot[s].busy "unexpected message: release of a free slot";
  slot[s].busy := false;
  undefine slot[s].serial;
  undefine slot[s].row;
  undefine slot[s].written;
  undefine slot[s].was_read;
  if !pipe_reads_slot(s) then
    undefine content[s];
  end;
end;

procedure acquire_slot(s : slot_t; serial : serial_t; r : row_t);
begin
  slot[s].busy := true;
  slot[s].serial := serial;
  slot[s].row := r;
  slot[s].written := 0;
  slot[s].was_read := false;
end;

procedure frame_start(serial : serial_t; map : map_t);
var t : tag_t;
begin
  t := tag_of(serial);
  assert !ctx[t].used "unexpected message: frame start on a context in use";
  ctx[t].used := true;
  ctx[t].serial := serial;
  ctx[t].map := map;
  ctx[t].rows := 0;
  ctx[t].ended := false;
  ctx[t].read := false;
end;

procedure free_context(t : tag_t);
begin
  ctx[t].used := false;
  undefine ctx[t].serial;
  undefine ctx[t].map;
  undefine ctx[t].rows;
  undefine ctx[t].ended;
  undefine ctx[t].frame_rows;
  undefine ctx[t].read;
end;

procedure frame_end(serial : serial_t; rows : rows_t);
var t : tag_t;
begin
  t := tag_of(serial);
  assert ctx[t].used "unexpected message: frame end without a frame";
  assert ctx[t].serial = serial & !ctx[t].ended "unexpected message: frame end of another frame";
  ctx[t].ended := true;
  ctx[t].frame_rows := rows;
  if ctx[t].read then
    free_context(t);
  end;
end;

procedure row_complete(serial : serial_t; r : row_t);
var t : tag_t;
begin
  t := tag_of(serial);
  assert ctx[t].used "unexpected message: row complete without a frame";
  assert ctx[t].serial = serial & !ctx[t].read "unexpected message: row complete of a fully read frame";
  assert r = ctx[t].rows "unexpected message: rows complete out of order";
  if ctx[t].ended then
    assert r < ctx[t].frame_rows "unexpected message: row complete past the frame end";
  end;
  ctx[t].rows := ctx[t].rows + 1;
end;

-- Rows complete in input order, even when the buffer grants a newer row first
procedure advance_rows(t : tag_t);
var s : slot_t;
    done : boolean;
begin
  done := false;
  while !done do
    done := true;
    if ctx[t].rows < ROWS then
      s := ctx[t].rows % SLOTS;
      if same_row(s, ctx[t].serial, ctx[t].rows) then
        if slot[s].written = WORDS then
          row_complete(ctx[t].serial, ctx[t].rows);
          done := false;
        end;
      end;
    end;
  end;
end;

-- Scheduler steps

procedure raise_mark(v : row_t; g : group_t);
var m : rows_t;
begin
  m := mark_of(ctx[cur].map, v, g);
  if m > mark then
    mark := m;
  end;
end;

procedure group_oldest();
begin
  sched := SCHED_WAIT;
  if FAULT != FAULT_MARK_AT_ENTRY & FAULT != FAULT_RELEASE_BEFORE_GRANT then
    raise_mark(grp_v, grp_g);
  end;
end;

procedure frame_read();
var t : tag_t;
begin
  t := cur;
  assert ctx[t].used "unexpected message: frame read without a frame";
  assert !ctx[t].read "unexpected message: frame read twice";
  ctx[t].read := true;

  -- release every slot of the frame
  for s : slot_t do
    if slot[s].busy then
      if tag_of(slot[s].serial) = t then
        release_slot(s);
      end;
    end;
  end;

  -- discard its buffered words
  if FAULT != FAULT_KEEP_READ_WORDS then
    for e : entry_t do
      if buffer[e].valid then
        if tag_of(buffer[e].serial) = t then
          buffer[e].valid := false;
          undefine buffer[e].serial;
          undefine buffer[e].row;
          undefine buffer[e].word;
        end;
      end;
    end;
  end;

  if ctx[t].ended then
    free_context(t);
  end;
  next_out := next_out + 1;
  sched := SCHED_IDLE;
  undefine cur;
  undefine grp_v;
  undefine grp_g;
  undefine mark;
  undefine pending;
end;

procedure group_done();
begin
  undefine pending;
  if grp_v = ROWS - 1 & grp_g = GROUPS - 1 then
    frame_read();
  else
    if grp_g = GROUPS - 1 then
      grp_g := 0;
      grp_v := grp_v + 1;
    else
      grp_g := grp_g + 1;
    end;
    group_oldest();
  end;
end;

procedure push_access(write : boolean; serial : serial_t; r : row_t; w : word_t);
begin
  pipe[pipe_count].write := write;
  pipe[pipe_count].serial := serial;
  pipe[pipe_count].row := r;
  pipe[pipe_count].word := w;
  pipe_count := pipe_count + 1;
end;

procedure bank_write(behind : depth_t; serial : serial_t; r : row_t; w : word_t);
var s : slot_t;
begin
  s := r % SLOTS;

  -- every read of an older row of this slot must be ahead of the write
  for older : serial_t do
    for q : row_t do
      if q % SLOTS = s & (older < serial | (older = serial & q < r)) then
        assert !will_read(behind, older, q) "order: write reached a slot before the last read of its old row";
      end;
    end;
  end;

  if same_row(s, serial, r) | pipe_reads(behind, serial, r) then
    if FAULT = FAULT_WRONG_ENTRY & w = WORDS - 1 then
      s := (s + 1) % SLOTS;
    end;
    content[s][w].serial := serial;
    content[s][w].row := r;
  else
    undefine content[s][w];
  end;
end;

-- Input side

function input_ready() : boolean;
var t : tag_t;
    s : slot_t;
begin
  t := tag_of(in_serial);
  if ctx[t].read then
    return true;
  end;
  if forall e : entry_t do buffer[e].valid end then
    return false;
  end;
  if FAULT = FAULT_NO_SLOT_CHECK then
    return true;
  end;
  s := in_row % SLOTS;
  if !slot[s].busy then
    return true;
  end;
  return tag_of(slot[s].serial) = t & slot[s].row = in_row;
end;

procedure initialise();
begin
  in_state := INPUT_IDLE;
  undefine in_serial;
  undefine in_row;
  undefine in_word;
  started := 0;
  for e : entry_t do
    buffer[e].valid := false;
    undefine buffer[e].serial;
    undefine buffer[e].row;
    undefine buffer[e].word;
  end;
  for t : tag_t do
    free_context(t);
  end;
  for s : slot_t do
    slot[s].busy := false;
    undefine slot[s].serial;
    undefine slot[s].row;
    undefine slot[s].written;
    undefine slot[s].was_read;
  end;
  undefine pipe;
  pipe_count := 0;
  undefine content;
  sched := SCHED_IDLE;
  undefine cur;
  undefine grp_v;
  undefine grp_g;
  undefine pending;
  undefine mark;
  next_out := 0;
end;

startstate "reset"
begin
  initialise();
end;

-- Start of frame: ends the open frame early, then waits for a free place
rule "input sof"
  started < FRAMES & in_state != INPUT_HELD
==>
begin
  if in_state = INPUT_OPEN then
    frame_end(in_serial, in_row);
  end;
  in_state := INPUT_HELD;
  undefine in_serial;
  undefine in_row;
  undefine in_word;
end;

ruleset m : map_t do
  rule "input frame start"
    in_state = INPUT_HELD & started - next_out < 2
  ==>
  begin
    frame_start(started, m);
    in_state := INPUT_OPEN;
    in_serial := started;
    in_row := 0;
    in_word := 0;
    started := started + 1;
  end;
end;

rule "input word"
  in_state = INPUT_OPEN & input_ready()
==>
var t : tag_t;
    s : slot_t;
    placed : boolean;
begin
  t := tag_of(in_serial);

  -- place the word, or drop it once the frame has been read
  if !ctx[t].read then
    s := in_row % SLOTS;
    if !slot[s].busy & FAULT != FAULT_OWN_AT_WRITE then
      acquire_slot(s, in_serial, in_row);
    end;
    placed := false;
    for e : entry_t do
      if !placed & !buffer[e].valid then
        buffer[e].valid := true;
        buffer[e].serial := in_serial;
        buffer[e].row := in_row;
        buffer[e].word := in_word;
        placed := true;
      end;
    end;
  end;

  -- step to the next word
  if in_word < WORDS - 1 then
    in_word := in_word + 1;
  elsif in_row < ROWS - 1 then
    in_word := 0;
    in_row := in_row + 1;
  else
    frame_end(in_serial, ROWS);
    in_state := INPUT_IDLE;
    undefine in_serial;
    undefine in_row;
    undefine in_word;
  end;
end;

-- Write grant: any buffered word may take the bank
ruleset e : entry_t do
  rule "write grant"
    buffer[e].valid & pipe_count < PIPE
  ==>
  var t : tag_t;
      s : slot_t;
      serial : serial_t;
      r : row_t;
  begin
    serial := buffer[e].serial;
    r := buffer[e].row;
    t := tag_of(serial);
    s := r % SLOTS;
    assert ctx[t].used "unexpected message: write of a frame that has been read";
    assert ctx[t].serial = serial & !ctx[t].read "unexpected message: write of a frame that has been read";

    if !slot[s].busy & FAULT = FAULT_OWN_AT_WRITE then
      acquire_slot(s, serial, r);
    end;
    assert slot[s].busy "ownership: write to a released slot";
    assert slot[s].serial = serial & slot[s].row = r "ownership: write to a slot that holds another row";
    slot[s].written := slot[s].written + 1;
    if FAULT = FAULT_WRITE_BYPASS then
      bank_write(0, serial, r, buffer[e].word);
    else
      push_access(true, serial, r, buffer[e].word);
    end;

    buffer[e].valid := false;
    undefine buffer[e].serial;
    undefine buffer[e].row;
    undefine buffer[e].word;

    if FAULT = FAULT_COUNT_ANY_ORDER then
      if slot[s].written = WORDS then
        row_complete(serial, r);
      end;
    else
      advance_rows(t);
    end;
  end;
end;

-- Scheduler takes the next frame in input order
rule "take frame"
  sched = SCHED_IDLE & next_out < started
==>
begin
  cur := tag_of(next_out);
  assert ctx[cur].used "unexpected message: frame to read without a frame";
  assert ctx[cur].serial = next_out & !ctx[cur].read "unexpected message: frame to read out of order";
  grp_v := 0;
  grp_g := 0;
  mark := 0;
  if FAULT = FAULT_RELEASE_BEFORE_GRANT then
    raise_mark(0, 0);
  end;
  group_oldest();
end;

-- Group enters once its rows are complete or outside the frame
rule "group request"
  sched = SCHED_WAIT &
  row_ready(cur, source_row(ctx[cur].map, grp_v, grp_g)) &
  row_ready(cur, source_row(ctx[cur].map, grp_v, grp_g) + 1)
==>
var y : source_t;
begin
  y := source_row(ctx[cur].map, grp_v, grp_g);
  for h : half_t do
    pending[h] := !row_outside(cur, y + h);
  end;
  sched := SCHED_READ;

  if FAULT = FAULT_MARK_AT_ENTRY then
    raise_mark(grp_v, grp_g);
  end;
  if FAULT = FAULT_RELEASE_BEFORE_GRANT & !(grp_v = ROWS - 1 & grp_g = GROUPS - 1) then
    if grp_g = GROUPS - 1 then
      raise_mark(grp_v + 1, 0);
    else
      raise_mark(grp_v, grp_g + 1);
    end;
  end;

  if !pending[0] & !pending[1] then
    group_done();
  end;
end;

ruleset h : half_t do
  rule "read grant"
    sched = SCHED_READ & pending[h] & pipe_count < PIPE
  ==>
  var r : row_t;
      s : slot_t;
      serial : serial_t;
  begin
    r := source_row(ctx[cur].map, grp_v, grp_g) + h;
    s := r % SLOTS;
    serial := ctx[cur].serial;

    if same_row(s, serial, r) then
      assert slot[s].written = WORDS "data: read of a row that is not complete";
    elsif slot[s].busy then
      error "data: read of a slot that holds another row or frame";
    elsif r < ctx[cur].rows then
      error "order: read of a slot after its release";
    else
      error "data: read of a row that is not complete";
    end;

    push_access(false, serial, r, grp_g);
    if FAULT = FAULT_RELEASE_AFTER_READ then
      slot[s].was_read := true;
    end;
    pending[h] := false;
    if !pending[0] & !pending[1] then
      group_done();
    end;
  end;
end;

-- Release by low-water mark
ruleset s : slot_t do
  rule "release by mark"
    sched != SCHED_IDLE & slot[s].busy &
    tag_of(slot[s].serial) = cur & slot[s].row < mark &
    (slot[s].row < ctx[cur].rows | FAULT = FAULT_RELEASE_INCOMPLETE) &
    (FAULT != FAULT_RELEASE_AFTER_READ | slot[s].was_read)
  ==>
  begin
    release_slot(s);
  end;
end;

-- Bank access, in grant order
rule "bank access"
  pipe_count > 0
==>
var s : slot_t;
    a : access_t;
begin
  a := pipe[0];
  s := a.row % SLOTS;
  if a.write then
    bank_write(1, a.serial, a.row, a.word);
  else
    assert !isundefined(content[s][a.word].serial) "data: bank word holds no row";
    assert content[s][a.word].serial = a.serial & content[s][a.word].row = a.row "data: bank word holds another row";

    -- forget the slot once its last read has left and it was released
    if !same_row(s, a.serial, a.row) & !pipe_reads(1, a.serial, a.row) then
      for w : word_t do
        if !isundefined(content[s][w].serial) then
          if content[s][w].serial = a.serial & content[s][w].row = a.row then
            undefine content[s][w];
          end;
        end;
      end;
    end;
  end;

  for i : stage_t do
    if i + 1 < pipe_count then
      pipe[i] := pipe[i + 1];
    end;
  end;
  pipe_count := pipe_count - 1;
  undefine pipe[pipe_count];
end;

-- Start again once every frame has been read
rule "restart"
  started = FRAMES & in_state = INPUT_IDLE & sched = SCHED_IDLE &
  next_out = FRAMES & pipe_count = 0
==>
begin
  assert forall e : entry_t do !buffer[e].valid end "write buffer not empty after the last frame";
  assert forall s : slot_t do !slot[s].busy end "slot still held after the last frame";
  assert forall t : tag_t do !ctx[t].used end "context still held after the last frame";
  initialise();
end;

liveness "the frame being read finishes" sched = SCHED_IDLE;

cover "early end with a partial row"
  exists s : slot_t do slot[s].busy & slot[s].written < WORDS &
    ctx[tag_of(slot[s].serial)].used & ctx[tag_of(slot[s].serial)].ended end;

cover "frame read before its input ended"
  exists t : tag_t do ctx[t].used & ctx[t].read & !ctx[t].ended end;

cover "third frame reuses the first frame's tag"
  sched != SCHED_IDLE & ctx[cur].serial = 2;

cover "next frame waits for a slot of the frame being read"
  in_state = INPUT_OPEN & sched != SCHED_IDLE & !input_ready() &
  slot[in_row % SLOTS].busy & tag_of(slot[in_row % SLOTS].serial) = cur;
