-- Merge queue, bank scheduler and scrub pipeline of Delgany-MC, one CLK cycle per step
--
-- Every clock rule is one core cycle. Its parameters choose the request that
-- rx_fifo presents and the BIST hold. Upsets and the link side of tx_fifo act
-- between cycles.

const
  WORDS: 2;
  LANES: 2;
  QUEUE_DEPTH: 2;
  TX_DEPTH: 1;
  PIPELINE_READS: 5;
  EXPECT_DEPTH: QUEUE_DEPTH + 1;

  -- The Makefile sets FAULT to plant one known fault (README.rst), and
  -- PROGRESS for the deadlock run, which leaves out the scrubber, upsets and
  -- data because no traffic grant depends on them.
  FAULT: 0;
  PROGRESS: false;

type
  -- Each word sits in a bank group of its own, so that two words cover
  -- both groups and two requests can still meet on one word. The words are
  -- interchangeable, which lets the checker merge mirrored states.
  Word: scalarset(WORDS);
  Lane: 0..LANES-1;
  Bit: 0..1;
  Value: array [Lane] of Bit;
  Enables: 0..3;
  Stage: 3..7;
  QueueIndex: 0..QUEUE_DEPTH-1;

  Condition: enum { Clean, Upset, Bad };
  Outcome: enum { Good, Uncorrectable, EitherStatus };
  Kind: enum { Read, Write };
  Upsets: enum { SingleUpsets, DoubleUpsets };

  Entry: record
    kind: Kind;
    addr: Word;
    lanes: array [Lane] of boolean;
    data: Value;
    rmw: boolean;
    poison: boolean;
  end;

  TrafficOp: enum { TrafficIdle, HostRead, RmwRead, TrafficWrite };
  TrafficTag: record
    op: TrafficOp;
    addr: Word;
    data: Value;
    poison: boolean;
  end;

  ScrubOp: enum { ScrubIdle, ScrubRead, WriteBack };
  ScrubTag: record
    op: ScrubOp;
    addr: Word;
    data: Value;
  end;

  Stored: record
    data: Value;
    condition: Condition;
  end;

  Reference: record
    data: Value;
    outcome: Outcome;
    covered: array [Lane] of boolean;
  end;

  Expected: record
    addr: Word;
    data: Value;
    outcome: Outcome;
  end;

var
  memory: array [Word] of Stored;
  queue: array [QueueIndex] of Entry;
  queue_count: 0..QUEUE_DEPTH;
  traffic: array [Stage] of TrafficTag;
  scrub: array [Stage] of ScrubTag;
  in_flight: 0..PIPELINE_READS;
  tx_count: 0..TX_DEPTH;
  tx_unseen: 0..TX_DEPTH;
  upsets: Upsets;
  scrub_enabled: boolean;
  scrub_pointer: Word;
  writeback_pending: boolean;
  writeback_addr: Word;
  writeback_data: Value;

  -- memory as the host sees it in arrival order, and the reads it expects
  reference: array [Word] of Reference;
  expect: array [0..EXPECT_DEPTH-1] of Expected;
  expect_count: 0..EXPECT_DEPTH;

  -- Memory starts at zero and only one marked write at a time carries ones.
  -- The design only moves data, so one marked write shows every stale or
  -- lost byte, and writing zeros elsewhere keeps the state space small. The
  -- next write may carry ones once no copy of the last one is left.
  marked: boolean;

-- Functions and procedures

function lane_bit(bits: Enables; lane: Lane): Bit;
begin
  if lane = 0 then
    return bits % 2;
  end;
  return bits / 2;
end;

function full_word(entry: Entry): boolean;
begin
  return forall lane: Lane do entry.lanes[lane] end;
end;

function other_word(addr: Word): Word;
begin
  for w: Word do
    if w != addr then
      return w;
    end;
  end;
  error "no other word";
end;

function tx_room(): boolean;
begin
  if FAULT = 2 then
    return tx_count + tx_unseen < TX_DEPTH;
  end;
  return tx_count + tx_unseen + in_flight < TX_DEPTH;
end;

function host_reads_in_pipeline(): 0..PIPELINE_READS;
var count: 0..PIPELINE_READS;
begin
  count := 0;
  for stage: Stage do
    if traffic[stage].op = HostRead then
      count := count + 1;
    end;
  end;
  return count;
end;

