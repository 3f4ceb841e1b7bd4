-- =============================================================================
-- message.m  line request ordering and buffer line ownership
-- =============================================================================

-- -----------------------------------------------------------------------------
-- Sizes
-- -----------------------------------------------------------------------------

const
  PORTS         : 2;
  BANKS         : 2;
  LINES         : 3;
  ROWS          : 2;
  IDS           : 2;
  QUEUE_DEPTH   : 2;
  SLOTS         : 2;
  BEATS         : 1;
  TRANSACTIONS  : 3;
  AGE_CAP       : 1;
  ILLEGAL_LINES : 3;

-- -----------------------------------------------------------------------------
-- Variant switches
-- -----------------------------------------------------------------------------

  WRITE_BEFORE_DATA   : false;
  B_BEFORE_QUEUE      : false;
  NO_SAME_LINE_ORDER  : false;
  NO_ID_ORDER         : false;
  ILLEGAL_TAKES_LINES : false;

-- -----------------------------------------------------------------------------
-- Types
-- -----------------------------------------------------------------------------

type
  PortIndex  : scalarset(PORTS);
  BankIndex  : 0..BANKS-1;
  LineIndex  : 0..LINES-1;
  RowIndex   : 0..ROWS-1;
  AxiId      : scalarset(IDS);
  SlotIndex  : 0..SLOTS-1;
  QueueIndex : 0..QUEUE_DEPTH-1;
  QueueCount : 0..QUEUE_DEPTH;
  SlotCount  : 0..SLOTS;
  BeatCount  : 0..BEATS;
  AgeCount   : 0..AGE_CAP;
  Budget     : 0..TRANSACTIONS;

  -- a tag of SLOTS marks the illegal burst
  ReturnTag  : 0..SLOTS;

  WriteMask : array [PortIndex] of array [SlotIndex] of boolean;

  WriteState : enum { W_FREE, W_OPEN };
  ReadState  : enum { R_FREE, R_WAIT, R_FILLED };

  WriteLine : record
    state  : WriteState;
    id     : AxiId;
    line   : LineIndex;
    beats  : BeatCount;
    hold   : boolean;
    queued : boolean;
    acked  : boolean;
    after  : WriteMask;
  end;

  ReadLine : record
    state : ReadState;
    id    : AxiId;
    line  : LineIndex;
    sent  : boolean;
    older : SlotCount;
    after : WriteMask;
  end;

  IllegalRead : record
    active : boolean;
    id     : AxiId;
    beats  : 0..ILLEGAL_LINES;
    older  : SlotCount;
  end;

  SlotFifo : record
    count : SlotCount;
    slot  : array [SlotIndex] of SlotIndex;
  end;

  TagFifo : record
    count : 0..SLOTS+1;
    tag   : array [0..SLOTS] of ReturnTag;
  end;

  QueueEntry : record
    write  : boolean;
    port   : PortIndex;
    slot   : SlotIndex;
    line   : LineIndex;
    passed : AgeCount;
  end;

  BankQueue : record
    count    : QueueCount;
    entry    : array [QueueIndex] of QueueEntry;
    open     : boolean;
    open_row : RowIndex;
  end;

  AddressChannel : record
    valid   : boolean;
    illegal : boolean;
    id      : AxiId;
    line    : LineIndex;
    hold    : boolean;
  end;

  Master : record
    ar           : AddressChannel;
    aw           : AddressChannel;
    read_order   : array [AxiId] of TagFifo;
    write_order  : array [AxiId] of TagFifo;
  end;

  Port : record
    write_line    : array [SlotIndex] of WriteLine;
    read_line     : array [SlotIndex] of ReadLine;
    illegal       : IllegalRead;
    r_busy        : boolean;
    data_order    : SlotFifo;
    request_order : SlotFifo;
  end;

-- -----------------------------------------------------------------------------
-- State
-- -----------------------------------------------------------------------------

var
  master       : array [PortIndex] of Master;
  port         : array [PortIndex] of Port;
  bank         : array [BankIndex] of BankQueue;
  illegal_used : boolean;
  issued       : Budget;

