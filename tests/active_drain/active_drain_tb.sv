// ACTIVE over the last host writes and late chunks

module active_drain_tb;

  import a2a_pkg::*;
  import a2a_ref_pkg::*;
  import a2a_tb_pkg::*;

  localparam bit [11:0] REG_CTRL = 12'h004;
  localparam bit [11:0] REG_STATUS = 12'h008;
  localparam bit [11:0] REG_TABLE_INDEX = 12'h040;
  localparam bit [11:0] REG_TABLE_LO = 12'h044;
  localparam bit [11:0] REG_TABLE_HI = 12'h048;
  localparam bit [31:0] CTRL_START = 32'h01;
  localparam bit [31:0] CTRL_OP = 32'h02;
  localparam bit [31:0] CTRL_SWAP = 32'h04;
  localparam int ST_ACTIVE = 0;

  // Chunks a peer, and bytes left off the last chunk of every third peer
  localparam int CHUNKS = 3;
  localparam int TAIL = 96;

  // Cycles that STATUS is polled with the lanes held, after the rest of the operation has finished
  localparam int HOLD_CYCLES = 1500;

  // Cycles that STATUS is polled after a late peer's chunks are in, before the next peer is released
  localparam int SETTLE_CYCLES = 300;

  // Pins
  logic core_clk;
  logic core_rst_n;
  logic apb_clk;
  logic apb_rst_n;
  logic test_se;
  logic test_mbist_mode;
  logic [55:0] test_si;
  logic [55:0] test_so;

  logic        apb_psel;
  logic        apb_penable;
  logic        apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;

  logic         host_gq_valid;
  logic         host_gq_ready;
  logic [47:0]  host_gq_addr;
  logic [4:0]   host_gq_beats;
  logic [8:0]   host_gq_tag;
  logic [511:0] host_gd_tdata;
  logic [3:0]   host_gd_tvalid;
  logic [3:0]   host_gd_tlast;
  logic [3:0]   host_gd_tready;
  logic [35:0]  host_gd_tuser;
  logic [511:0] host_wr_data;
  logic [191:0] host_wr_addr;
  logic [3:0]   host_wr_valid;
  logic [3:0]   host_wr_ready;

  logic [511:0] net_tx_tdata;
  logic [3:0]   net_tx_tvalid;
  logic [3:0]   net_tx_tlast;
  logic [3:0]   net_tx_tready;
  logic [139:0] net_tx_tuser;
  logic [511:0] net_rx_tdata;
  logic [3:0]   net_rx_tvalid;
  logic [3:0]   net_rx_tlast;
  logic [3:0]   net_rx_tready;
  logic [139:0] net_rx_tuser;
  logic [3:0]   net_rx_slice_ready;
  logic         net_crin_valid;
  logic         net_crin_ready;
  logic [5:0]   net_crin_peer;
  logic [7:0]   net_crin_count;
  logic         net_crin_op;
  logic         net_crout_valid;
  logic         net_crout_ready;
  logic [5:0]   net_crout_peer;
  logic [7:0]   net_crout_count;
  logic         net_crout_op;

  // Host write lanes held by the test, on top of the DMA model's own ready
  logic [3:0] dma_wr_ready;
  logic [3:0] wr_hold;

  assign host_wr_ready = dma_wr_ready & ~wr_hold;

  a2a_top dut (.*);

  a2a_apb_master u_apb (
    .apb_clk     (apb_clk),
    .apb_rst_n   (apb_rst_n),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr)
  );

  // The DMA model sees a held lane as idle, so that it counts only the beats taken at the pins
  a2a_dma_model u_dma (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .host_gq_valid  (host_gq_valid),
    .host_gq_ready  (host_gq_ready),
    .host_gq_addr   (host_gq_addr),
    .host_gq_beats  (host_gq_beats),
    .host_gq_tag    (host_gq_tag),
    .host_gd_tdata  (host_gd_tdata),
    .host_gd_tvalid (host_gd_tvalid),
    .host_gd_tlast  (host_gd_tlast),
    .host_gd_tready (host_gd_tready),
    .host_gd_tuser  (host_gd_tuser),
    .host_wr_data   (host_wr_data),
    .host_wr_addr   (host_wr_addr),
    .host_wr_valid  (host_wr_valid & ~wr_hold),
    .host_wr_ready  (dma_wr_ready)
  );

  a2a_mac_model u_mac (
    .core_clk           (core_clk),
    .core_rst_n         (core_rst_n),
    .net_tx_tdata       (net_tx_tdata),
    .net_tx_tvalid      (net_tx_tvalid),
    .net_tx_tlast       (net_tx_tlast),
    .net_tx_tready      (net_tx_tready),
    .net_tx_tuser       (net_tx_tuser),
    .net_rx_tdata       (net_rx_tdata),
    .net_rx_tvalid      (net_rx_tvalid),
    .net_rx_tlast       (net_rx_tlast),
    .net_rx_tready      (net_rx_tready),
    .net_rx_tuser       (net_rx_tuser),
    .net_rx_slice_ready (net_rx_slice_ready),
    .net_crin_valid     (net_crin_valid),
    .net_crin_ready     (net_crin_ready),
    .net_crin_peer      (net_crin_peer),
    .net_crin_count     (net_crin_count),
    .net_crin_op        (net_crin_op),
    .net_crout_valid    (net_crout_valid),
    .net_crout_ready    (net_crout_ready),
    .net_crout_peer     (net_crout_peer),
    .net_crout_count    (net_crout_count),
    .net_crout_op       (net_crout_op)
  );

  a2a_port_checker u_check (
    .core_clk           (core_clk),
    .core_rst_n         (core_rst_n),
    .apb_clk            (apb_clk),
    .apb_rst_n          (apb_rst_n),
    .test_mbist_mode    (test_mbist_mode),
    .apb_psel           (apb_psel),
    .apb_penable        (apb_penable),
    .apb_pready         (apb_pready),
    .host_gq_valid      (host_gq_valid),
    .host_gq_ready      (host_gq_ready),
    .host_gq_addr       (host_gq_addr),
    .host_gq_beats      (host_gq_beats),
    .host_gq_tag        (host_gq_tag),
    .host_gd_tvalid     (host_gd_tvalid),
    .host_gd_tready     (host_gd_tready),
    .host_wr_data       (host_wr_data),
    .host_wr_addr       (host_wr_addr),
    .host_wr_valid      (host_wr_valid),
    .host_wr_ready      (host_wr_ready),
    .net_tx_tdata       (net_tx_tdata),
    .net_tx_tvalid      (net_tx_tvalid),
    .net_tx_tlast       (net_tx_tlast),
    .net_tx_tready      (net_tx_tready),
    .net_tx_tuser       (net_tx_tuser),
    .net_rx_tvalid      (net_rx_tvalid),
    .net_rx_tlast       (net_rx_tlast),
    .net_rx_tready      (net_rx_tready),
    .net_rx_tuser       (net_rx_tuser),
    .net_rx_slice_ready (net_rx_slice_ready),
    .net_crin_valid     (net_crin_valid),
    .net_crin_ready     (net_crin_ready),
    .net_crout_valid    (net_crout_valid),
    .net_crout_ready    (net_crout_ready),
    .net_crout_peer     (net_crout_peer),
    .net_crout_count    (net_crout_count),
    .net_crout_op       (net_crout_op)
  );

  // Clocks: core from +period_ns, APB at 10 ns
  real core_period = 0.941;
  real apb_half = 5.0;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    core_clk = 0;
    forever begin
      #(core_period / 2.0 * 1ns);
      core_clk = 1;
      #(core_period / 2.0 * 1ns);
      core_clk = 0;
    end
  end

  initial begin
    apb_clk = 0;
    #3.3ns;
    forever begin
      apb_clk = 1;
      #(apb_half * 1ns);
      apb_clk = 0;
      #(apb_half * 1ns);
    end
  end

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
  end

  task automatic wait_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  // Beats of the operation on each host write lane, and beats taken there
  int     lane_beats [NUM_SLICES];
  int     lane_taken [NUM_SLICES];
  int     hold_at;
  longint last_write;

  function automatic int beats_left(int s);
    return lane_beats[s] - lane_taken[s];
  endfunction

  function automatic int all_beats_left();
    int total;
    total = 0;
    for (int s = 0; s < NUM_SLICES; s++) begin
      total += beats_left(s);
    end
    return total;
  endfunction

  // Every chunk of the lane's peers has arrived
  function automatic bit lane_arrived(int s);
    for (int p = PEERS_PER_SLICE * s; p < PEERS_PER_SLICE * (s + 1); p++) begin
      if (model.rx_base[p] != model.chunks[p]) begin
        return 0;
      end
    end
    return 1;
  endfunction

  // Count the beats taken, and hold each lane once it is down to hold_at beats
  always @(posedge core_clk) begin
    for (int s = 0; s < NUM_SLICES; s++) begin
      if (host_wr_valid[s] === 1'b1 && host_wr_ready[s] === 1'b1 && core_rst_n === 1'b1) begin
        lane_taken[s]++;
        last_write = cycle;
      end
      if (hold_at > 0 && !wr_hold[s] && lane_arrived(s) && beats_left(s) <= hold_at) begin
        wr_hold[s] <= 1'b1;
      end
    end
  end

  // Chunks of the operation not yet received
  function automatic int chunks_left();
    int total;
    total = 0;
    for (int p = 0; p < NUM_PEERS; p++) begin
      total += model.chunks[p] - model.rx_accepted[p];
    end
    return total;
  endfunction

  // Every chunk of the operation is sent and credited back
  function automatic bit sends_done();
    for (int p = 0; p < NUM_PEERS; p++) begin
      if (model.gathers[p] != model.chunks[p] || model.tx_next[p] != model.chunks[p] || model.credit[p] != WINDOW) begin
        return 0;
      end
    end
    return 1;
  endfunction

  // Everything of the operation but the host writes is done
  function automatic bit rest_done();
    for (int p = 0; p < NUM_PEERS; p++) begin
      if (model.gathers[p] != model.chunks[p] || model.tx_next[p] != model.chunks[p]
          || model.rx_base[p] != model.chunks[p] || model.credits_out[p] != WINDOW + model.chunks[p]
          || model.credit[p] != WINDOW) begin
        return 0;
      end
    end
    return 1;
  endfunction

  // Read STATUS, and fail a read of ACTIVE at 0 while a chunk or a beat is left
  task automatic read_active(output bit active);
    bit [31:0] status;
    bit slverr;
    u_apb.read(REG_STATUS, status, slverr);
    if (slverr) begin
      bench_error("read of STATUS ended with PSLVERR");
    end
    active = status[ST_ACTIVE];
    if (!active && all_beats_left() != 0) begin
      bench_error($sformatf("STATUS.ACTIVE reads 0 with %0d host write beats not taken (left %0d %0d %0d %0d, host_wr_valid %b)",
                            all_beats_left(), beats_left(0), beats_left(1), beats_left(2), beats_left(3),
                            host_wr_valid));
    end
    if (!active && chunks_left() != 0) begin
      bench_error($sformatf("STATUS.ACTIVE reads 0 with %0d chunks not yet received", chunks_left()));
    end
  endtask

  // Load a table of CHUNKS chunks a peer into the shadow table and swap it in
  longint lengths [NUM_PEERS];

  task automatic load_table();
    bit [63:0] word;
    apb_half = 0.5;
    for (int p = 0; p < NUM_PEERS; p++) begin
      lengths[p] = 256 * CHUNKS - (p % 3 == 2 ? TAIL : 0);
      for (int field = 0; field < 4; field++) begin
        case (field)
          0: word = 64'h1000_0000_0000 + 64'(p) * 64'h40_0000;
          1: word = 64'h2000_0000_0000 + 64'(p) * 64'h40_0000;
          2: word = 64'(256 + 16 * (p % 4));
          default: word = 64'(lengths[p]);
        endcase
        u_apb.write_expect(REG_TABLE_INDEX, 4 * p + field, 0);
        u_apb.write_expect(REG_TABLE_LO, word[31:0], 0);
        u_apb.write_expect(REG_TABLE_HI, word[63:32], 0);
        model.table_write(4 * p + field, word);
      end
    end
    apb_half = 5.0;
    u_apb.write_expect(REG_CTRL, CTRL_SWAP, 0);
    model.swap();
    for (int s = 0; s < NUM_SLICES; s++) begin
      lane_beats[s] = 0;
      for (int p = PEERS_PER_SLICE * s; p < PEERS_PER_SLICE * (s + 1); p++) begin
        for (int k = 0; k < chunk_count(lengths[p]); k++) begin
          lane_beats[s] += chunk_beats(lengths[p], k);
        end
      end
    end
    $display("active_drain: cycle %0d: table loaded, %0d %0d %0d %0d beats on the host write lanes", cycle,
             lane_beats[0], lane_beats[1], lane_beats[2], lane_beats[3]);
  endtask

  // One operation with every host write lane held at its last hold_beats beats
  task automatic run_operation(bit number, int hold_beats);
    bit active;
    longint deadline;
    longint rest_cycle;
    int reads;

    for (int s = 0; s < NUM_SLICES; s++) begin
      lane_taken[s] = 0;
    end
    hold_at = hold_beats;
    model.start(number, cycle);
    u_apb.write_expect(REG_CTRL, CTRL_START | (number ? CTRL_OP : 0), 0);
    u_mac.plan(number, lengths, cycle, 100);
    $display("active_drain: cycle %0d: operation %0d started, each host write lane to be held at its last %0d %s",
             cycle, number, hold_beats, hold_beats == 1 ? "beat" : "beats");

    // Wait for every lane to be held
    deadline = cycle + 30000;
    while (wr_hold != '1 && cycle < deadline) begin
      wait_cycles(10);
    end
    if (wr_hold != '1) begin
      bench_error($sformatf("operation %0d: host write lanes %b never held", number, ~wr_hold));
      return;
    end
    $display("active_drain: cycle %0d: host_wr_ready held low on every lane, beats left %0d %0d %0d %0d", cycle,
             beats_left(0), beats_left(1), beats_left(2), beats_left(3));

    // Poll STATUS until the rest of the operation is done, then for HOLD_CYCLES more
    reads = 0;
    rest_cycle = -1;
    deadline = cycle + 30000;
    do begin
      read_active(active);
      reads++;
      if (rest_cycle < 0 && rest_done()) begin
        rest_cycle = cycle;
        $display("active_drain: cycle %0d: all but the host writes done, ACTIVE reads %0d", cycle, active);
      end
    end while (active && (rest_cycle < 0 || cycle < rest_cycle + HOLD_CYCLES) && cycle < deadline);
    if (rest_cycle < 0) begin
      bench_error($sformatf("operation %0d: the rest of the operation never finished", number));
    end
    if (host_wr_valid != '1) begin
      bench_error($sformatf("operation %0d: held lanes offer no beat (host_wr_valid %b)", number, host_wr_valid));
    end
    $display("active_drain: cycle %0d: %0d STATUS reads with the lanes held, ACTIVE reads %0d, host_wr_valid %b",
             cycle, reads, active, host_wr_valid);

    // Release the lanes and wait for ACTIVE to fall
    hold_at = 0;
    wr_hold <= '0;
    if (active) begin
      deadline = cycle + 5000;
      while (active && cycle < deadline) begin
        read_active(active);
      end
      if (active) begin
        bench_error($sformatf("operation %0d: ACTIVE still 1 %0d cycles after the lanes were released", number, 5000));
      end else begin
        $display("active_drain: cycle %0d: ACTIVE reads 0 after the lanes were released, last host write at cycle %0d",
                 cycle, last_write);
      end
    end

    // Let the released beats out before the completion check, in case ACTIVE fell early
    deadline = cycle + 1000;
    while (all_beats_left() != 0 && cycle < deadline) begin
      wait_cycles(10);
    end
    if (model.check_complete(1) != 0) begin
      bench_error($sformatf("operation %0d incomplete when ACTIVE fell", number));
    end
    model.complete();
  endtask

  // One operation in which a peer of each slice withholds its last chunks until every send is credited
  // and the host write lanes are empty, then the peers send them one slice at a time, last_slice last
  int late_peer [NUM_SLICES];
  int late_chunks [NUM_SLICES];
  int late_beats [NUM_SLICES];

  function automatic bit lanes_drained();
    if (host_wr_valid !== '0) begin
      return 0;
    end
    for (int s = 0; s < NUM_SLICES; s++) begin
      if (beats_left(s) != late_beats[s]) begin
        return 0;
      end
    end
    return 1;
  endfunction

  task automatic run_late_receive(bit number, int last_slice);
    bit active;
    bit released [NUM_SLICES];
    int reads;
    int s;
    longint deadline;
    longint quiet_cycle;
    longint settle_cycle;

    // Pick the late peers and the chunks each withholds
    for (s = 0; s < NUM_SLICES; s++) begin
      int p;
      int total;
      p = PEERS_PER_SLICE * s + rng.range(0, PEERS_PER_SLICE - 1);
      total = chunk_count(lengths[p]);
      late_peer[s] = p;
      late_chunks[s] = 1 + (s + last_slice) % total;
      late_beats[s] = 0;
      for (int k = total - late_chunks[s]; k < total; k++) begin
        late_beats[s] += chunk_beats(lengths[p], k);
      end
      settings.send_limit[p] = total - late_chunks[s];
      released[s] = 0;
      lane_taken[s] = 0;
    end
    hold_at = 0;

    model.start(number, cycle);
    u_apb.write_expect(REG_CTRL, CTRL_START | (number ? CTRL_OP : 0), 0);
    u_mac.plan(number, lengths, cycle, 100);
    $display("active_drain: cycle %0d: operation %0d started, peers %0d %0d %0d %0d withhold their last %0d %0d %0d %0d chunks, slice %0d to be released last",
             cycle, number, late_peer[0], late_peer[1], late_peer[2], late_peer[3],
             late_chunks[0], late_chunks[1], late_chunks[2], late_chunks[3], last_slice);

    // Poll STATUS until every send is credited and the lanes hold nothing, then for HOLD_CYCLES more
    reads = 0;
    quiet_cycle = -1;
    deadline = cycle + 30000;
    do begin
      read_active(active);
      reads++;
      if (quiet_cycle < 0 && sends_done() && lanes_drained()) begin
        quiet_cycle = cycle;
        $display("active_drain: cycle %0d: sends credited, host write lanes empty, %0d chunks to come, ACTIVE reads %0d",
                 cycle, chunks_left(), active);
      end
    end while (active && (quiet_cycle < 0 || cycle < quiet_cycle + HOLD_CYCLES) && cycle < deadline);
    if (quiet_cycle < 0) begin
      bench_error($sformatf("operation %0d: sends never credited with the host write lanes empty", number));
    end
    $display("active_drain: cycle %0d: %0d STATUS reads before the late chunks, ACTIVE reads %0d", cycle, reads, active);

    // Release the late peers one slice at a time. The MAC model sends only after remote_dirty is set,
    // so lifting the send limit alone would release nothing.
    for (int step = 0; step < NUM_SLICES && active; step++) begin
      s = (last_slice + 1 + step) % NUM_SLICES;
      settings.send_limit[late_peer[s]] = -1;
      u_mac.remote_dirty = 1;
      released[s] = 1;
      $display("active_drain: cycle %0d: peer %0d released", cycle, late_peer[s]);

      // Poll until its chunks are written to the host, then a while more or, after the last peer, until ACTIVE falls
      settle_cycle = -1;
      deadline = cycle + 20000;
      do begin
        read_active(active);
        if (settle_cycle < 0 && beats_left(s) == 0) begin
          settle_cycle = cycle;
        end
      end while (active && (settle_cycle < 0 || step == NUM_SLICES - 1 || cycle < settle_cycle + SETTLE_CYCLES)
                 && cycle < deadline);
      if (settle_cycle < 0) begin
        bench_error($sformatf("operation %0d: chunks of peer %0d not written to the host %0d cycles after release",
                              number, late_peer[s], 20000));
      end else if (step == NUM_SLICES - 1) begin
        if (active) begin
          bench_error($sformatf("operation %0d: ACTIVE still 1 %0d cycles after the last chunk was written",
                                number, cycle - settle_cycle));
        end else begin
          $display("active_drain: cycle %0d: ACTIVE reads 0, last host write at cycle %0d", cycle, last_write);
        end
      end
    end

    // Release the rest in case ACTIVE fell early, and let their chunks in before the completion check
    for (s = 0; s < NUM_SLICES; s++) begin
      if (!released[s]) begin
        settings.send_limit[late_peer[s]] = -1;
        u_mac.remote_dirty = 1;
      end
    end
    deadline = cycle + 20000;
    while (all_beats_left() != 0 && cycle < deadline) begin
      wait_cycles(10);
    end
    if (model.check_complete(1) != 0) begin
      bench_error($sformatf("operation %0d incomplete when ACTIVE fell", number));
    end
    model.complete();
  endtask

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    bench_init(seed);
    $display("active_drain: seed %0d, core_clk period %0.3f ns", seed, core_period);
    settings.gather_latency = 100;
    hold_at = 0;
    wr_hold = '0;
    for (int s = 0; s < NUM_SLICES; s++) begin
      lane_taken[s] = 0;
      lane_beats[s] = 0;
    end

    // Reset both domains
    core_rst_n = 0;
    apb_rst_n = 0;
    test_se = 0;
    test_mbist_mode = 0;
    test_si = '0;
    model.core_reset();
    wait_cycles(40);
    apb_rst_n = 1;
    @(negedge core_clk);
    core_rst_n = 1;
    wait_cycles(20);

    load_table();
    run_operation(0, 2);
    run_operation(1, 1);

    // Take each slice last once, so that a single slice reporting its receive side done too early is seen
    for (int s = 0; s < NUM_SLICES; s++) begin
      run_late_receive(s % 2 == 1, s);
    end
    wait_cycles(50);
    if (total_errors() == 0) begin
      $display("active_drain: PASS, %0d cycles", cycle);
    end else begin
      $display("active_drain: FAIL, %0d errors", total_errors());
    end
    $finish(0);
  end

  // Watchdog
  always @(posedge core_clk) begin
    if (cycle > 150000) begin
      $display("active_drain: FAIL, watchdog at cycle %0d", cycle);
      $finish(0);
    end
  end

endmodule
