-- Slice receive pipeline

const
  -- Sizes
  PEERS: 2;
  CHUNKS_PER_PEER: 2;
  CHUNKS: 3;
  BEATS: 2;
  RX_BUFFERS: 2;
  SCATTER_OUTSTANDING: 4;
  ERRORS_MAX: 1;
  DROP_MAX: 3;

  -- Rules under test
  DUPLICATE_CHECK: true;

type
  PeerId: 0..PEERS-1;
  ChunkIndex: 0..CHUNKS-1;
  ChunkCount: 0..CHUNKS;
  Slot: 0..CHUNKS_PER_PEER-1;
  Credit: 0..CHUNKS_PER_PEER;
  BeatIndex: 0..BEATS-1;
  BufferId: 0..RX_BUFFERS-1;
  QueueCount: 0..RX_BUFFERS;

  Owner: record
    peer: PeerId;
    chunk: ChunkIndex;
  end;

  Slice: record
    -- Receive lane and stager
    rx_tready: boolean;
    lane_busy: boolean;
    lane_accept: boolean;
    lane_peer: PeerId;
    lane_chunk: ChunkIndex;
    lane_beat: BeatIndex;
    lane_buffer: BufferId;
    drops: 0..DROP_MAX;

    -- Staging buffers
    in_use: array [BufferId] of boolean;
    owner: array [BufferId] of Owner;
    written: array [BufferId] of array [BeatIndex] of boolean;

    -- Write done pulse
    done_valid: boolean;
    done_buffer: BufferId;

    -- Window
    base: array [PeerId] of ChunkCount;
    arrived: array [PeerId] of array [Slot] of boolean;
    pending: array [PeerId] of Credit;

    -- Credit output register
    co_valid: boolean;
    co_peer: PeerId;
    co_count: Credit;

    -- Scatter queue, in done order
    queue: array [BufferId] of BufferId;
    queue_count: QueueCount;
    requested: QueueCount;
    responded: QueueCount;
    address: array [BufferId] of Owner;
    wr_beat: BeatIndex;
  end;

  Sender: record
    limit: array [PeerId] of 0..CHUNKS + CHUNKS_PER_PEER;
    sent: array [PeerId] of array [ChunkIndex] of boolean;
    errors: 0..ERRORS_MAX;
  end;

var
  slice: Slice;
  sender: Sender;
  host: array [PeerId] of array [ChunkIndex] of array [BeatIndex] of boolean;

function FreeBuffers(s: Slice): QueueCount;
var count: QueueCount;
begin
  count := 0;
  for b: BufferId do
    if !s.in_use[b] then
      count := count + 1;
    end;
  end;
  return count;
end;

function InWindow(s: Slice; p: PeerId; k: ChunkIndex): boolean;
begin
  return k >= s.base[p] & k < s.base[p] + CHUNKS_PER_PEER &
         (!DUPLICATE_CHECK | !s.arrived[p][k % CHUNKS_PER_PEER]);
end;

-- Scatter work exists for the host write lane
function HostWriteReady(s: Slice): boolean;
begin
  return s.responded > 0;
end;

function AllDone(): boolean;
begin
  return !slice.lane_busy & !slice.done_valid & slice.queue_count = 0 & !slice.co_valid &
         (forall b: BufferId do !slice.in_use[b] end) &
         (forall p: PeerId do
            slice.base[p] = CHUNKS & slice.pending[p] = 0 &
            sender.limit[p] = CHUNKS + CHUNKS_PER_PEER &
            (forall k: ChunkIndex do forall i: BeatIndex do host[p][k][i] end end)
          end);
end;

startstate
begin
  undefine slice;
  undefine sender;
  slice.rx_tready := true;
  slice.lane_busy := false;
  slice.lane_accept := false;
  slice.drops := 0;
  slice.done_valid := false;
  slice.co_valid := false;
  slice.queue_count := 0;
  slice.requested := 0;
  slice.responded := 0;
  slice.wr_beat := 0;
  for b: BufferId do
    slice.in_use[b] := false;
  end;
  for p: PeerId do
    slice.base[p] := 0;
    slice.pending[p] := 0;
    for s: Slot do
      slice.arrived[p][s] := false;
    end;
    sender.limit[p] := CHUNKS_PER_PEER;
    for k: ChunkIndex do
      sender.sent[p][k] := false;
      for i: BeatIndex do
        host[p][k][i] := false;
      end;
    end;
  end;
  sender.errors := 0;