-- -----------------------------------------------------------------------------
-- Address map
-- -----------------------------------------------------------------------------

function line_bank(l: LineIndex): BankIndex;
begin
  if l = LINES-1 then
    return BANKS-1;
  end;
  return 0;
end;

function line_row(l: LineIndex): RowIndex;
begin
  return l % ROWS;
end;

-- -----------------------------------------------------------------------------
-- FIFO helpers
-- -----------------------------------------------------------------------------

procedure slot_push(var f: SlotFifo; s: SlotIndex);
begin
  assert f.count < SLOTS "slot order overflow";
  f.slot[f.count] := s;
  f.count := f.count + 1;
end;

procedure slot_pop(var f: SlotFifo);
begin
  assert f.count > 0 "slot order underflow";
  for i: SlotIndex do
    if i + 1 < f.count then
      f.slot[i] := f.slot[i+1];
    end;
  end;
  f.count := f.count - 1;
  undefine f.slot[f.count];
end;

procedure tag_push(var f: TagFifo; t: ReturnTag);
begin
  assert f.count <= SLOTS "return order overflow";
  f.tag[f.count] := t;
  f.count := f.count + 1;
end;

procedure tag_pop_expect(var f: TagFifo; t: ReturnTag; what: boolean);
begin
  if what then
    assert f.count > 0 & f.tag[0] = t "read returned out of acceptance order";
  else
    assert f.count > 0 & f.tag[0] = t "B returned out of acceptance order";
  end;
  for i: 0..SLOTS do
    if i + 1 < f.count then
      f.tag[i] := f.tag[i+1];
    end;
  end;
  f.count := f.count - 1;
  undefine f.tag[f.count];
end;

-- -----------------------------------------------------------------------------
-- Ghost set of acknowledged writes that a new request must follow
-- -----------------------------------------------------------------------------

procedure acked_writes(l: LineIndex; var m: WriteMask);
begin
  for p: PortIndex do
    for s: SlotIndex do
      m[p][s] := port[p].write_line[s].state = W_OPEN
                 & port[p].write_line[s].line = l
                 & port[p].write_line[s].acked;
    end;
  end;
end;

function mask_empty(m: WriteMask): boolean;
begin
  return forall p: PortIndex do forall s: SlotIndex do !m[p][s] end end;
end;

procedure retire_write(p: PortIndex; s: SlotIndex);
begin
  for q: PortIndex do
    for t: SlotIndex do
      if port[q].write_line[t].state = W_OPEN then
        port[q].write_line[t].after[p][s] := false;
      end;
      if port[q].read_line[t].state != R_FREE then
        port[q].read_line[t].after[p][s] := false;
      end;
    end;
  end;
end;

-- -----------------------------------------------------------------------------
-- Port queries
-- -----------------------------------------------------------------------------

function free_read_lines(p: PortIndex): SlotCount;
var n: SlotCount;
begin
  n := 0;
  for s: SlotIndex do
    if port[p].read_line[s].state = R_FREE then
      n := n + 1;
    end;
  end;
  return n;
end;

function first_free_read(p: PortIndex): SlotIndex;
begin
  for s: SlotIndex do
    if port[p].read_line[s].state = R_FREE then
      return s;
    end;
  end;
  error "no free read line";
end;

function first_free_write(p: PortIndex): SlotIndex;
begin
  for s: SlotIndex do
    if port[p].write_line[s].state = W_FREE then
      return s;
    end;
  end;
  error "no free write line";
end;

function reads_outstanding(p: PortIndex): boolean;
begin
  return port[p].illegal.active
         | (master[p].ar.valid)
         | exists s: SlotIndex do port[p].read_line[s].state != R_FREE end;
end;

function older_reads(p: PortIndex; i: AxiId): SlotCount;
var n: SlotCount;
begin
  n := 0;
  for s: SlotIndex do
    if port[p].read_line[s].state != R_FREE & port[p].read_line[s].id = i then
      n := n + 1;
    end;
  end;
  if port[p].illegal.active & port[p].illegal.id = i then
    n := n + 1;
  end;
  return n;
