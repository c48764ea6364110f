-- Request and response link of Delgany-MC, with credits and the CSR link reset

const
  RX_DEPTH: 2;
  QUEUE_DEPTH: 2;
  TX_DEPTH: 2;
  PIPELINE_READS: 5;
  HOST_BUFFER: 2;
  CREDIT_LIMIT: 31;
  TAGS: 4;
  MAX_OUTSTANDING: 1 + RX_DEPTH + QUEUE_DEPTH + PIPELINE_READS + TX_DEPTH + 1;

  -- The Makefile sets FAULT to plant one known fault (README.rst)
  FAULT: 0;

type
  Tag: 0..TAGS-1;
  Kind: enum { Read, Write };
  Packet: record
    kind: Kind;
    tag: Tag;
  end;
  HostPhase: enum { Running, Setting, Cleared };

var
  -- host
  host_phase: HostPhase;
  host_may_reset: boolean;
  host_credits: 0..RX_DEPTH;
  host_expect: Tag;
  host_outstanding: 0..MAX_OUTSTANDING;
  host_buffer: 0..HOST_BUFFER;

  -- wires between host and chip
  request_wire_valid: boolean;
  request_wire: Packet;
  credit_wire: 0..RX_DEPTH;
  response_wire_valid: boolean;
  response_wire: Tag;
  grant_wire: 0..HOST_BUFFER;

  -- link domain (RX_CLK)
  link_in_reset: boolean;
  initial_credits: 0..RX_DEPTH;
  credits_owed: 0..RX_DEPTH;
  rx_fifo: array [0..RX_DEPTH-1] of Packet;
  rx_count: 0..RX_DEPTH;
  tx_fifo: array [0..TX_DEPTH-1] of Tag;
  tx_count: 0..TX_DEPTH;
  tx_credits: 0..CREDIT_LIMIT;

  -- core domain (CLK)
  link_reset_bit: boolean;
  link_reset_active: boolean;
  tx_unseen: 0..TX_DEPTH;
  queue: array [0..QUEUE_DEPTH-1] of Packet;
  queue_count: 0..QUEUE_DEPTH;
  pipe: array [0..PIPELINE_READS-1] of Tag;
  in_flight: 0..PIPELINE_READS;

-- Functions and procedures

function queue_holds_read(): boolean;
begin
  for i := 0 to QUEUE_DEPTH-1 do
    if i < queue_count then
      if queue[i].kind = Read then
        return true;
      end;
    end;
  end;
  return false;
end;

function reads_in_chip(): 0..MAX_OUTSTANDING;
var count: 0..MAX_OUTSTANDING;
begin
  count := in_flight + tx_count;
  if request_wire_valid then
    if request_wire.kind = Read then
      count := count + 1;
    end;
  end;
  if response_wire_valid then
    count := count + 1;
  end;
  for i := 0 to RX_DEPTH-1 do
    if i < rx_count then
      if rx_fifo[i].kind = Read then
        count := count + 1;
      end;
    end;
  end;
  for i := 0 to QUEUE_DEPTH-1 do
    if i < queue_count then
      if queue[i].kind = Read then
        count := count + 1;
      end;
    end;
  end;
  return count;
end;

procedure pop_queue();
begin
  for i := 0 to QUEUE_DEPTH-2 do
    if i + 1 < queue_count then
      queue[i] := queue[i+1];
    end;
  end;
  queue_count := queue_count - 1;
  undefine queue[queue_count];
end;

procedure pop_rx_fifo();
begin
  for i := 0 to RX_DEPTH-2 do
    if i + 1 < rx_count then
      rx_fifo[i] := rx_fifo[i+1];
    end;
  end;
  rx_count := rx_count - 1;
  undefine rx_fifo[rx_count];
end;

procedure pop_tx_fifo();
begin
  for i := 0 to TX_DEPTH-2 do
    if i + 1 < tx_count then
      tx_fifo[i] := tx_fifo[i+1];
    end;
  end;
  tx_count := tx_count - 1;
  undefine tx_fifo[tx_count];
end;

procedure pop_pipe();
begin
  for i := 0 to PIPELINE_READS-2 do
    if i + 1 < in_flight then
      pipe[i] := pipe[i+1];
    end;
  end;
  in_flight := in_flight - 1;
  undefine pipe[in_flight];
end;

function tx_room(): boolean;
begin
  if FAULT = 3 then
    return tx_count + tx_unseen < TX_DEPTH;
  end;
  return tx_count + tx_unseen + in_flight < TX_DEPTH;