-- A word is quiet when no request, access or write-back for it is pending.
function quiet(addr: Word): boolean;
begin
  for i: QueueIndex do
    if i < queue_count then
      if queue[i].addr = addr then
        return false;
      end;
    end;
  end;
  for stage: Stage do
    if traffic[stage].op = HostRead then
      if stage = 3 then
        if traffic[stage].addr = addr then
          return false;
        end;
      end;
    elsif traffic[stage].op != TrafficIdle then
      if traffic[stage].addr = addr then
        return false;
      end;
    end;
    if scrub[stage].op != ScrubIdle then
      if scrub[stage].addr = addr then
        return false;
      end;
    end;
  end;
  if writeback_pending then
    if writeback_addr = addr then
      return false;
    end;
  end;
  return true;
end;

function value_has_one(value: Value): boolean;
begin
  return exists lane: Lane do !isundefined(value[lane]) & value[lane] = 1 end;
end;

function ones_left(): boolean;
begin
  for w: Word do
    if value_has_one(memory[w].data) | value_has_one(reference[w].data) then
      return true;
    end;
  end;
  for i: QueueIndex do
    if i < queue_count then
      if queue[i].kind = Write then
        if value_has_one(queue[i].data) then
          return true;
        end;
      end;
    end;
  end;
  for i := 0 to EXPECT_DEPTH-1 do
    if i < expect_count then
      if value_has_one(expect[i].data) then
        return true;
      end;
    end;
  end;
  for stage: Stage do
    if traffic[stage].op = RmwRead | traffic[stage].op = TrafficWrite then
      if value_has_one(traffic[stage].data) then
        return true;
      end;
    end;
    if scrub[stage].op != ScrubIdle then
      if value_has_one(scrub[stage].data) then
        return true;
      end;
    end;
  end;
  if writeback_pending then
    if value_has_one(writeback_data) then
      return true;
    end;
  end;
  return false;
end;

function head_is_write(): boolean;
begin
  if queue_count = 0 then
    return false;
  end;
  return queue[0].kind = Write;
end;

function open_write(addr: Word): boolean;
var youngest: 0..QUEUE_DEPTH;
begin
  youngest := QUEUE_DEPTH;
  for i: QueueIndex do
    if i < queue_count then
      if queue[i].addr = addr & (queue[i].kind = Write | FAULT != 1) then
        youngest := i;
      end;
    end;
  end;
  if youngest = QUEUE_DEPTH then
    return false;
  end;
  return queue[youngest].kind = Write & !queue[youngest].rmw;
end;

procedure clear_traffic(var tag: TrafficTag);
begin
  undefine tag;
  tag.op := TrafficIdle;
end;

procedure clear_scrub(var tag: ScrubTag);
begin
  undefine tag;
  tag.op := ScrubIdle;
end;

procedure clear_writeback();
begin
  writeback_pending := false;
  undefine writeback_addr;
  undefine writeback_data;
end;

procedure remove_entry(index: QueueIndex);
begin
  for i: QueueIndex do
    if i >= index & i + 1 < queue_count then
      queue[i] := queue[i+1];
    end;
  end;
  queue_count := queue_count - 1;
  undefine queue[queue_count];
end;

procedure check_host_read(addr: Word; stored: Stored);
begin
  if expect_count = 0 then
    error "host read with no request behind it";
  end;
  if expect[0].addr != addr then
    error "response out of request order";
  end;
  for lane: Lane do
    if stored.data[lane] != expect[0].data[lane] then
      error "response data differs from the reference memory";
    end;
  end;
  switch expect[0].outcome
  case Good:
    if stored.condition = Bad then
      error "response uncorrectable where the reference memory is good";
    end;
  case Uncorrectable:
    if stored.condition != Bad then
      error "response correctable where the reference memory is bad";
    end;
  else
  end;
  for i := 0 to EXPECT_DEPTH-2 do
    if i + 1 < expect_count then
      expect[i] := expect[i+1];
    end;
  end;
  expect_count := expect_count - 1;
  undefine expect[expect_count];
end;

-- One core cycle

procedure clock_cycle(arrive: boolean; kind: Kind; addr: Word;
                      enables: Enables; value: Enables; hold: boolean);
var
  grant: TrafficTag;
  granted_index: 0..QUEUE_DEPTH;
  retire: boolean;
  scrub_grant: ScrubTag;
  sampled: Stored;
  traffic4: TrafficTag;
  scrub4: ScrubTag;
  load_writeback: boolean;
  target: 0..QUEUE_DEPTH;
  taken: boolean;
  arriving: Entry;