end;

-- Every younger read of the same ID waits on one fewer.
procedure read_done(p: PortIndex; i: AxiId);
begin
  for s: SlotIndex do
    if port[p].read_line[s].state != R_FREE & port[p].read_line[s].id = i then
      if !NO_ID_ORDER then
        assert port[p].read_line[s].older > 0 "younger read without an older one";
      end;
      if port[p].read_line[s].older > 0 then
        port[p].read_line[s].older := port[p].read_line[s].older - 1;
      end;
    end;
  end;
  if port[p].illegal.active & port[p].illegal.id = i then
    if port[p].illegal.older > 0 then
      port[p].illegal.older := port[p].illegal.older - 1;
    end;
  end;
end;

-- -----------------------------------------------------------------------------
-- B response
-- -----------------------------------------------------------------------------

procedure send_b(p: PortIndex; s: SlotIndex);
begin
  assert !port[p].write_line[s].acked "second B for one write";
  port[p].write_line[s].acked := true;
  tag_pop_expect(master[p].write_order[port[p].write_line[s].id], s, false);
end;

-- -----------------------------------------------------------------------------
-- Bank queue selection
-- -----------------------------------------------------------------------------

function entry_ready(b: BankIndex; k: QueueIndex): boolean;
begin
  if k >= bank[b].count then
    return false;
  end;
  if bank[b].entry[k].write
     & port[bank[b].entry[k].port].write_line[bank[b].entry[k].slot].beats < BEATS then
    return false;
  end;
  if !NO_SAME_LINE_ORDER then
    for j: QueueIndex do
      if j < k & bank[b].entry[j].line = bank[b].entry[k].line then
        return false;
      end;
    end;
  end;
  return true;
end;

function entry_hit(b: BankIndex; k: QueueIndex): boolean;
begin
  return bank[b].open & bank[b].open_row = line_row(bank[b].entry[k].line);
end;

function entry_aged(b: BankIndex; k: QueueIndex): boolean;
begin
  return entry_ready(b, k) & bank[b].entry[k].passed = AGE_CAP;
end;

-- Aged entries go first, oldest first, then open-row hits in any order.
function entry_selectable(b: BankIndex; k: QueueIndex): boolean;
begin
  if !entry_ready(b, k) then
    return false;
  end;
  if exists j: QueueIndex do entry_aged(b, j) end then
    return entry_aged(b, k)
           & forall j: QueueIndex do j >= k | !entry_aged(b, j) end;
  end;
  if exists j: QueueIndex do entry_ready(b, j) & entry_hit(b, j) end then
    return entry_hit(b, k);
  end;
  return true;
end;

procedure queue_remove(b: BankIndex; k: QueueIndex);
begin
  for j: QueueIndex do
    if j < k & bank[b].entry[j].passed < AGE_CAP then
      bank[b].entry[j].passed := bank[b].entry[j].passed + 1;
    end;
  end;
  for j: QueueIndex do
    if j >= k & j + 1 < bank[b].count then
      bank[b].entry[j] := bank[b].entry[j+1];
    end;
  end;
  bank[b].count := bank[b].count - 1;
  undefine bank[b].entry[bank[b].count];
end;

-- -----------------------------------------------------------------------------
-- Column commands as seen by the buffers
-- -----------------------------------------------------------------------------

procedure read_fill(p: PortIndex; s: SlotIndex; l: LineIndex);
begin
  assert port[p].read_line[s].state = R_WAIT "read data into a line the port does not hold";
  assert port[p].read_line[s].line = l "read data into a line of another address";
  assert mask_empty(port[p].read_line[s].after) "read misses a write acknowledged before it";
  port[p].read_line[s].state := R_FILLED;
end;

