// Spine smoke test

`timescale 1ps / 1ps

module spine_smoke_tb;
  import a2a_pkg::*;

  localparam int NS = NUM_SLICES;

  // Clocks
  logic core_clk = 1'b0;
  logic apb_clk = 1'b0;

  int core_half_period = 470;

  always #(core_half_period) core_clk = !core_clk;
  always #5000 apb_clk = !apb_clk;

  // Pins
  logic                           core_rst_n;
  logic                           apb_rst_n;
  logic                           apb_psel;
  logic                           apb_penable;
  logic                           apb_pwrite;
  logic [11:0]                    apb_paddr;
  logic [31:0]                    apb_pwdata;
  logic [31:0]                    apb_prdata;
  logic                           apb_pready;
  logic                           apb_pslverr;
  logic                           test_mbist_mode;
  logic [7:0]                     test_so;
  logic                           host_gq_valid;
  logic                           host_gq_ready;
  logic [ADDR_W-1:0]              host_gq_addr;
  logic [BEATS_W-1:0]             host_gq_beats;
  logic [TAG_W-1:0]               host_gq_tag;
  logic [NS*DATA_W-1:0]           host_gd_tdata;
  logic [NS-1:0]                  host_gd_tvalid;
  logic [NS-1:0]                  host_gd_tlast;
  logic [NS-1:0]                  host_gd_tready;
  logic [NS*TAG_W-1:0]            host_gd_tuser;
  logic [NS*DATA_W-1:0]           host_wr_data;
  logic [NS*ADDR_W-1:0]           host_wr_addr;
  logic [NS-1:0]                  host_wr_valid;
  logic [NS*DATA_W-1:0]           net_tx_tdata;
  logic [NS-1:0]                  net_tx_tvalid;
  logic [NS-1:0]                  net_tx_tlast;
  logic [NS*NET_USER_W-1:0]       net_tx_tuser;
  logic [NS*DATA_W-1:0]           net_rx_tdata;
  logic [NS-1:0]                  net_rx_tvalid;
  logic [NS-1:0]                  net_rx_tlast;
  logic [NS-1:0]                  net_rx_tready;
  logic [NS*NET_USER_W-1:0]       net_rx_tuser;
  logic [NS-1:0]                  net_rx_slice_ready;
  logic                           net_crin_valid;
  logic                           net_crin_ready;
  logic [PEER_W-1:0]              net_crin_peer;
  logic [CREDIT_W-1:0]            net_crin_count;
  logic                           net_crin_op;
  logic                           net_crout_valid;
  logic [PEER_W-1:0]              net_crout_peer;
  logic [CREDIT_W-1:0]            net_crout_count;
  logic                           net_crout_op;

  // Slice side
  logic                           tx_idle;
  logic                           slice_rst_n;
  logic                           slice_mbist_mode;
  logic [NS-1:0][DATA_W-1:0]      gd_tdata;
  logic [NS-1:0]                  gd_tvalid;
  logic [NS-1:0]                  gd_tlast;
  logic [NS-1:0][TAG_W-1:0]       gd_tuser;
  logic [NS-1:0]                  wr_ready;
  logic [NS-1:0]                  tx_tready;
  logic [NS-1:0][DATA_W-1:0]      rx_tdata;
  logic [NS-1:0]                  rx_tvalid;
  logic [NS-1:0]                  rx_tlast;
  logic [NS-1:0][NET_USER_W-1:0]  rx_tuser;
  logic [NS-1:0]                  bg_valid;
  logic [NS-1:0][BUF_W-1:0]       bg_buf;
  logic [NS-1:0]                  bg_ready;
  logic [NS-1:0]                  dk_valid;
  logic [NS-1:0][LPEER_W-1:0]     dk_peer;
  logic [NS-1:0]                  gw_valid;
  logic [NS-1:0][LPEER_W-1:0]     gw_peer;
  logic [NS-1:0][CHUNK_W-1:0]     gw_chunk;
  logic [NS-1:0][BUF_W-1:0]       gw_buf;
  logic [NS-1:0][BEATS_W-1:0]     gw_beats;
  logic [NS-1:0]                  sa_valid;
  logic [NS-1:0]                  sa_ready;
  logic [NS-1:0][LPEER_W-1:0]     sa_peer;
  logic [NS-1:0][CHUNK_W-1:0]     sa_chunk;
  logic [NS-1:0]                  sr_valid;
  logic [ADDR_W-1:0]              sr_addr;
  logic [NS-1:0]                  pc_valid;
  logic [LPEER_W-1:0]             pc_peer;
  logic [CHUNK_W:0]               pc_chunks;
  logic                           op_start;
  logic                           op_id;
  logic [NS-1:0][15:0]            st_drops;
  logic [NS-1:0][15:0]            st_cr_drops;
  logic                           err_clear;
  logic [NS-1:0]                  ci_valid;
  logic [LPEER_W-1:0]             ci_peer;
  logic [CREDIT_W-1:0]            ci_count;
  logic                           ci_op;
  logic [NS-1:0]                  co_valid;
  logic [NS-1:0]                  co_ready;
  logic [NS-1:0][LPEER_W-1:0]     co_peer;
  logic [NS-1:0][CREDIT_W-1:0]    co_count;
  logic [NS-1:0]                  co_op;
  logic [NS-1:0]                  mb_valid;
  logic [NS-1:0]                  mb_write;
  logic [NS-1:0][7:0]             mb_addr;
  logic [NS-1:0]                  mb_data;
  logic [NS-1:0]                  mb_compare;
  logic [NS-1:0]                  mb_clear;

  for (genvar s = 0; s < NS; s++) begin : g_status
    assign st_drops[s] = 16'(100 * s + 1);
    assign st_cr_drops[s] = 16'(100 * s + 2);
  end

  a2a_spine dut (
    .core_clk           (core_clk),
    .core_rst_n         (core_rst_n),
    .apb_clk            (apb_clk),
    .apb_rst_n          (apb_rst_n),
    .apb_psel           (apb_psel),
    .apb_penable        (apb_penable),
    .apb_pwrite         (apb_pwrite),
    .apb_paddr          (apb_paddr),
    .apb_pwdata         (apb_pwdata),
    .apb_prdata         (apb_prdata),
    .apb_pready         (apb_pready),
    .apb_pslverr        (apb_pslverr),
    .test_se            (1'b0),
    .test_mbist_mode    (test_mbist_mode),
    .test_si            (8'h00),
    .test_so            (test_so),
    .host_gq_valid      (host_gq_valid),
    .host_gq_ready      (host_gq_ready),
    .host_gq_addr       (host_gq_addr),
    .host_gq_beats      (host_gq_beats),
    .host_gq_tag        (host_gq_tag),
    .host_gd_tdata      (host_gd_tdata),
    .host_gd_tvalid     (host_gd_tvalid),
    .host_gd_tlast      (host_gd_tlast),
    .host_gd_tready     (host_gd_tready),
    .host_gd_tuser      (host_gd_tuser),
    .host_wr_data       (host_wr_data),
    .host_wr_addr       (host_wr_addr),
    .host_wr_valid      (host_wr_valid),
    .host_wr_ready      ('1),
    .net_tx_tdata       (net_tx_tdata),
    .net_tx_tvalid      (net_tx_tvalid),
    .net_tx_tlast       (net_tx_tlast),
    .net_tx_tready      ('1),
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
    .net_crout_ready    (1'b1),
    .net_crout_peer     (net_crout_peer),
    .net_crout_count    (net_crout_count),
    .net_crout_op       (net_crout_op),
    .slice_rst_n        (slice_rst_n),
    .slice_mbist_mode   (slice_mbist_mode),
    .slice_gd_tdata     (gd_tdata),
    .slice_gd_tvalid    (gd_tvalid),
    .slice_gd_tlast     (gd_tlast),
    .slice_gd_tuser     (gd_tuser),
    .slice_gd_tready    ('1),
    .slice_wr_data      ('0),
    .slice_wr_addr      ('0),
    .slice_wr_valid     ('0),
    .slice_wr_ready     (wr_ready),
    .slice_tx_tdata     ('0),
    .slice_tx_tvalid    ('0),
    .slice_tx_tlast     ('0),
    .slice_tx_tuser     ('0),
    .slice_tx_tready    (tx_tready),
    .slice_rx_tdata     (rx_tdata),
    .slice_rx_tvalid    (rx_tvalid),
    .slice_rx_tlast     (rx_tlast),
    .slice_rx_tuser     (rx_tuser),
    .slice_rx_tready    ('1),
    .slice_bg_valid     (bg_valid),
    .slice_bg_buf       (bg_buf),
    .slice_bg_ready     (bg_ready),
    .slice_cm_mask      ({NS{16'hFFFF}}),
    .slice_dk_valid     (dk_valid),
    .slice_dk_peer      (dk_peer),
    .slice_gw_valid     (gw_valid),
    .slice_gw_ready     ('1),
    .slice_gw_peer      (gw_peer),
    .slice_gw_chunk     (gw_chunk),
    .slice_gw_buf       (gw_buf),
    .slice_gw_beats     (gw_beats),
    .slice_sa_valid     (sa_valid),
    .slice_sa_ready     (sa_ready),
    .slice_sa_peer      (sa_peer),
    .slice_sa_chunk     (sa_chunk),
    .slice_sr_valid     (sr_valid),
    .slice_sr_addr      (sr_addr),
    .slice_pc_valid     (pc_valid),
    .slice_pc_peer      (pc_peer),
    .slice_pc_chunks    (pc_chunks),
    .slice_op_start     (op_start),
    .slice_op_id        (op_id),
    .slice_st_tx_idle   ({NS{tx_idle}}),
    .slice_st_rx_done   ('1),
    .slice_st_drops     (st_drops),
    .slice_st_cr_drops  (st_cr_drops),
    .slice_st_cr_ovf    (4'b0101),
    .slice_st_gd_stale  (4'b0011),
    .slice_err_clear    (err_clear),
    .slice_ci_valid     (ci_valid),
    .slice_ci_peer      (ci_peer),
    .slice_ci_count     (ci_count),
    .slice_ci_op        (ci_op),
    .slice_co_valid     (co_valid),
    .slice_co_ready     (co_ready),
    .slice_co_peer      (co_peer),
    .slice_co_count     (co_count),
    .slice_co_op        (co_op),
    .slice_mb_valid     (mb_valid),
    .slice_mb_write     (mb_write),
    .slice_mb_addr      (mb_addr),
    .slice_mb_data      (mb_data),
    .slice_mb_compare   (mb_compare),
    .slice_mb_clear     (mb_clear),
    .slice_mb_fail      ('0)
  );

  int errors = 0;
  int refused;
  int starts_before;

  // Judge the outputs only once reset has acted
  logic reset_seen = 1'b0;
  logic checking;

  always @(posedge core_clk) begin
    if (slice_rst_n === 1'b0) begin
      reset_seen <= 1'b1;
    end
  end

  assign checking = reset_seen && (slice_rst_n === 1'b1);

  // Table of the test operation
  logic [47:0] send_base [NUM_PEERS];
  logic [47:0] recv_base [NUM_PEERS];
  logic [31:0] stride [NUM_PEERS];
  logic [31:0] length [NUM_PEERS];

  function automatic int chunks_of(input int peer);
    return int'((length[peer] + 32'd255) >> 8);
  endfunction

  // Model slices that grant buffers, hold every credit, acknowledge each debit a cycle later and
  // acknowledge a start for every peer in cycles without a debit. The start acknowledges begin
  // later than the walker's own settle time, so a walker that does not wait for them is caught.
  localparam int START_ACK_DELAY = 40;

  int gw_count [NS];
  int pc_count [NS];
  int op_start_count = 0;
  int start_wait [NS];
  logic [NS-1:0][PEERS_PER_SLICE-1:0] start_ack;

  always_ff @(posedge core_clk) begin
    if (!slice_rst_n) begin
      bg_valid <= '0;
      dk_valid <= '0;
      start_ack <= '0;
      for (int s = 0; s < NS; s++) begin
        bg_buf[s] <= '0;
        start_wait[s] <= 0;
      end
    end else begin
      bg_valid <= '1;
      for (int s = 0; s < NS; s++) begin
        dk_valid[s] <= gw_valid[s];
        dk_peer[s] <= gw_peer[s];
        if (start_wait[s] != 0) begin
          start_wait[s] <= start_wait[s] - 1;
        end else if (!gw_valid[s] && start_ack[s] != '0) begin
          for (int p = PEERS_PER_SLICE - 1; p >= 0; p--) begin
            if (start_ack[s][p]) begin
              dk_peer[s] <= LPEER_W'(p);
            end
          end
          dk_valid[s] <= 1'b1;
          start_ack[s] <= start_ack[s] & (start_ack[s] - 1'b1);
        end
        if (op_start) begin
          start_ack[s] <= '1;
          start_wait[s] <= START_ACK_DELAY;
        end
        if (bg_valid[s] && bg_ready[s]) begin
          bg_buf[s] <= (bg_buf[s] == 6'd47) ? 6'd0 : bg_buf[s] + 6'd1;
        end
      end
    end
  end

  // Check gather work and chunk counts as they arrive
  always @(posedge core_clk iff checking) begin
    for (int s = 0; s < NS; s++) begin
      if (gw_valid[s]) begin
        int peer;
        int last_beats;
        peer = 16 * s + int'(gw_peer[s]);
        if (start_ack[s][gw_peer[s]]) begin
          $error("slice %0d: gather work for peer %0d before its start acknowledge", s, peer);
          errors++;
        end
        last_beats = int'(length[peer][7:4]);
        gw_count[s]++;
        if (int'(gw_chunk[s]) >= chunks_of(peer)) begin
          $error("slice %0d: gather work for peer %0d chunk %0d beyond its %0d chunks", s, peer, gw_chunk[s], chunks_of(peer));
          errors++;
        end
        if ((int'(gw_chunk[s]) == chunks_of(peer) - 1) && (last_beats != 0)) begin
          if (int'(gw_beats[s]) != last_beats) begin
            $error("slice %0d: peer %0d last chunk has %0d beats, expected %0d", s, peer, gw_beats[s], last_beats);
            errors++;
          end
        end else if (gw_beats[s] != 5'd16) begin
          $error("slice %0d: peer %0d chunk %0d has %0d beats", s, peer, gw_chunk[s], gw_beats[s]);
          errors++;
        end
      end
      if (pc_valid[s]) begin
        int peer;
        peer = 16 * s + int'(pc_peer);
        pc_count[s]++;
        if (int'(pc_chunks) != chunks_of(peer)) begin
          $error("peer %0d: chunk count %0d, expected %0d", peer, pc_chunks, chunks_of(peer));
          errors++;
        end
      end
    end
    if (op_start) begin
      op_start_count++;
    end
  end

  // Check that the credit input stays closed until a start has been sent to the slices
  logic start_sent;

  always @(posedge core_clk) begin
    if (slice_rst_n !== 1'b1) begin
      start_sent <= 1'b0;
    end else if (op_start) begin
      start_sent <= 1'b1;
    end
  end

  always @(posedge core_clk iff checking) begin
    if (net_crin_ready && !start_sent) begin
      $error("net_crin_ready high before a start reached the slices");
      errors++;
    end
  end

  // Check gather requests against the table
  int gq_count = 0;

  always @(posedge core_clk iff checking) begin
    if (host_gq_valid && host_gq_ready) begin
      int slice;
      logic found;
      slice = int'(host_gq_tag[TAG_SLICE_LSB +: SLICE_W]);
      found = 1'b0;
      gq_count++;
      for (int p = 16 * slice; p < 16 * slice + 16; p++) begin
        for (int k = 0; k < chunks_of(p); k++) begin
          if (host_gq_addr == send_base[p] + 48'(k) * 48'(stride[p])) begin
            found = 1'b1;
          end
        end
      end
      if (!found) begin
        $error("gather request address %h (tag %h) matches no chunk of slice %0d", host_gq_addr, host_gq_tag, slice);
        errors++;
      end
      if (host_gq_tag[TAG_OP_BIT] != 1'b1) begin
        $error("gather request tag %h carries the wrong operation", host_gq_tag);
        errors++;
      end
    end
  end

  // APB master
  task automatic apb_access(input logic write, input logic [11:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output logic error);
    @(posedge apb_clk);
    apb_psel <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite <= write;
    apb_paddr <= addr;
    apb_pwdata <= wdata;
    @(posedge apb_clk);
    apb_penable <= 1'b1;
    do begin
      @(posedge apb_clk);
    end while (!apb_pready);
    rdata = apb_prdata;
    error = apb_pslverr;
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] addr, input logic [31:0] wdata, input logic expect_error);
    logic [31:0] rdata;
    logic error;
    apb_access(1'b1, addr, wdata, rdata, error);
    if (error != expect_error) begin
      $error("write %h to %h: PSLVERR %0d, expected %0d", wdata, addr, error, expect_error);
      errors++;
    end
  endtask

  task automatic apb_read(input logic [11:0] addr, output logic [31:0] rdata, input logic expect_error);
    logic error;
    apb_access(1'b0, addr, 32'd0, rdata, error);
    if (error != expect_error) begin
      $error("read of %h: PSLVERR %0d, expected %0d", addr, error, expect_error);
      errors++;
    end
  endtask

  task automatic apb_check(input logic [11:0] addr, input logic [31:0] mask, input logic [31:0] expected);
    logic [31:0] rdata;
    apb_read(addr, rdata, 1'b0);
    if ((rdata & mask) != expected) begin
      $error("read of %h: %h under mask %h, expected %h", addr, rdata & mask, mask, expected);
      errors++;
    end
  endtask

  task automatic table_write(input int peer, input int field, input logic [63:0] value);
    apb_write(12'h040, 32'(peer * 4 + field), 1'b0);
    apb_write(12'h044, value[31:0], 1'b0);
    apb_write(12'h048, value[63:32], 1'b0);
  endtask

  task automatic wait_status(input logic [31:0] mask, input logic [31:0] expected, input int limit);
    logic [31:0] rdata;
    int polls;
    polls = 0;
    do begin
      apb_read(12'h008, rdata, 1'b0);
      polls++;
    end while (((rdata & mask) != expected) && (polls < limit));
    if ((rdata & mask) != expected) begin
      $error("STATUS %h never reached %h under mask %h", rdata, expected, mask);
      errors++;
    end
  endtask

  // Receive lane beat
  task automatic rx_beat(input int lane, input int peer, input int beat, input logic last);
    net_rx_tvalid[lane] <= 1'b1;
    net_rx_tlast[lane] <= last;
    net_rx_tdata[DATA_W*lane +: DATA_W] <= {32'(lane), 32'(peer), 32'(beat), 32'h5A5A_0000};
    net_rx_tuser[NET_USER_W*lane +: NET_USER_W] <= {1'b1, 24'd0, 4'(beat), 6'(peer)};
  endtask

  task automatic rx_chunk(input int lane, input int peer, input int beats);
    for (int b = 0; b < beats; b++) begin
      rx_beat(lane, peer, b, b == beats - 1);
      do begin
        @(posedge core_clk);
      end while (!net_rx_tready[lane]);
    end
    net_rx_tvalid[lane] <= 1'b0;
  endtask

  // Check that every slice sees whole chunks of its own peers
  int rx_beats [NS];
  int rx_lane_seen;
  logic rx_in_chunk;

  always @(posedge core_clk iff checking) begin
    for (int s = 0; s < NS; s++) begin
      if (rx_tvalid[s]) begin
        int lane;
        lane = int'(rx_tdata[s][127:96]);
        rx_beats[s]++;
        if (rx_in_chunk && (lane != rx_lane_seen)) begin
          $error("slice %0d: beat from lane %0d inside a chunk from lane %0d", s, lane, rx_lane_seen);
          errors++;
        end
        if (int'(rx_tuser[s][5:4]) != s) begin
          $error("slice %0d: beat for peer %0d", s, rx_tuser[s][5:0]);
          errors++;
        end
        rx_lane_seen = lane;
        rx_in_chunk = !rx_tlast[s];
      end
    end
  end

  // Credit messages
  int ci_seen = 0;
  int crout_seen = 0;

  always @(posedge core_clk iff checking) begin
    if (ci_valid != '0) begin
      ci_seen++;
      if ((ci_valid != 4'b1000) || (ci_peer != 4'd2) || (ci_count != 8'd9) || !ci_op) begin
        $error("credit message to slices %b peer %0d count %0d", ci_valid, ci_peer, ci_count);
        errors++;
      end
    end
    if (net_crout_valid) begin
      crout_seen++;
      if ((net_crout_peer != 6'd35) || (net_crout_count != 8'd7) || !net_crout_op) begin
        $error("credit out peer %0d count %0d op %0d", net_crout_peer, net_crout_count, net_crout_op);
        errors++;
      end
    end
  end

  // Scatter address
  int sr_seen = 0;

  always @(posedge core_clk iff checking) begin
    if (sr_valid[0]) begin
      sr_seen++;
      if (sr_addr != recv_base[1] + 48'd2 * 48'(stride[1])) begin
        $error("scatter address %h, expected %h", sr_addr, recv_base[1] + 48'd2 * 48'(stride[1]));
        errors++;
      end
    end
  end

  // Test sequence
  initial begin
    logic [31:0] rdata;
    int expected_gathers;

    core_rst_n = 1'b0;
    apb_rst_n = 1'b0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
    test_mbist_mode = 1'b0;
    tx_idle = 1'b1;
    host_gq_ready = 1'b1;
    host_gd_tvalid = '0;
    host_gd_tlast = '0;
    host_gd_tdata = '0;
    host_gd_tuser = '0;
    net_rx_tvalid = '0;
    net_rx_tlast = '0;
    net_rx_tdata = '0;
    net_rx_tuser = '0;
    net_crin_valid = 1'b0;
    net_crin_peer = '0;
    net_crin_count = '0;
    net_crin_op = 1'b0;
    sa_valid = '0;
    sa_peer = '0;
    sa_chunk = '0;
    co_valid = '0;
    co_peer = '0;
    co_count = '0;
    co_op = '0;
    for (int s = 0; s < NS; s++) begin
      gw_count[s] = 0;
      pc_count[s] = 0;
      rx_beats[s] = 0;
    end
    rx_lane_seen = 0;
    rx_in_chunk = 1'b0;

    // Give data to peers 1, 17 and 40 only
    for (int p = 0; p < NUM_PEERS; p++) begin
      send_base[p] = 48'h1000_0000 + 48'(p) * 48'h10_0000;
      recv_base[p] = 48'h8000_0000 + 48'(p) * 48'h10_0000;
      stride[p] = 32'h400 + 32'(p) * 32'h10;
      length[p] = 32'd0;
    end
    length[1] = 32'h300;
    length[17] = 32'h150;
    length[40] = 32'h10;
    expected_gathers = 6;

    repeat (20) @(posedge apb_clk);
    apb_rst_n = 1'b1;
    core_rst_n = 1'b1;
    repeat (4) @(posedge apb_clk);

    $display("spine_smoke: registers after reset");
    apb_check(12'h000, 32'hFFFF_FFFF, 32'hA2A0_0100);
    apb_check(12'h008, 32'h0000_00FF, 32'h0000_0000);
    apb_check(12'h020, 32'hFFFF_FFFF, 32'd1);
    apb_check(12'h02C, 32'hFFFF_FFFF, 32'd301);
    apb_check(12'h030, 32'hFFFF_FFFF, 32'h0003_0002);
    apb_check(12'h03C, 32'hFFFF_FFFF, 32'h0000_012E);
    if (net_crin_ready) begin
      $error("net_crin_ready high before an operation number is known");
      errors++;
    end

    $display("spine_smoke: access errors");
    apb_write(12'h000, 32'd1, 1'b1);
    apb_write(12'h008, 32'd1, 1'b1);
    apb_read(12'h100, rdata, 1'b1);
    apb_write(12'h018, 32'd0, 1'b1);
    apb_write(12'h004, 32'h5, 1'b1);
    apb_write(12'h004, 32'h8, 1'b1);

    $display("spine_smoke: table load and read-back");
    for (int p = 0; p < NUM_PEERS; p++) begin
      table_write(p, 0, {16'd0, send_base[p]});
      table_write(p, 1, {16'd0, recv_base[p]});
      table_write(p, 2, {32'hDEAD_0000, stride[p]});
      table_write(p, 3, {32'd0, length[p]});
    end
    apb_write(12'h040, 32'(17 * 4 + 0), 1'b0);
    apb_check(12'h040, 32'hFFFF_FFFF, 32'(17 * 4));
    apb_check(12'h044, 32'hFFFF_FFFF, send_base[17][31:0]);
    apb_check(12'h048, 32'hFFFF_FFFF, {16'd0, send_base[17][47:32]});
    apb_write(12'h040, 32'(63 * 4 + 2), 1'b0);
    apb_check(12'h048, 32'hFFFF_FFFF, 32'hDEAD_0000);

    $display("spine_smoke: swap and start operation 1");
    apb_write(12'h004, 32'h4, 1'b0);
    apb_check(12'h008, 32'h0000_0004, 32'h0000_0004);
    tx_idle = 1'b0;
    apb_write(12'h004, 32'h3, 1'b0);
    apb_check(12'h008, 32'h0000_0083, 32'h0000_0083);
    apb_check(12'h004, 32'hFFFF_FFFF, 32'h0000_0002);
    apb_write(12'h004, 32'h1, 1'b1);
    apb_write(12'h004, 32'h4, 1'b1);
    apb_write(12'h004, 32'h8, 1'b1);
    repeat (20) @(posedge apb_clk);
    apb_check(12'h008, 32'h0000_0001, 32'h0000_0001);
    tx_idle = 1'b1;
    wait_status(32'h0000_0001, 32'h0000_0000, 200);
    for (int s = 0; s < NS; s++) begin
      if (pc_count[s] != 16) begin
        $error("slice %0d received %0d chunk counts", s, pc_count[s]);
        errors++;
      end
    end
    if (op_start_count != 1) begin
      $error("op_start seen %0d times", op_start_count);
      errors++;
    end
    if ((gw_count[0] != 3) || (gw_count[1] != 2) || (gw_count[2] != 1) || (gw_count[3] != 0)) begin
      $error("gather work per slice %0d %0d %0d %0d, expected 3 2 1 0", gw_count[0], gw_count[1], gw_count[2], gw_count[3]);
      errors++;
    end
    if (gq_count != expected_gathers) begin
      $error("%0d gather requests, expected %0d", gq_count, expected_gathers);
      errors++;
    end

    $display("spine_smoke: a start with the number of the last operation is refused");
    apb_write(12'h004, 32'h3, 1'b1);
    apb_check(12'h008, 32'h0000_0083, 32'h0000_0082);
    repeat (20) @(posedge core_clk);
    if (op_start_count != 1) begin
      $error("op_start seen %0d times after a refused start", op_start_count);
      errors++;
    end

    $display("spine_smoke: scatter address, credits and receive steering");
    @(posedge core_clk);
    sa_valid[0] <= 1'b1;
    sa_peer[0] <= 4'd1;
    sa_chunk[0] <= 24'd2;
    do begin
      @(posedge core_clk);
    end while (!sa_ready[0]);
    sa_valid[0] <= 1'b0;
    if (!net_crin_ready) begin
      $error("net_crin_ready low after a start");
      errors++;
    end
    net_crin_valid <= 1'b1;
    net_crin_peer <= 6'd50;
    net_crin_count <= 8'd9;
    net_crin_op <= 1'b1;
    co_valid[2] <= 1'b1;
    co_peer[2] <= 4'd3;
    co_count[2] <= 8'd7;
    co_op[2] <= 1'b1;
    do begin
      @(posedge core_clk);
      if (net_crin_ready) begin
        net_crin_valid <= 1'b0;
      end
    end while (!co_ready[2]);
    co_valid[2] <= 1'b0;
    if (net_crin_valid) begin
      @(posedge core_clk);
      net_crin_valid <= 1'b0;
    end

    // Two lanes start chunks for slice 1 in the same cycle
    fork
      rx_chunk(0, 20, 4);
      rx_chunk(1, 21, 4);
    join
    repeat (40) @(posedge core_clk);
    if ((rx_beats[0] != 0) || (rx_beats[1] != 8) || (rx_beats[2] != 0) || (rx_beats[3] != 0)) begin
      $error("receive beats per slice %0d %0d %0d %0d, expected 0 8 0 0", rx_beats[0], rx_beats[1], rx_beats[2], rx_beats[3]);
      errors++;
    end
    if (sr_seen != 1) begin
      $error("%0d scatter responses, expected 1", sr_seen);
      errors++;
    end
    if ((ci_seen != 1) || (crout_seen != 1)) begin
      $error("credit messages in %0d, out %0d, expected 1 each", ci_seen, crout_seen);
      errors++;
    end

    $display("spine_smoke: BIST");
    apb_write(12'h004, 32'h8, 1'b1);
    test_mbist_mode = 1'b1;
    repeat (4) @(posedge apb_clk);
    apb_write(12'h044, 32'h0, 1'b1);
    apb_write(12'h004, 32'h1, 1'b1);
    apb_write(12'h004, 32'h8, 1'b0);
    apb_check(12'h008, 32'h0000_0058, 32'h0000_0048);
    wait_status(32'h0000_0018, 32'h0000_0010, 100);
    apb_check(12'h008, 32'h0000_0020, 32'h0000_0000);
    apb_check(12'h00C, 32'hFFFF_FFFF, 32'h0000_0000);
    apb_check(12'h010, 32'hFFFF_FFFF, 32'h0000_0000);
    apb_read(12'h014, rdata, 1'b0);
    $display("spine_smoke: BIST took %0d cycles", rdata);
    if ((rdata < 32'd2560) || (rdata >= 32'd5000)) begin
      $error("BIST cycles %0d outside 2560 to 4999", rdata);
      errors++;
    end
    test_mbist_mode = 1'b0;

    $display("spine_smoke: core reset");
    core_rst_n = 1'b0;
    repeat (2) @(posedge apb_clk);
    core_rst_n = 1'b1;
    repeat (4) @(posedge apb_clk);
    apb_check(12'h008, 32'h0000_00FF, 32'h0000_0000);

    $display("spine_smoke: short core reset during a write of START");
    fork
      apb_write(12'h004, 32'h3, 1'b1);
      begin
        @(posedge apb_clk);
        #1000;
        core_rst_n = 1'b0;
        #3000;
        core_rst_n = 1'b1;
      end
    join
    apb_check(12'h008, 32'h0000_0081, 32'h0000_0000);
    apb_check(12'h000, 32'hFFFF_FFFF, 32'hA2A0_0100);

    // Sweep the reset across the write, which must never start an operation after the reset
    $display("spine_smoke: short core resets across a write of START, 1 ns steps over three APB cycles");
    refused = 0;
    for (int offset = 0; offset < 30; offset++) begin
      logic [31:0] status;
      logic error;
      fork
        apb_access(1'b1, 12'h004, 32'h3, status, error);
        begin
          @(posedge apb_clk);
          #(offset * 1000);
          core_rst_n = 1'b0;
          #3000;
          core_rst_n = 1'b1;
        end
      join
      refused += int'(error);
      repeat (6) @(posedge apb_clk);
      apb_read(12'h008, status, 1'b0);
      if ((status & 32'h0000_0081) != 32'd0) begin
        $error("STATUS %h after a START write with a core reset %0d ns into it, PSLVERR %0d", status, offset, error);
        errors++;
      end

      // Read once more so that the next START raises the request toggle from 0, as after a reset
      apb_check(12'h000, 32'hFFFF_FFFF, 32'hA2A0_0100);
    end
    $display("spine_smoke: %0d of 30 START writes across a core reset ended with PSLVERR", refused);
    if (refused == 0) begin
      $error("no START write across a core reset ended with PSLVERR");
      errors++;
    end

    apb_write(12'h040, 32'h55, 1'b0);

    $display("spine_smoke: APB reset during a read");
    fork
      begin
        logic [31:0] abandoned;
        logic abandoned_error;
        apb_access(1'b0, 12'h008, 32'd0, abandoned, abandoned_error);
      end
      begin
        repeat (3) @(posedge apb_clk);
        apb_rst_n = 1'b0;
        repeat (2) @(posedge apb_clk);
        apb_rst_n = 1'b1;
      end
    join_any
    disable fork;
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
    repeat (4) @(posedge apb_clk);
    apb_check(12'h000, 32'hFFFF_FFFF, 32'hA2A0_0100);
    apb_check(12'h040, 32'hFFFF_FFFF, 32'h55);

    // Slow the core clock to the APB clock's period, where the core side leaves a reset only after
    // the APB side has come back up
    $display("spine_smoke: core reset with core_clk at 10 ns");
    core_half_period = 5000;
    repeat (4) @(posedge core_clk);
    core_rst_n = 1'b0;
    repeat (2) @(posedge apb_clk);
    core_rst_n = 1'b1;
    repeat (12) @(posedge apb_clk);
    fork
      apb_check(12'h000, 32'hFFFF_FFFF, 32'hA2A0_0100);
      begin
        repeat (300) @(posedge apb_clk);
        $error("APB read after a core reset at the slow core clock never ended");
        errors++;
      end
    join_any
    disable fork;
    core_half_period = 470;

    // Reload the table, which BIST has overwritten, and start again with the number of the
    // operation before the resets
    $display("spine_smoke: a start after a core reset takes the last operation number again");
    for (int p = 0; p < NUM_PEERS; p++) begin
      table_write(p, 0, {16'd0, send_base[p]});
      table_write(p, 1, {16'd0, recv_base[p]});
      table_write(p, 2, {32'd0, stride[p]});
      table_write(p, 3, {32'd0, length[p]});
    end
    starts_before = op_start_count;
    apb_write(12'h004, 32'h4, 1'b0);
    apb_write(12'h004, 32'h3, 1'b0);
    apb_check(12'h008, 32'h0000_0087, 32'h0000_0087);
    wait_status(32'h0000_0001, 32'h0000_0000, 200);
    if (op_start_count != starts_before + 1) begin
      $error("op_start seen %0d times for one start after the resets", op_start_count - starts_before);
      errors++;
    end

    if (errors == 0) begin
      $display("SPINE SMOKE PASS");
    end else begin
      $display("SPINE SMOKE FAIL: %0d errors", errors);
      $fatal(1, "spine smoke test failed");
    end
    $finish;
  end

  // Stop a hung run
  initial begin
    #50ms;
    $display("SPINE SMOKE FAIL: time-out");
    $fatal(1, "spine smoke test timed out");
  end

endmodule
