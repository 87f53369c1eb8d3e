-- Bucket pipeline S3 to S7

const
  ROWS: 2;
  KEYS_PER_ROW: 2;
  WAYS: 2;
  BUFFER_ENTRIES: 2;
  TABLE_ENTRIES: 3;
  REQUESTS: 6;
  LOCK_CYCLES: 7;
  WAIT_CYCLES: 5;

  -- Buffer rule at S3: 0 counts buffered and in-flight writers, 1 counts buffered entries only
  BUFFER_RULE: 0;

  -- S4 merge: 0 in the first S4 cycle and held through a freeze, 1 in the cycle S4 advances
  MERGE_RULE: 0;

  -- S7 forwarding into S4: 1 on, 0 off
  FORWARD_S7: 1;

  -- Bank read at S3: 0 only in the cycle S3 advances, 1 in every cycle S3 holds a request
  READ_RULE: 0;

type
  RowIndex: 0..ROWS-1;
  KeyIndex: 0..KEYS_PER_ROW-1;
  WayIndex: 0..WAYS-1;
  TableIndex: 0..TABLE_ENTRIES-1;
  BufferIndex: 0..BUFFER_ENTRIES-1;
  BufferCount: 0..BUFFER_ENTRIES;
  Sequence: 0..REQUESTS-1;
  Age: 1..LOCK_CYCLES+3;
  Wait: 0..WAIT_CYCLES+1;
  Op: enum { GET, SET, REPLACE, DELETE };

  Way: record
    valid: boolean;
    key: KeyIndex;
  end;

  RowData: array [WayIndex] of Way;

  Stage: record
    valid: boolean;
    op: Op;
    row: RowIndex;
    key: KeyIndex;
    seq: Sequence;
    sameMacro: boolean;
    entry: TableIndex;
    age: Age;
    wait: Wait;
    readData: RowData;
    merged: boolean;
    rowData: RowData;
    write: boolean;
    second: boolean;
  end;

  BufferEntry: record
    row: RowIndex;
    data: RowData;
  end;

  TableEntry: record
    valid: boolean;
    row: RowIndex;
  end;

var
  s3: Stage;
  s4: Stage;
  s5: Stage;
  s6: Stage;
  s7: Stage;
  bank: array [RowIndex] of RowData;
  buffer: array [BufferIndex] of BufferEntry;
  count: BufferCount;
  table: array [TableIndex] of TableEntry;
  reference: array [RowIndex] of RowData;
  arrived: 0..REQUESTS;
  retired: 0..REQUESTS;

-- row helpers

procedure ClearRow(var r: RowData);
begin
  for w: WayIndex do
    r[w].valid := false;
    undefine r[w].key;
  end;
end;

function SameRow(a: RowData; b: RowData): boolean;
begin
  for w: WayIndex do
    if a[w].valid != b[w].valid then
      return false;
    endif;
    if a[w].valid & a[w].key != b[w].key then
      return false;
    endif;
  end;
  return true;
end;

function Writer(op: Op): boolean;
begin
  return op != GET;
end;

procedure Empty(var s: Stage);
begin
  undefine s;
  s.valid := false;
end;

-- tag compare, free way and the updated row

procedure Lookup(op: Op; key: KeyIndex; old: RowData; var result: RowData; var write: boolean);
var
  hit: boolean;
  hitWay: WayIndex;
  freeFound: boolean;
  freeWay: WayIndex;
begin
  result := old;
  hit := false;
  freeFound := false;
  for w: WayIndex do
    if old[w].valid then
      if old[w].key = key then
        hit := true;
        hitWay := w;
      endif;
    elsif !freeFound then
      freeFound := true;
      freeWay := w;
    endif;
  end;

  switch op
  case GET:
    write := false;
  case SET:
    -- A set of a present key rewrites its way with the new slot.
    write := true;
    if !hit then
      assert freeFound "set finds a free way";
      result[freeWay].valid := true;
      result[freeWay].key := key;
    endif;
  case REPLACE:
    write := hit;
  case DELETE:
    write := hit;
    if hit then
      result[hitWay].valid := false;
      undefine result[hitWay].key;
    endif;
  endswitch;
end;

-- issue conditions at S3

function Stall(): boolean;
begin
  return s5.valid & s5.op = REPLACE & s5.sameMacro & !s5.second;
end;

-- A writer counts until it leaves S7, even when it writes nothing.
function Pending(s: Stage): boolean;
begin
  return s.valid & Writer(s.op);
end;

function BufferRoom(): boolean;
var
  reserved: 0..BUFFER_ENTRIES+4;