procedure write_drain(p: PortIndex; s: SlotIndex; l: LineIndex);
begin
  assert port[p].write_line[s].state = W_OPEN "drain of a free write line";
  assert port[p].write_line[s].line = l "drain of a line of another address";
  assert port[p].write_line[s].beats = BEATS "drain of a line before its last beat";
  assert mask_empty(port[p].write_line[s].after) "write lands before one acknowledged ahead of it";
  assert port[p].write_line[s].acked "write line freed before its B";
  retire_write(p, s);
  undefine port[p].write_line[s];
  port[p].write_line[s].state := W_FREE;
end;

-- -----------------------------------------------------------------------------
-- Master
-- -----------------------------------------------------------------------------

ruleset p: PortIndex; i: AxiId; l: LineIndex do
  rule "master raises AR"
    issued < TRANSACTIONS & !master[p].ar.valid
  ==>
  begin
    issued := issued + 1;
    master[p].ar.valid := true;
    master[p].ar.illegal := false;
    master[p].ar.id := i;
    master[p].ar.line := l;
  end;
end;

ruleset p: PortIndex; i: AxiId do
  rule "master raises illegal AR"
    issued < TRANSACTIONS & !master[p].ar.valid & !illegal_used
  ==>
  begin
    illegal_used := true;
    issued := issued + 1;
    master[p].ar.valid := true;
    master[p].ar.illegal := true;
    master[p].ar.id := i;
  end;
end;

ruleset p: PortIndex; i: AxiId; l: LineIndex; h: boolean do
  rule "master raises AW"
    issued < TRANSACTIONS & !master[p].aw.valid
  ==>
  begin
    issued := issued + 1;
    master[p].aw.valid := true;
    master[p].aw.illegal := false;
    master[p].aw.id := i;
    master[p].aw.line := l;
    master[p].aw.hold := h;
  end;
end;

-- W beats follow AW order. A held write sends data only once the port has no
-- read outstanding, which is the master of the write-before-data hazard.
ruleset p: PortIndex do
  rule "master sends W beat"
    port[p].data_order.count > 0
    & (!port[p].write_line[port[p].data_order.slot[0]].hold | !reads_outstanding(p))
  ==>
  var s: SlotIndex;
  begin
    s := port[p].data_order.slot[0];
    assert port[p].write_line[s].state = W_OPEN "W beat for a free write line";
    assert port[p].write_line[s].beats < BEATS "W beat past the last";
    port[p].write_line[s].beats := port[p].write_line[s].beats + 1;
    if port[p].write_line[s].beats = BEATS then
      slot_pop(port[p].data_order);
      if B_BEFORE_QUEUE | (WRITE_BEFORE_DATA & port[p].write_line[s].queued) then
        send_b(p, s);
      end;
    end;
  end;
end;

-- -----------------------------------------------------------------------------
-- Port
-- -----------------------------------------------------------------------------

ruleset p: PortIndex do
  rule "port accepts AR"
    master[p].ar.valid & !master[p].ar.illegal & free_read_lines(p) > 0
  ==>
  var s: SlotIndex;
  begin
    s := first_free_read(p);
    port[p].read_line[s].older := older_reads(p, master[p].ar.id);
    port[p].read_line[s].state := R_WAIT;
    port[p].read_line[s].id := master[p].ar.id;
    port[p].read_line[s].line := master[p].ar.line;
    port[p].read_line[s].sent := false;
    acked_writes(master[p].ar.line, port[p].read_line[s].after);
    tag_push(master[p].read_order[master[p].ar.id], s);
    undefine master[p].ar;
    master[p].ar.valid := false;
  end;

  rule "port accepts illegal AR"
    master[p].ar.valid & master[p].ar.illegal & !port[p].illegal.active
    & (!ILLEGAL_TAKES_LINES | free_read_lines(p) >= ILLEGAL_LINES)
  ==>
  begin
    port[p].illegal.older := older_reads(p, master[p].ar.id);
    port[p].illegal.active := true;
    port[p].illegal.id := master[p].ar.id;
    port[p].illegal.beats := ILLEGAL_LINES;
    tag_push(master[p].read_order[master[p].ar.id], SLOTS);
    undefine master[p].ar;
    master[p].ar.valid := false;
  end;

  rule "port accepts AW"
    master[p].aw.valid
    & exists s: SlotIndex do port[p].write_line[s].state = W_FREE end
  ==>
  var s: SlotIndex;
  begin
    s := first_free_write(p);
    port[p].write_line[s].state := W_OPEN;
    port[p].write_line[s].id := master[p].aw.id;
    port[p].write_line[s].line := master[p].aw.line;
    port[p].write_line[s].beats := 0;
    port[p].write_line[s].hold := master[p].aw.hold;
    port[p].write_line[s].queued := false;
    port[p].write_line[s].acked := false;
    acked_writes(master[p].aw.line, port[p].write_line[s].after);
    slot_push(port[p].data_order, s);
    slot_push(port[p].request_order, s);
    tag_push(master[p].write_order[master[p].aw.id], s);
    undefine master[p].aw;
    master[p].aw.valid := false;
  end;
