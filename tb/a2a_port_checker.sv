// Port rule checks

module a2a_port_checker (
  input logic         core_clk,
  input logic         core_rst_n,
  input logic         apb_clk,
  input logic         apb_rst_n,
  input logic         test_mbist_mode,
  input logic         apb_psel,
  input logic         apb_penable,
  input logic         apb_pready,
  input logic         host_gq_valid,
  input logic         host_gq_ready,
  input logic [47:0]  host_gq_addr,
  input logic [4:0]   host_gq_beats,
  input logic [8:0]   host_gq_tag,
  input logic [3:0]   host_gd_tvalid,
  input logic [3:0]   host_gd_tready,
  input logic [511:0] host_wr_data,
  input logic [191:0] host_wr_addr,
  input logic [3:0]   host_wr_valid,
  input logic [3:0]   host_wr_ready,
  input logic [511:0] net_tx_tdata,
  input logic [3:0]   net_tx_tvalid,
  input logic [3:0]   net_tx_tlast,
  input logic [3:0]   net_tx_tready,
  input logic [139:0] net_tx_tuser,
  input logic [3:0]   net_rx_tvalid,
  input logic [3:0]   net_rx_tlast,
  input logic [3:0]   net_rx_tready,
  input logic [139:0] net_rx_tuser,
  input logic [3:0]   net_rx_slice_ready,
  input logic         net_crin_valid,
  input logic         net_crin_ready,
  input logic         net_crout_valid,
  input logic         net_crout_ready,
  input logic [5:0]   net_crout_peer,
  input logic [7:0]   net_crout_count,
  input logic         net_crout_op
);

  import a2a_pkg::*;
  import a2a_tb_pkg::*;

  // Reset and BIST windows
  int  edges_since_fall;
  int  edges_high;
  bit  reset_seen;
  int  mbist_edges;
  bit  quiet_reset;
  bit  quiet_bist;
  bit  exempt_now;
  bit  exempt_before;

  // Handshakes of this edge
  bit         gq_hs;
  bit [3:0]   gd_hs;
  bit [3:0]   wr_hs;
  bit [3:0]   tx_hs;
  bit [3:0]   rx_hs;
  bit         crin_hs;
  bit         crout_hs;

  // Output channels at the previous edge
  bit         gq_wait;
  bit [61:0]  gq_held;
  bit [3:0]   wr_wait;
  bit [175:0] wr_held [4];
  bit [3:0]   tx_wait;
  bit [163:0] tx_held [4];
  bit         crout_wait;
  bit [14:0]  crout_held;

  // Receive lane rule
  bit [3:0]   rx_in_chunk;
  int         rx_slice [4];
  bit [3:0]   slice_ready_before;

  // Lanes with an unfinished chunk for each slice, and the lanes that waited for the last one.
  // A lane takes the first beat of its chunk before the spine reads its slice, so a waiting lane
  // can give exactly one beat before its ready falls.
  localparam int HOLD_SLACK = 1;
  int         hold_slack;
  bit         served_again;
  bit [3:0]   rx_open [4];
  int         rx_beats [4];
  int         rx_last_lane [4];
  bit [3:0]   rx_waited [4];

  // Slice ready inside a chunk. A lane that takes three beats of one chunk at three edges in a row
  // has handed the first of them to its slice, so the slice's ready must be 1 at the third, unless
  // another lane carries a chunk for the same slice. Such a lane keeps the slice shared until both
  // chunks end. A lane that took a one-beat chunk counts as on the slice until it takes another beat,
  // because that chunk can wait in the engine behind a later one. A run starts again at each chunk,
  // since every chunk's first beats wait for its window check.
  localparam int READY_RUN = 3;
  localparam int SHARED_QUIET = 8;
  int         ready_run;
  int         rx_run [4];
  int         rx_run_slice [4][READY_RUN];
  bit [3:0]   rx_shared;
  bit [3:0]   rx_single [4];
  int         rx_quiet [4];
  int         exempt_edges;

  // Ready and valid outputs between edges
  bit [22:0]  outputs_low_phase;
  bit         low_phase_seen;

  int handshakes_in_bist = 0;

  function automatic bit [22:0] ready_valid_outputs();
    return {host_gq_valid, host_gd_tready, host_wr_valid, net_tx_tvalid, net_rx_tready, net_rx_slice_ready,
            net_crin_ready, net_crout_valid};
  endfunction

  // Lanes that show a beat for slice s
  function automatic bit [3:0] rx_offered(int s);
    bit [3:0] lanes;
    for (int lane = 0; lane < 4; lane++) begin
      lanes[lane] = net_rx_tvalid[lane] === 1'b1 && net_rx_tuser[35*lane + 4 +: 2] == 2'(s);
    end
    return lanes;
  endfunction

  function automatic string handshake_names();
    string names;
    names = "";
    if (gq_hs) names = {names, " host_gq"};
    for (int s = 0; s < 4; s++) begin
      if (gd_hs[s]) names = {names, $sformatf(" host_gd[%0d]", s)};
      if (wr_hs[s]) names = {names, $sformatf(" host_wr[%0d]", s)};
      if (tx_hs[s]) names = {names, $sformatf(" net_tx[%0d]", s)};
      if (rx_hs[s]) names = {names, $sformatf(" net_rx[%0d]", s)};
    end
    if (crin_hs) names = {names, " net_crin"};
    if (crout_hs) names = {names, " net_crout"};
    return names;
  endfunction

  initial begin
    edges_since_fall = 0;
    edges_high = 0;
    reset_seen = 0;
    mbist_edges = 0;
    gq_wait = 0;
    wr_wait = '0;
    tx_wait = '0;
    crout_wait = 0;
    rx_in_chunk = '0;
    slice_ready_before = '0;
    low_phase_seen = 0;
    exempt_before = 1;
    for (int s = 0; s < 4; s++) begin
      rx_open[s] = '0;
      rx_beats[s] = 0;
      rx_last_lane[s] = -1;
      rx_waited[s] = '0;
      rx_run[s] = 0;
      rx_quiet[s] = 0;
      rx_single[s] = '0;
    end
    rx_shared = '0;
    exempt_edges = 0;
  end

  always @(negedge core_rst_n) begin
    edges_since_fall = 0;
    reset_seen = 1;
  end

  // Record ready and valid outputs in the low phase of the clock
  always @(negedge core_clk) begin
    outputs_low_phase = ready_valid_outputs();
    low_phase_seen = 1;
  end

  always @(posedge core_clk) begin

    // Find the handshakes of this edge
    gq_hs = (host_gq_valid === 1'b1 && host_gq_ready === 1'b1);
    crin_hs = (net_crin_valid === 1'b1 && net_crin_ready === 1'b1);
    crout_hs = (net_crout_valid === 1'b1 && net_crout_ready === 1'b1);
    for (int s = 0; s < 4; s++) begin
      gd_hs[s] = (host_gd_tvalid[s] === 1'b1 && host_gd_tready[s] === 1'b1);
      wr_hs[s] = (host_wr_valid[s] === 1'b1 && host_wr_ready[s] === 1'b1);
      tx_hs[s] = (net_tx_tvalid[s] === 1'b1 && net_tx_tready[s] === 1'b1);
      rx_hs[s] = (net_rx_tvalid[s] === 1'b1 && net_rx_tready[s] === 1'b1);
    end

    // Count edges through a core reset
    if (reset_seen) begin
      edges_since_fall++;
    end
    if (core_rst_n === 1'b1) begin
      edges_high++;
    end else begin
      edges_high = 0;
    end
    quiet_reset = reset_seen && edges_since_fall >= 4 && (core_rst_n !== 1'b1 || edges_high <= 4);
    exempt_now = core_rst_n !== 1'b1 || edges_high <= 4 || test_mbist_mode !== 1'b0;

    // Count edges in BIST mode
    if (test_mbist_mode === 1'b1) begin
      mbist_edges++;
    end else begin
      mbist_edges = 0;
    end
    quiet_bist = mbist_edges >= 8;

    // Check that no port handshakes in reset or BIST
    if ((gq_hs || gd_hs != 0 || wr_hs != 0 || tx_hs != 0 || rx_hs != 0 || crin_hs || crout_hs)) begin
      if (quiet_reset) begin
        bench_error($sformatf("handshake during core reset (edge %0d after the fall):%s", edges_since_fall,
                              handshake_names()));
      end
      if (quiet_bist) begin
        handshakes_in_bist++;
        bench_error($sformatf("handshake while test_mbist_mode is 1:%s", handshake_names()));
      end
    end

    // Check that outputs change only at core_clk edges
    if (low_phase_seen && ready_valid_outputs() !== outputs_low_phase) begin
      bench_error($sformatf("ready or valid output changed between core_clk edges: %b to %b", outputs_low_phase,
                            ready_valid_outputs()));
    end

    // Check that waiting outputs hold valid and payload
    if (!exempt_now && !exempt_before) begin
      if (gq_wait && (host_gq_valid !== 1'b1 || {host_gq_addr, host_gq_beats, host_gq_tag} !== gq_held)) begin
        bench_error("host_gq dropped or changed a request before it was taken");
      end
      for (int s = 0; s < 4; s++) begin
        if (wr_wait[s] && (host_wr_valid[s] !== 1'b1
                           || {host_wr_addr[48*s +: 48], host_wr_data[128*s +: 128]} !== wr_held[s])) begin
          bench_error($sformatf("host_wr[%0d] dropped or changed a beat before it was taken", s));
        end
        if (tx_wait[s] && (net_tx_tvalid[s] !== 1'b1
                           || {net_tx_tlast[s], net_tx_tuser[35*s +: 35], net_tx_tdata[128*s +: 128]} !== tx_held[s])) begin
          bench_error($sformatf("net_tx[%0d] dropped or changed a beat before it was taken", s));
        end
      end
      if (crout_wait && (net_crout_valid !== 1'b1
                         || {net_crout_peer, net_crout_count, net_crout_op} !== crout_held)) begin
        bench_error("net_crout dropped or changed a message before it was taken");
      end
    end
    gq_wait = (host_gq_valid === 1'b1 && !gq_hs);
    gq_held = {host_gq_addr, host_gq_beats, host_gq_tag};
    for (int s = 0; s < 4; s++) begin
      wr_wait[s] = (host_wr_valid[s] === 1'b1 && !wr_hs[s]);
      wr_held[s] = {host_wr_addr[48*s +: 48], host_wr_data[128*s +: 128]};
      tx_wait[s] = (net_tx_tvalid[s] === 1'b1 && !tx_hs[s]);
      tx_held[s] = {net_tx_tlast[s], net_tx_tuser[35*s +: 35], net_tx_tdata[128*s +: 128]};
    end
    crout_wait = (net_crout_valid === 1'b1 && !crout_hs);
    crout_held = {net_crout_peer, net_crout_count, net_crout_op};
    exempt_before = exempt_now;

    // Check the MAC's receive lane rule at the first beat of every chunk
    if (core_rst_n !== 1'b1) begin
      rx_in_chunk = '0;
    end
    for (int lane = 0; lane < 4 && core_rst_n === 1'b1; lane++) begin
      if (net_rx_tvalid[lane] === 1'b1 && !rx_in_chunk[lane]) begin
        int s;
        s = net_rx_tuser[35*lane +: 6] / PEERS_PER_SLICE;
        if (!rx_rule_exempt[lane]) begin
          if (!slice_ready_before[s]) begin
            bench_error($sformatf("MAC started a chunk for slice %0d on lane %0d while net_rx_slice_ready was 0", s,
                                  lane));
          end
          for (int other = 0; other < 4; other++) begin
            if (other != lane && rx_in_chunk[other] && rx_slice[other] == s) begin
              bench_error($sformatf("MAC started a chunk for slice %0d on lane %0d with lane %0d unfinished", s,
                                    lane, other));
            end
          end
        end
        rx_in_chunk[lane] = 1;
        rx_slice[lane] = s;
      end
      if (rx_hs[lane] && net_rx_tlast[lane] === 1'b1) begin
        rx_in_chunk[lane] = 0;
      end
    end
    for (int s = 0; s < 4; s++) begin
      slice_ready_before[s] = (net_rx_slice_ready[s] === 1'b1);
    end

    // Check the spine's lane hold and its round robin among lanes
    if (core_rst_n !== 1'b1) begin
      for (int s = 0; s < 4; s++) begin
        rx_last_lane[s] = -1;
        rx_waited[s] = '0;
        rx_open[s] = '0;
        rx_single[s] = '0;
      end
    end
    hold_slack = (corrupt == "lane_hold") ? 0 : HOLD_SLACK;
    for (int lane = 0; lane < 4 && core_rst_n === 1'b1; lane++) begin
      if (rx_hs[lane]) begin
        int s;
        s = net_rx_tuser[35*lane + 4 +: 2];

        // Hold every other lane past its first beats until the owner's TLAST has been taken
        if (rx_beats[lane] >= hold_slack) begin
          for (int other = 0; other < 4; other++) begin
            if (other != lane && rx_open[s][other] && rx_beats[other] > hold_slack) begin
              bench_error($sformatf("net_rx lane %0d took beat %0d of a chunk for slice %0d before the TLAST of lane %0d",
                                    lane, rx_beats[lane], s, other));
            end
          end
        end
        // Count a lane that took a one-beat chunk as on its slice until the lane takes another beat.
        // The lane can take such a chunk whole before the spine steers it, and the spine can then serve
        // a later chunk for the same slice on another lane first.
        for (int other = 0; other < 4; other++) begin
          rx_single[other][lane] = 0;
        end
        if (rx_beats[lane] == 0 && net_rx_tlast[lane] === 1'b1) begin
          rx_single[s][lane] = 1;
        end
        rx_open[s][lane] = 1;
        rx_beats[lane]++;

        // Serve a lane that waited before the lane served last ends another chunk
        if (net_rx_tlast[lane] === 1'b1) begin
          if (rx_beats[lane] > HOLD_SLACK) begin
            served_again = (rx_waited[s] & ~(4'b1 << lane)) != 0 && lane == rx_last_lane[s];
            if (corrupt == "lane_order" ? rx_waited[s][lane] : served_again) begin
              bench_error($sformatf("lane %0d ended a chunk for slice %0d after lane %0d while lanes %b waited", lane,
                                    s, rx_last_lane[s], rx_waited[s] & ~(4'b1 << lane)));
            end
            rx_last_lane[s] = lane;
            rx_waited[s] = (rx_open[s] | rx_offered(s)) & ~(4'b1 << lane);
          end
          rx_open[s][lane] = 0;
          rx_beats[lane] = 0;
        end
      end
    end

    // Count edges since the last reset or BIST edge, and the edges each slice has had one lane alone
    exempt_edges = exempt_now ? 0 : exempt_edges + 1;
    for (int s = 0; s < 4; s++) begin
      bit [3:0] lanes;
      lanes = rx_open[s] | rx_offered(s) | rx_single[s];
      if (lanes != 0 && (lanes & (lanes - 4'd1)) != 0) begin
        rx_shared[s] = 1;
      end else if (rx_open[s] == 0) begin
        rx_shared[s] = 0;
      end
      rx_quiet[s] = (rx_shared[s] || exempt_now) ? 0 : rx_quiet[s] + 1;
    end

    // Check the slice's ready after beats taken back to back
    ready_run = (corrupt == "slice_ready") ? 1 : READY_RUN;
    for (int lane = 0; lane < 4; lane++) begin
      if (rx_hs[lane] && !exempt_now) begin
        for (int back = READY_RUN - 1; back > 0; back--) begin
          rx_run_slice[lane][back] = rx_run_slice[lane][back - 1];
        end
        rx_run_slice[lane][0] = net_rx_tuser[35*lane + 4 +: 2];
        rx_run[lane]++;
        if (rx_run[lane] >= ready_run && exempt_edges > READY_RUN) begin
          int s;
          s = rx_run_slice[lane][ready_run - 1];
          if (rx_quiet[s] >= SHARED_QUIET && net_rx_slice_ready[s] !== 1'b1) begin
            bench_error($sformatf("net_rx_slice_ready[%0d] was 0 after lane %0d took %0d beats of one chunk in a row for slice %0d with no other lane on it",
                                  s, lane, ready_run, s));
          end
        end
        if (net_rx_tlast[lane] === 1'b1) begin
          rx_run[lane] = 0;
        end
      end else begin
        rx_run[lane] = 0;
      end
    end
  end

  // Check that APB completes nothing while its reset is asserted
  always @(posedge apb_clk) begin
    if (apb_rst_n === 1'b0 && apb_psel === 1'b1 && apb_penable === 1'b1 && apb_pready === 1'b1) begin
      bench_error("APB access completed while apb_rst_n was 0");
    end
  end

endmodule
