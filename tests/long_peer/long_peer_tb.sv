// Peer of 2^24 chunks

module long_peer_tb;

  import a2a_pkg::*;
  import a2a_ref_pkg::*;
  import a2a_tb_pkg::*;

  localparam bit [11:0] REG_CTRL = 12'h004;
  localparam bit [11:0] REG_STATUS = 12'h008;
  localparam bit [11:0] REG_DROPS = 12'h020;
  localparam bit [11:0] REG_TABLE_INDEX = 12'h040;
  localparam bit [11:0] REG_TABLE_LO = 12'h044;
  localparam bit [11:0] REG_TABLE_HI = 12'h048;
  localparam bit [31:0] CTRL_START = 32'h01;
  localparam bit [31:0] CTRL_SWAP = 32'h04;

  // The long peer and its slice
  localparam int LONG_PEER = 58;
  localparam int LONG_SLICE = LONG_PEER / PEERS_PER_SLICE;
  localparam longint LONG_LENGTH = 64'hffff_fff0;
  localparam longint LONG_SEND_BASE = 48'h4000_0000_0000;
  localparam longint LONG_RECV_BASE = 48'h5000_0000_0000;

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

  int        seed;
  int        windows;
  longint    watchdog_cycles;
  real       apb_half = 5.0;
  longint    t_length [NUM_PEERS];
  bit [63:0] t_word [256];

  // Run the core clock at 0.941 ns and the APB clock at 10 ns
  initial begin
    core_clk = 0;
    forever begin
      #0.471ns core_clk = 1;
      #0.470ns core_clk = 0;
    end
  end

  initial begin
    apb_clk = 0;
    #3.7ns;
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

  // End the run on a watchdog
  always @(posedge core_clk) begin
    if (watchdog_cycles > 0 && cycle >= watchdog_cycles) begin
      bench_error($sformatf("watchdog: still running after %0d cycles", cycle));
      finish_run();
    end
  end

  task automatic finish_run();
    if (total_errors() == 0) begin
      $display("long_peer: PASS, %0d windows of peer %0d taken in %0d cycles", windows, LONG_PEER, cycle);
    end else begin
      $display("long_peer: FAIL, %0d errors in %0d cycles", total_errors(), cycle);
    end
    $finish(0);
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic read_reg(bit [11:0] address, output bit [31:0] value);
    bit slverr;
    u_apb.read(address, value, slverr);
    if (slverr) begin
      bench_error($sformatf("read of %h ended with PSLVERR", address));
    end
  endtask

  // Fill the table: peer 58 of length 0xfffffff0, every other peer a few chunks
  function automatic void table_layout();
    for (int p = 0; p < NUM_PEERS; p++) begin
      longint send_base;
      longint recv_base;
      longint stride;
      send_base = 48'h1000_0000_0000 + longint'(p) * 48'h40_0000 + 16 * ((p * 7) % 64);
      recv_base = send_base + 48'h1000_0000_0000;
      stride = 256 + 16 * (p % 4);
      t_length[p] = 256 * longint'(1 + p % 3) - 16 * (p % 5);
      if (p == LONG_PEER) begin
        send_base = LONG_SEND_BASE;
        recv_base = LONG_RECV_BASE;
        stride = 256;
        t_length[p] = LONG_LENGTH;
      end
      t_word[4 * p + 0] = {16'h0, send_base[47:0]};
      t_word[4 * p + 1] = {16'h0, recv_base[47:0]};
      t_word[4 * p + 2] = {32'h0, stride[31:0]};
      t_word[4 * p + 3] = {32'h0, t_length[p][31:0]};
    end
  endfunction

  // Load the shadow table with APB at 1 ns, then swap
  task automatic load_table();
    @(posedge apb_clk);
    apb_half = 0.5;
    for (int index = 0; index < 256; index++) begin
      u_apb.write_expect(REG_TABLE_INDEX, index, 0);
      u_apb.write_expect(REG_TABLE_LO, t_word[index][31:0], 0);
      u_apb.write_expect(REG_TABLE_HI, t_word[index][63:32], 0);
      model.table_write(index, t_word[index]);
    end
    @(posedge apb_clk);
    apb_half = 5.0;
    u_apb.write_expect(REG_CTRL, CTRL_SWAP, 0);
    model.swap();
    $display("long_peer: cycle %0d, table loaded and swapped", cycle);
  endtask

  // Count host writes still owed for the first chunks of the long peer
  function automatic int writes_owed(int chunks);
    int owed;
    owed = 0;
    foreach (model.host_expect[address]) begin
      if (address >= LONG_RECV_BASE && address < LONG_RECV_BASE + 256 * longint'(chunks)) begin
        owed++;
      end
    end
    return owed;
  endfunction

  initial begin
    bit [31:0] value;
    bit [31:0] drops;
    longint deadline;
    int back;

    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("windows=%d", windows)) begin
      windows = 8;
    end
    bench_init(seed);
    settings.gather_latency = 100;
    settings.gather_jitter = 50;
    settings.fabric_min = 20;
    settings.fabric_max = 150;
    settings.credit_min = 20;
    settings.credit_max = 100;
    watchdog_cycles = 20000 + 2000 * windows;

    // Reset both domains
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
    @(negedge core_clk);
    core_rst_n = 1;
    wait_cycles(20);
    $display("long_peer: cycle %0d, out of reset, seed %0d", cycle, seed);

    table_layout();
    load_table();

    // Start operation 0 here and at the remote engines
    model.start(0, cycle);
    u_apb.write_expect(REG_CTRL, CTRL_START, 0);
    u_mac.plan(0, t_length, cycle, 50);
    $display("long_peer: cycle %0d, operation 0 started, peer %0d has %0d chunks", cycle, LONG_PEER,
             model.chunks[LONG_PEER]);
    if (model.chunks[LONG_PEER] != 2 ** CHUNK_W) begin
      bench_error($sformatf("the model counts %0d chunks for peer %0d", model.chunks[LONG_PEER], LONG_PEER));
    end

    // Wait for the credits of each window, which come back one for each step of the window base
    deadline = cycle + 3000;
    for (int window = 1; window <= windows; window++) begin
      while (model.credits_out[LONG_PEER] < CHUNKS_PER_PEER * (window + 1) && cycle < deadline) begin
        wait_cycles(20);
      end
      back = model.credits_out[LONG_PEER] - CHUNKS_PER_PEER;
      if (back < CHUNKS_PER_PEER * window) begin
        read_reg(REG_DROPS + 12'(4 * LONG_SLICE), drops);
        bench_error($sformatf("window %0d: %0d credits back for peer %0d beyond the grant after %0d chunks from it, DROPS_%0d reads %0d",
                              window, back, LONG_PEER, u_mac.remote_next[LONG_PEER], LONG_SLICE, drops));
        finish_run();
      end
      $display("long_peer: cycle %0d, window %0d of peer %0d in, %0d credits back beyond the grant, %0d chunks sent to it",
               cycle, window, LONG_PEER, back, model.tx_next[LONG_PEER]);
      deadline = cycle + 3000;
    end

    // Wait for the host writes of those chunks and as many sent the other way
    deadline = cycle + 3000;
    while ((writes_owed(CHUNKS_PER_PEER * windows) != 0 || model.tx_next[LONG_PEER] < CHUNKS_PER_PEER * windows)
           && cycle < deadline) begin
      wait_cycles(50);
    end
    if (writes_owed(CHUNKS_PER_PEER * windows) != 0) begin
      bench_error($sformatf("%0d host writes of the first %0d chunks of peer %0d missing",
                            writes_owed(CHUNKS_PER_PEER * windows), CHUNKS_PER_PEER * windows, LONG_PEER));
    end

    // Check the other peers finished and no chunk was dropped
    for (int p = 0; p < NUM_PEERS; p++) begin
      if (p != LONG_PEER && (model.tx_next[p] != model.chunks[p] || model.rx_base[p] != model.chunks[p]
                             || model.credits_out[p] != CHUNKS_PER_PEER + model.chunks[p])) begin
        bench_error($sformatf("peer %0d: %0d chunks, %0d sent, %0d received, %0d credits out", p, model.chunks[p],
                              model.tx_next[p], model.rx_base[p], model.credits_out[p]));
      end
    end
    if (model.tx_next[LONG_PEER] < CHUNKS_PER_PEER * windows) begin
      bench_error($sformatf("only %0d chunks sent to peer %0d", model.tx_next[LONG_PEER], LONG_PEER));
    end
    for (int s = 0; s < NUM_SLICES; s++) begin
      read_reg(REG_DROPS + 12'(4 * s), value);
      if (value != 0) begin
        bench_error($sformatf("DROPS_%0d reads %0d", s, value));
      end
    end
    read_reg(REG_STATUS, value);
    $display("long_peer: cycle %0d, other peers done, no drops, STATUS %h", cycle, value);
    finish_run();
  end

endmodule
