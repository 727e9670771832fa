// Slice smoke testbench

`timescale 1ns/1ps

module slice_smoke_tb;
  import a2a_pkg::*;

  localparam int SLICE = 2;
  localparam int CPP = a2a_pkg::CHUNKS_PER_PEER;
  localparam int TX_PEER_LONG = 3;
  localparam int TX_PEER_SHORT = 12;
  localparam int RX_PEER = 5;

  // Clock and reset
  logic core_clk = 1'b0;
  logic rst_n = 1'b0;

  always #0.5 core_clk = ~core_clk;

  // Slice ports
  logic                       test_se = 1'b0;
  logic                       test_mbist_mode = 1'b0;
  logic [11:0]                test_si = '0;
  logic [11:0]                test_so;

  logic [DATA_W-1:0]          gd_tdata = '0;
  logic                       gd_tvalid = 1'b0;
  logic                       gd_tlast = 1'b0;
  logic [TAG_W-1:0]           gd_tuser = '0;
  logic                       gd_tready;

  logic [DATA_W-1:0]          wr_data;
  logic [ADDR_W-1:0]          wr_addr;
  logic                       wr_valid;
  logic                       wr_ready = 1'b0;

  logic [DATA_W-1:0]          tx_tdata;
  logic                       tx_tvalid;
  logic                       tx_tlast;
  logic [NET_USER_W-1:0]      tx_tuser;
  logic                       tx_tready = 1'b0;

  logic [DATA_W-1:0]          rx_tdata = '0;
  logic                       rx_tvalid = 1'b0;
  logic                       rx_tlast = 1'b0;
  logic [NET_USER_W-1:0]      rx_tuser = '0;
  logic                       rx_tready;

  logic                       bg_valid;
  logic [BUF_W-1:0]           bg_buf;
  logic                       bg_ready = 1'b0;

  logic [PEERS_PER_SLICE-1:0] cm_mask;
  logic                       dk_valid;
  logic [LPEER_W-1:0]         dk_peer;

  logic                       gw_valid = 1'b0;
  logic                       gw_ready;
  logic [LPEER_W-1:0]         gw_peer = '0;
  logic [CHUNK_W-1:0]         gw_chunk = '0;
  logic [BUF_W-1:0]           gw_buf = '0;
  logic [BEATS_W-1:0]         gw_beats = '0;

  logic                       sa_valid;
  logic                       sa_ready = 1'b1;
  logic [LPEER_W-1:0]         sa_peer;
  logic [CHUNK_W-1:0]         sa_chunk;

  logic                       sr_valid = 1'b0;
  logic [ADDR_W-1:0]          sr_addr = '0;

  logic                       pc_valid = 1'b0;
  logic [LPEER_W-1:0]         pc_peer = '0;
  logic [CHUNK_W:0]           pc_chunks = '0;

  logic                       op_start = 1'b0;
  logic                       op_id = 1'b0;

  logic                       st_tx_idle;
  logic                       st_rx_done;
  logic [15:0]                st_drops;
  logic [15:0]                st_cr_drops;
  logic                       st_cr_ovf;
  logic                       st_gd_stale;
  logic                       err_clear = 1'b0;

  logic                       ci_valid = 1'b0;
  logic [LPEER_W-1:0]         ci_peer = '0;
  logic [CREDIT_W-1:0]        ci_count = '0;
  logic                       ci_op = 1'b0;

  logic                       co_valid;
  logic                       co_ready = 1'b1;
  logic [LPEER_W-1:0]         co_peer;
  logic [CREDIT_W-1:0]        co_count;
  logic                       co_op;

  logic                       mb_valid = 1'b0;
  logic                       mb_write = 1'b0;
  logic [ROW_W-1:0]           mb_addr = '0;
  logic                       mb_data = 1'b0;
  logic                       mb_compare = 1'b0;
  logic                       mb_clear = 1'b0;
  logic [NUM_BANKS-1:0]       mb_fail;

  a2a_slice u_dut (.*);

  // Bench state
  int          errors = 0;
  int unsigned cycle = 0;
  int unsigned backpressure = 0;

  logic [NET_USER_W-1:0] tx_user_log [$];
  logic [DATA_W-1:0]     tx_data_log [$];
  logic                  tx_last_log [$];
  int unsigned           tx_cycle_log [$];
  int unsigned           wr_cycle_log [$];
  logic [ADDR_W-1:0]     wr_addr_log [$];
  logic [DATA_W-1:0]     wr_data_log [$];
  logic [LPEER_W-1:0]    co_peer_log [$];
  logic [CREDIT_W-1:0]   co_count_log [$];
  logic                  co_op_log [$];
  logic [LPEER_W-1:0]    dk_peer_log [$];
  logic                  dk_mask_log [$];
  logic [LPEER_W-1:0]    sa_peer_log [$];
  logic [CHUNK_W-1:0]    sa_chunk_log [$];
  int unsigned           sr_due [$];
  logic [ADDR_W-1:0]     sr_value [$];

  task automatic fail(string text);
    errors++;
    $display("[%0d] ERROR %s", cycle, text);
  endtask

  function automatic logic [DATA_W-1:0] gather_word(int buffer, int beat);
    return {4{8'(buffer), 8'(beat), 16'hC0DE}};
  endfunction

  function automatic logic [DATA_W-1:0] receive_word(int peer, int chunk, int beat);
    return {4{8'(chunk), 8'(beat), 8'(peer), 8'hEF}};
  endfunction

  function automatic logic [ADDR_W-1:0] scatter_base(int peer, int chunk);
    return 48'h0000_1000_0000 + 48'(peer) * 48'h1_0000 + 48'(chunk) * 48'h100;
  endfunction

  // Count cycles and vary the output ready lines
  always @(posedge core_clk) begin
    cycle <= cycle + 1;
  end

  always @(negedge core_clk) begin
    backpressure = backpressure + 1;
    tx_tready <= backpressure % 5 != 0;
    wr_ready <= backpressure % 7 != 3;
  end

  // Record what the slice sends
  always @(posedge core_clk) begin
    if (tx_tvalid && tx_tready) begin
      tx_cycle_log.push_back(cycle);
      tx_user_log.push_back(tx_tuser);
      tx_data_log.push_back(tx_tdata);
      tx_last_log.push_back(tx_tlast);
    end
    if (wr_valid && wr_ready) begin
      wr_cycle_log.push_back(cycle);
      wr_addr_log.push_back(wr_addr);
      wr_data_log.push_back(wr_data);
    end
    if (co_valid && co_ready) begin
      co_peer_log.push_back(co_peer);
      co_count_log.push_back(co_count);
      co_op_log.push_back(co_op);
    end
    if (dk_valid) begin
      dk_peer_log.push_back(dk_peer);
      dk_mask_log.push_back(cm_mask[dk_peer]);
    end
  end

  // Answer scatter address requests after a delay, in order
  always @(posedge core_clk) begin
    if (sa_valid && sa_ready) begin
      sa_peer_log.push_back(sa_peer);
      sa_chunk_log.push_back(sa_chunk);
      sr_due.push_back(cycle + 6);
      sr_value.push_back(scatter_base(int'(sa_peer), int'(sa_chunk)));
    end
  end

  always @(negedge core_clk) begin
    sr_valid <= 1'b0;
    if (sr_due.size() != 0 && sr_due[0] <= cycle) begin
      sr_valid <= 1'b1;
      sr_addr <= sr_value[0];
      void'(sr_due.pop_front());
      void'(sr_value.pop_front());
    end
  end

  // Stimulus helpers, driven at the falling edge
  task automatic idle(int n);
    repeat (n) @(negedge core_clk);
  endtask

  task automatic send_credit(int peer, int count, logic op);
    @(negedge core_clk);
    ci_valid <= 1'b1;
    ci_peer <= LPEER_W'(peer);
    ci_count <= CREDIT_W'(count);
    ci_op <= op;
    @(negedge core_clk);
    ci_valid <= 1'b0;
  endtask

  task automatic send_chunk_count(int peer, int chunks);
    @(negedge core_clk);
    pc_valid <= 1'b1;
    pc_peer <= LPEER_W'(peer);
    pc_chunks <= (CHUNK_W + 1)'(chunks);
    @(negedge core_clk);
    pc_valid <= 1'b0;
  endtask

  task automatic start_operation(logic op);
    @(negedge core_clk);
    op_start <= 1'b1;
    op_id <= op;
    @(negedge core_clk);
    op_start <= 1'b0;
  endtask

  task automatic clear_errors();
    @(negedge core_clk);
    err_clear <= 1'b1;
    @(negedge core_clk);
    err_clear <= 1'b0;
  endtask

  task automatic take_buffer(output int buffer);
    int waited;
    waited = 0;
    @(negedge core_clk);
    bg_ready <= 1'b1;
    @(posedge core_clk);
    while (!bg_valid && waited < 100) begin
      waited++;
      @(posedge core_clk);
    end
    if (!bg_valid) begin
      fail("no buffer grant");
    end
    buffer = int'(bg_buf);
    @(negedge core_clk);
    bg_ready <= 1'b0;
  endtask

  task automatic send_work(int peer, int chunk, int buffer, int beats);
    int waited;
    waited = 0;
    @(negedge core_clk);
    gw_valid <= 1'b1;
    gw_peer <= LPEER_W'(peer);
    gw_chunk <= CHUNK_W'(chunk);
    gw_buf <= BUF_W'(buffer);
    gw_beats <= BEATS_W'(beats);
    @(posedge core_clk);
    while (!gw_ready && waited < 100) begin
      waited++;
      @(posedge core_clk);
    end
    @(negedge core_clk);
    gw_valid <= 1'b0;
  endtask

  task automatic send_gather(int buffer, int beats, logic op);
    int waited;
    for (int i = 0; i < beats; i++) begin
      @(negedge core_clk);
      gd_tvalid <= 1'b1;
      gd_tdata <= gather_word(buffer, i);
      gd_tlast <= i == beats - 1;
      gd_tuser <= {op, 2'(SLICE), 6'(buffer)};
      waited = 0;
      @(posedge core_clk);
      while (!gd_tready && waited < 100) begin
        waited++;
        @(posedge core_clk);
      end
    end
    @(negedge core_clk);
    gd_tvalid <= 1'b0;
  endtask

  task automatic send_receive(int peer, int chunk, int beats, logic op);
    int waited;
    for (int i = 0; i < beats; i++) begin
      @(negedge core_clk);
      rx_tvalid <= 1'b1;
      rx_tdata <= receive_word(peer, chunk, i);
      rx_tlast <= i == beats - 1;
      rx_tuser <= {op, 24'(chunk), 4'(i), 6'(16 * SLICE + peer)};
      waited = 0;
      @(posedge core_clk);
      while (!rx_tready && waited < 200) begin
        waited++;
        @(posedge core_clk);
      end
      if (!rx_tready) begin
        fail("receive lane stalled");
      end
    end
    @(negedge core_clk);
    rx_tvalid <= 1'b0;
  endtask

  task automatic wait_count(string what, ref logic [NET_USER_W-1:0] log_q [$], input int count);
    int waited;
    waited = 0;
    while (log_q.size() < count && waited < 1000) begin
      waited++;
      @(posedge core_clk);
    end
    if (log_q.size() < count) begin
      fail($sformatf("%s: %0d of %0d seen", what, log_q.size(), count));
    end
  endtask

  task automatic wait_cycles_for(int limit, ref logic [ADDR_W-1:0] log_q [$], input int count);
    int waited;
    waited = 0;
    while (log_q.size() < count && waited < limit) begin
      waited++;
      @(posedge core_clk);
    end
  endtask

  task automatic check_flag(string what, logic value, logic expected);
    if (value !== expected) begin
      fail($sformatf("%s is %b, expected %b", what, value, expected));
    end
  endtask

  task automatic check_count(string what, int value, int expected);
    if (value != expected) begin
      fail($sformatf("%s is %0d, expected %0d", what, value, expected));
    end
  endtask

  // Check one transmitted chunk starting at a log position
  task automatic check_tx_chunk(int first, int peer, int chunk, int buffer, int beats);
    logic [NET_USER_W-1:0] expected;
    for (int i = 0; i < beats; i++) begin
      expected = {1'b1, 24'(chunk), 4'(i), 6'(16 * SLICE + peer)};
      if (tx_user_log[first + i] !== expected) begin
        fail($sformatf("tx beat %0d of peer %0d: header %h, expected %h", i, peer, tx_user_log[first + i], expected));
      end
      if (tx_data_log[first + i] !== gather_word(buffer, i)) begin
        fail($sformatf("tx beat %0d of peer %0d: data %h", i, peer, tx_data_log[first + i]));
      end
      if (tx_last_log[first + i] !== (i == beats - 1)) begin
        fail($sformatf("tx beat %0d of peer %0d: TLAST %b", i, peer, tx_last_log[first + i]));
      end
    end
  endtask

  // Check the host writes of one received chunk
  task automatic check_wr_chunk(int first, int peer, int chunk, int beats);
    for (int i = 0; i < beats; i++) begin
      if (wr_addr_log[first + i] !== scatter_base(peer, chunk) + 48'(16 * i)) begin
        fail($sformatf("host write %0d of chunk %0d: address %h", i, chunk, wr_addr_log[first + i]));
      end
      if (wr_data_log[first + i] !== receive_word(peer, chunk, i)) begin
        fail($sformatf("host write %0d of chunk %0d: data %h", i, chunk, wr_data_log[first + i]));
      end
    end
  endtask


  // Run both directions at once at full rate in operation 0
  localparam int RATE_CHUNKS = 2 * PEERS_PER_SLICE;

  int          rate_buffer [$];
  int          gathered_buffer [PEERS_PER_SLICE][2];


  task automatic full_rate();
    int   buffer;
    int   peer;
    int   chunk;
    int   first;
    int   returned [PEERS_PER_SLICE];
    real  tx_rate;
    real  wr_rate;
    logic [15:0] seen;

    $display("slice_smoke: start of operation 0 with two chunks a peer and a banked credit");
    for (int p = 0; p < PEERS_PER_SLICE; p++) begin
      send_chunk_count(p, 2);
    end
    start_operation(1'b0);
    idle(40);
    check_count("grant messages of operation 0", co_peer_log.size(), PEERS_PER_SLICE + 2 + PEERS_PER_SLICE);
    check_count("start acknowledges of operation 0", dk_peer_log.size(), 2 + PEERS_PER_SLICE);
    check_count("mask from the bank", int'(cm_mask), 1 << 7);
    check_flag("transmit idle with banked credit only", st_tx_idle, 1'b0);
    for (int p = 0; p < PEERS_PER_SLICE; p++) begin
      send_credit(p, p == 7 ? CPP - 3 : CPP, 1'b0);
    end
    idle(4);
    check_count("mask of operation 0", int'(cm_mask), 16'hFFFF);

    $display("slice_smoke: %0d chunks each way at full rate", RATE_CHUNKS);
    wr_ready <= 1'b1;
    fork
      begin
        for (int i = 0; i < RATE_CHUNKS; i++) begin
          take_buffer(buffer);
          send_work(i % PEERS_PER_SLICE, i / PEERS_PER_SLICE, buffer, 16);
          gathered_buffer[i % PEERS_PER_SLICE][i / PEERS_PER_SLICE] = buffer;
          rate_buffer.push_back(buffer);
        end
      end
      begin
        for (int i = 0; i < RATE_CHUNKS; i++) begin
          while (rate_buffer.size() == 0) begin
            @(posedge core_clk);
          end
          send_gather(rate_buffer.pop_front(), 16, 1'b0);
        end
      end
      begin
        for (int i = 0; i < RATE_CHUNKS; i++) begin
          send_receive(i % PEERS_PER_SLICE, i / PEERS_PER_SLICE, 16, 1'b0);
        end
      end
    join
    wait_cycles_for(2000, wr_addr_log, 21 + 16 * RATE_CHUNKS);
    idle(40);

    check_count("transmit beats at full rate", tx_user_log.size(), 19 + 16 * RATE_CHUNKS);
    if (tx_user_log.size() == 19 + 16 * RATE_CHUNKS) begin
      for (int c = 0; c < RATE_CHUNKS; c++) begin
        first = 19 + 16 * c;
        peer = int'(tx_user_log[first][3:0]);
        chunk = int'(tx_user_log[first][33:10]);
        if (chunk > 1) begin
          fail($sformatf("transmit chunk %0d of peer %0d", chunk, peer));
        end else begin
          for (int i = 0; i < 16; i++) begin
            if (tx_user_log[first + i] !== {1'b0, 24'(chunk), 4'(i), 6'(16 * SLICE + peer)} ||
                tx_data_log[first + i] !== gather_word(gathered_buffer[peer][chunk], i) ||
                tx_last_log[first + i] !== (i == 15)) begin
              fail($sformatf("transmit beat %0d of peer %0d chunk %0d", i, peer, chunk));
            end
          end
        end
      end
    end

    check_count("host writes at full rate", wr_addr_log.size(), 21 + 16 * RATE_CHUNKS);
    if (wr_addr_log.size() == 21 + 16 * RATE_CHUNKS) begin
      for (int c = 0; c < RATE_CHUNKS; c++) begin
        first = 21 + 16 * c;
        peer = int'((wr_addr_log[first] - 48'h0000_1000_0000) >> 16);
        chunk = int'(wr_addr_log[first][15:8]);
        check_wr_chunk(first, peer, chunk, 16);
      end
    end

    // Measure from the first to the last beat of operation 0 on each output lane
    if (tx_cycle_log.size() == 19 + 16 * RATE_CHUNKS && wr_cycle_log.size() == 21 + 16 * RATE_CHUNKS) begin
      tx_rate = real'(tx_cycle_log[$] - tx_cycle_log[19] + 1) / real'(16 * RATE_CHUNKS);
      wr_rate = real'(wr_cycle_log[$] - wr_cycle_log[21] + 1) / real'(16 * RATE_CHUNKS);
      $display("slice_smoke: transmit %0.3f cycles a beat, host write %0.3f cycles a beat", tx_rate, wr_rate);
      if (tx_rate > 1.333 || wr_rate > 1.333) begin
        fail("full rate of one beat every 1.33 cycles not kept");
      end
    end

    $display("slice_smoke: credits of operation 0 back");
    for (int p = 0; p < PEERS_PER_SLICE; p++) begin
      returned[p] = 0;
    end
    seen = '0;
    for (int i = 2 * PEERS_PER_SLICE + 2; i < co_peer_log.size(); i++) begin
      check_flag("returned operation 0", co_op_log[i], 1'b0);
      returned[co_peer_log[i]] += int'(co_count_log[i]);
    end
    for (int p = 0; p < PEERS_PER_SLICE; p++) begin
      check_count($sformatf("credits returned to peer %0d", p), returned[p], 2);
      send_credit(p, 2, 1'b0);
    end
    idle(10);
    check_flag("receive done of operation 0", st_rx_done, 1'b1);
    check_flag("transmit idle of operation 0", st_tx_idle, 1'b1);
    check_count("chunk drops of operation 0", int'(st_drops), 4);
    check_count("credit overflows of operation 0", int'(st_cr_drops), 1);

    $display("slice_smoke: a bank overflow, then the error clear");
    send_credit(0, CPP, 1'b1);
    send_credit(0, 1, 1'b1);
    idle(6);
    check_count("credit overflows with the bank's", int'(st_cr_drops), 2);
    check_flag("credit overflow flag of the bank", st_cr_ovf, 1'b1);
    clear_errors();
    idle(4);
    check_count("credit overflows after clear", int'(st_cr_drops), 0);
    check_flag("credit overflow flag after clear", st_cr_ovf, 1'b0);
  endtask

  // Directed sequence
  initial begin
    int buffer_long;
    int buffer_short;
    int first_long;
    int first_short;
    logic [15:0] granted;
    int returned;

    $display("slice_smoke: reset");
    idle(8);
    rst_n <= 1'b1;
    idle(8);

    // The spine holds credit messages until it has sent the start, and the slice asserts that
    // none arrives earlier, so none is sent here.
    $display("slice_smoke: traffic before the first start is dropped");
    send_gather(5, 1, 1'b0);
    send_receive(RX_PEER, 0, 1, 1'b1);
    idle(10);
    check_count("credit overflows before start", int'(st_cr_drops), 0);
    check_flag("stale gather flag", st_gd_stale, 1'b1);
    check_count("chunk drops before start", int'(st_drops), 1);
    check_count("credit messages before start", co_peer_log.size(), 0);
    check_count("transmit beats before start", tx_user_log.size(), 0);
    clear_errors();
    idle(4);
    check_count("credit overflows after the first clear", int'(st_cr_drops), 0);
    check_flag("stale gather flag after clear", st_gd_stale, 1'b0);
    check_count("chunk drops after clear", int'(st_drops), 0);

    $display("slice_smoke: chunk counts and start of operation 1");
    for (int p = 0; p < PEERS_PER_SLICE; p++) begin
      send_chunk_count(p, p == RX_PEER ? 2 : 0);
    end
    start_operation(1'b1);
    idle(60);
    check_count("grant messages", co_peer_log.size(), PEERS_PER_SLICE);
    granted = '0;
    for (int i = 0; i < co_peer_log.size(); i++) begin
      granted[co_peer_log[i]] = 1'b1;
      check_count("grant count", int'(co_count_log[i]), CPP);
      check_flag("grant operation", co_op_log[i], 1'b1);
    end
    check_count("peers granted", $countones(granted), PEERS_PER_SLICE);
    check_count("mask before credits", int'(cm_mask), 0);
    check_count("start acknowledges", dk_peer_log.size(), PEERS_PER_SLICE);
    granted = '0;
    for (int i = 0; i < dk_peer_log.size(); i++) begin
      granted[dk_peer_log[i]] = 1'b1;
      check_flag("mask at start acknowledge", dk_mask_log[i], 1'b0);
    end
    check_count("peers acknowledged at start", $countones(granted), PEERS_PER_SLICE);
    dk_peer_log.delete();
    dk_mask_log.delete();

    $display("slice_smoke: credits in, an overflow and an early credit");
    for (int p = 0; p < PEERS_PER_SLICE; p++) begin
      send_credit(p, p == TX_PEER_SHORT ? 1 : CPP, 1'b1);
    end
    send_credit(RX_PEER, 1, 1'b1);
    send_credit(7, 3, 1'b0);
    idle(6);
    check_count("mask after credits", int'(cm_mask), 16'hFFFF);
    check_flag("credit overflow flag", st_cr_ovf, 1'b1);
    check_count("credit overflows after start", int'(st_cr_drops), 1);
    check_flag("transmit idle with credits full", st_tx_idle, 1'b0);

    $display("slice_smoke: buffer grants and gather work");
    take_buffer(buffer_long);
    take_buffer(buffer_short);
    if (buffer_long == buffer_short || buffer_long >= TX_BUFFERS || buffer_short >= TX_BUFFERS) begin
      fail($sformatf("buffers granted %0d and %0d", buffer_long, buffer_short));
    end
    send_work(TX_PEER_LONG, 0, buffer_long, 16);
    send_work(TX_PEER_SHORT, 7, buffer_short, 3);
    idle(8);
    check_count("debit acknowledges", dk_peer_log.size(), 2);
    if (dk_peer_log.size() == 2) begin
      check_count("first acknowledged peer", int'(dk_peer_log[0]), TX_PEER_LONG);
      check_flag("mask at first acknowledge", dk_mask_log[0], 1'b1);
      check_count("second acknowledged peer", int'(dk_peer_log[1]), TX_PEER_SHORT);
      check_flag("mask at second acknowledge", dk_mask_log[1], 1'b0);
    end
    check_flag("mask of the peer without credit", cm_mask[TX_PEER_SHORT], 1'b0);

    $display("slice_smoke: gather data and transmit");
    send_gather(buffer_long, 16, 1'b1);
    send_gather(buffer_short, 3, 1'b1);
    wait_count("transmit beats", tx_user_log, 19);
    idle(20);
    check_count("transmit beats", tx_user_log.size(), 19);
    if (tx_user_log.size() == 19) begin
      if (tx_user_log[0][3:0] == 4'(TX_PEER_LONG)) begin
        first_long = 0;
        first_short = 16;
      end else begin
        first_long = 3;
        first_short = 0;
      end
      check_tx_chunk(first_long, TX_PEER_LONG, 0, buffer_long, 16);
      check_tx_chunk(first_short, TX_PEER_SHORT, 7, buffer_short, 3);
    end

    $display("slice_smoke: credits back and transmit idle");
    send_credit(TX_PEER_LONG, 1, 1'b1);
    send_credit(TX_PEER_SHORT, CPP, 1'b1);
    idle(8);
    check_flag("transmit idle", st_tx_idle, 1'b1);
    check_flag("buffer offered again", bg_valid, 1'b1);

    $display("slice_smoke: receive the short last chunk ahead of chunk 0");
    check_flag("receive done before chunks", st_rx_done, 1'b0);
    send_receive(RX_PEER, 1, 5, 1'b1);
    wait_cycles_for(300, wr_addr_log, 5);
    idle(20);
    check_count("host writes of chunk 1", wr_addr_log.size(), 5);
    if (wr_addr_log.size() == 5) begin
      check_wr_chunk(0, RX_PEER, 1, 5);
    end
    check_count("credit returns while chunk 0 is missing", co_peer_log.size(), PEERS_PER_SLICE);

    $display("slice_smoke: duplicate, beyond-count and wrong-operation chunks");
    send_receive(RX_PEER, 1, 5, 1'b1);
    send_receive(RX_PEER, 2, 4, 1'b1);
    send_receive(RX_PEER, 0, 2, 1'b0);
    idle(20);
    check_count("chunk drops", int'(st_drops), 3);
    check_count("host writes after drops", wr_addr_log.size(), 5);
    check_count("scatter requests after drops", sa_peer_log.size(), 1);

    $display("slice_smoke: receive chunk 0 and return two credits");
    send_receive(RX_PEER, 0, 16, 1'b1);
    wait_cycles_for(300, wr_addr_log, 21);
    idle(30);
    check_count("host writes", wr_addr_log.size(), 21);
    if (wr_addr_log.size() == 21) begin
      check_wr_chunk(5, RX_PEER, 0, 16);
    end
    check_count("scatter requests", sa_peer_log.size(), 2);
    if (sa_peer_log.size() == 2) begin
      check_count("first scatter request chunk", int'(sa_chunk_log[0]), 1);
      check_count("second scatter request peer", int'(sa_peer_log[1]), RX_PEER);
      check_count("second scatter request chunk", int'(sa_chunk_log[1]), 0);
    end
    returned = 0;
    for (int i = PEERS_PER_SLICE; i < co_peer_log.size(); i++) begin
      check_count("returned peer", int'(co_peer_log[i]), RX_PEER);
      check_flag("returned operation", co_op_log[i], 1'b1);
      returned += int'(co_count_log[i]);
    end
    check_count("credits returned", returned, 2);

    $display("slice_smoke: a late duplicate below the base");
    send_receive(RX_PEER, 0, 16, 1'b1);
    idle(20);
    check_count("chunk drops at the end", int'(st_drops), 4);
    check_count("host writes at the end", wr_addr_log.size(), 21);
    check_flag("receive done", st_rx_done, 1'b1);
    check_flag("transmit idle at the end", st_tx_idle, 1'b1);
    check_count("scan outputs", int'(test_so), 0);

    full_rate();

    if (errors == 0) begin
      $display("PASS slice_smoke (%0d cycles)", cycle);
      $finish;
    end else begin
      $display("FAIL slice_smoke: %0d errors", errors);
      $fatal(1, "slice_smoke failed");
    end
  end

  // Stop a hung run
  initial begin
    #200000;
    $display("FAIL slice_smoke: time-out");
    $fatal(1, "slice_smoke timed out");
  end

endmodule