end;

procedure enter_queue(p: PortIndex; s: SlotIndex; write: boolean; l: LineIndex);
var b: BankIndex;
begin
  b := line_bank(l);
  bank[b].entry[bank[b].count].write := write;
  bank[b].entry[bank[b].count].port := p;
  bank[b].entry[bank[b].count].slot := s;
  bank[b].entry[bank[b].count].line := l;
  bank[b].entry[bank[b].count].passed := 0;
  bank[b].count := bank[b].count + 1;
end;

ruleset p: PortIndex; s: SlotIndex do
  rule "read request enters bank queue"
    port[p].read_line[s].state = R_WAIT & !port[p].read_line[s].sent
    & bank[line_bank(port[p].read_line[s].line)].count < QUEUE_DEPTH
  ==>
  begin
    port[p].read_line[s].sent := true;
    enter_queue(p, s, false, port[p].read_line[s].line);
  end;
end;

-- Writes leave the port in AW order, so B order follows.
ruleset p: PortIndex do
  rule "write request enters bank queue"
    port[p].request_order.count > 0
    & (WRITE_BEFORE_DATA
       | port[p].write_line[port[p].request_order.slot[0]].beats = BEATS)
    & bank[line_bank(port[p].write_line[port[p].request_order.slot[0]].line)].count < QUEUE_DEPTH
  ==>
  var s: SlotIndex;
  begin
    s := port[p].request_order.slot[0];
    slot_pop(port[p].request_order);
    assert port[p].write_line[s].state = W_OPEN & !port[p].write_line[s].queued
           "write request for a line the port does not hold";
    port[p].write_line[s].queued := true;
    enter_queue(p, s, true, port[p].write_line[s].line);
    if !B_BEFORE_QUEUE & port[p].write_line[s].beats = BEATS then
      send_b(p, s);
    end;
  end;
end;

-- -----------------------------------------------------------------------------
-- Bank machine
-- -----------------------------------------------------------------------------

ruleset b: BankIndex; k: QueueIndex do
  rule "bank issues for entry"
    entry_selectable(b, k)
  ==>
  var e: QueueEntry;
  begin
    e := bank[b].entry[k];
    if !bank[b].open then
      bank[b].open := true;
      bank[b].open_row := line_row(e.line);
    elsif bank[b].open_row != line_row(e.line) then
      bank[b].open := false;
      undefine bank[b].open_row;
    else
      if e.write then
        write_drain(e.port, e.slot, e.line);
      else
        read_fill(e.port, e.slot, e.line);
      end;
      for j: QueueIndex do
        if j < k then
          assert bank[b].entry[j].line != e.line "same-line entries passed in a bank queue";
        end;
      end;
      queue_remove(b, k);
    end;
  end;
end;

-- -----------------------------------------------------------------------------
-- Buffer line release and R return
-- -----------------------------------------------------------------------------

ruleset p: PortIndex; s: SlotIndex do
  rule "port returns read line"
    port[p].read_line[s].state = R_FILLED & !port[p].r_busy
    & (NO_ID_ORDER | port[p].read_line[s].older = 0)
  ==>
  var i: AxiId;
  begin
    i := port[p].read_line[s].id;
    tag_pop_expect(master[p].read_order[i], s, true);
    undefine port[p].read_line[s];
    port[p].read_line[s].state := R_FREE;
    read_done(p, i);
  end;
