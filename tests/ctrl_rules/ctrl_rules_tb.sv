// CTRL write rules at the APB port

module ctrl_rules_tb;

  import a2a_pkg::*;
  import a2a_ref_pkg::*;
  import a2a_tb_pkg::*;

  localparam bit [11:0] REG_CTRL = 12'h004;
  localparam bit [11:0] REG_STATUS = 12'h008;
  localparam bit [11:0] REG_DROPS = 12'h020;
  localparam bit [11:0] REG_TABLE_INDEX = 12'h040;
  localparam bit [11:0] REG_TABLE_LO = 12'h044;
  localparam bit [11:0] REG_TABLE_HI = 12'h048;

  // CTRL bits
  localparam int C_START = 0;
  localparam int C_OP = 1;
  localparam int C_SWAP = 2;
  localparam int C_BIST = 3;
  localparam int C_CLEAR = 4;

  // STATUS bits
  localparam int ST_ACTIVE = 0;
  localparam int ST_OP = 1;
  localparam int ST_TABLE = 2;
  localparam int ST_BIST_BUSY = 3;
  localparam int ST_BIST_DONE = 4;
  localparam int ST_BIST_FAIL = 5;
  localparam int ST_MBIST_MODE = 6;
  localparam int ST_STARTED = 7;

  // Chunks a peer
  localparam int CHUNKS = 2;

  // Cycles after a BIST start within which a write is still judged as one made while BIST runs,
  // if STATUS.BIST_BUSY reads 1 after it
  localparam int BIST_MIN_CYCLES = 2000;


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

  // STATUS that the writes so far should leave
  bit [7:0] expected;

  // Writes judged, over all states
  int refused_checked;
  int accepted_checked;
  int clears_armed;
  int clears_unarmed;
  int bist_retries;

  // Outcome of a CTRL write by the rules of the CTRL table, 1 for PSLVERR
  function automatic bit refused(bit [4:0] command, bit [7:0] status);
    int commands;
    commands = int'(command[C_START]) + int'(command[C_SWAP]) + int'(command[C_BIST]);
    if (commands > 1) begin
      return 1;
    end
    if (command[C_START] && (status[ST_ACTIVE] || status[ST_BIST_BUSY] || status[ST_MBIST_MODE]
                             || (status[ST_STARTED] && command[C_OP] == status[ST_OP]))) begin
      return 1;
    end
    if (command[C_SWAP] && (status[ST_ACTIVE] || status[ST_BIST_BUSY])) begin
      return 1;
    end
    if (command[C_BIST] && (status[ST_ACTIVE] || status[ST_BIST_BUSY] || !status[ST_MBIST_MODE])) begin
      return 1;
    end
    return 0;
  endfunction

  function automatic string command_text(bit [4:0] command);
    string text;
    text = "";
    if (command[C_START]) text = {text, " START"};
    if (command[C_OP]) text = {text, " OP"};
    if (command[C_SWAP]) text = {text, " SWAP"};
    if (command[C_BIST]) text = {text, " BIST_START"};
    if (command[C_CLEAR]) text = {text, " ERR_CLEAR"};
    if (text == "") text = " none";
    return $sformatf("%02h (%s)", command, text.substr(1, text.len() - 1));
  endfunction

  task automatic read_status(output bit [7:0] status);
    bit [31:0] word;
    bit slverr;
    u_apb.read(REG_STATUS, word, slverr);
    if (slverr) begin
      bench_error("read of STATUS ended with PSLVERR");
    end
    status = word[7:0];
  endtask

  // Compare DROPS_s of every slice with the model
  task automatic check_drops(string where);
    bit [31:0] word;
    bit slverr;
    for (int s = 0; s < NUM_SLICES; s++) begin
      u_apb.read(REG_DROPS + 12'(4 * s), word, slverr);
      if (slverr) begin
        bench_error($sformatf("%s: read of DROPS_%0d ended with PSLVERR", where, s));
      end else if (word != model.drops_reg(s)) begin
        bench_error($sformatf("%s: DROPS_%0d reads %0d, expected %0d", where, s, word, model.drops_reg(s)));
      end
    end
  endtask

  function automatic bit drops_armed();
    for (int s = 0; s < NUM_SLICES; s++) begin
      if (model.drops_reg(s) == 0) begin
        return 0;
      end
    end
    return 1;
  endfunction

  // Send one chunk to each slice that the engine must drop, so that a clear can be seen
  task automatic arm_drops(bit number);
    int started_before;
    longint deadline;
    started_before = u_mac.rx_chunks_started;
    for (int s = 0; s < NUM_SLICES; s++) begin
      u_mac.inject(PEERS_PER_SLICE * s + 3, 0, number, BEATS_PER_CHUNK);
    end
    deadline = cycle + 5000;
    while (u_mac.rx_chunks_started < started_before + NUM_SLICES && cycle < deadline) begin
      wait_cycles(10);
    end
    if (u_mac.rx_chunks_started < started_before + NUM_SLICES) begin
      bench_error($sformatf("only %0d of %0d chunks to be dropped were taken", u_mac.rx_chunks_started - started_before,
                            NUM_SLICES));
    end
    wait_cycles(200);
    check_drops("chunks to be dropped");
    if (!drops_armed()) begin
      bench_error("DROPS_s not armed for the clear checks");
    end
    $display("ctrl_rules: cycle %0d: one chunk of operation %0d dropped on each slice", cycle, number);
  endtask

  // Write one command and check PSLVERR, then STATUS under mask and, for a clear, the counters.
  // Returns the STATUS read after the write.
  task automatic try_command(string state, bit [4:0] command, bit [7:0] mask, output bit [7:0] after);
    bit slverr;
    bit expect_refused;
    bit armed;

    expect_refused = refused(command, expected);
    armed = drops_armed();
    u_apb.write(REG_CTRL, 32'(command), slverr);
    if (slverr != expect_refused) begin
      bench_error($sformatf("%s: CTRL write %s ended with PSLVERR %0d, expected %0d (STATUS was %02h)", state,
                            command_text(command), slverr, expect_refused, expected));
    end

    // Effects of an accepted command that keeps the state
    if (!expect_refused) begin
      if (command[C_SWAP]) begin
        expected[ST_TABLE] = !expected[ST_TABLE];
        model.swap();
      end
      if (command[C_CLEAR]) begin
        model.err_clear();
      end
      accepted_checked++;
    end else begin
      refused_checked++;
      if (command[C_CLEAR]) begin
        if (armed) begin
          clears_armed++;
        end else begin
          clears_unarmed++;
        end
      end
    end

    read_status(after);
    if ((after & mask) != (expected & mask)) begin
      bench_error($sformatf("%s: STATUS %02h after CTRL write %s, expected %02h under mask %02h", state, after,
                            command_text(command), expected, mask));
    end
    if (command[C_CLEAR]) begin
      check_drops($sformatf("%s, after CTRL write %s", state, command_text(command)));
    end
  endtask

  // Write every command that the state refuses, then those it accepts and keeps the state with,
  // clears last. Starts are left to the state's exit.
  task automatic run_state(string state, bit with_clears);
    bit [7:0] status;
    bit [7:0] after;
    int refusals;
    int accepts;
    int left;

    read_status(status);
    if (status != expected) begin
      bench_error($sformatf("%s: STATUS %02h on entry, expected %02h", state, status, expected));
      expected = status;
    end
    refusals = 0;
    accepts = 0;
    left = 0;
    for (int c = 0; c < 32; c++) begin
      if (refused(5'(c), expected)) begin
        try_command(state, 5'(c), 8'hff, after);
        refusals++;
      end
    end
    for (int pass = 0; pass < 2; pass++) begin
      for (int c = 0; c < 32; c++) begin
        bit [4:0] command;
        command = 5'(c);
        if (refused(command, expected) || command[C_CLEAR] != (pass == 1)) begin
          continue;
        end
        if (command[C_START] || command[C_BIST] || (command[C_CLEAR] && !with_clears)) begin
          left++;
          continue;
        end
        try_command(state, command, 8'hff, after);
        accepts++;
      end
    end
    $display("ctrl_rules: cycle %0d: %s: %0d refused and %0d accepted commands checked, %0d accepted left out",
             cycle, state, refusals, accepts, left);
  endtask

  // Load both tables with one layout, so that an accepted swap leaves the walker's table as it was
  longint lengths [NUM_PEERS];

  task automatic load_shadow();
    bit [63:0] word;
    apb_half = 0.5;
    for (int p = 0; p < NUM_PEERS; p++) begin
      lengths[p] = 256 * CHUNKS;
      for (int field = 0; field < 4; field++) begin
        case (field)
          0: word = 64'h1000_0000_0000 + 64'(p) * 64'h40_0000;
          1: word = 64'h2000_0000_0000 + 64'(p) * 64'h40_0000;
          2: word = 64'd256;
          default: word = 64'(lengths[p]);
        endcase
        u_apb.write_expect(REG_TABLE_INDEX, 4 * p + field, 0);
        u_apb.write_expect(REG_TABLE_LO, word[31:0], 0);
        u_apb.write_expect(REG_TABLE_HI, word[63:32], 0);
        model.table_write(4 * p + field, word);
      end
    end
    apb_half = 5.0;
  endtask

  task automatic load_tables();
    load_shadow();
    u_apb.write_expect(REG_CTRL, 32'h1 << C_SWAP, 0);
    model.swap();
    expected[ST_TABLE] = !expected[ST_TABLE];
    load_shadow();
    $display("ctrl_rules: cycle %0d: both tables loaded, %0d chunks a peer", cycle, CHUNKS);
  endtask

  // Start an operation with an accepted CTRL write
  task automatic start_operation(bit number, bit [4:0] command);
    if (command[C_CLEAR]) begin
      model.err_clear();
    end
    model.start(number, cycle);
    u_apb.write_expect(REG_CTRL, 32'(command), 0);
    u_mac.plan(number, lengths, cycle, 100);
    expected[ST_ACTIVE] = 1;
    expected[ST_OP] = number;
    expected[ST_STARTED] = 1;
    accepted_checked++;
    $display("ctrl_rules: cycle %0d: operation %0d started by CTRL write %s", cycle, number, command_text(command));
  endtask

  // Poll STATUS until ACTIVE falls, then check that the operation is complete
  task automatic finish_operation(bit number);
    bit [7:0] status;
    longint deadline;
    deadline = cycle + 40000;
    do begin
      read_status(status);
    end while (status[ST_ACTIVE] && cycle < deadline);
    if (status[ST_ACTIVE]) begin
      bench_error($sformatf("operation %0d: ACTIVE still 1 after %0d cycles", number, 40000));
    end
    wait_cycles(200);
    if (model.check_complete(1) != 0) begin
      bench_error($sformatf("operation %0d incomplete when ACTIVE fell", number));
    end
    model.complete();
    expected[ST_ACTIVE] = 0;
    $display("ctrl_rules: cycle %0d: operation %0d done", cycle, number);
  endtask

  // Start a BIST pass with an accepted CTRL write
  task automatic start_bist(bit [4:0] command);
    u_apb.write_expect(REG_CTRL, 32'(command), 0);
    if (command[C_CLEAR]) begin
      model.err_clear();
    end
    expected[ST_BIST_BUSY] = 1;
    accepted_checked++;
  endtask

  // Poll STATUS until the BIST pass is done
  task automatic finish_bist(string state);
    bit [7:0] status;
    longint deadline;
    deadline = cycle + 20000;
    do begin
      read_status(status);
    end while (status[ST_BIST_BUSY] && cycle < deadline);
    if (status[ST_BIST_BUSY] || !status[ST_BIST_DONE]) begin
      bench_error($sformatf("%s: BIST pass not done after %0d cycles, STATUS %02h", state, 20000, status));
    end
    expected[ST_BIST_BUSY] = 0;
    expected[ST_BIST_DONE] = 1;
    expected[ST_BIST_FAIL] = status[ST_BIST_FAIL];
  endtask

  // Set test_mbist_mode and poll STATUS until MBIST_MODE follows it
  task automatic set_mbist_mode(bit value);
    bit [7:0] status;
    longint deadline;
    test_mbist_mode = value;
    deadline = cycle + 2000;
    do begin
      read_status(status);
    end while (status[ST_MBIST_MODE] != value && cycle < deadline);
    if (status[ST_MBIST_MODE] != value) begin
      bench_error($sformatf("STATUS.MBIST_MODE still %0d %0d cycles after test_mbist_mode changed", !value, 2000));
    end
    expected[ST_MBIST_MODE] = value;
  endtask

  // Write every command while BIST runs, over as many passes as needed. STATUS.BIST_BUSY falls once
  // a pass, and only an accepted BIST_START raises it, so a write followed by a STATUS read with
  // BIST_BUSY at 1 was taken while BIST ran. A write not so judged is written again in the next pass.
  // With mode_low, test_mbist_mode is taken low after each BIST_START, which breaks the BIST steps
  // but leaves BIST running.
  task automatic run_bist_state(string state, bit mode_low);
    bit [31:0] pending;
    bit [7:0] busy_status;
    bit [7:0] after;
    bit [7:0] mask;
    int passes;
    int refusals;
    int accepts;
    longint start_cycle;

    busy_status = expected;
    busy_status[ST_BIST_BUSY] = 1;
    busy_status[ST_MBIST_MODE] = !mode_low;
    pending = '1;
    passes = 0;
    refusals = 0;
    accepts = 0;

    // BIST_DONE and BIST_FAIL change at the end of a pass
    mask = 8'hff;
    mask[ST_BIST_BUSY] = 0;
    mask[ST_BIST_DONE] = 0;
    mask[ST_BIST_FAIL] = 0;

    while (pending != 0 && passes < 8) begin
      if (mode_low) begin
        set_mbist_mode(1);
      end
      start_bist(5'(1 << C_BIST));
      start_cycle = cycle;
      passes++;
      if (mode_low) begin
        set_mbist_mode(0);
      end
      for (int group = 0; group < 3; group++) begin
        for (int c = 0; c < 32; c++) begin
          bit [4:0] command;
          bit is_refused;
          bit [7:0] saved;
          command = 5'(c);
          is_refused = refused(command, busy_status);
          if (!pending[c] || cycle > start_cycle + BIST_MIN_CYCLES) begin
            continue;
          end

          // Refusals first, then the accepted commands, clears last
          if ((group == 0) != is_refused || (group == 2) != (!is_refused && command[C_CLEAR])) begin
            continue;
          end
          if (group == 2 && (pending & ~32'h0005_0000) != 0) begin
            continue;
          end
          saved = expected;
          expected = busy_status;
          try_command(state, command, mask, after);
          if (after[ST_BIST_BUSY]) begin
            pending[c] = 0;
            if (is_refused) begin
              refusals++;
            end else begin
              accepts++;
            end
          end else begin
            bist_retries++;
          end
          busy_status[ST_TABLE] = expected[ST_TABLE];
          expected = saved;
          expected[ST_TABLE] = busy_status[ST_TABLE];
        end
      end
      finish_bist(state);
      $display("ctrl_rules: cycle %0d: BIST pass %0d done, %0d commands still to write", cycle, passes,
               $countones(pending));
    end
    if (pending != 0) begin
      bench_error($sformatf("%s: commands %h never written while BIST ran, after %0d passes", state, pending, passes));
    end
    $display("ctrl_rules: cycle %0d: %s: %0d refused and %0d accepted commands checked over %0d passes", cycle,
             state, refusals, accepts, passes);
  endtask

  initial begin
    int seed;
    int held_peer;

    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    bench_init(seed);
    $display("ctrl_rules: seed %0d, core_clk period %0.3f ns", seed, core_period);
    settings.gather_latency = 100;
    expected = '0;
    refused_checked = 0;
    accepted_checked = 0;
    clears_armed = 0;
    clears_unarmed = 0;
    bist_retries = 0;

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

    // Idle before the first start
    load_tables();
    arm_drops(0);
    run_state("before the first start", 1);

    // Operation 0 held active by one peer that withholds its last chunk
    held_peer = PEERS_PER_SLICE + 5;
    settings.send_limit[held_peer] = CHUNKS - 1;
    arm_drops(1);
    start_operation(0, 5'(1 << C_START));
    wait_cycles(3000);
    run_state("operation 0 active", 1);

    // MBIST mode entered during the operation, against the BIST steps, where only ACTIVE refuses BIST_START
    arm_drops(1);
    set_mbist_mode(1);
    run_state("MBIST mode during operation 0", 1);
    set_mbist_mode(0);
    settings.send_limit[held_peer] = -1;
    u_mac.remote_dirty = 1;
    finish_operation(0);

    // Idle after operation 0, then operation 1 started together with a clear
    arm_drops(1);
    run_state("idle after operation 0", 1);
    start_operation(1, 5'((1 << C_START) | (1 << C_OP) | (1 << C_CLEAR)));
    check_drops("after a start with ERR_CLEAR");
    finish_operation(1);

    // MBIST mode, with the clears left until after the passes
    arm_drops(0);
    set_mbist_mode(1);
    run_state("MBIST mode", 0);
    run_bist_state("BIST running", 0);
    run_state("MBIST mode after a pass", 1);
    start_bist(5'((1 << C_BIST) | (1 << C_OP) | (1 << C_CLEAR)));
    finish_bist("BIST started together with a clear");
    check_drops("after BIST_START with ERR_CLEAR");

    // BIST running with test_mbist_mode taken low, where only BIST_BUSY refuses START
    run_bist_state("BIST running with MBIST_MODE at 0", 1);

    wait_cycles(50);
    $display("ctrl_rules: %0d refused and %0d accepted CTRL writes checked, %0d refused clears with armed counters, %0d without, %0d writes again after BIST ended",
             refused_checked, accepted_checked, clears_armed, clears_unarmed, bist_retries);
    if (total_errors() == 0) begin
      $display("ctrl_rules: PASS, %0d cycles", cycle);
    end else begin
      $display("ctrl_rules: FAIL, %0d errors", total_errors());
    end
    $finish(0);
  end

  // Watchdog
  always @(posedge core_clk) begin
    if (cycle > 200000) begin
      $display("ctrl_rules: FAIL, watchdog at cycle %0d", cycle);
      $finish(0);
    end
  end

endmodule