begin
  -- macro pins of this cycle
  if traffic[3].op != TrafficIdle & scrub[3].op != ScrubIdle then
    if traffic[3].addr = scrub[3].addr then
      error "traffic and scrub accesses in one bank group";
    end;
  end;

  -- traffic slot: the queue head only
  clear_traffic(grant);
  granted_index := QUEUE_DEPTH;
  retire := false;
  if queue_count > 0 & !hold then
    alias head: queue[0] do
      if head.kind = Read then
        if tx_room() & in_flight < PIPELINE_READS then
          grant.op := HostRead;
          grant.addr := head.addr;
          granted_index := 0;
          retire := true;
        end;
      elsif head.rmw then
        -- Waits for its read to return. The planted fault lets a younger
        -- read of another word go first, as in the review's case R2.
        if FAULT = 8 & tx_room() & in_flight < PIPELINE_READS then
          for i: QueueIndex do
            if i > 0 & i < queue_count & granted_index = QUEUE_DEPTH then
              if queue[i].kind = Read
                 & !exists j: QueueIndex do j < i & queue[j].addr = queue[i].addr end then
                grant.op := HostRead;
                grant.addr := queue[i].addr;
                granted_index := i;
                retire := true;
              end;
            end;
          end;
        end;
      elsif full_word(head) then
        grant.op := TrafficWrite;
        grant.addr := head.addr;
        grant.data := head.data;
        grant.poison := head.poison;
        granted_index := 0;
        retire := true;
      else
        grant.op := RmwRead;
        grant.addr := head.addr;
        granted_index := 0;
      end;
    end;
  end;

  -- queue: the request is compared with the entries of the start of the cycle
  target := QUEUE_DEPTH;
  if arrive & kind = Write then
    for i: QueueIndex do
      if i < queue_count then
        if queue[i].addr = addr & (queue[i].kind = Write | FAULT != 1) then
          target := i;
        end;
      end;
    end;
    if target < QUEUE_DEPTH then
      if queue[target].kind != Write | queue[target].rmw then
        target := QUEUE_DEPTH;
      elsif target = granted_index & FAULT != 3 then
        target := QUEUE_DEPTH;
      end;
    end;
  end;

  -- a traffic write cancels scrub work on its word
  if grant.op = TrafficWrite then
    if writeback_pending then
      if writeback_addr = grant.addr then
        clear_writeback();
      end;
    end;
    if FAULT != 5 then
      for stage: Stage do
        if scrub[stage].op = ScrubRead then
          if scrub[stage].addr = grant.addr then
            clear_scrub(scrub[stage]);
          end;
        end;
      end;
    end;
  end;

  -- scrub slot, in the other group than the traffic slot
  clear_scrub(scrub_grant);
  if !hold then
    if writeback_pending then
      if grant.op = TrafficIdle | writeback_addr != grant.addr | FAULT = 4 then
        scrub_grant.op := WriteBack;
        scrub_grant.addr := writeback_addr;
        scrub_grant.data := writeback_data;
        clear_writeback();
      end;
    end;
    if scrub_grant.op = ScrubIdle & scrub_enabled & (!writeback_pending | FAULT = 7) then
      if grant.op = TrafficIdle | scrub_pointer != grant.addr | FAULT = 4 then
        scrub_grant.op := ScrubRead;
        scrub_grant.addr := scrub_pointer;
        scrub_pointer := other_word(scrub_pointer);
      end;
    end;
  end;

  -- stage 7
  switch traffic[7].op
  case HostRead:
    if tx_count = TX_DEPTH then
      error "tx_fifo overflow";
    end;
    tx_count := tx_count + 1;
    in_flight := in_flight - 1;
  case RmwRead:
    alias head: queue[0] do
      assert queue_count > 0 & head.kind = Write & head.rmw & head.addr = traffic[7].addr
        "read-modify-write result without its entry at the head";
      for lane: Lane do
        if !head.lanes[lane] then
          head.data[lane] := traffic[7].data[lane];
          head.lanes[lane] := true;
        end;
      end;
      head.rmw := false;
      head.poison := traffic[7].poison;
    end;
  else
  end;

  load_writeback := false;
  if scrub[7].op = ScrubRead then
    if writeback_pending then
      error "write-back register loaded while a write-back is pending";
    end;
    load_writeback := true;
  end;

  -- stage 3: reads take the stored word
  clear_traffic(traffic4);
  switch traffic[3].op
  case HostRead:
    check_host_read(traffic[3].addr, memory[traffic[3].addr]);
    traffic4.op := HostRead;
  case RmwRead:
    sampled := memory[traffic[3].addr];
    traffic4.op := RmwRead;
    traffic4.addr := traffic[3].addr;
    traffic4.data := sampled.data;
    traffic4.poison := sampled.condition = Bad;
  else
  end;

  -- A clean or uncorrectable scrub result only counts, so it leaves the
  -- model once the word has been read.
  clear_scrub(scrub4);
  if scrub[3].op = ScrubRead then
    sampled := memory[scrub[3].addr];
    if sampled.condition = Upset then
      scrub4.op := ScrubRead;
      scrub4.addr := scrub[3].addr;
      scrub4.data := sampled.data;
    end;
  end;

  -- stage 3: writes land
  if traffic[3].op = TrafficWrite then
    memory[traffic[3].addr].data := traffic[3].data;
    memory[traffic[3].addr].condition := traffic[3].poison ? Bad : Clean;
  end;
  if scrub[3].op = WriteBack then
    memory[scrub[3].addr].data := scrub[3].data;
    memory[scrub[3].addr].condition := Clean;
  end;

  -- write-back register, pointer rewind and discard of younger scrub reads
  if load_writeback then
    writeback_pending := true;
    writeback_addr := scrub[7].addr;
    writeback_data := scrub[7].data;
    scrub_pointer := other_word(scrub[7].addr);
    for stage := 4 to 6 do
      clear_scrub(scrub[stage]);
    end;
    clear_scrub(scrub4);
    if scrub_grant.op = ScrubRead then
      clear_scrub(scrub_grant);
    end;
  end;

  -- advance the stages
  for stage := 7 to 5 by -1 do
    traffic[stage] := traffic[stage-1];
    scrub[stage] := scrub[stage-1];
  end;
  traffic[4] := traffic4;
  scrub[4] := scrub4;
  traffic[3] := grant;
  scrub[3] := scrub_grant;
  if grant.op = HostRead then
    in_flight := in_flight + 1;
  end;

  -- A full queue still takes a write that merges. The model allows it, so it
  -- covers a design that pops rx_fifo only into a free entry as well.
  taken := arrive & (target < QUEUE_DEPTH | queue_count < QUEUE_DEPTH);

  if target < QUEUE_DEPTH then
    for lane: Lane do
      if lane_bit(enables, lane) = 1 then
        queue[target].lanes[lane] := true;
        queue[target].data[lane] := lane_bit(value, lane);
      end;
    end;
    -- A full-word write replaces a word that a read-modify-write found bad.
    if enables = 3 & FAULT != 6 then
      queue[target].poison := false;
    end;
  end;

  if grant.op = RmwRead then
    queue[0].rmw := true;
  end;
  if retire then
    remove_entry(granted_index);
  end;

  if taken & target = QUEUE_DEPTH then
    undefine arriving;
    arriving.kind := kind;
    arriving.addr := addr;
    if kind = Write then
      for lane: Lane do
        arriving.lanes[lane] := lane_bit(enables, lane) = 1;
        if arriving.lanes[lane] then
          arriving.data[lane] := lane_bit(value, lane);
        end;
      end;
      arriving.rmw := false;
      arriving.poison := false;
    end;
    queue[queue_count] := arriving;
    queue_count := queue_count + 1;
  end;

  -- reference memory and expected responses, in arrival order
  if taken then
    if kind = Write & value != 0 then
      marked := true;
    end;
    alias word: reference[addr] do
      if kind = Read then
        expect[expect_count].addr := addr;
        expect[expect_count].data := word.data;
        expect[expect_count].outcome := word.outcome;
        expect_count := expect_count + 1;
      else
        for lane: Lane do
          if lane_bit(enables, lane) = 1 then
            word.data[lane] := lane_bit(value, lane);
          end;
        end;
        -- Byte writes that merge into a whole word make a bad word good,
        -- and the same writes applied one by one leave it bad.
        if enables = 3 then
          word.outcome := Good;
          undefine word.covered;
        elsif word.outcome = Uncorrectable & FAULT != 9 then
          for lane: Lane do
            if lane_bit(enables, lane) = 1 then
              word.covered[lane] := true;
            end;
          end;
          if forall lane: Lane do word.covered[lane] end then
            word.outcome := EitherStatus;
            undefine word.covered;
          end;
        end;
      end;
    end;
  end;

  if marked then
    marked := ones_left();
  end;
