// MAC model with the 64 remote peers

module a2a_mac_model (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic [511:0] net_tx_tdata,
  input  logic [3:0]   net_tx_tvalid,
  input  logic [3:0]   net_tx_tlast,
  output logic [3:0]   net_tx_tready,
  input  logic [139:0] net_tx_tuser,
  output logic [511:0] net_rx_tdata,
  output logic [3:0]   net_rx_tvalid,
  output logic [3:0]   net_rx_tlast,
  input  logic [3:0]   net_rx_tready,
  output logic [139:0] net_rx_tuser,
  input  logic [3:0]   net_rx_slice_ready,
  output logic         net_crin_valid,
  input  logic         net_crin_ready,
  output logic [5:0]   net_crin_peer,
  output logic [7:0]   net_crin_count,
  output logic         net_crin_op,
  input  logic         net_crout_valid,
  output logic         net_crout_ready,
  input  logic [5:0]   net_crout_peer,
  input  logic [7:0]   net_crout_count,
  input  logic         net_crout_op
);

  import a2a_pkg::*;
  import a2a_ref_pkg::*;
  import a2a_tb_pkg::*;

  typedef struct {
    int     peer;
    int     chunk;
    bit     op;
    int     beats;
    longint release_cycle;
    int     lane;
  } chunk_t;

  typedef struct {
    int     peer;
    int     count;
    bit     op;
    longint release_cycle;
  } credit_t;

  // Remote engines
  bit     remote_started [NUM_PEERS];
  bit     remote_op [NUM_PEERS];
  int     remote_credit [NUM_PEERS];
  int     remote_bank [NUM_PEERS];
  int     remote_next [NUM_PEERS];
  longint remote_length [NUM_PEERS];
  int     remote_received [NUM_PEERS];
  int     remote_expected [NUM_PEERS];
  credit_t held_grant [NUM_PEERS];
  bit     grant_waiting [NUM_PEERS];
  bit     remote_dirty = 0;

  // Next operation of the remote engines
  bit     plan_pending [NUM_PEERS];
  bit     plan_op [NUM_PEERS];
  longint plan_length [NUM_PEERS];
  longint plan_earliest [NUM_PEERS];
  longint plan_ready [NUM_PEERS];
  int     plan_delay [NUM_PEERS];

  // Fabric and receive lanes
  chunk_t fabric [$];
  chunk_t ready_chunks [NUM_SLICES][$];
  chunk_t forced [$];
  bit     lane_busy [NUM_SLICES];
  bit     lane_shown [NUM_SLICES];
  bit     lane_forced [NUM_SLICES];
  chunk_t lane_chunk [NUM_SLICES];
  int     lane_beat [NUM_SLICES];
  int     slice_lane [NUM_SLICES];

  // Credit messages to the engine
  credit_t credit_queue [$];
  credit_t crin_item;
  bit      crin_shown;

  // Counts and rate stamps
  int     rx_chunks_started = 0;
  int     forced_done = 0;
  int     tx_chunks = 0;
  int     crin_taken = 0;
  int     late_credits = 0;
  int     corrupt_peer = -1;
  int     corrupt_chunk = -1;
  bit     corrupt_done = 0;
  longint tx_stamps [NUM_SLICES][$];
  longint rx_stamps [NUM_SLICES][$];

  initial begin
    net_tx_tready = '0;
    net_rx_tdata = '0;
    net_rx_tvalid = '0;
    net_rx_tlast = '0;
    net_rx_tuser = '0;
    net_crin_valid = 0;
    net_crin_peer = '0;
    net_crin_count = '0;
    net_crin_op = 0;
    net_crout_ready = 0;
    crin_shown = 0;
    for (int s = 0; s < NUM_SLICES; s++) begin
      lane_busy[s] = 0;
      lane_shown[s] = 0;
      lane_forced[s] = 0;
      slice_lane[s] = -1;
    end
    for (int p = 0; p < NUM_PEERS; p++) begin
      remote_started[p] = 0;
      remote_credit[p] = 0;
      remote_bank[p] = 0;
      remote_next[p] = 0;
      remote_received[p] = 0;
      remote_expected[p] = 0;
      plan_pending[p] = 0;
      grant_waiting[p] = 0;
    end
  end

  // Queue a credit message, merging it into an earlier unsent one for the same peer
  function automatic void send_credit(int peer, int count, bit number, longint release_cycle, bit merge);
    credit_t message;
    int index;
    if (merge) begin
      for (index = 0; index < credit_queue.size(); index++) begin
        if (credit_queue[index].peer == peer && credit_queue[index].op == number
            && credit_queue[index].release_cycle <= release_cycle && credit_queue[index].count + count <= 255) begin
          credit_queue[index].count += count;
          return;
        end
      end
    end
    message.peer = peer;
    message.count = count;
    message.op = number;
    message.release_cycle = release_cycle;
    index = credit_queue.size();
    while (index > 0 && credit_queue[index - 1].release_cycle > release_cycle) begin
      index--;
    end
    credit_queue.insert(index, message);
  endfunction

  // Put a chunk into the fabric in order of its release
  function automatic void fabric_add(chunk_t item);
    int index;
    index = fabric.size();
    while (index > 0 && fabric[index - 1].release_cycle > item.release_cycle) begin
      index--;
    end
    fabric.insert(index, item);
  endfunction

  function automatic int remote_send_limit(int p);
    int total;
    total = chunk_count(remote_length[p]);
    if (settings.send_limit[p] >= 0 && settings.send_limit[p] < total) begin
      return settings.send_limit[p];
    end
    return total;
  endfunction

  // Start an operation at one remote engine
  function automatic void remote_start(int p, bit number, longint length);
    int first;
    remote_started[p] = 1;
    remote_op[p] = number;
    remote_credit[p] = remote_bank[p];
    remote_bank[p] = 0;
    remote_next[p] = 0;
    remote_received[p] = 0;
    remote_length[p] = length;
    remote_expected[p] = chunk_count(length);
    remote_dirty = 1;

    // Grant the engine its credits for this operation
    first = settings.grant_first[p];
    if (settings.grant_held[p]) begin
      held_grant[p].peer = p;
      held_grant[p].count = CHUNKS_PER_PEER;
      held_grant[p].op = number;
      grant_waiting[p] = 1;
    end else if (first > 0 && first < CHUNKS_PER_PEER) begin
      send_credit(p, first, number, cycle + settings.grant_delay, 0);
      send_credit(p, CHUNKS_PER_PEER - first, number, cycle + settings.grant_rest_delay[p], 0);
    end else begin
      send_credit(p, CHUNKS_PER_PEER, number, cycle + settings.grant_delay + rng.range(0, 20), 0);
    end
  endfunction

  // Release a grant held back by a remote engine
  function automatic void release_grant(int p);
    if (grant_waiting[p]) begin
      send_credit(p, held_grant[p].count, held_grant[p].op, cycle + settings.grant_delay, 0);
      grant_waiting[p] = 0;
    end
  endfunction

  // Send an extra credit message, as a faulty remote engine would
  function automatic void extra_credit(int p, int count, bit number);
    send_credit(p, count, number, cycle + 1, 0);
  endfunction

  // Plan the next operation of every remote engine
  function automatic void plan(bit number, longint lengths[NUM_PEERS], longint earliest, int delay_max);
    for (int p = 0; p < NUM_PEERS; p++) begin
      plan_pending[p] = 1;
      plan_op[p] = number;
      plan_length[p] = lengths[p];
      plan_earliest[p] = earliest;
      plan_ready[p] = -1;
      plan_delay[p] = settings.start_delay[p] >= 0 ? settings.start_delay[p] : rng.range(0, delay_max);
    end
  endfunction

  // Reset every remote engine; the fabric keeps what is in flight
  function automatic void reset_remotes();
    for (int p = 0; p < NUM_PEERS; p++) begin
      remote_started[p] = 0;
      remote_credit[p] = 0;
      remote_bank[p] = 0;
      remote_next[p] = 0;
      remote_received[p] = 0;
      remote_expected[p] = 0;
      plan_pending[p] = 0;
      grant_waiting[p] = 0;
    end
  endfunction

  // Deliver a chunk outside the credit flow, obeying the lane rule
  function automatic void inject(int p, int k, bit number, int beats);
    chunk_t item;
    item.peer = p;
    item.chunk = k;
    item.op = number;
    item.beats = beats;
    item.release_cycle = cycle;
    item.lane = -1;
    ready_chunks[slice_of(p)].push_front(item);
  endfunction

  // Deliver a chunk on a given lane whatever the lane rule says
  function automatic void force_chunk(int p, int k, bit number, int beats, int lane);
    chunk_t item;
    item.peer = p;
    item.chunk = k;
    item.op = number;
    item.beats = beats;
    item.release_cycle = cycle;
    item.lane = lane;
    forced.push_back(item);
  endfunction

  // Take back the forced chunks, started or not
  function automatic void withdraw_forced();
    forced.delete();
    for (int s = 0; s < NUM_SLICES; s++) begin
      if (lane_forced[s]) begin
        lane_busy[s] = 0;
        lane_shown[s] = 0;
        lane_forced[s] = 0;
        rx_rule_exempt[s] = 0;
      end
    end
  endfunction

  // Credit messages of one operation number not yet taken by the engine
  function automatic int credits_waiting(bit number);
    int total;
    total = crin_shown && crin_item.op == number;
    foreach (credit_queue[index]) begin
      total += credit_queue[index].op == number;
    end
    return total;
  endfunction

  function automatic int in_flight();
    int total;
    total = fabric.size() + forced.size();
    for (int s = 0; s < NUM_SLICES; s++) begin
      total += ready_chunks[s].size() + lane_busy[s];
    end
    return total;
  endfunction

  // A remote engine has finished when its chunks are sent, every credit for them is back and ours are in
  function automatic bit remote_done(int p);
    return remote_next[p] >= remote_send_limit(p) && remote_credit[p] == CHUNKS_PER_PEER
           && remote_received[p] >= remote_expected[p];
  endfunction

  // A transmitted chunk arrives at its remote engine
  function automatic void remote_receive(int p, int k, bit number);
    if (!remote_started[p] || remote_op[p] != number) begin
      bench_error($sformatf("peer %0d receives chunk %0d of op %0d, remote operation %0d started %0d", p, k,
                            number, remote_op[p], remote_started[p]));
      return;
    end
    remote_received[p]++;
    send_credit(p, 1, number, cycle + settings.return_delay[p] + rng.range(settings.credit_min, settings.credit_max), 1);
  endfunction

  // Credits from the engine arrive at a remote engine
  function automatic void remote_credit_in(int p, int count, bit number);
    if (remote_started[p] && remote_op[p] == number) begin
      remote_credit[p] += count;
      remote_dirty = 1;
      if (remote_credit[p] > CHUNKS_PER_PEER) begin
        bench_error($sformatf("peer %0d holds %0d credits from the engine", p, remote_credit[p]));
      end
    end else begin
      remote_bank[p] += count;
      if (remote_bank[p] > CHUNKS_PER_PEER) begin
        bench_error($sformatf("peer %0d banks %0d credits from the engine", p, remote_bank[p]));
      end
    end
  endfunction

  function automatic void show_beat(int s);
    chunk_t item;
    item = lane_chunk[s];
    net_rx_tvalid[s] <= 1;
    net_rx_tdata[128*s +: 128] <= remote_data(item.op, item.peer, item.chunk, lane_beat[s])
                                  ^ ((item.peer == corrupt_peer && item.chunk == corrupt_chunk && lane_beat[s] == 3)
                                     ? 128'h80 : 128'h0);
    net_rx_tuser[35*s +: 35] <= {item.op, 24'(item.chunk), 4'(lane_beat[s]), 6'(item.peer)};
    net_rx_tlast[s] <= (lane_beat[s] == item.beats - 1);
  endfunction

  always @(posedge core_clk) begin
    chunk_t item;

    // Start planned operations at the remote engines
    for (int p = 0; p < NUM_PEERS; p++) begin
      if (plan_pending[p]) begin
        if (plan_ready[p] < 0 && cycle >= plan_earliest[p] && (!remote_started[p] || remote_done(p))) begin
          plan_ready[p] = cycle + plan_delay[p];
        end
        if (plan_ready[p] >= 0 && cycle >= plan_ready[p]) begin
          plan_pending[p] = 0;
          remote_start(p, plan_op[p], plan_length[p]);
        end
      end
    end

    // Send chunks with the credits each remote engine holds
    if (remote_dirty) begin
      remote_dirty = 0;
      for (int p = 0; p < NUM_PEERS; p++) begin
        while (remote_started[p] && remote_credit[p] > 0 && remote_next[p] < remote_send_limit(p)) begin
          item.peer = p;
          item.chunk = remote_next[p];
          item.op = remote_op[p];
          item.beats = chunk_beats(remote_length[p], remote_next[p]);
          item.release_cycle = cycle + rng.range(settings.fabric_min, settings.fabric_max);
          if (remote_next[p] == 0) begin
            item.release_cycle += settings.chunk0_delay[p];
          end
          item.lane = -1;
          fabric_add(item);
          remote_credit[p]--;
          remote_next[p]++;
        end
      end
    end

    // Move chunks out of the fabric in a random order per slice
    while (fabric.size() > 0 && fabric[0].release_cycle <= cycle) begin
      int position;
      int s;
      item = fabric.pop_front();
      s = slice_of(item.peer);
      position = rng.range(0, ready_chunks[s].size());
      ready_chunks[s].insert(position, item);
    end

    // Transmit lanes
    for (int s = 0; s < NUM_SLICES; s++) begin
      if (net_tx_tvalid[s] === 1'b1 && net_tx_tready[s] === 1'b1 && core_rst_n === 1'b1) begin
        bit [NET_USER_W-1:0] user;
        user = net_tx_tuser[35*s +: 35];
        tx_stamps[s].push_back(cycle);
        if (trace && !model.tx_busy[s] && model.started) begin
          $display("[trace] cycle %0d: transmit lane %0d peer %0d chunk %0d", cycle, s, user[NU_PEER_LSB +: PEER_W],
                   user[NU_CHUNK_LSB +: CHUNK_W]);
        end
        if (model.tx_beat(s, user, net_tx_tdata[128*s +: 128], net_tx_tlast[s] === 1'b1, cycle)) begin
          tx_chunks++;
          remote_receive(user[NU_PEER_LSB +: PEER_W], user[NU_CHUNK_LSB +: CHUNK_W], user[NU_OP_BIT]);
        end
      end
      net_tx_tready[s] <= rng.chance(settings.tx_ready_percent)
                          && !(cycle >= settings.tx_stall_from && cycle < settings.tx_stall_to);
    end

    // Receive beats taken by the engine
    for (int s = 0; s < NUM_SLICES; s++) begin
      if (lane_shown[s] && net_rx_tready[s] === 1'b1) begin
        item = lane_chunk[s];
        if (lane_beat[s] == 0) begin
          rx_chunks_started++;
          if (core_rst_n === 1'b1) begin
            void'(model.rx_chunk(item.peer, item.chunk, item.op, item.beats));
          end
        end
        rx_stamps[slice_of(item.peer)].push_back(cycle);
        lane_shown[s] = 0;
        lane_beat[s]++;
        if (lane_beat[s] == item.beats) begin
          lane_busy[s] = 0;
          if (lane_forced[s]) begin
            forced_done++;
            lane_forced[s] = 0;
            rx_rule_exempt[s] = 0;
          end else begin
            slice_lane[slice_of(item.peer)] = -1;
          end
        end
      end
    end

    // Abandon receive chunks cut off by a core reset
    if (core_rst_n !== 1'b1) begin
      for (int s = 0; s < NUM_SLICES; s++) begin
        lane_busy[s] = 0;
        lane_shown[s] = 0;
        lane_forced[s] = 0;
        rx_rule_exempt[s] = 0;
        slice_lane[s] = -1;
      end
    end

    // Start forced chunks on their own lanes
    if (core_rst_n === 1'b1) begin
      for (int index = 0; index < forced.size(); index++) begin
        int lane;
        lane = forced[index].lane;
        if (!lane_busy[lane]) begin
          lane_busy[lane] = 1;
          lane_forced[lane] = 1;
          rx_rule_exempt[lane] = 1;
          lane_chunk[lane] = forced[index];
          lane_beat[lane] = 0;
          forced.delete(index);
          index--;
        end
      end
    end

    // Start chunks on idle lanes while their slice may take one
    if (core_rst_n === 1'b1) begin
      for (int lane = 0; lane < NUM_SLICES; lane++) begin
        if (!lane_busy[lane]) begin
          int start;
          start = rng.range(0, NUM_SLICES - 1);
          for (int step = 0; step < NUM_SLICES; step++) begin
            int s;
            s = (start + step) % NUM_SLICES;
            if (!lane_busy[lane] && ready_chunks[s].size() > 0 && slice_lane[s] < 0
                && net_rx_slice_ready[s] === 1'b1) begin
              lane_busy[lane] = 1;
              lane_chunk[lane] = ready_chunks[s].pop_front();
              lane_beat[lane] = 0;
              slice_lane[s] = lane;
              if (corrupt == "receive" && rx_chunks_started >= 10 && corrupt_peer < 0) begin
                corrupt_peer = lane_chunk[lane].peer;
                corrupt_chunk = lane_chunk[lane].chunk;
              end
            end else if (corrupt == "lane_rule" && !corrupt_done && !lane_busy[lane] && ready_chunks[s].size() > 0
                         && slice_lane[s] >= 0 && rx_chunks_started > 20) begin

              // Break the lane rule once, for the bench's own negative test
              lane_busy[lane] = 1;
              lane_forced[lane] = 1;
              lane_chunk[lane] = ready_chunks[s].pop_front();
              lane_beat[lane] = 0;
              corrupt_done = 1;
            end
          end
        end
      end
    end

    // Present receive beats, with gaps between them
    for (int s = 0; s < NUM_SLICES; s++) begin
      if (lane_busy[s] && !lane_shown[s] && (lane_beat[s] == 0 || !rng.chance(settings.rx_gap_percent))) begin
        lane_shown[s] = 1;
      end
      if (lane_shown[s]) begin
        show_beat(s);
      end else begin
        net_rx_tvalid[s] <= 0;
        net_rx_tlast[s] <= 0;
      end
    end

    // Credit messages to the engine
    if (crin_shown && net_crin_ready === 1'b1) begin
      crin_shown = 0;
      crin_taken++;
      if (remote_started[crin_item.peer] && remote_op[crin_item.peer] != crin_item.op) begin
        late_credits++;
      end
      if (trace) begin
        $display("[trace] cycle %0d: credit in peer %0d count %0d op %0d", cycle, crin_item.peer, crin_item.count,
                 crin_item.op);
      end
      if (core_rst_n === 1'b1) begin
        model.credit_in(crin_item.peer, crin_item.count, crin_item.op);
      end
    end
    if (!crin_shown && credit_queue.size() > 0 && credit_queue[0].release_cycle <= cycle
        && !rng.chance(settings.crin_gap_percent)) begin
      crin_item = credit_queue.pop_front();
      crin_shown = 1;
    end
    net_crin_valid <= crin_shown;
    if (crin_shown) begin
      net_crin_peer <= 6'(crin_item.peer);
      net_crin_count <= 8'(crin_item.count);
      net_crin_op <= crin_item.op;
    end

    // Credit messages from the engine
    if (net_crout_valid === 1'b1 && net_crout_ready === 1'b1 && core_rst_n === 1'b1) begin
      if (trace) begin
        $display("[trace] cycle %0d: credit out peer %0d count %0d op %0d", cycle, net_crout_peer, net_crout_count,
                 net_crout_op);
      end
      model.credit_out(net_crout_peer, net_crout_count, net_crout_op);
      remote_credit_in(net_crout_peer, net_crout_count, net_crout_op);
    end
    net_crout_ready <= rng.chance(settings.crout_ready_percent);
  end

endmodule