end;

-- One core clock cycle. The ruleset parameters are the inputs sampled at this edge.
-- start: a first beat of (peer, chunk, kind) arrives on an idle lane, kind 0 a new chunk,
-- 1 a chunk of the other operation, 2 a repeat or a chunk beyond the window
-- beat: the next beat of the chunk in progress arrives
ruleset start: boolean; peer: PeerId; chunk: ChunkIndex; kind: 0..2;
        beat: boolean; wr_ready: boolean; sa_ready: boolean; sr_valid: boolean; co_ready: boolean do
  rule "cycle"
    -- Prune inputs that no register looks at
    (start -> (!slice.lane_busy & slice.rx_tready)) &
    (!start -> (peer = 0 & chunk = 0 & kind = 0)) &
    (start & kind = 0 -> (!sender.sent[peer][chunk] & chunk < sender.limit[peer])) &
    (start & kind != 0 -> sender.errors < ERRORS_MAX) &
    (start & kind = 2 -> (sender.sent[peer][chunk] | chunk >= slice.base[peer] + CHUNKS_PER_PEER)) &
    (beat -> (slice.lane_busy & slice.rx_tready)) &
    (wr_ready -> HostWriteReady(slice)) &
    (sa_ready -> slice.requested < slice.queue_count) &
    (sr_valid -> slice.responded < slice.requested) &
    (co_ready -> slice.co_valid)
  ==>
  var old: Slice;
      b: BufferId;
      found: boolean;
      advanced: boolean;
      advance_peer: PeerId;
      taken: boolean;
      freed: boolean;
      freed_buffer: BufferId;
  begin
    old := slice;
    freed := false;
    undefine freed_buffer;

    -- Host write lane: one beat of the oldest chunk with an address
    if wr_ready then
      b := old.queue[0];
      assert old.in_use[b] "host write from a free buffer";
      assert old.written[b][old.wr_beat] "host write before the staging write";
      assert old.address[0].peer = old.owner[b].peer & old.address[0].chunk = old.owner[b].chunk
        "scatter address of another chunk";
      assert !host[old.owner[b].peer][old.owner[b].chunk][old.wr_beat] "chunk written to the host twice";
      host[old.owner[b].peer][old.owner[b].chunk][old.wr_beat] := true;

      if old.wr_beat = BEATS - 1 then
        -- Free the buffer and pop the queue
        freed := true;
        freed_buffer := b;
        slice.wr_beat := 0;
        for i: BufferId do
          if i + 1 < old.queue_count then
            slice.queue[i] := old.queue[i + 1];
            slice.address[i] := old.address[i + 1];
          end;
        end;
        slice.queue_count := slice.queue_count - 1;
        slice.requested := slice.requested - 1;
        slice.responded := slice.responded - 1;
        undefine slice.queue[slice.queue_count];
        undefine slice.address[slice.queue_count];
      else
        slice.wr_beat := old.wr_beat + 1;
      end;
    end;

    -- Scatter address request and in-order response
    if sa_ready then
      assert old.requested - old.responded < SCATTER_OUTSTANDING "too many scatter requests";
      slice.requested := slice.requested + 1;
    end;
    if sr_valid then
      b := old.queue[old.responded];
      slice.address[old.responded - (freed ? 1 : 0)] := old.owner[b];
      slice.responded := slice.responded + 1;
    end;

    -- Write done enters the scatter queue
    if old.done_valid then
      slice.queue[slice.queue_count] := old.done_buffer;
      undefine slice.address[slice.queue_count];
      slice.queue_count := slice.queue_count + 1;
    end;
    slice.done_valid := false;
    undefine slice.done_buffer;

    -- Receive lane: first beat checks the window and takes a buffer
    if start then
      sender.sent[peer][chunk] := sender.sent[peer][chunk] | kind = 0;
      if kind != 0 then
        sender.errors := sender.errors + 1;
      end;
      slice.lane_peer := peer;
      slice.lane_chunk := chunk;
      slice.lane_beat := 0;
      if kind != 1 & InWindow(old, peer, chunk) then
        found := false;
        for i: BufferId do
          if !found & !old.in_use[i] then
            found := true;
            b := i;
          end;
        end;
        assert found "first beat taken without a free buffer";
        assert !slice.arrived[peer][chunk % CHUNKS_PER_PEER] "arrival bit set twice";
        slice.arrived[peer][chunk % CHUNKS_PER_PEER] := true;
        slice.in_use[b] := true;
        slice.owner[b].peer := peer;
        slice.owner[b].chunk := chunk;
        for i: BeatIndex do
          slice.written[b][i] := false;
        end;
        slice.written[b][0] := true;
        slice.lane_accept := true;
        slice.lane_buffer := b;
      else
        if slice.drops < DROP_MAX then
          slice.drops := slice.drops + 1;
        end;
        slice.lane_accept := false;
        undefine slice.lane_buffer;
      end;
    end;

    -- Receive lane: later beats go to the same buffer
    if beat then
      slice.lane_beat := old.lane_beat + 1;
      if old.lane_accept then
        slice.written[old.lane_buffer][old.lane_beat + 1] := true;
      end;
    end;

    -- Last beat ends the chunk and raises the write done pulse
    if (start & BEATS = 1) | (beat & old.lane_beat + 1 = BEATS - 1) then
      if slice.lane_accept then
        slice.done_valid := true;
        slice.done_buffer := slice.lane_buffer;
      end;
      slice.lane_busy := false;
      slice.lane_accept := false;
      undefine slice.lane_peer;
      undefine slice.lane_chunk;
      undefine slice.lane_beat;
      undefine slice.lane_buffer;
    elsif start then
      slice.lane_busy := true;
    end;

    -- Free the buffer after its last host write
    if freed then
      slice.in_use[freed_buffer] := false;
      undefine slice.owner[freed_buffer];
      undefine slice.written[freed_buffer];
    end;

    -- Window: move one peer's base over one arrived chunk
    advanced := false;
    undefine advance_peer;
    for p: PeerId do
      if !advanced & old.base[p] < CHUNKS then
        if old.arrived[p][old.base[p] % CHUNKS_PER_PEER] then
          advanced := true;
          advance_peer := p;
        end;
      end;
    end;
    if advanced then
      slice.arrived[advance_peer][old.base[advance_peer] % CHUNKS_PER_PEER] := false;
      slice.base[advance_peer] := old.base[advance_peer] + 1;
    end;

    -- Credit output register
    if co_ready then
      sender.limit[old.co_peer] := sender.limit[old.co_peer] + old.co_count;
      slice.co_valid := false;
      undefine slice.co_peer;
      undefine slice.co_count;
    end;
    taken := false;
    if !old.co_valid | co_ready then
      for p: PeerId do
        if !taken & old.pending[p] > 0 then
          taken := true;
          slice.co_valid := true;
          slice.co_peer := p;
          slice.co_count := old.pending[p];
          slice.pending[p] := 0;
        end;
      end;
    end;
    if advanced then
      assert slice.pending[advance_peer] < CHUNKS_PER_PEER "credit return above the window";
      slice.pending[advance_peer] := slice.pending[advance_peer] + 1;
    end;

    -- Registered ready: hold a first beat while no buffer is free
    slice.rx_tready := slice.lane_busy | FreeBuffers(slice) > 0;
  end;
