// Gather queue pops against new results

module gather_queue_tb;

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
  localparam int CHUNKS = 6;
  localparam int TAIL = 80;

  // Cycles an operation may take before the run is ended
  localparam int OPERATION_LIMIT = 40000;

  // Operations with host_gq_ready random at these percentages
  localparam int RANDOM_RUNS = 3;
  localparam int READY_PERCENT [RANDOM_RUNS] = '{12, 16, 20};

  // Operations with host_gq_ready held low for 1 to STALL_MAX cycles, then released for 1 to
  // RELEASE_MAX cycles, both drawn afresh for every stall. A table result reaches a walker about
  // 12 cycles after the pop that let its job be granted, and the pops rotate among the slices.
  localparam int STALL_RUNS = 3;
  localparam int STALL_MAX = 14;
  localparam int RELEASE_MAX [STALL_RUNS] = '{2, 3, 4};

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

  // Gather request port held by the test, on top of the DMA model's own ready
  logic dma_gq_ready;
  logic gq_hold;

  assign host_gq_ready = dma_gq_ready & ~gq_hold;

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

  // The DMA model sees the held port as idle, so that it takes only the requests taken at the pins
  a2a_dma_model u_dma (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .host_gq_valid  (host_gq_valid & ~gq_hold),
    .host_gq_ready  (dma_gq_ready),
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
    .host_wr_valid  (host_wr_valid),
    .host_wr_ready  (host_wr_ready)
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

  // Stimulus coverage, not a check of results. Each slice walker's queue transitions are counted
  // through hierarchical references, so that the run shows it reached the pop of a lone head in
  // the cycle a new result arrives. A walker holds two jobs at most from grant to pop, so a result
  // never meets a pop with both entries full, and the first count is expected to stay at 0.
  localparam int POP_SECOND_RESULT = 0;
  localparam int POP_LONE_RESULT = 1;
  localparam int RESULT_TO_HEAD = 2;
  localparam int RESULT_TO_SECOND = 3;
  localparam int TRANSITIONS = 4;

  int transitions [NUM_SLICES][TRANSITIONS];

  for (genvar s = 0; s < NUM_SLICES; s++) begin : g_cover
    logic pop;
    logic second_valid;
    logic head_valid;
    logic res_valid;

    assign pop = dut.u_spine.u_walker.g_walker[s].u_slice_walker.pop;
    assign second_valid = dut.u_spine.u_walker.g_walker[s].u_slice_walker.second_valid;
    assign head_valid = dut.u_spine.u_walker.g_walker[s].u_slice_walker.head_valid;
    assign res_valid = dut.u_spine.u_walker.g_walker[s].u_slice_walker.res_valid;

    always @(posedge core_clk) begin
      if (core_rst_n === 1'b1 && res_valid === 1'b1) begin
        if (pop === 1'b1) begin
          transitions[s][second_valid === 1'b1 ? POP_SECOND_RESULT : POP_LONE_RESULT]++;
        end else begin
          transitions[s][head_valid === 1'b1 ? RESULT_TO_SECOND : RESULT_TO_HEAD]++;
        end
      end
    end
  end

  function automatic int lone_pops();
    int total;
    total = 0;
    for (int s = 0; s < NUM_SLICES; s++) begin
      total += transitions[s][POP_LONE_RESULT];
    end
    return total;
  endfunction

  // Hold the gather request port in stalls while release_max is above 0
  int release_max;

  initial begin
    gq_hold = 0;
    release_max = 0;
    forever begin
      if (release_max > 0) begin
        gq_hold <= 1;
        wait_cycles(rng.range(1, STALL_MAX));
        gq_hold <= 0;
        wait_cycles(rng.range(1, release_max));
      end else begin
        gq_hold <= 0;
        wait_cycles(1);
      end
    end
  end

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
    $display("gather_queue: cycle %0d: table loaded, %0d chunks a peer", cycle, CHUNKS);
  endtask

  // Chunks of the operation gathered so far
  function automatic int chunks_gathered();
    int total;
    total = 0;
    for (int p = 0; p < NUM_PEERS; p++) begin
      total += model.gathers[p];
    end
    return total;
  endfunction

  // Run one operation and check it, with finished at 0 if ACTIVE never fell
  task automatic run_operation(bit number, string label, output bit finished);
    bit [31:0] status;
    bit slverr;
    longint start_cycle;
    longint deadline;
    int lone_before;

    lone_before = lone_pops();
    start_cycle = cycle;
    model.start(number, cycle);
    u_apb.write_expect(REG_CTRL, CTRL_START | (number ? CTRL_OP : 0), 0);
    u_mac.plan(number, lengths, cycle, 100);
    $display("gather_queue: cycle %0d: operation %0d started, %s", cycle, number, label);

    // Poll STATUS until ACTIVE falls
    deadline = cycle + OPERATION_LIMIT;
    do begin
      wait_cycles(200);
      u_apb.read(REG_STATUS, status, slverr);
      if (slverr) begin
        bench_error("read of STATUS ended with PSLVERR");
      end
    end while (status[ST_ACTIVE] && cycle < deadline);
    finished = !status[ST_ACTIVE];
    if (!finished) begin
      bench_error($sformatf("operation %0d still active after %0d cycles, %0d of %0d chunks gathered", number,
                            OPERATION_LIMIT, chunks_gathered(), CHUNKS * NUM_PEERS));
    end

    // Let the last host writes and credits out before the completion check
    for (int step = 0; step < 40 && model.check_complete(0) != 0; step++) begin
      wait_cycles(100);
    end
    void'(model.check_complete(1));
    model.complete();
    $display("gather_queue: cycle %0d: operation %0d %s after %0d cycles, %0d lone-head pops against a result",
             cycle, number, finished ? "done" : "abandoned", cycle - start_cycle, lone_pops() - lone_before);
  endtask

  initial begin
    int seed;
    int operations;
    bit finished;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    bench_init(seed);
    $display("gather_queue: seed %0d, core_clk period %0.3f ns", seed, core_period);
    settings.gather_latency = 60;
    for (int s = 0; s < NUM_SLICES; s++) begin
      for (int t = 0; t < TRANSITIONS; t++) begin
        transitions[s][t] = 0;
      end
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

    // Random ready, then stalls and releases of random length
    operations = 0;
    finished = 1;
    for (int run = 0; run < RANDOM_RUNS && finished; run++) begin
      settings.gq_ready_percent = READY_PERCENT[run];
      run_operation(operations % 2, $sformatf("host_gq_ready random at %0d%%", READY_PERCENT[run]), finished);
      operations++;
    end
    settings.gq_ready_percent = 100;
    for (int run = 0; run < STALL_RUNS && finished; run++) begin
      release_max = RELEASE_MAX[run];
      run_operation(operations % 2, $sformatf("host_gq_ready low for 1 to %0d cycles, then high for 1 to %0d",
                                              STALL_MAX, RELEASE_MAX[run]), finished);
      release_max = 0;
      operations++;
    end
    wait_cycles(50);

    // Report the queue transitions reached, and fail a run that never reached its case
    for (int s = 0; s < NUM_SLICES; s++) begin
      $display("gather_queue: coverage of slice %0d walker: pop with second and result %0d, pop of lone head with result %0d, result into empty head %0d, result into second %0d",
               s, transitions[s][POP_SECOND_RESULT], transitions[s][POP_LONE_RESULT], transitions[s][RESULT_TO_HEAD],
               transitions[s][RESULT_TO_SECOND]);
    end
    if (lone_pops() == 0) begin
      bench_error("no slice walker popped a lone head in the cycle of a new result, the stimulus missed its case");
    end
    if (total_errors() == 0) begin
      $display("gather_queue: PASS, %0d operations, %0d cycles", operations, cycle);
    end else begin
      $display("gather_queue: FAIL, %0d errors", total_errors());
    end
    $finish(0);
  end

  // Watchdog
  always @(posedge core_clk) begin
    if (cycle > 400000) begin
      $display("gather_queue: FAIL, watchdog at cycle %0d", cycle);
      $finish(0);
    end
  end

endmodule
