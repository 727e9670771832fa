// Chomutov-A2A reference model

package a2a_ref_pkg;

  import a2a_pkg::*;

  typedef bit [ADDR_W-1:0] addr_t;
  typedef bit [DATA_W-1:0] beat_t;

  localparam int WINDOW = CHUNKS_PER_PEER;
  localparam int COUNTER_MAX = 16'hffff;

  // Cycles from a chunk's last gather beat until it must be in its peer's send queue
  localparam int QUEUE_MARGIN = 64;

  // Chunks that the packer can hold picked and unsent (the selected one and four headers), and
  // beats that the slice's transmit port and the spine's lane register hold behind the pin
  localparam int PICKS_AHEAD = 5;
  localparam int TX_PIPE_BEATS = 4;

  // Peer fields of one operation
  typedef struct {
    addr_t send_base;
    addr_t recv_base;
    longint unsigned stride;
    longint unsigned length;
  } peer_entry_t;

  // Mix a 64-bit value into 32 well-spread bits
  function automatic bit [31:0] mix32(longint unsigned value, int salt);
    longint unsigned x;
    x = value ^ (longint'(salt) * 64'h9e37_79b9_7f4a_7c15);
    x = x ^ (x >> 29);
    x = x * 64'hbf58_476d_1ce4_e5b9;
    x = x ^ (x >> 32);
    x = x * 64'h94d0_49bb_1331_11eb;
    x = x ^ (x >> 29);
    return x[31:0];
  endfunction

  // Host memory contents seen by gathers
  function automatic beat_t host_data(addr_t address);
    beat_t data;
    for (int word = 0; word < DATA_W / 32; word++) begin
      data[32*word +: 32] = mix32(longint'(address), word + 1);
    end
    return data;
  endfunction

  // Chunk contents sent by a remote peer
  function automatic beat_t remote_data(bit op, int peer, int chunk, int beat);
    beat_t data;
    longint unsigned key;
    key = {24'h0, 8'(peer), 24'(chunk), 4'(beat), 3'b101, op};
    for (int word = 0; word < DATA_W / 32; word++) begin
      data[32*word +: 32] = mix32(key, word + 17);
    end
    return data;
  endfunction

  function automatic int chunk_count(longint unsigned length);
    return int'((length + 255) / 256);
  endfunction

  function automatic int chunk_beats(longint unsigned length, int chunk);
    longint unsigned rest;
    rest = length - 256 * longint'(chunk);
    if (rest >= 256) begin
      return BEATS_PER_CHUNK;
    end
    return int'((rest + 15) / 16);
  endfunction

  function automatic int slice_of(int peer);
    return peer / PEERS_PER_SLICE;
  endfunction

  class a2a_ref_model;

    // Table contents written over APB, per table
    bit [63:0] table_word [2][256];
    bit        table_known [2][256];
    int        active_table;

    // Operation state
    bit started;
    bit op;
    bit active;
    int operations;

    // Peer fields of the current operation
    peer_entry_t peer [NUM_PEERS];
    int chunks [NUM_PEERS];

    // Send side
    int credit [NUM_PEERS];
    int bank [NUM_PEERS];
    int gathers [NUM_PEERS];
    int credits_in [NUM_PEERS];
    int tx_next [NUM_PEERS];
    bit gather_seen [longint];
    longint gathered_at [longint];
    int pick_margin;
    bit trace_gathers = 0;

    // Transmit round robin: last pick of each lane, pin cycles of its latest beats, and for
    // its latest chunk starts the earliest cycle of the pick PICKS_AHEAD - 1 chunks later
    int     tx_last_pick [NUM_SLICES];
    longint tx_op_cycle;
    longint tx_beat_times [NUM_SLICES][$];
    longint tx_pick_floors [NUM_SLICES][$];

    // Transmit lane assembly
    bit tx_busy [NUM_SLICES];
    int tx_peer [NUM_SLICES];
    int tx_chunk [NUM_SLICES];
    int tx_beat_index [NUM_SLICES];

    // Receive side
    int rx_base [NUM_PEERS];
    bit [WINDOW-1:0] rx_bits [NUM_PEERS];
    int rx_accepted [NUM_PEERS];
    int credits_out [NUM_PEERS];

    // Host writes still expected
    beat_t host_expect [addr_t];
    int    host_lane [addr_t];

    // Error counters and flags
    int drops [NUM_SLICES];
    int cr_overflows [NUM_SLICES];
    bit cr_overflow [NUM_SLICES];
    bit gd_stale [NUM_SLICES];

    // BIST result expected
    bit [NUM_SRAMS-1:0] bist_fail;

    // Checks that failed
    int errors;
    int error_prints;

    function new();
      errors = 0;
      error_prints = 0;
      operations = 0;
      op = 0;
      bist_fail = '0;
      pick_margin = QUEUE_MARGIN;
      for (int t = 0; t < 2; t++) begin
        for (int index = 0; index < 256; index++) begin
          table_word[t][index] = '0;
          table_known[t][index] = 0;
        end
      end
      for (int s = 0; s < NUM_SLICES; s++) begin
        tx_peer[s] = 0;
        tx_chunk[s] = 0;
        tx_beat_index[s] = 0;
      end
      core_reset();
    endfunction

    function void error(string text);
      errors++;
      if (error_prints < 40) begin
        error_prints++;
        $display("ERROR: model: %s", text);
      end
    endfunction

    // Core reset
    function void core_reset();
      started = 0;
      active = 0;
      active_table = 0;
      for (int p = 0; p < NUM_PEERS; p++) begin
        credit[p] = 0;
        bank[p] = 0;
        gathers[p] = 0;
        credits_in[p] = 0;
        tx_next[p] = 0;
        rx_base[p] = 0;
        rx_bits[p] = '0;
        rx_accepted[p] = 0;
        credits_out[p] = 0;
        chunks[p] = 0;
      end
      tx_op_cycle = 0;
      for (int s = 0; s < NUM_SLICES; s++) begin
        tx_busy[s] = 0;
        tx_last_pick[s] = PEERS_PER_SLICE - 1;
        tx_beat_times[s].delete();
        tx_pick_floors[s].delete();
        drops[s] = 0;
        cr_overflows[s] = 0;
        cr_overflow[s] = 0;
        gd_stale[s] = 0;
      end
      gather_seen.delete();
      gathered_at.delete();
      host_expect.delete();
      host_lane.delete();
    endfunction

    // Table writes and swaps
    function void table_write(int index, bit [63:0] value);
      table_word[1 - active_table][index] = value;
      table_known[1 - active_table][index] = 1;
    endfunction

    function bit [63:0] shadow_word(int index);
      return table_word[1 - active_table][index];
    endfunction

    function void swap();
      active_table = 1 - active_table;
    endfunction

    function void err_clear();
      for (int s = 0; s < NUM_SLICES; s++) begin
        drops[s] = 0;
        cr_overflows[s] = 0;
        cr_overflow[s] = 0;
        gd_stale[s] = 0;
      end
    endfunction

    // Operation start
    function void start(bit number, longint now);
      for (int p = 0; p < NUM_PEERS; p++) begin
        for (int field = 0; field < 4; field++) begin
          if (!table_known[active_table][4*p + field]
              && (field == 3 || table_word[active_table][4*p + 3][31:0] != 0)) begin
            error($sformatf("start with table %0d word %0d never written", active_table, 4*p + field));
          end
        end
        peer[p].send_base = table_word[active_table][4*p + 0][ADDR_W-1:0];
        peer[p].recv_base = table_word[active_table][4*p + 1][ADDR_W-1:0];
        peer[p].stride = table_word[active_table][4*p + 2][31:0];
        peer[p].length = table_word[active_table][4*p + 3][31:0];
        chunks[p] = chunk_count(peer[p].length);
        credit[p] = bank[p];
        bank[p] = 0;
        gathers[p] = 0;
        credits_in[p] = 0;
        tx_next[p] = 0;
        rx_base[p] = 0;
        rx_bits[p] = '0;
        rx_accepted[p] = 0;
        credits_out[p] = 0;
      end
      tx_op_cycle = now;
      for (int s = 0; s < NUM_SLICES; s++) begin
        tx_busy[s] = 0;
        tx_beat_times[s].delete();
        tx_pick_floors[s].delete();
      end
      gather_seen.delete();
      gathered_at.delete();
      if (host_expect.num() != 0) begin
        error($sformatf("start with %0d host writes of the previous operation missing", host_expect.num()));
      end
      host_expect.delete();
      host_lane.delete();
      started = 1;
      op = number;
      active = 1;
      operations++;
    endfunction

    function addr_t chunk_send_address(int p, int k);
      return peer[p].send_base + addr_t'(longint'(k) * peer[p].stride);
    endfunction

    function addr_t chunk_recv_address(int p, int k);
      return peer[p].recv_base + addr_t'(longint'(k) * peer[p].stride);
    endfunction

    // Gather request at host_gq; returns the key of its chunk, or -1
    function longint gather_request(addr_t address, int beats, bit [TAG_W-1:0] tag);
      int slice;
      int found_peer;
      int found_chunk;
      slice = tag[TAG_SLICE_LSB +: SLICE_W];
      if (!started) begin
        error($sformatf("gather request %h with no operation started", address));
        return -1;
      end
      if (tag[TAG_OP_BIT] != op) begin
        error($sformatf("gather request %h tag op %0d, operation %0d", address, tag[TAG_OP_BIT], op));
      end
      if (tag[TAG_BUF_LSB +: BUF_W] >= TX_BUFFERS) begin
        error($sformatf("gather request %h names buffer %0d", address, tag[TAG_BUF_LSB +: BUF_W]));
      end
      found_peer = -1;
      for (int p = PEERS_PER_SLICE * slice; p < PEERS_PER_SLICE * (slice + 1); p++) begin
        if (chunks[p] > 0 && address >= peer[p].send_base && peer[p].stride > 0) begin
          longint unsigned offset;
          offset = address - peer[p].send_base;
          if (offset % peer[p].stride == 0 && offset / peer[p].stride < chunks[p]) begin
            found_peer = p;
            found_chunk = int'(offset / peer[p].stride);
          end
        end
      end
      if (found_peer < 0) begin
        error($sformatf("gather request %h from slice %0d matches no chunk of its peers", address, slice));
        return -1;
      end
      if (gather_seen.exists(longint'(found_peer) * 2**CHUNK_W + found_chunk)) begin
        error($sformatf("gather of peer %0d chunk %0d issued twice", found_peer, found_chunk));
      end
      gather_seen[longint'(found_peer) * 2**CHUNK_W + found_chunk] = 1;
      gathers[found_peer]++;
      if (beats != chunk_beats(peer[found_peer].length, found_chunk)) begin
        error($sformatf("gather of peer %0d chunk %0d asks %0d beats, expected %0d", found_peer,
                        found_chunk, beats, chunk_beats(peer[found_peer].length, found_chunk)));
      end
      credit[found_peer]--;
      if (credit[found_peer] < 0) begin
        error($sformatf("gather of peer %0d chunk %0d issued without a credit", found_peer, found_chunk));
        credit[found_peer] = 0;
      end
      return longint'(found_peer) * 2**CHUNK_W + found_chunk;
    endfunction

    // Last gather beat of a chunk taken at host_gd
    function void gather_done(longint key, longint now);
      if (key >= 0 && gather_seen.exists(key)) begin
        gathered_at[key] = now;
        if (trace_gathers) begin
          $display("[trace] cycle %0d: gathered peer %0d chunk %0d", now, key >> CHUNK_W, key % (2**CHUNK_W));
        end
      end
    endfunction

    // Round-robin pick on a transmit lane. The packer picks the first peer after its last pick, in
    // cyclic order, that has a queued chunk, and chunks start on the lane in the order of their picks.
    // A pick can come long before its start, after a stall for example, and is known only to follow
    // the packer's send of the last beat of the chunk PICKS_AHEAD places earlier, which in turn
    // follows the pin's handshake of the beat TX_PIPE_BEATS before that one. A peer passed over must
    // not have had a chunk queued by then.
    function void pick_check(int lane, int p);
      longint floor;
      int local_peer;
      floor = tx_op_cycle;
      if (tx_pick_floors[lane].size() == PICKS_AHEAD - 1 && tx_pick_floors[lane][0] > floor) begin
        floor = tx_pick_floors[lane][0];
      end
      local_peer = p % PEERS_PER_SLICE;
      for (int step = 1; step < PEERS_PER_SLICE; step++) begin
        int q;
        longint key;
        q = PEERS_PER_SLICE * lane + (tx_last_pick[lane] + step) % PEERS_PER_SLICE;
        if (q == p) begin
          break;
        end
        key = longint'(q) * 2**CHUNK_W + tx_next[q];
        if (tx_next[q] < chunks[q] && gathered_at.exists(key) && gathered_at[key] + pick_margin < floor) begin
          error($sformatf("transmit lane %0d picked peer %0d after peer %0d while peer %0d chunk %0d waited since cycle %0d, before cycle %0d",
                          lane, p, PEERS_PER_SLICE * lane + tx_last_pick[lane], q, tx_next[q], gathered_at[key],
                          floor));
          break;
        end
      end
      tx_last_pick[lane] = local_peer;

      // Keep the floor for the chunk PICKS_AHEAD - 1 starts later
      if (tx_beat_times[lane].size() > TX_PIPE_BEATS) begin
        tx_pick_floors[lane].push_back(tx_beat_times[lane][0]);
      end else begin
        tx_pick_floors[lane].push_back(tx_op_cycle);
      end
      if (tx_pick_floors[lane].size() > PICKS_AHEAD - 1) begin
        void'(tx_pick_floors[lane].pop_front());
      end
    endfunction

    // Gather data beat at host_gd; returns 1 for data the engine must drop
    function bit gather_beat(int lane, bit [TAG_W-1:0] tag);
      if (!started || tag[TAG_OP_BIT] != op) begin
        gd_stale[lane] = 1;
        return 1;
      end
      return 0;
    endfunction

    // Transmit beat at net_tx; returns 1 at the end of a good chunk. The chunks of one peer
    // must leave in chunk order, because its gathers are issued in that order, data returns in
    // request order per lane and the peer's send queue keeps arrival order. Peers interleave freely.
    function bit tx_beat(int lane, bit [NET_USER_W-1:0] user, beat_t data, bit last, longint now);
      int p;
      int k;
      int beat;
      bit number;
      int beats;
      p = user[NU_PEER_LSB +: PEER_W];
      k = user[NU_CHUNK_LSB +: CHUNK_W];
      beat = user[NU_BEAT_LSB +: BEAT_W];
      number = user[NU_OP_BIT];
      if (!started) begin
        error($sformatf("transmit beat on lane %0d with no operation started", lane));
        return 0;
      end
      if (!tx_busy[lane]) begin
        if (slice_of(p) != lane) begin
          error($sformatf("transmit lane %0d carries peer %0d", lane, p));
          return 0;
        end
        if (beat != 0) begin
          error($sformatf("transmit lane %0d peer %0d chunk %0d starts at beat %0d", lane, p, k, beat));
        end
        if (number != op) begin
          error($sformatf("transmit peer %0d chunk %0d op %0d, operation %0d", p, k, number, op));
        end
        if (k != tx_next[p]) begin
          error($sformatf("transmit peer %0d chunk %0d, expected chunk %0d next", p, k, tx_next[p]));
        end
        if (k >= chunks[p]) begin
          error($sformatf("transmit peer %0d chunk %0d beyond its %0d chunks", p, k, chunks[p]));
          return 0;
        end
        if (!gather_seen.exists(longint'(p) * 2**CHUNK_W + k)) begin
          error($sformatf("transmit peer %0d chunk %0d before its gather", p, k));
        end
        pick_check(lane, p);
        tx_busy[lane] = 1;
        tx_peer[lane] = p;
        tx_chunk[lane] = k;
        tx_beat_index[lane] = 0;
      end else if (p != tx_peer[lane] || k != tx_chunk[lane] || beat != tx_beat_index[lane]) begin
        error($sformatf("transmit lane %0d beat for peer %0d chunk %0d beat %0d inside peer %0d chunk %0d beat %0d",
                        lane, p, k, beat, tx_peer[lane], tx_chunk[lane], tx_beat_index[lane]));
      end
      p = tx_peer[lane];
      k = tx_chunk[lane];
      beat = tx_beat_index[lane];
      beats = chunk_beats(peer[p].length, k);
      if (data != host_data(chunk_send_address(p, k) + 16 * beat)) begin
        error($sformatf("transmit peer %0d chunk %0d beat %0d data %h, expected %h", p, k, beat, data,
                        host_data(chunk_send_address(p, k) + 16 * beat)));
      end
      if (last != (beat == beats - 1)) begin
        error($sformatf("transmit peer %0d chunk %0d beat %0d of %0d with TLAST %0d", p, k, beat, beats, last));
      end
      tx_beat_index[lane]++;
      tx_beat_times[lane].push_back(now);
      if (tx_beat_times[lane].size() > TX_PIPE_BEATS + 1) begin
        void'(tx_beat_times[lane].pop_front());
      end
      if (last || tx_beat_index[lane] == beats) begin
        tx_busy[lane] = 0;
        tx_next[p] = k + 1;
        return 1;
      end
      return 0;
    endfunction

    // Drop a transmit chunk cut off by a reset
    function void tx_abandon();
      for (int s = 0; s < NUM_SLICES; s++) begin
        tx_busy[s] = 0;
      end
    endfunction

    // Receive chunk at its first beat; returns 1 when accepted
    function bit rx_chunk(int p, int k, bit number, int beats);
      int s;
      s = slice_of(p);
      if (!started || number != op || k < rx_base[p] || k >= rx_base[p] + WINDOW || k >= chunks[p]
          || rx_bits[p][k % WINDOW]) begin
        if (drops[s] < COUNTER_MAX) begin
          drops[s]++;
        end
        return 0;
      end
      if (beats != chunk_beats(peer[p].length, k)) begin
        error($sformatf("bench sent peer %0d chunk %0d with %0d beats", p, k, beats));
      end
      rx_bits[p][k % WINDOW] = 1;
      rx_accepted[p]++;
      while (rx_bits[p][rx_base[p] % WINDOW]) begin
        rx_bits[p][rx_base[p] % WINDOW] = 0;
        rx_base[p]++;
      end
      for (int beat = 0; beat < beats; beat++) begin
        addr_t address;
        address = chunk_recv_address(p, k) + 16 * beat;
        if (host_expect.exists(address)) begin
          error($sformatf("bench reuses host address %h", address));
        end
        host_expect[address] = remote_data(number, p, k, beat);
        host_lane[address] = s;
      end
      return 1;
    endfunction

    // Host write at host_wr, in any order on its lane
    function void host_write(int lane, addr_t address, beat_t data);
      if (!host_expect.exists(address)) begin
        error($sformatf("host write lane %0d address %h not expected", lane, address));
        return;
      end
      if (host_lane[address] != lane) begin
        error($sformatf("host write address %h on lane %0d, expected lane %0d", address, lane, host_lane[address]));
      end
      if (host_expect[address] != data) begin
        error($sformatf("host write address %h data %h, expected %h", address, data, host_expect[address]));
      end
      host_expect.delete(address);
      host_lane.delete(address);
    endfunction

    // Credit message out at net_crout
    function void credit_out(int p, int count, bit number);
      if (!started) begin
        error($sformatf("credit out for peer %0d with no operation started", p));
        return;
      end
      if (number != op) begin
        error($sformatf("credit out for peer %0d op %0d, operation %0d", p, number, op));
        return;
      end
      if (count == 0) begin
        error($sformatf("credit out for peer %0d with count 0", p));
      end
      credits_out[p] += count;
      if (credits_out[p] > WINDOW + rx_base[p]) begin
        error($sformatf("peer %0d returned %0d credits with its window base at %0d", p, credits_out[p], rx_base[p]));
      end
    endfunction

    // Count a credit message that would take a count past CHUNKS_PER_PEER
    function void credit_overflow(int s);
      cr_overflow[s] = 1;
      if (cr_overflows[s] < COUNTER_MAX) begin
        cr_overflows[s]++;
      end
    endfunction

    // Credit message in at net_crin
    function void credit_in(int p, int count, bit number);
      int s;
      s = slice_of(p);
      if (!started) begin
        error($sformatf("credit message for peer %0d taken before a start", p));
        return;
      end
      if (number == op) begin
        credits_in[p] += count;
        credit[p] += count;
        if (credit[p] > WINDOW) begin
          credit[p] = WINDOW;
          credit_overflow(s);
        end
      end else begin
        bank[p] += count;
        if (bank[p] > WINDOW) begin
          bank[p] = WINDOW;
          credit_overflow(s);
        end
      end
    endfunction

    // Completion of the current operation; returns the number of misses
    function int check_complete(bit report);
      int misses;
      misses = 0;
      for (int p = 0; p < NUM_PEERS; p++) begin
        if (gathers[p] != chunks[p] || tx_next[p] != chunks[p] || rx_base[p] != chunks[p]
            || credits_out[p] != WINDOW + chunks[p] || credit[p] != WINDOW) begin
          misses++;
          if (report) begin
            error($sformatf("peer %0d: %0d chunks, gathers %0d, sent %0d, received %0d, credits out %0d, credits %0d",
                            p, chunks[p], gathers[p], tx_next[p], rx_base[p], credits_out[p], credit[p]));
          end
        end
      end
      if (host_expect.num() != 0) begin
        misses++;
        if (report) begin
          addr_t first;
          void'(host_expect.first(first));
          error($sformatf("%0d host writes missing, first at %h", host_expect.num(), first));
        end
      end
      return misses;
    endfunction

    function void complete();
      active = 0;
    endfunction

    // Register values
    function bit [31:0] drops_reg(int s);
      return 32'(drops[s]);
    endfunction

    function bit [31:0] err_reg(int s);
      return {14'h0, gd_stale[s], cr_overflow[s], 16'(cr_overflows[s])};
    endfunction

    function bit [31:0] bist_fail0();
      return bist_fail[31:0];
    endfunction

    function bit [31:0] bist_fail1();
      return {30'h0, bist_fail[33:32]};
    endfunction

  endclass

endpackage