end;

-- One SLVERR beat per line's worth. The burst keeps the R channel until its last beat.
ruleset p: PortIndex do
  rule "port returns illegal burst beat"
    port[p].illegal.active & port[p].illegal.older = 0
  ==>
  var i: AxiId;
  begin
    i := port[p].illegal.id;
    if port[p].illegal.beats = ILLEGAL_LINES then
      assert master[p].read_order[i].count > 0 & master[p].read_order[i].tag[0] = SLOTS
             "illegal burst returned out of acceptance order";
      port[p].r_busy := true;
    end;
    port[p].illegal.beats := port[p].illegal.beats - 1;
    if port[p].illegal.beats = 0 then
      tag_pop_expect(master[p].read_order[i], SLOTS, true);
      undefine port[p].illegal;
      port[p].illegal.active := false;
      port[p].r_busy := false;
      read_done(p, i);
    end;
  end;
end;

-- -----------------------------------------------------------------------------
-- Quiescence
-- -----------------------------------------------------------------------------

function quiet(): boolean;
begin
  return forall p: PortIndex do
           !master[p].ar.valid & !master[p].aw.valid & !port[p].illegal.active
           & (forall s: SlotIndex do
                port[p].write_line[s].state = W_FREE & port[p].read_line[s].state = R_FREE
              end)
         end
         & forall b: BankIndex do bank[b].count = 0 end;
end;

rule "idle after the last transaction"
  quiet() & issued = TRANSACTIONS
==>
begin
end;

-- -----------------------------------------------------------------------------
-- Start state
-- -----------------------------------------------------------------------------

startstate "reset"
begin
  illegal_used := false;
  issued := 0;
  for p: PortIndex do
    undefine master[p];
    master[p].ar.valid := false;
    master[p].aw.valid := false;
    for i: AxiId do
      master[p].read_order[i].count := 0;
      master[p].write_order[i].count := 0;
    end;
    undefine port[p];
    for s: SlotIndex do
      port[p].write_line[s].state := W_FREE;
      port[p].read_line[s].state := R_FREE;
    end;
    port[p].illegal.active := false;
    port[p].r_busy := false;
    port[p].data_order.count := 0;
    port[p].request_order.count := 0;
  end;
  for b: BankIndex do
    undefine bank[b];
    bank[b].count := 0;
    bank[b].open := false;
  end;
end;

-- -----------------------------------------------------------------------------
-- Ownership
-- -----------------------------------------------------------------------------

invariant "queue entry owns its buffer line"
  forall b: BankIndex do forall k: QueueIndex do
    k >= bank[b].count
    | (bank[b].entry[k].write
       ? port[bank[b].entry[k].port].write_line[bank[b].entry[k].slot].state = W_OPEN
         & port[bank[b].entry[k].port].write_line[bank[b].entry[k].slot].queued
         & port[bank[b].entry[k].port].write_line[bank[b].entry[k].slot].line = bank[b].entry[k].line
       : port[bank[b].entry[k].port].read_line[bank[b].entry[k].slot].state = R_WAIT
         & port[bank[b].entry[k].port].read_line[bank[b].entry[k].slot].line = bank[b].entry[k].line)
  end end;

invariant "no buffer line held by two queue entries"
  forall b: BankIndex do forall k: QueueIndex do
  forall c: BankIndex do forall j: QueueIndex do
    k >= bank[b].count | j >= bank[c].count | (b = c & j = k)
    | bank[b].entry[k].write != bank[c].entry[j].write
    | bank[b].entry[k].port != bank[c].entry[j].port
    | bank[b].entry[k].slot != bank[c].entry[j].slot
  end end end end;

-- -----------------------------------------------------------------------------
-- Progress
-- -----------------------------------------------------------------------------

liveness "every transaction completes"
  quiet();
