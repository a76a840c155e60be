-- Fetch scheduler pipeline

const
  SLOTS : 4;
  ROWS : 6;
  WORDS : 2;
  GROUPS : 2;
  BANKS : 2;
  BUFFER : 2;
  FRAMES : 3;
  AGE_LIMIT : 2;
  BEAT : 2;
  OUT_PIXELS : 4;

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
  FAULT_OWN_AT_WRITE : 9;
  FAULT_WRONG_ENTRY : 12;
  FAULT_PRIORITY_NO_HOLD : 13;
  FAULT_CREDIT_ANY : 14;
  FAULT : FAULT_NONE;

type
  slot_t : 0..SLOTS-1;
  row_t : 0..ROWS-1;
  rows_t : 0..ROWS;
  word_t : 0..WORDS-1;
  words_t : 0..WORDS;
  group_t : 0..GROUPS-1;
  group_index_t : 0..ROWS*GROUPS;
  bank_t : 0..BANKS-1;
  serial_t : 0..FRAMES-1;
  frames_t : 0..FRAMES;
  tag_t : 0..1;
  map_t : 0..MAPS-1;
  entry_t : 0..BUFFER-1;
  entry_or_none_t : 0..BUFFER;
  age_t : 0..AGE_LIMIT;
  pixels_t : 0..OUT_PIXELS;
  credit_t : -OUT_PIXELS..OUT_PIXELS;
  fill_t : 0..2*OUT_PIXELS;
  source_t : -4..ROWS+4;
  half_t : 0..1;

  input_state_t : enum { INPUT_IDLE, INPUT_OPEN, INPUT_HELD };
  input_action_t : enum { OFFER_NONE, OFFER_WORD, OFFER_SOF };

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
    age : age_t;
  end;

  request_t : record
    valid : boolean;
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

  -- slot table
  slot : array [slot_t] of slot_state_t;

  -- scheduler: frame, cycle -1 group, cycle 0 group
  active : boolean;
  cur : tag_t;
  next_out : frames_t;
  mark : rows_t;
  credit : credit_t;
  wait_valid : boolean;
  wait_v : row_t;
  wait_g : group_t;
  grp_valid : boolean;
  grp_v : row_t;
  grp_g : group_t;
  pending : array [half_t] of boolean;

  -- cycle 1: bank request registers and group metadata
  request : array [bank_t] of request_t;
  done_valid : boolean;
  done_lanes : pixels_t;

  -- output buffer
  out_fill : fill_t;

  -- bank contents, by slot and word
  content : array [slot_t] of array [word_t] of row_id_t;

-- Map, mark and bank mapping

function tag_of(serial : serial_t) : tag_t;
begin
  return serial % 2;
end;

function bank_of(r : row_t; w : word_t) : bank_t;
begin
  return (r + w) % BANKS;
end;

function lanes_of(g : group_t) : pixels_t;
begin
  if g = 0 then
    return 3;
  else
    return 1;
  end;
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

function will_read(serial : serial_t; r : row_t) : boolean;
var t : tag_t;
    y : source_t;
    first : group_index_t;
begin
  t := tag_of(serial);
  if !ctx[t].used then
    return false;
  end;
  if ctx[t].serial != serial | ctx[t].read | row_outside(t, r) then
    return false;
  end;
  first := 0;
  if active & cur = t then
    if grp_valid then
      y := source_row(ctx[t].map, grp_v, grp_g);
      for h : half_t do
        if pending[h] & y + h = r then
          return true;
        end;
      end;
    end;
    if !wait_valid then
      return false;
    end;
    first := wait_v * GROUPS + wait_g;
  end;
  for k := first to ROWS * GROUPS - 1 do
    y := source_row(ctx[t].map, k / GROUPS, k % GROUPS);
    if y = r | y + 1 = r then
      return true;
    end;
  end;
  return false;
end;

-- Slot and context handlers

procedure acquire_slot(s : slot_t; serial : serial_t; r : row_t);
begin
  slot[s].busy := true;
  slot[s].serial := serial;
  slot[s].row := r;
  slot[s].written := 0;
  slot[s].was_read := false;
