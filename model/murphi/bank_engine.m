const
  QUEUE_DEPTH     : 3;
  ROWS            : 3;
  MASK_BITS       : 2;
  HEAD_WAIT_LIMIT : 2;     -- the writes of two back-to-back reads
  R1_FIX          : true;  -- false lets a set merge into the entry that leaves for the read

type
  row_t  : 0..ROWS-1;
  bit_t  : 0..MASK_BITS-1;
  mask_t : array [bit_t] of boolean;

  entry_t : record
    row  : row_t;
    mask : mask_t;
  end;

  -- a row between its read and its write
  slot_t : record
    valid : boolean;
    row   : row_t;
    data  : mask_t;   -- read data, registered at the SRAM
    mask  : mask_t;   -- bits to OR in at the write
  end;

  phase_t : enum { RESET_CLEAR, SETS, SETS_DONE, DRAIN };

var
  phase       : phase_t;
  queue       : array [0..QUEUE_DEPTH-1] of entry_t;
  count       : 0..QUEUE_DEPTH;
  stage1      : slot_t;    -- read one cycle ago, written next cycle
  stage2      : slot_t;    -- read two cycles ago, written this cycle
  memory      : array [row_t] of mask_t;
  marker_held : boolean;
  clear_row   : 0..ROWS;
  drain_row   : 0..ROWS;
  head_wait   : 0..HEAD_WAIT_LIMIT;
  held        : array [row_t] of mask_t;   -- refused sets still at their lane heads

  -- OR of every set that the bank took in this edge
  expected : array [row_t] of mask_t;

-- HELPERS

function zero_mask() : mask_t;
var m : mask_t;
begin
  for b : bit_t do
    m[b] := false;
  end;
  return m;
end;

function one_bit(b : bit_t) : mask_t;
var m : mask_t;
begin
  m := zero_mask();
  m[b] := true;
  return m;
end;

function or_mask(x : mask_t; y : mask_t) : mask_t;
var m : mask_t;
begin
  for b : bit_t do
    m[b] := x[b] | y[b];
  end;
  return m;
end;

procedure clear_slot(var s : slot_t);
begin
  s.valid := false;
  undefine s.row;
  undefine s.data;
  undefine s.mask;
end;

function write_pending(r : row_t) : boolean;
begin
  return (stage1.valid & stage1.row = r) | (stage2.valid & stage2.row = r);
end;

function lanes_hold_sets() : boolean;
begin
  return exists row : row_t do exists b : bit_t do held[row][b] end end;
end;

function pipeline_empty() : boolean;
begin
  return count = 0 & !stage1.valid & !stage2.valid;
end;

procedure pop_queue();
var i : 0..QUEUE_DEPTH;
begin
  i := 0;
  while i + 1 < count do
    queue[i] := queue[i + 1];
    i := i + 1;
  end;
  count := count - 1;
  undefine queue[count];
end;

-- ONE CYCLE OF SETS

procedure set_cycle(offered : boolean; r : row_t; b : bit_t);
var
  write_now : boolean;
  issue     : boolean;
  has_room  : boolean;
  bypass    : boolean;
  taken     : boolean;
  new_entry : boolean;
  read      : slot_t;
begin
  -- port arbitration
  -- The head issues whenever the port is free. Rule 4 is left to the pending-write assertion below.
  write_now := stage2.valid;
  issue := !write_now & count > 0;
  bypass := false;
  taken := false;
  new_entry := false;

  clear_slot(read);
  if issue then
    read.valid := true;
    read.row := queue[0].row;
    read.mask := queue[0].mask;
  end;

  -- admission
  -- A full queue refuses every set unless its head issues, whatever the set's row.
  has_room := count < QUEUE_DEPTH | !write_now;

  -- fate of the offered set
  -- The row in its write cycle (stage2) takes no merge, which keeps the lane compare off the SRAM data input.
  if offered & has_room then
    taken := true;
    if stage1.valid & stage1.row = r then
      stage1.mask[b] := true;
    elsif R1_FIX & issue & read.row = r then
      read.mask[b] := true;
    elsif count > 0 & queue[count - 1].row = r & (!R1_FIX | !(issue & count = 1)) then
      queue[count - 1].mask[b] := true;
    elsif count = 0 & !write_now then
      bypass := true;
      read.valid := true;
      read.row := r;
      read.mask := one_bit(b);
    else
      new_entry := true;
    end;
  end;

  -- lane heads
  -- A taken set leaves its lane and returns its credit. A refused one stays at the lane head.
  if offered then
    if taken then
      expected[r][b] := true;
    end;
    held[r][b] := !taken;
  end;

  -- SRAM port
  assert !(write_now & read.valid) "read and write in one cycle";
  if write_now then
    memory[stage2.row] := or_mask(stage2.data, stage2.mask);
  end;
  if read.valid then
    assert !write_pending(read.row) "read of a row with a pending write";
    read.data := memory[read.row];
  end;

  -- advance
  stage2 := stage1;
  stage1 := read;
  if issue then
    pop_queue();
  end;
  if new_entry then
    assert count < QUEUE_DEPTH "queue overflow";
    queue[count].row := r;
    queue[count].mask := one_bit(b);
    count := count + 1;
  end;

  if count > 0 & !issue & !(new_entry & count = 1) then
    assert head_wait < HEAD_WAIT_LIMIT "queue head starved";
    head_wait := head_wait + 1;
  else
    head_wait := 0;
  end;

  if marker_held & pipeline_empty() then
    phase := SETS_DONE;
  end;