begin
  reserved := count;
  if BUFFER_RULE = 0 then
    if Pending(s4) then reserved := reserved + 1; endif;
    if Pending(s5) then reserved := reserved + 1; endif;
    if Pending(s6) then reserved := reserved + 1; endif;
    if Pending(s7) then reserved := reserved + 1; endif;
  endif;
  return reserved < BUFFER_ENTRIES;
end;

function Locked(): boolean;
begin
  return exists e: TableIndex do
    table[e].valid & table[e].row = s3.row
      & !(s6.valid & Writer(s6.op) & s6.entry = e)
  end;
end;

function Issue(): boolean;
begin
  if !s3.valid | Stall() | Locked() then
    return false;
  endif;
  if Writer(s3.op) & !BufferRoom() then
    return false;
  endif;
  return true;
end;

function Busy(): boolean;
begin
  return s3.valid | s4.valid | s5.valid | s6.valid | s7.valid | count > 0;
end;

function CanArrive(): boolean;
begin
  return arrived < REQUESTS & !Stall() & (!s3.valid | Issue());
end;

-- one clock cycle

procedure Cycle(arrive: boolean; op: Op; row: RowIndex; key: KeyIndex; sameMacro: boolean);
var
  stall: boolean;
  issue: boolean;
  drain: boolean;
  push: boolean;
  pushEntry: BufferEntry;
  merge: boolean;
  merged: RowData;
  readData: RowData;
  next: Stage;
  free: TableIndex;
  found: boolean;
begin
  stall := Stall();
  issue := Issue();

  -- write back at S7
  push := false;
  undefine pushEntry;
  if s7.valid then
    assert s7.seq = retired "responses leave in request order";
    if Writer(s7.op) then
      assert s7.age <= LOCK_CYCLES "issue to write-back within LOCK_CYCLES";
    endif;
    if s7.write then
      push := true;
      pushEntry.row := s7.row;
      pushEntry.data := s7.rowData;
    endif;
    retired := retired + 1;
  endif;

  -- merge bank data, buffer and S7 write at S4
  if MERGE_RULE = 0 then
    merge := s4.valid & !s4.merged;
  else
    merge := s4.valid & !stall;
  endif;
  if merge then
    -- Apply the buffer oldest first and the S7 write last, so the newest write wins.
    merged := s4.readData;
    for i: BufferIndex do
      if i < count then
        if buffer[i].row = s4.row then
          merged := buffer[i].data;
        endif;
      endif;
    end;
    if FORWARD_S7 = 1 & push then
      if pushEntry.row = s4.row then
        merged := pushEntry.data;
      endif;
    endif;
    assert SameRow(merged, reference[s4.row]) "S4 sees the bucket of the sequential order";
    Lookup(s4.op, s4.key, merged, s4.rowData, s4.write);
    reference[s4.row] := s4.rowData;
    s4.merged := true;
    undefine s4.readData;
  endif;

  -- lock and buffer wait at S3
  if s3.valid & !issue then
    s3.wait := s3.wait + 1;
    assert s3.wait <= WAIT_CYCLES "S3 waits at most WAIT_CYCLES";
  endif;

  -- share the bank port between the S3 read and the drain
  -- Check the push before the drain, so a full buffer never has to take a push and a pop in one cycle.
  if push then
    assert count < BUFFER_ENTRIES "no push into a full bank write buffer";
  endif;
  undefine readData;
  if issue then
    readData := bank[s3.row];
  endif;
  if READ_RULE = 0 then
    drain := !issue & count > 0;
  else
    drain := !s3.valid & count > 0;
  endif;
  if drain then
    bank[buffer[0].row] := buffer[0].data;
    for i: BufferIndex do
      if i + 1 < count then
        buffer[i] := buffer[i + 1];
      endif;
    end;
    count := count - 1;
    undefine buffer[count];
  endif;
  if push then
    buffer[count] := pushEntry;
    count := count + 1;
  endif;

  -- release the entry of the holder leaving S6
  if s6.valid & Writer(s6.op) then
    table[s6.entry].valid := false;
    undefine table[s6.entry].row;
  endif;

  -- advance S6 to S7, S5 to S6
  s7 := s6;
  if s7.valid & Writer(s7.op) then
    s7.age := s7.age + 1;
  endif;
  if stall then
    Empty(s6);
    s5.second := true;
    if Writer(s5.op) then s5.age := s5.age + 1; endif;
    if s4.valid & Writer(s4.op) then s4.age := s4.age + 1; endif;
  else
    s6 := s5;
    if s6.valid & Writer(s6.op) then s6.age := s6.age + 1; endif;
    undefine s6.second;

    -- advance S4 to S5
    s5 := s4;
    if s5.valid then
      s5.second := false;
      if Writer(s5.op) then s5.age := s5.age + 1; endif;
    endif;

    -- issue S3 to S4
    if issue then
      next := s3;
      undefine next.wait;
      next.readData := readData;
      next.merged := false;
      if Writer(next.op) then
        found := false;
        for e: TableIndex do
          if !found & !table[e].valid then
            found := true;
            free := e;
          endif;
        end;
        assert found "in-flight table has a free entry";
        table[free].valid := true;
        table[free].row := next.row;
        next.entry := free;
        next.age := 2;
      endif;
      s4 := next;
      Empty(s3);
    else
      Empty(s4);
    endif;
  endif;

  -- new request into S3
  if arrive then
    assert !s3.valid "S3 free for an arrival";
    Empty(s3);
    s3.valid := true;
    s3.op := op;
    s3.row := row;
    s3.key := key;
    s3.seq := arrived;
    s3.wait := 0;
    if op = REPLACE then
      s3.sameMacro := sameMacro;
    else
      s3.sameMacro := false;
    endif;
    arrived := arrived + 1;
  endif;