end;

procedure release_slot(s : slot_t);
var reading : boolean;
begin
  assert slot[s].busy "unexpected message: release of a free slot";
  slot[s].busy := false;
  undefine slot[s].serial;
  undefine slot[s].row;
  undefine slot[s].written;
  undefine slot[s].was_read;

  -- keep the words while a read of them is still in the request registers
  reading := false;
  for b : bank_t do
    if request[b].valid then
      if !request[b].write & request[b].row % SLOTS = s then
        reading := true;
      end;
    end;
  end;
  if !reading then
    undefine content[s];
  end;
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

procedure clear_entry(e : entry_t);
begin
  buffer[e].valid := false;
  undefine buffer[e].serial;
  undefine buffer[e].row;
  undefine buffer[e].word;
  undefine buffer[e].age;
end;

procedure clear_request(b : bank_t);
begin
  request[b].valid := false;
  undefine request[b].write;
  undefine request[b].serial;
  undefine request[b].row;
  undefine request[b].word;
end;

-- Last grant of a frame
procedure frame_read();
var t : tag_t;
begin
  t := cur;
  assert ctx[t].used "unexpected message: frame read without a frame";
  assert !ctx[t].read "unexpected message: frame read twice";
  ctx[t].read := true;

  for s : slot_t do
    if slot[s].busy then
      if tag_of(slot[s].serial) = t then
        release_slot(s);
      end;
    end;
  end;

  if FAULT != FAULT_KEEP_READ_WORDS then
    for e : entry_t do
      if buffer[e].valid then
        if tag_of(buffer[e].serial) = t then
          clear_entry(e);
        end;
      end;
    end;
  end;

  if ctx[t].ended then
    free_context(t);
  end;
  next_out := next_out + 1;
  active := false;
  undefine cur;
  undefine mark;
end;

-- Cycle 2: SRAM access of the bank request registers
procedure bank_access();
var s : slot_t;
    a : request_t;
    forget : array [slot_t] of boolean;
begin
  for k : slot_t do
    forget[k] := false;
  end;
  for b : bank_t do
    if request[b].valid then
      a := request[b];
      s := a.row % SLOTS;
      if a.write then
        for older : serial_t do
          for q : row_t do
            if q % SLOTS = s & (older < a.serial | (older = a.serial & q < a.row)) then
              assert !will_read(older, q) "order: write reached a slot before the last read of its old row";
            end;
          end;
        end;
        if same_row(s, a.serial, a.row) then
          if FAULT = FAULT_WRONG_ENTRY & a.word = WORDS - 1 then
            s := (s + 1) % SLOTS;
          end;
          content[s][a.word].serial := a.serial;
          content[s][a.word].row := a.row;
        else
          undefine content[s][a.word];
        end;
      else
        assert !isundefined(content[s][a.word].serial) "data: bank word holds no row";
        assert content[s][a.word].serial = a.serial & content[s][a.word].row = a.row "data: bank word holds another row";
        if !same_row(s, a.serial, a.row) then
          forget[s] := true;
        end;
      end;
    end;
  end;

  -- drop the words of a released slot once its last read has passed
  for k : slot_t do
    if forget[k] then
      undefine content[k];
    end;
  end;
end;

-- Cycle 0: priority write decided from the registered buffer state
function priority_entry() : entry_or_none_t;
var best : entry_t;
    found : boolean;
    full : boolean;
begin
  found := false;
  full := forall e : entry_t do buffer[e].valid end;
  for e : entry_t do
    if buffer[e].valid then
      if full | buffer[e].age = AGE_LIMIT then
        if !found then
          best := e;
          found := true;
        elsif buffer[e].age > buffer[best].age then
          best := e;
        end;
      end;
    end;
  end;
  if found then
    return best;
  end;
  return BUFFER;
end;

procedure grant_write(e : entry_t);
var s : slot_t;
    b : bank_t;
