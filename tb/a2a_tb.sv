// Chomutov-A2A top-level testbench

module a2a_tb;

  import a2a_pkg::*;
  import a2a_ref_pkg::*;
  import a2a_tb_pkg::*;

  // Register map
  localparam bit [11:0] REG_ID = 12'h000;
  localparam bit [11:0] REG_CTRL = 12'h004;
  localparam bit [11:0] REG_STATUS = 12'h008;
  localparam bit [11:0] REG_BIST_FAIL0 = 12'h00c;
  localparam bit [11:0] REG_BIST_FAIL1 = 12'h010;
  localparam bit [11:0] REG_BIST_CYCLES = 12'h014;
  localparam bit [11:0] REG_DROPS = 12'h020;
  localparam bit [11:0] REG_ERR = 12'h030;
  localparam bit [11:0] REG_TABLE_INDEX = 12'h040;
  localparam bit [11:0] REG_TABLE_LO = 12'h044;
  localparam bit [11:0] REG_TABLE_HI = 12'h048;
  localparam bit [31:0] ID_VALUE = 32'ha2a0_0100;

  // Command and status bits
  localparam bit [31:0] CTRL_START = 32'h01;
  localparam bit [31:0] CTRL_OP = 32'h02;
  localparam bit [31:0] CTRL_SWAP = 32'h04;
  localparam bit [31:0] CTRL_BIST_START = 32'h08;
  localparam bit [31:0] CTRL_ERR_CLEAR = 32'h10;
  localparam int ST_ACTIVE = 0;
  localparam int ST_OP = 1;
  localparam int ST_TABLE = 2;
  localparam int ST_BIST_BUSY = 3;
  localparam int ST_BIST_DONE = 4;
  localparam int ST_BIST_FAIL = 5;
  localparam int ST_MBIST_MODE = 6;
  localparam int ST_STARTED = 7;

  // Clocks, resets and test pins
  logic core_clk;
  logic core_rst_n;
  logic apb_clk;
  logic apb_rst_n;
  logic test_se;
  logic test_mbist_mode;
  logic [55:0] test_si;
  logic [55:0] test_so;

  // APB
  logic        apb_psel;
  logic        apb_penable;
  logic        apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;

  // Host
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

  // Network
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

  // Run settings
  string  test_name;
  int     seed;
  real    core_period;
  real    core_high;
  real    apb_phase;
  real    apb_half = 5.0;
  longint watchdog_cycles;

  // Table of the next load
  longint t_send [NUM_PEERS];
  longint t_recv [NUM_PEERS];
  longint t_stride [NUM_PEERS];
  longint t_length [NUM_PEERS];
  bit [31:0] t_junk;
  int        early_starts = 0;
  int        late_starts = 0;
  bit [31:0] lo_held;
  bit        lo_known;

  // Core clock from +period_ns, APB clock at 10 ns with a random phase
  initial begin
    core_period = 0.941;
    if ($value$plusargs("period_ns=%f", core_period)) begin
      $display("[tb] core_clk period %0.3f ns", core_period);
    end
    core_high = $rtoi(core_period * 500.0) / 1000.0;
    core_clk = 0;
    forever begin
      #((core_period - core_high) * 1ns);
      core_clk = 1;
      #(core_high * 1ns);
      core_clk = 0;
    end
  end

  initial begin
    apb_clk = 0;
    #1ps;
    apb_phase = rng.range(100, 9900) / 1000.0;
    #(apb_phase * 1ns);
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

  // Watchdog
  always @(posedge core_clk) begin
    if (watchdog_cycles > 0 && cycle >= watchdog_cycles) begin
      bench_error($sformatf("watchdog: run %s still going after %0d cycles", test_name, cycle));
      finish_run();
    end
  end

  task automatic finish_run();
    $display("[tb] run %s: %0d core cycles, %0d APB accesses, %0d gathers, %0d host writes, %0d chunks out, %0d in",
             test_name, cycle, u_apb.accesses, u_dma.requests, u_dma.host_writes, u_mac.tx_chunks,
             u_mac.rx_chunks_started);
    if (total_errors() == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: run %s, %0d errors", test_name, total_errors());
    end
    $finish(0);
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  // Move a reset edge into the low phase of core_clk
  task automatic to_low_phase();
    @(posedge core_clk);
    #((core_high + (core_period - core_high) / 2.0) * 1ns);
  endtask

  // Power-on reset of both domains
  task automatic power_on_reset();
    core_rst_n = 1;
    apb_rst_n = 1;
    test_se = 0;
    test_mbist_mode = 0;
    test_si = '0;
    #100ps;
    core_rst_n = 0;
    apb_rst_n = 0;
    model.core_reset();
    wait_cycles(40);
    apb_rst_n = 1;
    to_low_phase();
    core_rst_n = 1;
    lo_known = 0;
    wait_cycles(20);
    $display("[tb] cycle %0d: out of reset", cycle);
  endtask

  // Core reset alone
  task automatic core_reset(int cycles_low);
    to_low_phase();
    core_rst_n = 0;
    model.core_reset();
    lo_known = 0;
    $display("[tb] cycle %0d: core reset for %0d cycles", cycle, cycles_low);
    wait_cycles(cycles_low);
    to_low_phase();
    core_rst_n = 1;
  endtask

  // Register access tasks
  task automatic read_reg(bit [11:0] address, output bit [31:0] value);
    bit slverr;
    u_apb.read(address, value, slverr);
    if (slverr) begin
      bench_error($sformatf("read of %h ended with PSLVERR", address));
    end
  endtask

  task automatic read_status(output bit [31:0] status);
    read_reg(REG_STATUS, status);
  endtask

  // Read until the core side answers again after a reset
  task automatic read_after_reset(bit [11:0] address, output bit [31:0] value);
    bit slverr;
    for (int attempt = 0; attempt < 40; attempt++) begin
      u_apb.read(address, value, slverr);
      if (!slverr) begin
        return;
      end
    end
    bench_error($sformatf("read of %h still ends with PSLVERR long after the core reset", address));
  endtask

  task automatic write_ctrl(bit [31:0] command, bit expect_slverr);
    u_apb.write_expect(REG_CTRL, command, expect_slverr);
  endtask

  // Table layout of a run, with send and receive bases sharing their low half
  function automatic void table_layout(int variant, int chunks_of[NUM_PEERS], int tail_of[NUM_PEERS]);
    for (int p = 0; p < NUM_PEERS; p++) begin
      t_send[p] = 48'h1000_0000_0000 + longint'(variant) * 48'h0100_0000_0000 + longint'(p) * 48'h40_0000
                  + 16 * ((p * 7) % 64);
      t_recv[p] = t_send[p] + 48'h1000_0000_0000;
      t_stride[p] = 256 + 16 * ((p + variant) % 4);
      if (chunks_of[p] == 0) begin
        t_length[p] = 0;
      end else begin
        t_length[p] = 256 * longint'(chunks_of[p]) - tail_of[p];
      end
    end
  endfunction

  // Write one shadow table word, skipping a low half already held
  task automatic write_table_word(int index, bit [63:0] value);
    u_apb.write_expect(REG_TABLE_INDEX, index, 0);
    if (!lo_known || lo_held != value[31:0]) begin
      u_apb.write_expect(REG_TABLE_LO, value[31:0], 0);
      lo_held = value[31:0];
      lo_known = 1;
    end
    u_apb.write_expect(REG_TABLE_HI, value[63:32], 0);
    model.table_write(index, value);
  endtask

  // Load the shadow table, ordered by low half so that held low halves are reused
  task automatic load_table();
    longint start_cycle;
    bit [63:0] words [256];
    int order [256];

    // Run APB at 1 ns for the 500-odd writes of a load, which would take most of the
    // run time at 10 ns; every other access of every run is made at 10 ns. The power run
    // keeps 10 ns throughout (+slow_table_load), since power is judged at the signed-off clocks.
    start_cycle = cycle;
    @(posedge apb_clk);
    if (!$test$plusargs("slow_table_load")) begin
      apb_half = 0.5;
    end
    for (int p = 0; p < NUM_PEERS; p++) begin
      words[4 * p + 0] = {16'h0, t_send[p][47:0]};
      words[4 * p + 1] = {16'h0, t_recv[p][47:0]};
      words[4 * p + 2] = {t_junk, t_stride[p][31:0]};
      words[4 * p + 3] = {t_junk, t_length[p][31:0]};
    end
    for (int index = 0; index < 256; index++) begin
      int position;
      position = index;
      while (position > 0 && words[order[position - 1]][31:0] > words[index][31:0]) begin
        order[position] = order[position - 1];
        position--;
      end
      order[position] = index;
    end

    // Skip the unused fields of peers without chunks
    for (int index = 0; index < 256; index++) begin
      if (order[index] % 4 == 3 || t_length[order[index] / 4] != 0) begin
        write_table_word(order[index], words[order[index]]);
      end
    end
    @(posedge apb_clk);
    apb_half = 5.0;
    $display("[tb] cycle %0d: shadow table loaded in %0d cycles", cycle, cycle - start_cycle);
    if ($test$plusargs("slow_table_load")) begin
      $display("FIGURE table_loaded_ns %0d", longint'($time / 1ns));
    end
  endtask

  task automatic swap_tables();
    write_ctrl(CTRL_SWAP, 0);
    model.swap();
  endtask

  // Start an operation and the remote engines with it
  task automatic start_operation(bit number, int remote_skew);
    int early;
    early = 0;
    for (int p = 0; p < NUM_PEERS; p++) begin
      if (u_mac.remote_started[p] && u_mac.remote_op[p] == number && !u_mac.plan_pending[p]) begin
        early++;
      end
    end
    if (model.operations > 0) begin
      early_starts += early;
      late_starts += NUM_PEERS - early;
    end
    model.start(number, cycle);
    write_ctrl(CTRL_START | (number ? CTRL_OP : 0), 0);
    $display("[tb] cycle %0d: operation %0d started (%0d chunks per slice out), %0d remote peers started before",
             cycle, number, total_chunks() / NUM_SLICES, early);
    if (remote_skew >= 0) begin
      u_mac.plan(number, t_length, cycle, remote_skew);
    end
  endtask

  function automatic int total_chunks();
    int total;
    total = 0;
    for (int p = 0; p < NUM_PEERS; p++) begin
      total += model.chunks[p];
    end
    return total;
  endfunction

  function automatic int chunks_sent();
    int total;
    total = 0;
    for (int p = 0; p < NUM_PEERS; p++) begin
      total += model.tx_next[p];
    end
    return total;
  endfunction

  // Check every slice's counters against the model
  task automatic check_counters();
    bit [31:0] value;
    for (int s = 0; s < NUM_SLICES; s++) begin
      read_reg(REG_DROPS + 12'(4 * s), value);
      if (value != model.drops_reg(s)) begin
        bench_error($sformatf("DROPS_%0d reads %h, expected %h", s, value, model.drops_reg(s)));
      end
      read_reg(REG_ERR + 12'(4 * s), value);
      if (value != model.err_reg(s)) begin
        bench_error($sformatf("ERR_%0d reads %h, expected %h", s, value, model.err_reg(s)));
      end
    end
    $display("[tb] cycle %0d: error counters checked (drops %0d %0d %0d %0d)", cycle, model.drops[0], model.drops[1],
             model.drops[2], model.drops[3]);
  endtask

  // Wait for ACTIVE to fall, then for the last writes and credits
  task automatic wait_operation_done(int limit);
    bit [31:0] status;
    longint deadline;
    deadline = cycle + limit;
    forever begin
      read_status(status);
      if (!status[ST_ACTIVE]) begin
        break;
      end
      if (cycle > deadline) begin

        // End the run here, since every later step waits on this operation
        bench_error($sformatf("operation %0d still active after %0d cycles", model.op, limit));
        void'(model.check_complete(1));
        check_counters();
        finish_run();
      end
      wait_cycles(400);
    end

    // Check that every chunk had moved when ACTIVE fell
    for (int p = 0; p < NUM_PEERS; p++) begin
      if (model.gathers[p] != model.chunks[p] || model.tx_next[p] != model.chunks[p]
          || model.rx_base[p] != model.chunks[p] || model.credit[p] != CHUNKS_PER_PEER) begin
        bench_error($sformatf("ACTIVE fell with peer %0d unfinished: %0d chunks, %0d gathers, %0d sent, %0d received, %0d credits",
                              p, model.chunks[p], model.gathers[p], model.tx_next[p], model.rx_base[p],
                              model.credit[p]));
        break;
      end
    end

    // Let the port pipes drain
    for (int step = 0; step < 40 && model.check_complete(0) != 0; step++) begin
      wait_cycles(100);
    end
    void'(model.check_complete(1));
    model.complete();
    if (status[ST_OP] != model.op || !status[ST_STARTED] || status[ST_TABLE] != model.active_table) begin
      bench_error($sformatf("STATUS %h after operation %0d with table %0d", status, model.op, model.active_table));
    end
    $display("[tb] cycle %0d: operation %0d done", cycle, model.op);
  endtask

  task automatic wait_until_sent(int percent, int limit);
    longint deadline;
    deadline = cycle + limit;
    while (chunks_sent() * 100 < total_chunks() * percent && cycle < deadline) begin
      wait_cycles(20);
    end
  endtask

  // Cycles per 1,000 beats of one stream
  function automatic int stream_rate(string name, longint stamps[$]);
    bit ok;
    int rate;
    rate = rate_per_kbeat(stamps, ok);
    if (!ok) begin
      bench_error($sformatf("%s has only %0d beats, too few to measure", name, stamps.size()));
      return 0;
    end
    $display("[tb] %s: %0d beats, %0d cycles per 1000 beats", name, stamps.size(), rate);
    return rate;
  endfunction

  function automatic void uniform_chunks(output int chunks_of[NUM_PEERS], output int tail_of[NUM_PEERS], input int count);
    for (int p = 0; p < NUM_PEERS; p++) begin
      chunks_of[p] = count;
      tail_of[p] = 0;
    end
  endfunction

  task automatic run_workload();
    int chunks_of [NUM_PEERS];
    int tail_of [NUM_PEERS];
    int slowest;
    int rate;

    settings.gather_latency = 800;
    settings.fabric_min = 100;
    settings.fabric_max = 600;
    if (corrupt == "rate") begin
      settings.tx_ready_percent = 60;
    end
    uniform_chunks(chunks_of, tail_of, 8);
    for (int p = 3; p < NUM_PEERS; p += 4) begin
      tail_of[p] = 64;
    end
    table_layout(0, chunks_of, tail_of);
    load_table();
    swap_tables();
    start_operation(0, 100);
    wait_operation_done(12000);
    check_counters();

    // Report the slowest slice and direction
    slowest = 0;
    for (int s = 0; s < NUM_SLICES; s++) begin
      rate = stream_rate($sformatf("slice %0d transmit", s), u_mac.tx_stamps[s]);
      slowest = rate > slowest ? rate : slowest;
      rate = stream_rate($sformatf("slice %0d receive", s), u_mac.rx_stamps[s]);
      slowest = rate > slowest ? rate : slowest;
    end
    $display("FIGURE cycles_per_kbeat %0d", slowest);
    if (slowest > 1333) begin
      bench_error($sformatf("workload: %0d cycles per 1000 beats on the slowest stream, above the limit of 1333",
                            slowest));
    end
  endtask

  task automatic run_bist_pass(string label, bit [NUM_SRAMS-1:0] expected);
    bit [31:0] status;
    bit [31:0] value;
    longint start_cycle;
    bit busy_seen;

    start_cycle = cycle;
    write_ctrl(CTRL_BIST_START, 0);
    busy_seen = 0;
    forever begin
      read_status(status);
      busy_seen |= status[ST_BIST_BUSY];
      if (status[ST_BIST_DONE] && !status[ST_BIST_BUSY]) begin
        break;
      end
      if (cycle - start_cycle > 40000) begin
        bench_error($sformatf("%s: BIST not done after %0d cycles", label, cycle - start_cycle));
        return;
      end
      wait_cycles(300);
    end
    if (!busy_seen) begin
      bench_error($sformatf("%s: STATUS.BIST_BUSY never read 1", label));
    end
    if (status[ST_BIST_FAIL] != (expected != 0) || !status[ST_MBIST_MODE] || status[ST_ACTIVE]) begin
      bench_error($sformatf("%s: STATUS %h after BIST, expected fail %0d", label, status, expected != 0));
    end
    read_reg(REG_BIST_FAIL0, value);
    if (value != expected[31:0]) begin
      bench_error($sformatf("%s: BIST_FAIL0 %h, expected %h", label, value, expected[31:0]));
    end
    read_reg(REG_BIST_FAIL1, value);
    if (value != {30'h0, expected[33:32]}) begin
      bench_error($sformatf("%s: BIST_FAIL1 %h, expected %h", label, value, {30'h0, expected[33:32]}));
    end
    read_reg(REG_BIST_CYCLES, value);
    if (value == 0 || value >= 5000 || value > cycle - start_cycle) begin
      bench_error($sformatf("%s: BIST_CYCLES %0d, with %0d cycles from start to the last read", label, value,
                            cycle - start_cycle));
    end
    $display("[tb] cycle %0d: %s done, fail bits %h, %0d cycles", cycle, label, expected, value);
    if (label == "BIST") begin
      $display("FIGURE bist_cycles %0d", value);
    end
  endtask

  task automatic enter_bist_mode();
    bit [31:0] status;
    test_mbist_mode = 1;
    for (int attempt = 0; attempt < 20; attempt++) begin
      read_status(status);
      if (status[ST_MBIST_MODE]) begin
        return;
      end
    end
    bench_error("STATUS.MBIST_MODE never read 1");
  endtask

  // SRAMs named by a comma-separated list of indices and index ranges (a-b)
  function automatic bit [NUM_SRAMS-1:0] sram_set(string list);
    bit [NUM_SRAMS-1:0] result;
    int index;
    int low;
    int digits;
    result = '0;
    index = 0;
    low = -1;
    digits = 0;
    for (int i = 0; i <= list.len(); i++) begin
      if (i < list.len() && list[i] >= "0" && list[i] <= "9") begin
        index = 10 * index + (list[i] - "0");
        digits++;
      end else if (i < list.len() && list[i] == "-" && digits > 0 && low < 0) begin
        low = index;
        index = 0;
        digits = 0;
      end else if (i == list.len() || list[i] == ",") begin
        if (digits == 0 || index >= NUM_SRAMS || low > index) begin
          bench_error($sformatf("+expect_fail list %s names no SRAM at position %0d", list, i));
        end else begin
          for (int sram = (low < 0 ? index : low); sram <= index; sram++) begin
            result[sram] = 1;
          end
        end
        index = 0;
        low = -1;
        digits = 0;
      end else begin
        bench_error($sformatf("+expect_fail list %s has an unexpected character at position %0d", list, i));
      end
    end
    return result;
  endfunction

  task automatic run_bist();
    string list;
    int stuck_reads;
    bit [NUM_SRAMS-1:0] expected;
    bit [NUM_SRAMS-1:0] expected_later;
    bit [NUM_SRAMS-1:0] expected_last;
    bit [31:0] status;

    // Expect permanent faults in every pass, or with +sram_stuck_reads each group of faults in its own pass
    expected = '0;
    if ($value$plusargs("expect_fail=%s", list)) begin
      expected = sram_set(list);
    end
    expected_later = expected;
    expected_last = expected;
    if ($value$plusargs("sram_stuck_reads=%d", stuck_reads) && stuck_reads > 0) begin
      expected_later = '0;
      if ($value$plusargs("expect_fail_later=%s", list)) begin
        expected_later = sram_set(list);
      end
      expected_last = '0;
    end
    if (corrupt == "bist_clear") begin
      expected_later |= expected;
      expected_last |= expected_later;
    end
    $display("[tb] SRAMs expected to fail: %h in the first pass, %h in the second, %h in the third", expected,
             expected_later, expected_last);
    model.bist_fail = expected;

    enter_bist_mode();
    run_bist_pass("BIST", expected);

    // Offer traffic on every port while a second pass runs
    u_dma.offer_bist_traffic();
    for (int lane = 0; lane < NUM_SLICES; lane++) begin
      u_mac.force_chunk(16 * lane + 1, 0, 0, BEATS_PER_CHUNK, lane);
    end
    u_mac.extra_credit(2, 1, 0);
    wait_cycles(50);
    if (host_gd_tvalid !== 4'hf || net_rx_tvalid !== 4'hf || net_crin_valid !== 1'b1) begin
      bench_error("traffic was not offered during the second BIST pass");
    end
    run_bist_pass("BIST with traffic offered", expected_later);
    wait_cycles(100);
    if (u_check.handshakes_in_bist != 0) begin
      bench_error($sformatf("%0d handshakes while BIST ran", u_check.handshakes_in_bist));
    end
    u_dma.withdraw_bist_traffic();
    u_mac.withdraw_forced();
    $display("[tb] cycle %0d: no port handshake during BIST", cycle);

    // Check that a third pass clears the fail bits of the second
    run_bist_pass("BIST after the second pass", expected_last);

    // Leave BIST as the procedure asks
    wait_cycles(20);
    test_mbist_mode = 0;
    wait_cycles(20);
    core_reset(10);
    wait_cycles(20);

    // Check that the core reset ended the BIST status
    read_after_reset(REG_STATUS, status);
    if (status[ST_BIST_DONE] != (corrupt == "bist_done") || status[ST_BIST_BUSY] || status[ST_MBIST_MODE]) begin
      bench_error($sformatf("STATUS %h after the core reset that ends BIST", status));
    end
    $display("[tb] cycle %0d: STATUS %h after the core reset", cycle, status);
  endtask

  task automatic run_core_reset();
    int chunks_of [NUM_PEERS];
    int tail_of [NUM_PEERS];
    bit [31:0] value;
    bit [31:0] status;
    bit slverr;
    bit completed;
    int crin_before;
    int stale_before;
    longint deadline;

    settings.gather_latency = 300;
    settings.fabric_min = 100;
    settings.fabric_max = 500;
    uniform_chunks(chunks_of, tail_of, 6);
    for (int p = 0; p < NUM_PEERS; p += 5) begin
      tail_of[p] = 32;
    end
    for (int p = 3; p < NUM_PEERS; p += 4) begin
      chunks_of[p] = 0;
    end
    table_layout(1, chunks_of, tail_of);
    load_table();
    swap_tables();
    start_operation(0, 100);

    // Bank two credits of the next operation for every peer, which the reset must clear
    wait_until_sent(30, 12000);
    for (int p = 0; p < NUM_PEERS; p++) begin
      u_mac.extra_credit(p, 2, 1);
    end
    deadline = cycle + 5000;
    while (u_mac.credits_waiting(1) != 0 && cycle < deadline) begin
      wait_cycles(1);
    end
    if (u_mac.credits_waiting(1) != 0) begin
      bench_error("credits of the next operation not taken before the core reset");
    end

    // Reset in mid-traffic with gathers, chunks and credits in flight
    deadline = cycle + 5000;
    while ((u_dma.outstanding() < 4 || u_mac.credit_queue.size() == 0 || u_mac.in_flight() == 0)
           && cycle < deadline) begin
      wait_cycles(1);
    end
    if (cycle >= deadline) begin
      bench_error("no gathers, chunks and credits in flight together to reset in");
    end
    $display("[tb] cycle %0d: %0d gathers outstanding, %0d credit messages and %0d chunks in flight", cycle,
             u_dma.outstanding(), u_mac.credit_queue.size(), u_mac.in_flight());
    stale_before = u_dma.stale_beats;
    core_reset(12);
    u_mac.reset_remotes();
    if (corrupt == "bank_reset") begin
      for (int p = 0; p < NUM_PEERS; p++) begin
        model.bank[p] = 2;
      end
    end

    // Access in the first APB cycle after the reset ends
    @(posedge apb_clk);
    u_apb.access(0, REG_ID, '0, value, slverr, completed, 1);
    if (!completed || (!slverr && value != ID_VALUE)) begin
      bench_error($sformatf("first access after the core reset: completed %0d PSLVERR %0d data %h", completed,
                            slverr, value));
    end
    $display("[tb] cycle %0d: first access after the core reset ended with PSLVERR %0d", cycle, slverr);

    // Let stale data and chunks arrive before the restart
    crin_before = u_mac.crin_taken;
    wait_cycles(1500);
    read_after_reset(REG_STATUS, status);
    if (status[ST_ACTIVE] || status[ST_STARTED] || status[ST_TABLE]) begin
      bench_error($sformatf("STATUS %h after the core reset", status));
    end
    if (u_mac.crin_taken != crin_before) begin
      bench_error("net_crin took credit messages before a start");
    end
    $display("[tb] cycle %0d: %0d stale gather beats and %0d chunks dropped before the restart", cycle,
             u_dma.stale_beats - stale_before, model.drops[0] + model.drops[1] + model.drops[2] + model.drops[3]);

    // Restart with the other operation number on the table kept through the reset
    lo_known = 0;
    swap_tables();
    start_operation(1, 100);
    wait_operation_done(12000);
    check_counters();

    // Short core reset during a write of CTRL.START
    fork
      begin
        u_apb.access(1, REG_CTRL, CTRL_START, value, slverr, completed);
      end
      begin
        @(posedge apb_clk);
        @(posedge apb_clk);
        #2ns;
        core_rst_n = 0;
        model.core_reset();
        #4ns;
        core_rst_n = 1;
      end
    join
    if (!completed || !slverr) begin
      bench_error($sformatf("CTRL.START write across a core reset: completed %0d PSLVERR %0d", completed, slverr));
    end
    read_after_reset(REG_STATUS, status);
    wait_cycles(300);
    read_after_reset(REG_STATUS, status);
    if (status[ST_ACTIVE] || status[ST_STARTED]) begin
      bench_error($sformatf("STATUS %h after a START write cut by a core reset", status));
    end
    $display("[tb] cycle %0d: START write cut by a core reset had no effect", cycle);
  endtask

  task automatic run_apb_reset();
    int chunks_of [NUM_PEERS];
    int tail_of [NUM_PEERS];
    bit [31:0] value;
    bit slverr;
    bit completed;

    settings.gather_latency = 200;
    settings.fabric_min = 50;
    settings.fabric_max = 400;
    uniform_chunks(chunks_of, tail_of, 4);
    for (int p = 1; p < NUM_PEERS; p += 2) begin
      chunks_of[p] = 0;
    end
    table_layout(2, chunks_of, tail_of);
    load_table();
    swap_tables();
    start_operation(1, 100);
    wait_until_sent(20, 30000);

    // APB reset in the middle of a read
    fork
      begin
        u_apb.access(0, REG_DROPS, '0, value, slverr, completed);
      end
      begin
        @(posedge apb_clk);
        @(posedge apb_clk);
        #3.3ns;
        apb_rst_n = 0;
        $display("[tb] cycle %0d: APB reset during a read", cycle);
        repeat (3) @(posedge apb_clk);
        #4.1ns;
        apb_rst_n = 1;
      end
    join
    if (completed) begin
      bench_error("read completed although an APB reset came during it");
    end

    // Access in the first APB cycle after the reset ends
    u_apb.access(0, REG_ID, '0, value, slverr, completed, 1);
    if (!completed || slverr || value != ID_VALUE) begin
      bench_error($sformatf("first access after the APB reset: completed %0d PSLVERR %0d data %h", completed, slverr,
                            value));
    end
    u_apb.write_expect(REG_TABLE_INDEX, 32'h37, 0);
    u_apb.read_expect(REG_TABLE_INDEX, 32'h37, 32'hffff_ffff, 0);

    // APB reset in the middle of a write
    fork
      begin
        u_apb.access(1, REG_TABLE_INDEX, 32'h12, value, slverr, completed);
      end
      begin
        @(posedge apb_clk);
        @(posedge apb_clk);
        #6.7ns;
        apb_rst_n = 0;
        $display("[tb] cycle %0d: APB reset during a write", cycle);
        repeat (2) @(posedge apb_clk);
        #1.9ns;
        apb_rst_n = 1;
      end
    join
    u_apb.read(REG_TABLE_INDEX, value, slverr);
    if (slverr || (value != 32'h37 && value != 32'h12)) begin
      bench_error($sformatf("TABLE_INDEX reads %h after a write cut by an APB reset", value));
    end
    lo_known = 0;

    wait_operation_done(12000);
    check_counters();
  endtask

  task automatic run_operations();
    int chunks_of [NUM_PEERS];
    int tail_of [NUM_PEERS];
    int late_peers [3] = '{5, 27, 49};
    int slow_peers [3] = '{11, 30, 51};

    settings.gather_latency = 300;
    settings.fabric_min = 100;
    settings.fabric_max = 600;
    settings.credit_min = 50;
    settings.credit_max = 500;

    // Three peers return credits late and start the next operation at once
    foreach (late_peers[index]) begin
      settings.return_delay[late_peers[index]] = 1500;
      settings.start_delay[late_peers[index]] = 0;
    end

    // First operation on table A
    uniform_chunks(chunks_of, tail_of, 3);
    for (int p = 0; p < NUM_PEERS; p += 3) begin
      tail_of[p] = 16 * (p % 16);
    end
    for (int p = 2; p < NUM_PEERS; p += 4) begin
      chunks_of[p] = 0;
    end
    table_layout(3, chunks_of, tail_of);
    load_table();
    swap_tables();
    start_operation(0, 200);

    // Load table B, with fewer peers, while the first operation runs
    for (int p = 0; p < NUM_PEERS; p++) begin
      chunks_of[p] = (p % 3 == 0) ? 1 + (p % 4) : 0;
      tail_of[p] = (p % 2) ? 48 : 0;
    end
    table_layout(4, chunks_of, tail_of);
    while (!all_remotes_started()) begin
      wait_cycles(50);
    end

    // Remote engines move on to the next operation when their own part is done, three of them late
    foreach (slow_peers[index]) begin
      settings.start_delay[slow_peers[index]] = 3500;
    end
    u_mac.plan(1, t_length, cycle, 3000);
    load_table();
    wait_operation_done(12000);
    check_counters();
    swap_tables();
    start_operation(1, -1);
    while (!all_remotes_started()) begin
      wait_cycles(50);
    end
    u_mac.plan(0, t_length, cycle, 2000);
    wait_operation_done(12000);
    check_counters();

    // Third operation on the same table
    start_operation(0, -1);
    wait_operation_done(12000);
    check_counters();

    // Check that the run met what it is for
    $display("[tb] %0d credit messages of an operation came after their sender had started the next one",
             u_mac.late_credits);
    if (u_mac.late_credits == 0 || early_starts == 0 || late_starts == 0) begin
      bench_error($sformatf("operations run covered %0d late credits, %0d early and %0d late remote starts",
                            u_mac.late_credits, early_starts, late_starts));
    end
  endtask

  function automatic bit all_remotes_started();
    for (int p = 0; p < NUM_PEERS; p++) begin
      if (u_mac.plan_pending[p]) begin
        return 0;
      end
    end
    return 1;
  endfunction

  task automatic run_credits();
    int chunks_of [NUM_PEERS];
    int tail_of [NUM_PEERS];
    longint first;
    longint deadline;
    int held_back;
    longint blocked_stamps [$];
    int rate;

    settings.gather_latency = 800;
    settings.fabric_min = 100;
    settings.fabric_max = 400;
    for (int p = 0; p < NUM_PEERS; p++) begin
      chunks_of[p] = p < 16 ? 12 : (p < 48 ? 3 : 2);
      tail_of[p] = 0;
    end
    chunks_of[20] = 6;
    chunks_of[37] = 20;
    chunks_of[50] = 0;

    // Peer 0 withholds its grant, peer 20 grants one credit first, peer 37 delays its chunk 0
    settings.grant_held[0] = 1;
    settings.grant_first[20] = 1;
    settings.grant_rest_delay[20] = 8000;
    settings.chunk0_delay[37] = 3000;
    table_layout(5, chunks_of, tail_of);
    load_table();
    swap_tables();
    start_operation(0, 0);

    // Overflow the count of peer 50 once its grant is in
    deadline = cycle + 5000;
    while ((u_mac.plan_pending[50] || model.credit[50] < CHUNKS_PER_PEER) && cycle < deadline) begin
      wait_cycles(10);
    end
    u_mac.extra_credit(50, 1, 0);

    // Fill the bank of peer 40 for the next operation, then overflow it twice
    u_mac.extra_credit(40, CHUNKS_PER_PEER, 1);
    u_mac.extra_credit(40, 3, 1);
    u_mac.extra_credit(40, 1, 1);
    if (corrupt == "bank_overflow") begin
      model.credit_overflow(2);
    end

    // Let the other peers of slice 0 finish while peer 0 has no credit
    first = u_mac.tx_stamps[0].size();
    deadline = cycle + 20000;
    held_back = 0;
    for (int p = 1; p < 16; p++) begin
      while (model.tx_next[p] < chunks_of[p] && cycle < deadline) begin
        wait_cycles(50);
        if (model.rx_base[37] == 0 && model.rx_accepted[37] > held_back) begin
          held_back = model.rx_accepted[37];
        end
      end
    end

    // Check that peer 20 sent on single credits and peer 37 held its window
    if (model.gathers[20] < 2 || model.credits_in[20] >= CHUNKS_PER_PEER) begin
      bench_error($sformatf("peer 20 had %0d gathers on %0d credits", model.gathers[20], model.credits_in[20]));
    end
    if (held_back < 10) begin
      bench_error($sformatf("peer 37 had only %0d chunks in while its chunk 0 was late", held_back));
    end
    $display("[tb] cycle %0d: peer 20 sent %0d chunks one credit at a time, peer 37 had %0d chunks in before chunk 0",
             cycle, model.gathers[20], held_back);
    if (model.gathers[0] != 0) begin
      bench_error($sformatf("peer 0 had %0d gathers with no credit", model.gathers[0]));
    end
    for (int index = first; index < u_mac.tx_stamps[0].size(); index++) begin
      blocked_stamps.push_back(u_mac.tx_stamps[0][index]);
    end
    rate = stream_rate("slice 0 transmit with peer 0 blocked", blocked_stamps);
    if (rate > 1333) begin
      bench_error($sformatf("slice 0 sends at %0d cycles per 1000 beats with one peer blocked", rate));
    end
    u_mac.release_grant(0);
    $display("[tb] cycle %0d: grant of peer 0 released", cycle);

    wait_operation_done(20000);
    check_counters();
    if (!model.cr_overflow[3] || model.cr_overflows[2] < 2) begin
      bench_error($sformatf("model saw %0d credit overflows on slice 3 and %0d on slice 2, expected 1 and 2",
                            model.cr_overflows[3], model.cr_overflows[2]));
    end
  endtask

  task automatic run_rx_errors();
    int chunks_of [NUM_PEERS];
    int tail_of [NUM_PEERS];
    int started_before;
    longint deadline;

    settings.gather_latency = 200;
    settings.fabric_min = 50;
    settings.fabric_max = 300;
    uniform_chunks(chunks_of, tail_of, 3);
    chunks_of[5] = CHUNKS_PER_PEER + 2;
    chunks_of[9] = 4;
    tail_of[9] = 80;
    settings.chunk0_delay[5] = 6000;
    settings.send_limit[17] = 2;
    settings.send_limit[18] = 2;
    table_layout(6, chunks_of, tail_of);
    load_table();
    swap_tables();

    // Chunks before a start
    started_before = u_mac.rx_chunks_started;
    u_mac.inject(3, 0, 0, BEATS_PER_CHUNK);
    u_mac.inject(40, 1, 0, BEATS_PER_CHUNK);
    deadline = cycle + 3000;
    while (u_mac.rx_chunks_started < started_before + 2 && cycle < deadline) begin
      wait_cycles(10);
    end
    if (u_mac.rx_chunks_started < started_before + 2) begin
      bench_error("the engine took no chunks before the first start");
    end
    wait_cycles(100);
    $display("[tb] cycle %0d: chunks before a start sent", cycle);

    start_operation(0, 50);

    // Wrong operation and beyond the chunk count
    u_mac.inject(12, 0, 1, BEATS_PER_CHUNK);
    u_mac.inject(9, 4, 0, BEATS_PER_CHUNK);

    // Duplicate below the window base
    deadline = cycle + 20000;
    while (model.rx_base[9] < 4 && cycle < deadline) begin
      wait_cycles(20);
    end
    u_mac.inject(9, 1, 0, BEATS_PER_CHUNK);

    // Out of window and duplicate inside the window while chunk 0 is late
    while ((model.rx_accepted[5] < CHUNKS_PER_PEER - 1 || model.rx_base[5] != 0) && cycle < deadline) begin
      wait_cycles(20);
    end
    if (model.rx_base[5] != 0 || model.rx_accepted[5] < CHUNKS_PER_PEER - 1) begin
      bench_error($sformatf("peer 5 window: base %0d with %0d chunks in, expected base 0 with %0d in",
                            model.rx_base[5], model.rx_accepted[5], CHUNKS_PER_PEER - 1));
    end
    u_mac.inject(5, CHUNKS_PER_PEER, 0, BEATS_PER_CHUNK);
    u_mac.inject(5, 10, 0, BEATS_PER_CHUNK);
    $display("[tb] cycle %0d: duplicate, out-of-window, beyond-count and wrong-operation chunks sent", cycle);

    // Two lanes with chunks for one slice at once
    deadline = cycle + 20000;
    while (u_mac.in_flight() != 0 && cycle < deadline) begin
      wait_cycles(20);
    end
    u_mac.remote_credit[17]--;
    u_mac.remote_credit[18]--;
    u_mac.force_chunk(17, 2, 0, chunk_beats(t_length[17], 2), 0);
    u_mac.force_chunk(18, 2, 0, chunk_beats(t_length[18], 2), 3);
    u_mac.force_chunk(33, 7, 0, BEATS_PER_CHUNK, 1);
    u_mac.force_chunk(34, 0, 1, BEATS_PER_CHUNK, 2);

    // Queue a second chunk behind each of three, so that the lanes must take turns
    u_mac.force_chunk(20, 0, 1, BEATS_PER_CHUNK, 0);
    u_mac.force_chunk(21, 1, 1, 5, 3);
    u_mac.force_chunk(35, 0, 1, BEATS_PER_CHUNK, 1);
    deadline = cycle + 5000;
    while (u_mac.forced_done < 7 && cycle < deadline) begin
      wait_cycles(20);
    end
    if (u_mac.forced_done < 7) begin
      bench_error($sformatf("only %0d of 7 chunks on shared lanes were taken", u_mac.forced_done));
    end
    $display("[tb] cycle %0d: two lanes with chunks for one slice served in turn", cycle);

    wait_operation_done(15000);
    check_counters();

    // Clear the counters
    write_ctrl(CTRL_ERR_CLEAR, 0);
    model.err_clear();
    check_counters();
  endtask

  task automatic run_backpressure();
    int chunks_of [NUM_PEERS];
    int tail_of [NUM_PEERS];

    settings.gather_latency = 60;
    settings.gather_jitter = 300;
    settings.gq_ready_percent = 60;
    settings.wr_ready_percent = 50;
    settings.tx_ready_percent = 50;
    settings.crout_ready_percent = 40;
    settings.gd_gap_percent = 30;
    settings.rx_gap_percent = 30;
    settings.crin_gap_percent = 30;
    settings.fabric_min = 50;
    settings.fabric_max = 300;
    settings.credit_min = 20;
    settings.credit_max = 200;
    for (int p = 0; p < NUM_PEERS; p++) begin
      chunks_of[p] = 2 + (p % 2);
      tail_of[p] = 48 * (p % 5);
    end

    // Let every peer of slice 0 queue several chunks, and one peer of slice 3 more than a window
    for (int p = 0; p < PEERS_PER_SLICE; p++) begin
      chunks_of[p] = 6;
    end
    chunks_of[49] = CHUNKS_PER_PEER + 8;
    table_layout(7, chunks_of, tail_of);
    load_table();
    swap_tables();

    // Hold every transmit lane from the start, so that each peer queues chunks behind the ones picked first
    settings.tx_stall_from = cycle + 1;
    settings.tx_stall_to = cycle + 2000;
    start_operation(0, 100);
    wait_operation_done(20000);
    check_counters();
  endtask

  // Short chunks on every staging stream at once
  task automatic run_staging();
    int chunks_of [NUM_PEERS];
    int tail_of [NUM_PEERS];
    int operations;
    int long_chunks;
    int tail_beats;
    int mix_seed;
    int mix_operations;

    settings.gather_latency = 40;
    settings.gather_jitter = 200;
    settings.fabric_min = 20;
    settings.fabric_max = 200;
    settings.credit_min = 20;
    settings.credit_max = 100;
    settings.wr_ready_percent = 70;
    settings.tx_ready_percent = 80;
    operations = 2;
    long_chunks = 2;
    tail_beats = 1;
    mix_seed = 1034;
    mix_operations = 2;

    // Take traffic settings from plusargs where given
    void'($value$plusargs("stage_latency=%d", settings.gather_latency));
    void'($value$plusargs("stage_jitter=%d", settings.gather_jitter));
    void'($value$plusargs("stage_fabric=%d", settings.fabric_max));
    void'($value$plusargs("stage_wr_ready=%d", settings.wr_ready_percent));
    void'($value$plusargs("stage_tx_ready=%d", settings.tx_ready_percent));
    void'($value$plusargs("stage_operations=%d", operations));
    void'($value$plusargs("stage_long=%d", long_chunks));
    void'($value$plusargs("stage_tail=%d", tail_beats));

    // Every peer sends full chunks and then a chunk of a few beats
    for (int p = 0; p < NUM_PEERS; p++) begin
      chunks_of[p] = long_chunks + 1;
      tail_of[p] = 256 - 16 * tail_beats;
    end
    table_layout(9, chunks_of, tail_of);
    load_table();
    swap_tables();
    for (int number = 0; number < operations; number++) begin
      start_operation(number % 2, 50);
      wait_operation_done(15000);
      check_counters();
    end

    // Run a second mix of three full chunks and a half chunk a peer from its own seed
    // Keep the seed. It was picked by a search because its second operation ends with the scatter
    // read's two halves apart in a way that a wrong half-lead count turns into a hang.
    void'($value$plusargs("stage_mix_seed=%d", mix_seed));
    void'($value$plusargs("stage_mix_operations=%d", mix_operations));
    if (mix_operations > 0) begin
      $display("[tb] cycle %0d: second mix, seed %0d", cycle, mix_seed);
      rng = new(mix_seed);
      settings.gather_latency = 126;
      settings.gather_jitter = 251;
      settings.fabric_max = 702;
      settings.wr_ready_percent = 87;
      settings.tx_ready_percent = 43;
      for (int p = 0; p < NUM_PEERS; p++) begin
        chunks_of[p] = 4;
        tail_of[p] = 128;
      end
      table_layout(9, chunks_of, tail_of);
      load_table();
      swap_tables();
      for (int number = operations; number < operations + mix_operations; number++) begin
        start_operation(number % 2, 50);
        wait_operation_done(15000);
        check_counters();
      end
    end
  endtask

  task automatic run_apb_regs();
    int chunks_of [NUM_PEERS];
    int tail_of [NUM_PEERS];
    bit [31:0] value;
    bit [31:0] status;
    int read_back [6] = '{96, 97, 98, 99, 135, 226};
    longint deadline;
    bit [11:0] unmapped [7] = '{12'h018, 12'h01c, 12'h04c, 12'h050, 12'h0fc, 12'h800, 12'hffc};
    bit [11:0] read_only [13] = '{REG_ID, REG_STATUS, REG_BIST_FAIL0, REG_BIST_FAIL1, REG_BIST_CYCLES,
                                  REG_DROPS, REG_DROPS + 12'h4, REG_DROPS + 12'h8, REG_DROPS + 12'hc,
                                  REG_ERR, REG_ERR + 12'h4, REG_ERR + 12'h8, REG_ERR + 12'hc};

    // Identity, read-only and unmapped registers
    u_apb.read_expect(REG_ID, ID_VALUE, 32'hffff_ffff, 0);
    for (int index = 0; index < 13; index++) begin
      u_apb.write_expect(read_only[index], 32'hffff_ffff, 1);
    end
    for (int index = 0; index < 7; index++) begin
      u_apb.read_expect(unmapped[index], '0, '0, 1);
      u_apb.write_expect(unmapped[index], 32'h1, 1);
    end
    u_apb.read_expect(REG_ID, ID_VALUE, 32'hffff_ffff, 0);
    $display("[tb] cycle %0d: read-only and unmapped addresses refused", cycle);

    // Commands that combine START, SWAP and BIST_START
    write_ctrl(CTRL_START | CTRL_SWAP, 1);
    write_ctrl(CTRL_START | CTRL_BIST_START, 1);
    write_ctrl(CTRL_SWAP | CTRL_BIST_START, 1);
    write_ctrl(CTRL_START | CTRL_SWAP | CTRL_BIST_START | CTRL_OP, 1);
    write_ctrl(CTRL_BIST_START, 1);
    read_status(status);
    if (status[ST_ACTIVE] || status[ST_STARTED] || status[ST_TABLE] || status[ST_BIST_BUSY] || status[ST_MBIST_MODE]) begin
      bench_error($sformatf("STATUS %h after refused commands", status));
    end

    // Table load with high bits set, then read back
    for (int p = 0; p < NUM_PEERS; p++) begin
      chunks_of[p] = (p % 8 == 0) ? 1 + (p % 3) : 0;
      tail_of[p] = 16 * (p % 4);
    end
    t_junk = 32'h5a00_00a5;
    table_layout(8, chunks_of, tail_of);
    load_table();
    foreach (read_back[position]) begin
      int index;
      index = read_back[position];
      u_apb.write_expect(REG_TABLE_INDEX, index, 0);
      u_apb.read_expect(REG_TABLE_INDEX, index, 32'hffff_ffff, 0);
      u_apb.read_expect(REG_TABLE_LO, model.shadow_word(index)[31:0], 32'hffff_ffff, 0);
      u_apb.read_expect(REG_TABLE_HI, model.shadow_word(index)[63:32], 32'hffff_ffff, 0);
    end

    // A held low half is not visible until the high half commits it
    u_apb.write_expect(REG_TABLE_INDEX, 192, 0);
    u_apb.write_expect(REG_TABLE_LO, 32'h1234_5670, 0);
    u_apb.read_expect(REG_TABLE_LO, model.shadow_word(192)[31:0], 32'hffff_ffff, 0);
    u_apb.write_expect(REG_TABLE_HI, model.shadow_word(192)[63:32], 0);
    model.table_write(192, {model.shadow_word(192)[63:32], 32'h1234_5670});
    u_apb.read_expect(REG_TABLE_LO, 32'h1234_5670, 32'hffff_ffff, 0);
    lo_known = 0;
    write_table_word(192, {16'h0, t_send[48][47:0]});
    $display("[tb] cycle %0d: table read back", cycle);

    // Swap and run with peer 0 holding back its grant
    swap_tables();
    read_status(status);
    if (status[ST_TABLE] != 1) begin
      bench_error($sformatf("STATUS %h after a swap", status));
    end
    settings.grant_held[0] = 1;
    start_operation(1, 50);
    wait_cycles(200);
    read_status(status);
    if (!status[ST_ACTIVE] || status[ST_OP] != 1 || !status[ST_STARTED] || status[ST_TABLE] != 1) begin
      bench_error($sformatf("STATUS %h during operation 1", status));
    end
    u_apb.read_expect(REG_CTRL, CTRL_OP, 32'hffff_ffff, 0);

    // Commands refused while active
    write_ctrl(CTRL_START, 1);
    write_ctrl(CTRL_START | CTRL_OP, 1);
    write_ctrl(CTRL_SWAP, 1);
    write_ctrl(CTRL_BIST_START, 1);

    // A table write while active reaches the shadow table
    write_table_word(13, 64'h0000_3333_4444_5550);
    u_apb.write_expect(REG_TABLE_INDEX, 13, 0);
    u_apb.read_expect(REG_TABLE_LO, 32'h4444_5550, 32'hffff_ffff, 0);
    u_apb.read_expect(REG_TABLE_HI, 32'h0000_3333, 32'hffff_ffff, 0);

    // Overflow the count of peer 63 once its grant is in
    deadline = cycle + 5000;
    while ((u_mac.plan_pending[63] || model.credit[63] < CHUNKS_PER_PEER) && cycle < deadline) begin
      wait_cycles(10);
    end
    u_mac.extra_credit(63, 2, 1);
    u_mac.release_grant(0);
    wait_operation_done(12000);
    check_counters();
    read_status(status);
    if (status[ST_TABLE] != 1) begin
      bench_error($sformatf("STATUS %h: table changed by a refused swap", status));
    end
    write_ctrl(CTRL_ERR_CLEAR, 0);
    model.err_clear();
    check_counters();
    $display("[tb] cycle %0d: commands refused while active", cycle);

    // BIST commands
    write_ctrl(CTRL_BIST_START, 1);
    enter_bist_mode();
    write_ctrl(CTRL_START, 1);
    u_apb.write_expect(REG_TABLE_INDEX, 3, 0);
    u_apb.read_expect(REG_TABLE_LO, '0, '0, 1);
    u_apb.write_expect(REG_TABLE_HI, '0, 1);
    write_ctrl(CTRL_BIST_START, 0);
    write_ctrl(CTRL_BIST_START, 1);
    write_ctrl(CTRL_SWAP, 1);
    write_ctrl(CTRL_START, 1);
    read_status(status);
    if (!status[ST_BIST_BUSY] || status[ST_TABLE] != 1) begin
      bench_error($sformatf("STATUS %h while BIST runs", status));
    end
    while (!status[ST_BIST_DONE] || status[ST_BIST_BUSY]) begin
      wait_cycles(300);
      read_status(status);
    end
    u_apb.read_expect(REG_BIST_FAIL0, '0, 32'hffff_ffff, 0);
    u_apb.read_expect(REG_BIST_FAIL1, '0, 32'hffff_ffff, 0);
    read_reg(REG_BIST_CYCLES, value);
    if (value == 0 || value >= 5000) begin
      bench_error($sformatf("BIST_CYCLES reads %0d", value));
    end
    test_mbist_mode = 0;
    wait_cycles(20);
    $display("[tb] cycle %0d: BIST commands checked", cycle);

    // Accesses during a core reset
    to_low_phase();
    core_rst_n = 0;
    model.core_reset();
    wait_cycles(10);
    u_apb.read_expect(REG_ID, '0, '0, 1);
    u_apb.write_expect(REG_TABLE_INDEX, 32'h99, 1);
    write_ctrl(CTRL_START, 1);
    to_low_phase();
    core_rst_n = 1;
    read_after_reset(REG_TABLE_INDEX, value);
    if (value == 32'h99) begin
      bench_error("TABLE_INDEX took a write made during the core reset");
    end
    read_after_reset(REG_STATUS, status);
    if (status[ST_ACTIVE] || status[ST_STARTED] || status[ST_TABLE]) begin
      bench_error($sformatf("STATUS %h after a core reset", status));
    end
    $display("[tb] cycle %0d: accesses during a core reset refused", cycle);
  endtask

  // Select and run one test

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    bench_init(seed);
    t_junk = '0;
    lo_known = 0;
    watchdog_cycles = 0;
    trace = $test$plusargs("trace");
    if ($value$plusargs("gather_latency=%d", gather_latency_override)) begin
      $display("[tb] gather read latency %0d cycles in every run", gather_latency_override);
    end
    if ($value$plusargs("corrupt=%s", corrupt)) begin
      $display("[tb] the bench corrupts %s traffic on purpose, so this run must fail", corrupt);
    end
    model.trace_gathers = trace;
    if (corrupt == "pick") begin
      model.pick_margin = -1000000;
    end
    if ($value$plusargs("grant_delay=%d", settings.grant_delay)) begin
      $display("[tb] remote engines grant %0d cycles after their start", settings.grant_delay);
    end
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    case (test_name)
      "workload": watchdog_cycles = 60000;
      "bist": watchdog_cycles = 30000;
      "core_reset": watchdog_cycles = 80000;
      "apb_reset": watchdog_cycles = 60000;
      "operations": watchdog_cycles = 120000;
      "credits": watchdog_cycles = 80000;
      "rx_errors": watchdog_cycles = 80000;
      "backpressure": watchdog_cycles = 70000;
      "apb_regs": watchdog_cycles = 80000;
      "staging": watchdog_cycles = 60000;
      default: begin
        watchdog_cycles = 1000;
        bench_error($sformatf("no run named %s", test_name));
      end
    endcase
    #1ps;
    $display("[tb] run %s, seed %0d", test_name, seed);
    power_on_reset();
    case (test_name)
      "workload": run_workload();
      "bist": run_bist();
      "core_reset": run_core_reset();
      "apb_reset": run_apb_reset();
      "operations": run_operations();
      "credits": run_credits();
      "rx_errors": run_rx_errors();
      "backpressure": run_backpressure();
      "apb_regs": run_apb_regs();
      "staging": run_staging();
      default: ;
    endcase
    wait_cycles(50);
    finish_run();
  end

endmodule
