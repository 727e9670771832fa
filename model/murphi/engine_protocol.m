-- Engine credit and operation protocol

const
  -- Sizes
  CHUNKS_PER_PEER: 2;
  CHUNKS: 3;
  OPERATIONS: 2;
  DROP_MAX: 3;
  CREDIT_MESSAGES_MAX: 3;

  -- Rules under test
  OLD_START_RULE: false;
  ONE_GATHER_PER_MASK_BIT: true;
  START_WAITS_FOR_MASK: true;
  HOLD_CREDITS_BEFORE_START: true;
  CORE_RESET: false;
  RELEASE_AFTER_QUIET: true;

type
  EngineId: 0..1;
  OpId: 0..OPERATIONS;
  OpBit: 0..1;
  ChunkIndex: 0..CHUNKS-1;
  ChunkCount: 0..CHUNKS;
  Slot: 0..CHUNKS_PER_PEER-1;
  Credit: 0..CHUNKS_PER_PEER;
  CreditValue: 1..CHUNKS_PER_PEER;
  DropCount: 0..DROP_MAX;

  Gather: record
    chunk: ChunkIndex;
    id: OpId;
  end;

  Engine: record
    in_reset: boolean;
    reset_seen: boolean;
    started: boolean;
    active: boolean;
    op: OpBit;
    id: OpId;

    credits: Credit;
    bank: Credit;
    credit_overflow: boolean;
    credit_drops: DropCount;
    gather_stale: boolean;

    gathered: ChunkCount;
    waiting: boolean;
    mask: boolean;
    debit_pending: boolean;
    work_valid: boolean;
    work_chunk: ChunkIndex;

    base: ChunkCount;
    arrived: array [Slot] of boolean;
    credit_out: Credit;
    chunk_drops: DropCount;
  end;

var
  engine: array [EngineId] of Engine;

  -- Host gather reads, in request order
  gather: array [EngineId] of array [Slot] of Gather;
  gather_count: array [EngineId] of 0..CHUNKS_PER_PEER;

  -- Network by destination, any order
  chunk_net: array [EngineId] of array [OpId] of array [ChunkIndex] of boolean;
  credit_net: array [EngineId] of array [OpId] of array [CreditValue] of 0..CREDIT_MESSAGES_MAX;

  -- Ghost state
  delivered: array [EngineId] of array [OpId] of array [ChunkIndex] of boolean;
  top_id: OpId;
  last_id: OpId;
  round_open: boolean;
  resets_left: 0..1;

function Peer(e: EngineId): EngineId;
begin
  return 1 - e;
end;

function Bit(id: OpId): OpBit;
begin
  return id % 2;
end;

function NextId(e: EngineId): OpId;
begin
  if engine[e].started then
    return engine[e].id + 1;
  elsif engine[e].reset_seen then
    return last_id;
  else
    return 0;
  end;
end;

function NetworkQuiet(): boolean;
begin
  return forall d: EngineId do forall g: OpId do
           (forall k: ChunkIndex do !chunk_net[d][g][k] end) &
           (forall c: CreditValue do credit_net[d][g][c] = 0 end)
         end end;
end;

function CreditsInFlight(d: EngineId; g: OpId): 0..CHUNKS_PER_PEER * CREDIT_MESSAGES_MAX * CHUNKS_PER_PEER;
var sum: 0..CHUNKS_PER_PEER * CREDIT_MESSAGES_MAX * CHUNKS_PER_PEER;
begin
  sum := 0;
  for c: CreditValue do
    sum := sum + c * credit_net[d][g][c];
  end;
  return sum;
end;

function ChunksInFlight(d: EngineId; g: OpId): ChunkCount;
var sum: ChunkCount;
begin
  sum := 0;
  for k: ChunkIndex do
    if chunk_net[d][g][k] then
      sum := sum + 1;
    end;
  end;
  return sum;
end;

function GathersOutstanding(e: EngineId; g: OpId): Credit;
var sum: Credit;
begin
  sum := 0;
  for i: Slot do
    if i < gather_count[e] then
      if gather[e][i].id = g then
        sum := sum + 1;
      end;
    end;
  end;
  return sum;
end;

function ArrivedBits(e: EngineId): Credit;
var sum: Credit;
begin
  sum := 0;
  for s: Slot do
    if engine[e].arrived[s] then
      sum := sum + 1;
    end;
  end;
  return sum;
end;

procedure SaturatingAdd(var count: DropCount);
begin
  if count < DROP_MAX then
    count := count + 1;
  end;
end;

procedure AddCredits(var counter: Credit; c: CreditValue; var overflow: boolean);
begin
  if counter + c > CHUNKS_PER_PEER then
    counter := CHUNKS_PER_PEER;
    overflow := true;
  else
    counter := counter + c;
  end;
end;