begin
  s := buffer[e].row % SLOTS;
  b := bank_of(buffer[e].row, buffer[e].word);
  assert ctx[tag_of(buffer[e].serial)].used "unexpected message: write of a frame that has been read";
  assert ctx[tag_of(buffer[e].serial)].serial = buffer[e].serial & !ctx[tag_of(buffer[e].serial)].read
    "unexpected message: write of a frame that has been read";
  if !slot[s].busy & FAULT = FAULT_OWN_AT_WRITE then
    acquire_slot(s, buffer[e].serial, buffer[e].row);
  end;
  assert slot[s].busy "ownership: write to a released slot";
  assert slot[s].serial = buffer[e].serial & slot[s].row = buffer[e].row "ownership: write to a slot that holds another row";
  assert !request[b].valid "bank: two accesses in one cycle";

  slot[s].written := slot[s].written + 1;
  request[b].valid := true;
  request[b].write := true;
  request[b].serial := buffer[e].serial;
  request[b].row := buffer[e].row;
  request[b].word := buffer[e].word;
  clear_entry(e);
end;

procedure grant_cycle();
var held : array [bank_t] of boolean;
    used : array [bank_t] of boolean;
    priority : entry_or_none_t;
    y : source_t;
    r : row_t;
    s : slot_t;
    b : bank_t;
    serial : serial_t;
    blocked : boolean;
    best : entry_or_none_t;
begin
  for k : bank_t do
    held[k] := false;
    used[k] := false;
  end;
  priority := priority_entry();
  if priority < BUFFER & FAULT != FAULT_PRIORITY_NO_HOLD then
    held[bank_of(buffer[priority].row, buffer[priority].word)] := true;
  end;

  -- reads of the group in cycle 0
  if grp_valid then
    y := source_row(ctx[cur].map, grp_v, grp_g);
    serial := ctx[cur].serial;
    for h : half_t do
      if pending[h] then
        r := y + h;
        b := bank_of(r, grp_g);
        blocked := held[b];
        if h = 1 & pending[0] then
          blocked := blocked | bank_of(y, grp_g) = b;
        end;
        if !blocked then
          s := r % SLOTS;
          if same_row(s, serial, r) then
            assert slot[s].written = WORDS "data: read of a row that is not complete";
          elsif slot[s].busy then
            error "data: read of a slot that holds another row or frame";
          elsif r < ctx[cur].rows then
            error "order: read of a slot after its release";
          else
            error "data: read of a row that is not complete";
          end;
          assert !request[b].valid "bank: two accesses in one cycle";
          request[b].valid := true;
          request[b].write := false;
          request[b].serial := serial;
          request[b].row := r;
          request[b].word := grp_g;
          used[b] := true;
          if FAULT = FAULT_RELEASE_AFTER_READ then
            slot[s].was_read := true;
          end;
          pending[h] := false;
        end;
      end;
    end;
  end;

  -- priority write, then the oldest write of each bank that no read uses
  if priority < BUFFER then
    b := bank_of(buffer[priority].row, buffer[priority].word);
    used[b] := true;
    grant_write(priority);
  end;
  for k : bank_t do
    if !used[k] then
      best := BUFFER;
      for e : entry_t do
        if buffer[e].valid then
          if bank_of(buffer[e].row, buffer[e].word) = k then
            if best = BUFFER then
              best := e;
            elsif buffer[e].age > buffer[best].age then
              best := e;
            end;
          end;
        end;
      end;
      if best < BUFFER then
        grant_write(best);
      end;
    end;
  end;

  -- retire the group
  if grp_valid then
    if !pending[0] & !pending[1] then
      done_valid := true;
      done_lanes := lanes_of(grp_g);
      if grp_v = ROWS - 1 & grp_g = GROUPS - 1 then
        frame_read();
      end;
      grp_valid := false;
      undefine grp_v;
      undefine grp_g;
      undefine pending;
    end;
  end;
end;

-- Cycle -1: the group enters when its rows are ready and the credit covers it
procedure enter_cycle(credit_before : credit_t);
var y : source_t;
    lanes : pixels_t;
    enough : boolean;