end;

-- The chip starts after the start-up clear, with its credits still to grant

startstate "after reset"
begin
  host_phase := Running;
  host_may_reset := true;
  host_credits := 0;
  host_expect := 0;
  host_outstanding := 0;
  host_buffer := 0;

  request_wire_valid := false;
  undefine request_wire;
  credit_wire := 0;
  response_wire_valid := false;
  undefine response_wire;
  grant_wire := HOST_BUFFER;

  link_in_reset := false;
  initial_credits := RX_DEPTH;
  credits_owed := 0;
  undefine rx_fifo;
  rx_count := 0;
  undefine tx_fifo;
  tx_count := 0;
  tx_credits := 0;

  link_reset_bit := false;
  link_reset_active := false;
  tx_unseen := 0;
  undefine queue;
  queue_count := 0;
  undefine pipe;
  in_flight := 0;
end;

-- Host

ruleset kind: Kind do
  rule "host sends a request"
    host_phase = Running & host_credits > 0 & !request_wire_valid
    & host_outstanding < MAX_OUTSTANDING
  ==>
  begin
    host_credits := host_credits - 1;
    request_wire_valid := true;
    request_wire.kind := kind;
    if kind = Read then
      request_wire.tag := (host_expect + host_outstanding) % TAGS;
      host_outstanding := host_outstanding + 1;
    else
      undefine request_wire.tag;
    end;
  end;
end;

rule "host sees a request credit"
  credit_wire > 0
==>
begin
  credit_wire := credit_wire - 1;
  switch host_phase
  case Running:
    if host_credits = RX_DEPTH then
      error "request credit beyond the receive FIFO depth";
    end;
    host_credits := host_credits + 1;
  case Setting:
    -- The pulse may have left the chip before its link saw the reset, so the
    -- host must not count it.
    if FAULT = 5 then
      if host_credits = RX_DEPTH then
        error "request credit beyond the receive FIFO depth";
      end;
      host_credits := host_credits + 1;
    end;
  case Cleared:
    if host_credits = RX_DEPTH then
      error "request credit beyond the receive FIFO depth";
    end;
    host_credits := host_credits + 1;
    host_phase := Running;
    assert grant_wire = 0 & host_buffer = 0 "host restarts with response credits out";
    grant_wire := HOST_BUFFER;
  end;
end;

rule "host receives a response"
  response_wire_valid
==>
begin
  -- A response that ends after the host set the link reset may belong to a
  -- read that the host has already given up, so the host must drop it.
  if host_phase = Running | FAULT = 2 then
    if host_buffer = HOST_BUFFER then
      error "response without a response credit";
    end;
    if host_outstanding = 0 then
      error "response with no read outstanding";
    end;
    if response_wire != host_expect then
      error "response lost, duplicated or out of order";
    end;
    host_expect := (host_expect + 1) % TAGS;
    host_outstanding := host_outstanding - 1;
    host_buffer := host_buffer + 1;
  end;
  response_wire_valid := false;
  undefine response_wire;
end;

rule "host consumes a response"
  host_buffer > 0
==>
begin
  host_buffer := host_buffer - 1;
  if host_phase = Running then
    grant_wire := grant_wire + 1;
  end;
end;

rule "host sets the link reset"
  host_phase = Running & host_may_reset
==>
begin
  host_phase := Setting;
  host_credits := 0;
  host_expect := (host_expect + host_outstanding) % TAGS;
  host_outstanding := 0;
  host_buffer := 0;
  link_reset_bit := true;
  link_reset_active := true;
end;

-- The guard stands for the minimum length of the link reset, which lets
-- every pulse and packet on the wires and every read in flight finish.
rule "host clears the link reset"
  host_phase = Setting & link_in_reset & in_flight = 0
  & credit_wire = 0 & grant_wire = 0
  & !request_wire_valid & !response_wire_valid
==>
begin
  link_reset_bit := false;
  host_phase := Cleared;
end;

-- Gives every running state a twin without later resets, so that a reset
-- cannot hide a deadlock from the liveness property.
rule "host resets no more"
  host_phase = Running & host_may_reset
==>
begin
  host_may_reset := false;
end;

-- Link domain

rule "link_rx writes a request into rx_fifo"
  request_wire_valid & !link_in_reset
==>
begin
  if rx_count = RX_DEPTH then
    error "rx_fifo overflow, request sent without a credit";
  end;
  rx_fifo[rx_count] := request_wire;
  rx_count := rx_count + 1;
  request_wire_valid := false;
  undefine request_wire;