procedure ClearEngine(e: EngineId);
begin
  alias en: engine[e] do
    en.started := false;
    en.active := false;
    undefine en.op;
    undefine en.id;
    en.credits := 0;
    en.bank := 0;
    en.credit_overflow := false;
    en.credit_drops := 0;
    en.gather_stale := false;
    en.gathered := 0;
    en.waiting := false;
    en.mask := false;
    en.debit_pending := false;
    en.work_valid := false;
    undefine en.work_chunk;
    en.base := 0;
    for s: Slot do
      en.arrived[s] := false;
    end;
    en.credit_out := 0;
    en.chunk_drops := 0;
  end;
end;

procedure StartOperation(e: EngineId; g: OpId);
begin
  alias en: engine[e] do
    assert en.credit_out = 0 "credit return pending at start";
    assert !en.work_valid "gather work pending at start";

    -- Take the operation number
    en.started := true;
    en.active := true;
    en.id := g;
    en.op := Bit(g);

    -- Clear the window
    en.base := 0;
    for s: Slot do
      en.arrived[s] := false;
    end;

    -- Start sending from the bank
    en.credits := en.bank;
    en.bank := 0;

    -- Grant the peer a full window
    en.credit_out := CHUNKS_PER_PEER;

    -- Restart the walker
    en.gathered := 0;
    en.waiting := START_WAITS_FOR_MASK;
    en.debit_pending := START_WAITS_FOR_MASK;
  end;

  if top_id < g then
    top_id := g;
  end;
end;

-- Power-on state
startstate
begin
  for e: EngineId do
    engine[e].in_reset := false;
    engine[e].reset_seen := false;
    ClearEngine(e);
    gather_count[e] := 0;
    undefine gather[e];
    for g: OpId do
      for k: ChunkIndex do
        chunk_net[e][g][k] := false;
        delivered[e][g][k] := false;
      end;
      for c: CreditValue do
        credit_net[e][g][c] := 0;
      end;
    end;
  end;
  top_id := 0;
  last_id := OPERATIONS - 1;
  round_open := false;
  resets_left := (CORE_RESET ? 1 : 0);
end;

ruleset e: EngineId do

  -- Software starts
  rule "first start"
    !engine[e].started & !engine[e].reset_seen
  ==>
  begin
    StartOperation(e, 0);
  end;

  rule "next start"
    engine[e].started & !engine[e].active & engine[e].id < last_id & !round_open
  ==>
  begin
    StartOperation(e, engine[e].id + 1);
  end;

  rule "restart after reset"
    round_open & engine[e].reset_seen & !engine[e].started & gather_count[e] = 0 &
    (forall f: EngineId do !engine[f].in_reset end)
  ==>
  begin
    StartOperation(e, last_id);
    if forall f: EngineId do engine[f].started end then
      round_open := false;
    end;
  end;

  -- End of operation
  rule "operation done"
    engine[e].active &
    engine[e].gathered = CHUNKS & !engine[e].work_valid & gather_count[e] = 0 &
    (OLD_START_RULE | engine[e].credits = CHUNKS_PER_PEER) &
    engine[e].base = CHUNKS & engine[e].credit_out = 0
  ==>
  begin
    engine[e].active := false;
  end;

  -- Walker issues gather work
  rule "walker gather"
    engine[e].active & !engine[e].waiting & engine[e].mask &
    engine[e].gathered < CHUNKS & !engine[e].work_valid
  ==>
  begin
    alias en: engine[e] do
      en.work_valid := true;
      en.work_chunk := en.gathered;
      en.gathered := en.gathered + 1;
      en.waiting := ONE_GATHER_PER_MASK_BIT;
    end;
  end;

  -- Slice accepts gather work
  rule "slice takes gather work"
    engine[e].work_valid & !engine[e].in_reset
  ==>
  begin
    alias en: engine[e] do
      assert en.credits > 0 "gather work without a credit";
      en.credits := en.credits - 1;
      en.debit_pending := true;

      gather[e][gather_count[e]].chunk := en.work_chunk;
      gather[e][gather_count[e]].id := en.id;
      gather_count[e] := gather_count[e] + 1;

      en.work_valid := false;
      undefine en.work_chunk;
    end;
  end;

  -- Mask and debit acknowledge share one register stage
  rule "mask register"
    !engine[e].in_reset &
    (engine[e].mask != (engine[e].credits > 0) | engine[e].debit_pending)
  ==>
  begin
    alias en: engine[e] do
      en.mask := en.credits > 0;
      if en.debit_pending then
        en.debit_pending := false;
        en.waiting := false;
      end;
    end;
  end;

  -- Gather data returns and leaves on the transmit lane
  rule "gather data"
    gather_count[e] > 0 & !engine[e].in_reset
  ==>
  var head: Gather;
  begin
    head := gather[e][0];
    for i: Slot do
      if i + 1 < gather_count[e] then
        gather[e][i] := gather[e][i + 1];
      end;
    end;
    gather_count[e] := gather_count[e] - 1;
    undefine gather[e][gather_count[e]];

    alias en: engine[e] do
      if !en.started | Bit(head.id) != en.op then
        assert CORE_RESET "gather data dropped without a reset";
        en.gather_stale := true;
      else
        assert head.id = en.id "stale gather data sent";
        assert !chunk_net[Peer(e)][head.id][head.chunk] "chunk sent twice";
        chunk_net[Peer(e)][head.id][head.chunk] := true;
      end;
    end;
  end;

  -- Receiver returns credits
  rule "credit output"
    engine[e].started & engine[e].credit_out > 0 & !engine[e].in_reset
  ==>
  begin
    alias en: engine[e] do
      assert credit_net[Peer(e)][en.id][en.credit_out] < CREDIT_MESSAGES_MAX "credit message bound";
      credit_net[Peer(e)][en.id][en.credit_out] := credit_net[Peer(e)][en.id][en.credit_out] + 1;
      en.credit_out := 0;
    end;
  end;

  -- Core reset
  rule "core reset"
    CORE_RESET & !engine[e].in_reset &
    ((round_open & !engine[e].reset_seen) |
     (!round_open & resets_left > 0 & exists f: EngineId do engine[f].active end))
  ==>
  begin
    if !round_open then
      round_open := true;
      resets_left := 0;
      last_id := top_id + 1;
    end;
    engine[e].in_reset := true;
    engine[e].reset_seen := true;
    ClearEngine(e);
  end;

  rule "reset release"
    engine[e].in_reset &
    (forall f: EngineId do engine[f].reset_seen end) &
    (!RELEASE_AFTER_QUIET | NetworkQuiet())
  ==>
  begin
    engine[e].in_reset := false;
  end;