begin
  if active & wait_valid & !grp_valid then
    y := source_row(ctx[cur].map, wait_v, wait_g);
    lanes := lanes_of(wait_g);
    if FAULT = FAULT_CREDIT_ANY then
      enough := credit_before > 0;
    else
      enough := credit_before >= lanes;
    end;
    if row_ready(cur, y) & row_ready(cur, y + 1) & enough then
      grp_valid := true;
      grp_v := wait_v;
      grp_g := wait_g;
      for h : half_t do
        pending[h] := !row_outside(cur, y + h);
      end;
      credit := credit - lanes;
      if wait_v = ROWS - 1 & wait_g = GROUPS - 1 then
        wait_valid := false;
        undefine wait_v;
        undefine wait_g;
      elsif wait_g = GROUPS - 1 then
        wait_g := 0;
        wait_v := wait_v + 1;
      else
        wait_g := wait_g + 1;
      end;
    end;
  end;
end;

-- Mark of the oldest group that has not been fully granted
procedure raise_mark();
var m : rows_t;
    have : boolean;
begin
  have := false;
  if FAULT = FAULT_RELEASE_BEFORE_GRANT then
    if wait_valid then
      m := mark_of(ctx[cur].map, wait_v, wait_g);
      have := true;
    elsif grp_valid then
      m := mark_of(ctx[cur].map, grp_v, grp_g);
      have := true;
    end;
  elsif grp_valid then
    m := mark_of(ctx[cur].map, grp_v, grp_g);
    have := true;
  elsif wait_valid & FAULT != FAULT_MARK_AT_ENTRY then
    m := mark_of(ctx[cur].map, wait_v, wait_g);
    have := true;
  end;
  if have then
    if m > mark then
      mark := m;
    end;
  end;
end;

-- Input beat, SOF and acceptance
procedure input_cycle(action : input_action_t; map : map_t; full_before : boolean;
                      slot_before : array [slot_t] of slot_state_t; in_flight : frames_t);
var t : tag_t;
    s : slot_t;
    placed : boolean;
    ready : boolean;
begin
  if action = OFFER_SOF & in_state != INPUT_HELD & started < FRAMES then
    if in_state = INPUT_OPEN then
      frame_end(in_serial, in_row);
    end;
    in_state := INPUT_HELD;
    undefine in_serial;
    undefine in_row;
    undefine in_word;
  elsif action = OFFER_WORD & in_state = INPUT_OPEN then
    t := tag_of(in_serial);
    s := in_row % SLOTS;
    if ctx[t].read then
      ready := true;
    elsif full_before then
      ready := false;
    elsif !slot_before[s].busy then
      ready := true;
    else
      ready := tag_of(slot_before[s].serial) = t & slot_before[s].row = in_row;
    end;
    if ready then
      if !ctx[t].read then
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
            buffer[e].age := 0;
            placed := true;
          end;
        end;
      end;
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
  elsif in_state = INPUT_HELD & in_flight < 2 then
    frame_start(started, map);
    in_state := INPUT_OPEN;
    in_serial := started;
    in_row := 0;
    in_word := 0;
    started := started + 1;
  end;
end;

-- One clock cycle
procedure clock(action : input_action_t; map : map_t; out_ready : boolean);
var slot_before : array [slot_t] of slot_state_t;
    full_before : boolean;
    credit_before : credit_t;
    mark_before : rows_t;
    was_active : boolean;
    in_flight : frames_t;