end;

rule "link_rx returns a request credit"
  !link_in_reset & (initial_credits > 0 | credits_owed > 0)
==>
begin
  if initial_credits > 0 then
    initial_credits := initial_credits - 1;
  else
    credits_owed := credits_owed - 1;
  end;
  if credit_wire = RX_DEPTH then
    error "request credit beyond the receive FIFO depth";
  end;
  credit_wire := credit_wire + 1;
end;

rule "link_tx starts a response"
  !link_in_reset & tx_count > 0 & tx_credits > 0 & !response_wire_valid
==>
begin
  response_wire_valid := true;
  response_wire := tx_fifo[0];
  pop_tx_fifo();
  tx_credits := tx_credits - 1;
  tx_unseen := tx_unseen + 1;
end;

rule "link_tx counts a response credit"
  grant_wire > 0
==>
begin
  grant_wire := grant_wire - 1;
  if !link_in_reset then
    if tx_credits = CREDIT_LIMIT then
      error "response credit beyond the counter";
    end;
    tx_credits := tx_credits + 1;
  end;
end;

rule "link domain enters reset"
  link_reset_active & !link_in_reset
==>
begin
  link_in_reset := true;
  request_wire_valid := false;
  undefine request_wire;
  response_wire_valid := false;
  undefine response_wire;
  initial_credits := 0;
  if FAULT != 4 then
    credits_owed := 0;
  end;
  undefine rx_fifo;
  rx_count := 0;
  undefine tx_fifo;
  tx_count := 0;
  tx_unseen := 0;
  tx_credits := 0;
end;

rule "link domain leaves reset"
  !link_reset_active & link_in_reset
==>
begin
  link_in_reset := false;
  initial_credits := RX_DEPTH;
end;

-- Core domain

rule "tx_fifo read pointer reaches the core"
  tx_unseen > 0
==>
begin
  tx_unseen := tx_unseen - 1;
end;

-- The link stays in reset after the bit clears until no read from before it
-- is left in the queue or in flight, because BIST can hold the queue head
-- for longer than the shortest link reset.
rule "link reset ends in the core"
  link_reset_active & !link_reset_bit
  & (FAULT = 1 | (!queue_holds_read() & in_flight = 0))
==>
begin
  link_reset_active := false;
end;

rule "queue takes a request from rx_fifo"
  !link_reset_active & rx_count > 0 & queue_count < QUEUE_DEPTH
==>
begin
  queue[queue_count] := rx_fifo[0];
  queue_count := queue_count + 1;
  pop_rx_fifo();
  if credits_owed = RX_DEPTH then
    error "request credit beyond the receive FIFO depth";
  end;
  credits_owed := credits_owed + 1;
end;

rule "scheduler grants the head read"
  !link_reset_active & queue_count > 0 & in_flight < PIPELINE_READS
  & tx_room()
==>
begin
  if queue[0].kind = Read then
    pipe[in_flight] := queue[0].tag;
    in_flight := in_flight + 1;
    pop_queue();
  end;
end;

rule "scheduler retires the head read in link reset"
  link_reset_active & queue_count > 0
==>
begin
  if queue[0].kind = Read then
    pop_queue();
  end;
end;

rule "scheduler grants the head write"
  queue_count > 0
==>
begin
  if queue[0].kind = Write then
    pop_queue();
  end;
end;

rule "read pipeline writes tx_fifo"
  in_flight > 0
==>
begin
  if !link_reset_active then
    if tx_count = TX_DEPTH then
      error "tx_fifo overflow";
    end;
    tx_fifo[tx_count] := pipe[0];
    tx_count := tx_count + 1;
  end;
  pop_pipe();
end;

-- Properties

invariant "request credits are conserved"
  host_phase = Running ->
    host_credits + credit_wire + initial_credits + credits_owed + rx_count
    + (request_wire_valid ? 1 : 0) = RX_DEPTH;

invariant "response credits are conserved"
  host_phase = Running ->
    host_buffer + grant_wire + tx_credits + (response_wire_valid ? 1 : 0)
    = HOST_BUFFER;

invariant "every read in the chip is outstanding at the host"
  host_phase = Running -> reads_in_chip() = host_outstanding;

liveness "every read is answered and every credit returns"
  host_phase = Running & host_outstanding = 0 & host_credits = RX_DEPTH
  & tx_credits = HOST_BUFFER;