end;

-- The scrubber reads at interval 0, whenever its group is free, which gives
-- it the most chances to meet traffic. Traffic never waits for it and its
-- write-backs change no data, so a run without it finds nothing new.
--
-- A run takes either single or double upsets. Together they multiply the
-- states by four, and a correctable word and a bad word only meet through
-- the scrub pointer, which passes over the bad word.
ruleset first: Word; kind: Upsets do
startstate "after the start-up clear"
begin
  for w: Word do
    for lane: Lane do
      memory[w].data[lane] := 0;
      reference[w].data[lane] := 0;
    end;
    memory[w].condition := Clean;
    reference[w].outcome := Good;
    undefine reference[w].covered;
  end;
  undefine queue;
  queue_count := 0;
  for stage: Stage do
    clear_traffic(traffic[stage]);
    clear_scrub(scrub[stage]);
  end;
  in_flight := 0;
  tx_count := 0;
  tx_unseen := 0;
  upsets := kind;
  scrub_enabled := !PROGRESS;
  scrub_pointer := first;
  clear_writeback();
  undefine expect;
  expect_count := 0;
  marked := false;
end;
end;

-- Core cycles

-- The marked write sets every lane that it enables. The BIST hold is only
-- raised while a write is at the queue head, because the withheld tx_fifo
-- entries already delay a read in every way that the hold could.
ruleset hold: boolean do
  rule "cycle"
    !hold | head_is_write()
  ==>
  begin
    clock_cycle(false, Read, scrub_pointer, 0, 0, hold);
  end;

  ruleset addr: Word; enables: Enables; value: Enables do
    rule "cycle with a write"
      (value = 0 | value = enables & enables != 0 & !marked & !PROGRESS)
      & (queue_count < QUEUE_DEPTH | open_write(addr))
      & (!hold | head_is_write())
    ==>
    begin
      clock_cycle(true, Write, addr, enables, value, hold);
    end;
  end;