begin
  slot_before := slot;
  full_before := forall e : entry_t do buffer[e].valid end;
  credit_before := credit;
  was_active := active;
  if active then
    mark_before := mark;
  end;
  in_flight := started - next_out;

  -- cycle 2 and the output buffer
  bank_access();
  if done_valid then
    out_fill := out_fill + done_lanes;
    done_valid := false;
    undefine done_lanes;
  end;
  if out_ready & out_fill >= BEAT then
    out_fill := out_fill - BEAT;
    credit := credit + BEAT;
  end;
  for b : bank_t do
    clear_request(b);
  end;

  -- cycle 0 and cycle -1
  grant_cycle();
  enter_cycle(credit_before);

  -- release by the registered mark
  if was_active & active then
    for s : slot_t do
      if slot[s].busy then
        if tag_of(slot[s].serial) = cur & slot[s].row < mark_before &
           (slot[s].row < ctx[cur].rows | FAULT = FAULT_RELEASE_INCOMPLETE) &
           (FAULT != FAULT_RELEASE_AFTER_READ | slot[s].was_read) then
          release_slot(s);
        end;
      end;
    end;
  end;

  -- input and write buffer ages
  for e : entry_t do
    if buffer[e].valid then
      if buffer[e].age < AGE_LIMIT then
        buffer[e].age := buffer[e].age + 1;
      end;
    end;
  end;
  input_cycle(action, map, full_before, slot_before, in_flight);

  -- next frame, mark and row counts
  if !active & next_out < started & !grp_valid then
    active := true;
    cur := tag_of(next_out);
    assert ctx[cur].used "unexpected message: frame to read without a frame";
    assert ctx[cur].serial = next_out & !ctx[cur].read "unexpected message: frame to read out of order";
    mark := 0;
    wait_valid := true;
    wait_v := 0;
    wait_g := 0;
  end;
  if active then
    raise_mark();
  end;
  for t : tag_t do
    if ctx[t].used then
      advance_rows(t);
    end;
  end;
end;

procedure initialise();
begin
  in_state := INPUT_IDLE;
  undefine in_serial;
  undefine in_row;
  undefine in_word;
  started := 0;
  for e : entry_t do
    clear_entry(e);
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
  active := false;
  undefine cur;
  next_out := 0;
  undefine mark;
  credit := OUT_PIXELS;
  wait_valid := false;
  undefine wait_v;
  undefine wait_g;
  grp_valid := false;
  undefine grp_v;
  undefine grp_g;
  undefine pending;
  for b : bank_t do
    clear_request(b);
  end;
  done_valid := false;
  undefine done_lanes;
  out_fill := 0;
  undefine content;
end;

function starts_frame() : boolean;
begin
  return in_state = INPUT_HELD & started - next_out < 2;
end;

startstate "reset"
begin
  initialise();
end;

ruleset action : input_action_t; out_ready : boolean do
  rule "cycle"
    !starts_frame() &
    (action != OFFER_WORD | in_state = INPUT_OPEN) &
    (action != OFFER_SOF | (in_state != INPUT_HELD & started < FRAMES))
  ==>
  begin
    clock(action, 0, out_ready);
  end;
end;

ruleset map : map_t; out_ready : boolean do
  rule "cycle with frame start"
    starts_frame()
  ==>
  begin
    clock(OFFER_NONE, map, out_ready);
  end;
end;

rule "restart"
  started = FRAMES & in_state = INPUT_IDLE & !active & next_out = FRAMES &
  !grp_valid & !done_valid & out_fill = 0 &
  forall b : bank_t do !request[b].valid end
==>
begin
  assert forall e : entry_t do !buffer[e].valid end "write buffer not empty after the last frame";
  assert forall s : slot_t do !slot[s].busy end "slot still held after the last frame";
  assert forall t : tag_t do !ctx[t].used end "context still held after the last frame";
  initialise();
end;

invariant "credit: output buffer overflow"
  out_fill <= OUT_PIXELS;

liveness "the frame being read finishes" !active;

cover "a read retries behind a priority write"
  grp_valid & priority_entry() < BUFFER &
  exists h : half_t do pending[h] &
    bank_of(source_row(ctx[cur].map, grp_v, grp_g) + h, grp_g) =
    bank_of(buffer[priority_entry()].row, buffer[priority_entry()].word) end;

cover "next frame waits for a slot of the frame being read"
  active & in_state = INPUT_OPEN & tag_of(in_serial) != cur &
  slot[in_row % SLOTS].busy & tag_of(slot[in_row % SLOTS].serial) = cur;

cover "third frame reuses the first frame's tag"
  active & ctx[cur].serial = 2;

cover "early end with a partial row"
  exists s : slot_t do slot[s].busy & slot[s].written < WORDS &
    ctx[tag_of(slot[s].serial)].used & ctx[tag_of(slot[s].serial)].ended end;

cover "frame read before its input ended"
  exists t : tag_t do ctx[t].used & ctx[t].read & !ctx[t].ended end;