end;

-- SETS

ruleset r : row_t; b : bit_t do
  rule "set offered"
    phase = SETS & !marker_held
  ==>
  begin
    set_cycle(true, r, b);
  end;
end;

-- A lane that holds a refused set requests the bank in every cycle, so some set is offered.
rule "no set offered"
  phase = SETS & !lanes_hold_sets()
==>
begin
  set_cycle(false, 0, 0);
end;

-- Each marker waits behind the sets of its lane.
rule "end-of-edge markers complete"
  phase = SETS & !marker_held & !lanes_hold_sets()
==>
begin
  marker_held := true;
  set_cycle(false, 0, 0);
end;

-- DRAIN

rule "drain_start"
  phase = SETS_DONE
==>
begin
  marker_held := false;
  drain_row := 0;
  phase := DRAIN;
end;

ruleset credit : boolean do
  rule "drain cycle"
    phase = DRAIN
  ==>
  var read : slot_t;
  begin
    clear_slot(read);
    if stage2.valid then
      memory[stage2.row] := or_mask(stage2.data, stage2.mask);
    elsif credit & drain_row < ROWS then
      assert !write_pending(drain_row) "drain read of a row with a pending write";
      for b : bit_t do
        assert memory[drain_row][b] = expected[drain_row][b] "drained row differs from the OR of its sets";
      end;
      read.valid := true;
      read.row := drain_row;
      read.data := zero_mask();
      read.mask := zero_mask();
      expected[drain_row] := zero_mask();
      drain_row := drain_row + 1;
    end;
    stage2 := stage1;
    stage1 := read;

    if drain_row = ROWS & !stage1.valid & !stage2.valid then
      for row : row_t do
        for b : bit_t do
          assert !memory[row][b] "row left set after the drain";
        end;
      end;
      undefine drain_row;
      phase := SETS;
    end;
  end;
end;

-- RESET CLEAR

rule "reset clear writes zero"
  phase = RESET_CLEAR
==>
begin
  memory[clear_row] := zero_mask();
  clear_row := clear_row + 1;
  if clear_row = ROWS then
    undefine clear_row;
    phase := SETS;
  end;
end;

ruleset initial : 0..(1 << (ROWS * MASK_BITS)) - 1 do
  startstate "after reset, any SRAM contents"
  begin
    phase := RESET_CLEAR;
    clear_row := 0;
    for row : row_t do
      for b : bit_t do
        memory[row][b] := ((initial >> (row * MASK_BITS + b)) & 1) = 1;
        expected[row][b] := false;
        held[row][b] := false;
      end;
    end;
    undefine queue;
    count := 0;
    clear_slot(stage1);
    clear_slot(stage2);
    marker_held := false;
    undefine drain_row;
    head_wait := 0;
  end;
end;

-- PROPERTIES

invariant "every set taken is in memory, in the queue or in flight, and nothing else is"
  phase = RESET_CLEAR | phase = DRAIN
  | forall row : row_t do forall b : bit_t do
      expected[row][b] =
        (memory[row][b]
         | (exists i : 0..QUEUE_DEPTH-1 do i < count & queue[i].row = row & queue[i].mask[b] end)
         | (stage1.valid & stage1.row = row & stage1.mask[b])
         | (stage2.valid & stage2.row = row & stage2.mask[b]))
    end end;

invariant "at most two rows in flight, never the same row twice"
  !(stage1.valid & stage2.valid & stage1.row = stage2.row);

liveness "every refused set is taken in the end"
  !lanes_hold_sets();

liveness "the bank always comes back to empty"
  pipeline_empty();

liveness "every edge can finish its drain"
  phase = SETS & !marker_held & pipeline_empty();