end;

-- Chunk delivery
ruleset d: EngineId; g: OpId; k: ChunkIndex do
  rule "chunk arrives"
    chunk_net[d][g][k]
  ==>
  begin
    chunk_net[d][g][k] := false;

    alias en: engine[d] do
      if en.in_reset then
        -- Dropped by the network while the receiver is in reset
      elsif !en.started |
            Bit(g) != en.op |
            k < en.base |
            k >= en.base + CHUNKS_PER_PEER |
            en.arrived[k % CHUNKS_PER_PEER] then
        assert CORE_RESET "chunk dropped without a reset";
        assert g < NextId(d) "chunk of the current operation dropped";
        SaturatingAdd(en.chunk_drops);
      else
        assert g = en.id "chunk of another operation accepted";
        assert !delivered[d][g][k] "chunk delivered twice";
        delivered[d][g][k] := true;
        en.arrived[k % CHUNKS_PER_PEER] := true;

        -- Move the base over arrived chunks
        for i: Slot do
          if en.base < CHUNKS then
            if en.arrived[en.base % CHUNKS_PER_PEER] then
              assert delivered[d][en.id][en.base] "base passed an unarrived chunk";
              en.arrived[en.base % CHUNKS_PER_PEER] := false;
              en.base := en.base + 1;
              assert en.credit_out < CHUNKS_PER_PEER "credit return above the window";
              en.credit_out := en.credit_out + 1;
            end;
          end;
        end;
      end;
    end;
  end;
end;

-- Credit delivery
ruleset d: EngineId; g: OpId; c: CreditValue do
  rule "credit arrives"
    credit_net[d][g][c] > 0 &
    !(HOLD_CREDITS_BEFORE_START & !engine[d].started & !engine[d].in_reset)
  ==>
  begin
    credit_net[d][g][c] := credit_net[d][g][c] - 1;

    alias en: engine[d] do
      if en.in_reset then
        -- Dropped by the network while the receiver is in reset
      elsif !en.started then
        assert g < NextId(d) "credit of a coming operation dropped";
        SaturatingAdd(en.credit_drops);
      elsif Bit(g) = en.op then
        assert g = en.id "credit of another operation taken";
        AddCredits(en.credits, c, en.credit_overflow);
      else
        assert g = en.id + 1 "credit banked for another operation";
        AddCredits(en.bank, c, en.credit_overflow);
      end;
    end;
  end;
end;

-- Final state
rule "all operations complete"
  !round_open &
  (forall e: EngineId do engine[e].started & !engine[e].active & engine[e].id = last_id end)
==>
begin
end;

invariant "no credit overflow"
  forall e: EngineId do !engine[e].credit_overflow end;

invariant "no drops without a reset"
  CORE_RESET |
  (forall e: EngineId do
     engine[e].chunk_drops = 0 & engine[e].credit_drops = 0 & !engine[e].gather_stale
   end);

-- Credits of one operation are conserved between a sender and its receiver
invariant "credit conservation"
  forall s: EngineId do
    (engine[s].started & engine[Peer(s)].started &
     !engine[s].in_reset & !engine[Peer(s)].in_reset &
     engine[s].id = engine[Peer(s)].id)
    ->
    engine[s].credits +
    GathersOutstanding(s, engine[s].id) +
    ChunksInFlight(Peer(s), engine[s].id) +
    CreditsInFlight(s, engine[s].id) +
    engine[Peer(s)].credit_out +
    ArrivedBits(Peer(s)) = CHUNKS_PER_PEER
  end;

liveness "every operation completes"
  !round_open &
  (forall e: EngineId do engine[e].started & !engine[e].active & engine[e].id = last_id end);