end;

ruleset addr: Word do
  rule "cycle with a read"
    queue_count < QUEUE_DEPTH
  ==>
  begin
    clock_cycle(true, Read, addr, 0, 0, false);
  end;
end;

-- Between cycles

rule "link_tx takes a response from tx_fifo"
  tx_count > 0
==>
begin
  tx_count := tx_count - 1;
  tx_unseen := tx_unseen + 1;
end;

rule "tx_fifo read pointer reaches the core"
  tx_unseen > 0
==>
begin
  tx_unseen := tx_unseen - 1;
end;

-- Upsets change no data, so only their order against requests matters, and
-- an upset of a quiet word can be placed anywhere in that order.
ruleset w: Word do
  rule "single upset"
    !PROGRESS & upsets = SingleUpsets & memory[w].condition = Clean & quiet(w)
  ==>
  begin
    memory[w].condition := Upset;
  end;

  -- A double upset also marks the reference memory bad, at the same point
  -- of the arrival order.
  rule "double upset"
    !PROGRESS & upsets = DoubleUpsets & memory[w].condition != Bad & quiet(w)
  ==>
  begin
    memory[w].condition := Bad;
    reference[w].outcome := Uncorrectable;
    for lane: Lane do
      reference[w].covered[lane] := false;
    end;
  end;
end;

-- Ownership

invariant "only the head waits for its read-modify-write read"
  forall i: QueueIndex do
    (i > 0 & i < queue_count) -> (queue[i].kind = Read | !queue[i].rmw)
  end;

invariant "a read-modify-write read in flight belongs to the head"
  forall stage: Stage do
    traffic[stage].op = RmwRead ->
      (queue_count > 0 & queue[0].kind = Write & queue[0].rmw
       & queue[0].addr = traffic[stage].addr)
  end;

invariant "a head that waits has its read in flight"
  (queue_count > 0 & queue[0].kind = Write) ->
    (queue[0].rmw = exists stage: Stage do traffic[stage].op = RmwRead end);

invariant "in_flight counts the host reads in the pipeline"
  in_flight = host_reads_in_pipeline();

invariant "tx_fifo holds room for every read in flight"
  tx_count + tx_unseen + in_flight <= TX_DEPTH;

invariant "a pending write-back holds the stored word"
  writeback_pending ->
    forall lane: Lane do
      writeback_data[lane] = memory[writeback_addr].data[lane]
    end;

invariant "a correctable scrub result holds the stored word"
  forall stage: Stage do
    (scrub[stage].op = ScrubRead & stage > 3) ->
      forall lane: Lane do
        scrub[stage].data[lane] = memory[scrub[stage].addr].data[lane]
      end
  end;

liveness "every request completes"
  !PROGRESS | (queue_count = 0 & in_flight = 0 & tx_count = 0);