end;

startstate "reset"
begin
  Empty(s3);
  Empty(s4);
  Empty(s5);
  Empty(s6);
  Empty(s7);
  for r: RowIndex do
    ClearRow(bank[r]);
    ClearRow(reference[r]);
  end;
  undefine buffer;
  count := 0;
  for e: TableIndex do
    table[e].valid := false;
    undefine table[e].row;
  end;
  arrived := 0;
  retired := 0;
end;

ruleset op: Op; row: RowIndex; key: KeyIndex; sameMacro: boolean do
  rule "cycle with a new request"
    CanArrive() & (op = REPLACE | !sameMacro)
  ==>
  begin
    Cycle(true, op, row, key, sameMacro);
  end;
end;

rule "cycle without a new request"
  Busy() | arrived < REQUESTS
==>
var
  op: Op;
  row: RowIndex;
  key: KeyIndex;
begin
  op := GET;
  row := 0;
  key := 0;
  Cycle(false, op, row, key, false);
end;

-- end of the request budget: the banks must hold the sequential result
rule "all requests retired"
  !Busy() & arrived = REQUESTS
==>
begin
  for r: RowIndex do
    assert SameRow(bank[r], reference[r]) "bank holds the sequential result";
  end;
  Empty(s3);
  for r: RowIndex do
    ClearRow(bank[r]);
    ClearRow(reference[r]);
  end;
  arrived := 0;
  retired := 0;
end;

-- ownership
invariant "one lock holder per bucket outside S6"
  forall e: TableIndex do
    forall f: TableIndex do
      (e != f & table[e].valid & table[f].valid)
        -> (table[e].row != table[f].row
            | (s6.valid & Writer(s6.op) & (s6.entry = e | s6.entry = f)))
    end
  end;

invariant "holder entries match their stages"
  (s4.valid & Writer(s4.op) -> table[s4.entry].valid & table[s4.entry].row = s4.row)
  & (s5.valid & Writer(s5.op) -> table[s5.entry].valid & table[s5.entry].row = s5.row)
  & (s6.valid & Writer(s6.op) -> table[s6.entry].valid & table[s6.entry].row = s6.row);

-- a request behind a writer of its bucket is at least three stages back
invariant "younger request never overtakes a write-back"
  !(s4.valid & s5.valid & Writer(s5.op) & s4.row = s5.row)
  & !(s4.valid & s6.valid & Writer(s6.op) & s4.row = s6.row)
  & !(s5.valid & s6.valid & Writer(s6.op) & s5.row = s6.row)
  & !(s5.valid & s7.valid & Writer(s7.op) & s5.row = s7.row)
  & !(s6.valid & s7.valid & Writer(s7.op) & s6.row = s7.row);

invariant "buffer count within its size"
  count <= BUFFER_ENTRIES;

-- reachability of the limits
cover "writer at S7 after LOCK_CYCLES" s7.valid & Writer(s7.op) & s7.age = LOCK_CYCLES;
cover "S3 waits WAIT_CYCLES" s3.valid & s3.wait = WAIT_CYCLES;
cover "bank write buffer full" count = BUFFER_ENTRIES;
cover "two live in-flight entries"
  exists e: TableIndex do exists f: TableIndex do
    e != f & table[e].valid & table[f].valid
  end end;
cover "follower forwarded from S7" s4.valid & !s4.merged & s7.valid & s7.write & s7.row = s4.row;
cover "follower forwarded from the buffer"
  s4.valid & !s4.merged & count > 0 & buffer[0].row = s4.row;
cover "held row through a freeze" s4.valid & s4.merged & s5.valid & s5.second;