end;

rule "all chunks written"
  AllDone()
==>
begin
end;

-- Ownership and order
invariant "buffer owned by one chunk"
  forall b: BufferId do forall c: BufferId do
    (b != c & slice.in_use[b] & slice.in_use[c]) ->
    !(slice.owner[b].peer = slice.owner[c].peer & slice.owner[b].chunk = slice.owner[c].chunk)
  end end;

invariant "arrival bits inside the window"
  forall p: PeerId do forall k: ChunkIndex do
    (k < slice.base[p] | k >= slice.base[p] + CHUNKS_PER_PEER) |
    (slice.arrived[p][k % CHUNKS_PER_PEER] -> sender.sent[p][k])
  end end;

invariant "base only over written or staged chunks"
  forall p: PeerId do forall k: ChunkIndex do
    k < slice.base[p] ->
    (host[p][k][0] |
     exists b: BufferId do slice.in_use[b] & slice.owner[b].peer = p & slice.owner[b].chunk = k end |
     (slice.lane_busy & slice.lane_accept & slice.lane_peer = p & slice.lane_chunk = k))
  end end;

invariant "sender never past the window"
  forall p: PeerId do sender.limit[p] <= slice.base[p] + CHUNKS_PER_PEER end;

liveness "every chunk reaches the host"
  AllDone();
