// Staging crossbar unit testbench

`timescale 1ns/1ps

module stage_xbar_tb;
  import a2a_pkg::*;

  localparam int FREE = 0;
  localparam int WRITING = 1;
  localparam int WRITTEN = 2;
  localparam int READING = 3;

  // Clock and reset
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic test_mbist_mode = 1'b0;

  always #0.5 clk = ~clk;

  // Port signals
  logic         w_valid [2];
  logic         w_ready [2];
  logic [5:0]   w_buf [2];
  logic [3:0]   w_beat [2];
  logic [127:0] w_data [2];
  logic         w_last [2];
  logic [7:0]   w_tag [2];
  logic         w_done_valid [2];
  logic [7:0]   w_done_tag [2];

  logic         r_req_valid [2];
  logic         r_req_ready [2];
  logic [5:0]   r_req_buf [2];
  logic [3:0]   r_req_beat [2];
  logic [15:0]  r_req_tag [2];
  logic         r_rsp_valid [2];
  logic         r_rsp_ready [2];
  logic [127:0] r_rsp_data [2];
  logic [15:0]  r_rsp_tag [2];

  logic         mb_valid;
  logic         mb_write;
  logic [7:0]   mb_addr;
  logic         mb_data;
  logic         mb_compare;
  logic         mb_clear;
  logic [7:0]   mb_fail;

  logic [7:0]      bist_valid;
  logic [7:0]      bist_write;
  logic [7:0][7:0] bist_addr;
  logic [7:0]      bist_data;
  logic [7:0]      bist_compare;
  logic [7:0]      bist_clear;
  logic [7:0]      bist_fail;

  stage_xbar u_dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .test_se         (1'b0),
    .test_mbist_mode (test_mbist_mode),
    .w0_valid        (w_valid[0]),
    .w0_ready        (w_ready[0]),
    .w0_buf          (w_buf[0]),
    .w0_beat         (w_beat[0]),
    .w0_data         (w_data[0]),
    .w0_last         (w_last[0]),
    .w0_tag          (w_tag[0]),
    .w0_done_valid   (w_done_valid[0]),
    .w0_done_tag     (w_done_tag[0]),
    .w1_valid        (w_valid[1]),
    .w1_ready        (w_ready[1]),
    .w1_buf          (w_buf[1]),
    .w1_beat         (w_beat[1]),
    .w1_data         (w_data[1]),
    .w1_last         (w_last[1]),
    .w1_tag          (w_tag[1]),
    .w1_done_valid   (w_done_valid[1]),
    .w1_done_tag     (w_done_tag[1]),
    .r0_req_valid    (r_req_valid[0]),
    .r0_req_ready    (r_req_ready[0]),
    .r0_req_buf      (r_req_buf[0]),
    .r0_req_beat     (r_req_beat[0]),
    .r0_req_tag      (r_req_tag[0]),
    .r0_rsp_valid    (r_rsp_valid[0]),
    .r0_rsp_ready    (r_rsp_ready[0]),
    .r0_rsp_data     (r_rsp_data[0]),
    .r0_rsp_tag      (r_rsp_tag[0]),
    .r1_req_valid    (r_req_valid[1]),
    .r1_req_ready    (r_req_ready[1]),
    .r1_req_buf      (r_req_buf[1]),
    .r1_req_beat     (r_req_beat[1]),
    .r1_req_tag      (r_req_tag[1]),
    .r1_rsp_valid    (r_rsp_valid[1]),
    .r1_rsp_ready    (r_rsp_ready[1]),
    .r1_rsp_data     (r_rsp_data[1]),
    .r1_rsp_tag      (r_rsp_tag[1]),
    .bist_valid      (bist_valid),
    .bist_write      (bist_write),
    .bist_addr       (bist_addr),
    .bist_data       (bist_data),
    .bist_compare    (bist_compare),
    .bist_clear      (bist_clear),
    .bist_fail       (bist_fail)
  );

  slice_bist u_bist (
    .clk          (clk),
    .rst_n        (rst_n),
    .mb_valid     (mb_valid),
    .mb_write     (mb_write),
    .mb_addr      (mb_addr),
    .mb_data      (mb_data),
    .mb_compare   (mb_compare),
    .mb_clear     (mb_clear),
    .mb_fail      (mb_fail),
    .bist_valid   (bist_valid),
    .bist_write   (bist_write),
    .bist_addr    (bist_addr),
    .bist_data    (bist_data),
    .bist_compare (bist_compare),
    .bist_clear   (bist_clear),
    .bist_fail    (bist_fail)
  );

  // Reference contents and buffer states
  logic [63:0] model_word [64][32];
  int          buffer_state [64];
  int          buffer_beats [64];
  int          written_list [2][$];

  // Stream commands and expectations
  int          write_command [2][$];
  int          read_command [2][$];
  int          done_expect [2][$];
  logic [127:0] read_expect_data [2][$];
  int          read_expect_info [2][$];
  int          read_expect_cycle [2][$];

  // Stream state
  int          write_active [2];
  int          write_buffer [2];
  int          write_beats [2];
  int          write_next [2];
  int          write_sequence [2];
  int          read_active [2];
  int          read_buffer [2];
  int          read_beats [2];
  int          read_next [2];
  int          read_sequence [2];
  int          tokens [4];

  // Knobs set by the phases
  int          auto_feed;
  int          full_chunks;
  int          offer_percent;
  int          token_mode;
  int          token_cap;
  int          ready_percent;
  int          stall_left [2];
  int          strict_latency;

  // Counters
  int          cycle;
  int          errors;
  int          checks_passed;
  int          checks_failed;
  int          beats_written [2];
  int          beats_read [2];
  int          latency_min;
  int          latency_max;
  int          last_progress;

  function automatic logic [127:0] random_beat();
    return {$urandom(), $urandom(), $urandom(), $urandom()};
  endfunction

  function automatic int port_first_buffer(int port);
    return port == 0 ? 0 : TX_BUFFERS;
  endfunction

  function automatic int port_buffers(int port);
    return port == 0 ? TX_BUFFERS : RX_BUFFERS;
  endfunction

  function automatic int random_beats();
    if (full_chunks != 0 || $urandom_range(0, 3) == 0) begin
      return 16;
    end
    return $urandom_range(1, 16);
  endfunction

  function automatic int may_offer(int stream);
    if (token_mode != 0) begin
      return tokens[stream] >= 4 ? 1 : 0;
    end
    return $urandom_range(0, 99) < offer_percent ? 1 : 0;
  endfunction

  task automatic report_error(string text);
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d: %s", cycle, text);
    end
  endtask

  // Feed both ports from the buffer pool
  task automatic feed_port(int port);
    int first;
    int count;
    int pick;
    if (write_command[port].size() < 2) begin
      first = port_first_buffer(port);
      count = port_buffers(port);
      pick = -1;
      for (int i = 0; i < count && pick < 0; i++) begin
        int candidate;
        candidate = first + (($urandom_range(0, count - 1) + i) % count);
        if (buffer_state[candidate] == FREE) begin
          pick = candidate;
        end
      end
      if (pick >= 0) begin
        buffer_state[pick] = WRITING;
        buffer_beats[pick] = random_beats();
        write_command[port].push_back(pick);
      end
    end
    if (read_command[port].size() < 2 && written_list[port].size() != 0) begin
      pick = written_list[port].pop_front();
      buffer_state[pick] = READING;
      read_command[port].push_back(pick);
    end
  endtask

  // Drive one write port
  task automatic step_write(int port);
    int stream;
    stream = port == 0 ? 0 : 2;

    if (w_valid[port] && w_ready[port]) begin
      model_word[w_buf[port]][2 * w_beat[port]] = w_data[port][63:0];
      model_word[w_buf[port]][2 * w_beat[port] + 1] = w_data[port][127:64];
      if (w_last[port]) begin
        done_expect[port].push_back({w_tag[port], 2'b00, w_buf[port]});
      end
      tokens[stream] -= 4;
      beats_written[port]++;
      last_progress = cycle;
      w_valid[port] <= 1'b0;
      write_next[port]++;
      if (write_next[port] == write_beats[port]) begin
        write_active[port] = 0;
      end
    end

    if (w_done_valid[port]) begin
      if (done_expect[port].size() == 0) begin
        report_error($sformatf("w%0d done without a chunk", port));
      end else begin
        int expect_entry;
        int buffer;
        expect_entry = done_expect[port].pop_front();
        buffer = expect_entry & 63;
        if (w_done_tag[port] != 8'(expect_entry >> 8)) begin
          report_error($sformatf("w%0d done tag %0h, expected %0h", port, w_done_tag[port], expect_entry >> 8));
        end
        buffer_state[buffer] = WRITTEN;
        written_list[port].push_back(buffer);
      end
    end

    if (!(w_valid[port] && !w_ready[port])) begin
      if (write_active[port] == 0 && write_command[port].size() != 0) begin
        write_buffer[port] = write_command[port].pop_front();
        write_beats[port] = buffer_beats[write_buffer[port]];
        write_next[port] = 0;
        write_sequence[port]++;
        write_active[port] = 1;
      end
      if (write_active[port] != 0 && may_offer(stream) != 0) begin
        w_valid[port] <= 1'b1;
        w_buf[port] <= 6'(write_buffer[port]);
        w_beat[port] <= 4'(write_next[port]);
        w_data[port] <= random_beat();
        w_last[port] <= write_next[port] == write_beats[port] - 1;
        w_tag[port] <= {2'(write_sequence[port]), 6'(write_buffer[port])};
      end
    end
  endtask

  // Drive one read port and check its responses
  task automatic step_read(int port);
    int stream;
    stream = port == 0 ? 1 : 3;

    if (r_rsp_valid[port] && r_rsp_ready[port]) begin
      if (read_expect_data[port].size() == 0) begin
        report_error($sformatf("r%0d response without a request", port));
      end else begin
        logic [127:0] expect_data;
        logic [127:0] seen_data;
        int info;
        int latency;
        expect_data = read_expect_data[port].pop_front();
        info = read_expect_info[port].pop_front();
        latency = cycle - read_expect_cycle[port].pop_front();
        seen_data = r_rsp_data[port];
        if (seen_data !== expect_data) begin
          report_error($sformatf("r%0d buffer %0d beat %0d data %h, expected %h", port, (info >> 4) & 63,
                                 info & 15, seen_data, expect_data));
        end
        if (r_rsp_tag[port] !== 16'(info)) begin
          report_error($sformatf("r%0d tag %h, expected %h", port, r_rsp_tag[port], 16'(info)));
        end
        if (latency < latency_min) begin
          latency_min = latency;
        end
        if (latency > latency_max) begin
          latency_max = latency;
        end
        if (strict_latency != 0 && latency != 4) begin
          report_error($sformatf("r%0d latency %0d without conflict", port, latency));
        end
        if ((info & 32'h10000) != 0) begin
          buffer_state[(info >> 4) & 63] = FREE;
        end
        beats_read[port]++;
        last_progress = cycle;
      end
    end

    if (r_req_valid[port] && r_req_ready[port]) begin
      int info;
      info = {15'd0, r_req_beat[port] == 4'(read_beats[port] - 1), r_req_tag[port]};
      read_expect_data[port].push_back({model_word[r_req_buf[port]][2 * r_req_beat[port] + 1],
                                        model_word[r_req_buf[port]][2 * r_req_beat[port]]});
      read_expect_info[port].push_back(info);
      read_expect_cycle[port].push_back(cycle);
      tokens[stream] -= 4;
      r_req_valid[port] <= 1'b0;
      read_next[port]++;
      if (read_next[port] == read_beats[port]) begin
        read_active[port] = 0;
      end
    end

    if (!(r_req_valid[port] && !r_req_ready[port])) begin
      if (read_active[port] == 0 && read_command[port].size() != 0) begin
        read_buffer[port] = read_command[port].pop_front();
        read_beats[port] = buffer_beats[read_buffer[port]];
        read_next[port] = 0;
        read_sequence[port]++;
        read_active[port] = 1;
      end
      if (read_active[port] != 0 && may_offer(stream) != 0) begin
        r_req_valid[port] <= 1'b1;
        r_req_buf[port] <= 6'(read_buffer[port]);
        r_req_beat[port] <= 4'(read_next[port]);
        r_req_tag[port] <= {6'(read_sequence[port]), 6'(read_buffer[port]), 4'(read_next[port])};
      end
    end

    // Apply backpressure in random bursts
    if (stall_left[port] > 0) begin
      stall_left[port]--;
      r_rsp_ready[port] <= 1'b0;
    end else if ($urandom_range(0, 99) < ready_percent) begin
      r_rsp_ready[port] <= 1'b1;
    end else begin
      r_rsp_ready[port] <= 1'b0;
      if ($urandom_range(0, 15) == 0) begin
        stall_left[port] = $urandom_range(4, 24);
      end
    end
  endtask

  // Hold read responses stable under backpressure
  logic [127:0] held_data [2];
  logic [15:0]  held_tag [2];
  logic         held [2];

  task automatic check_hold(int port);
    if (held[port]) begin
      if (!r_rsp_valid[port] || r_rsp_data[port] !== held_data[port] || r_rsp_tag[port] !== held_tag[port]) begin
        report_error($sformatf("r%0d response changed while stalled", port));
      end
    end
    held[port] = r_rsp_valid[port] && !r_rsp_ready[port];
    held_data[port] = r_rsp_data[port];
    held_tag[port] = r_rsp_tag[port];
  endtask

  // Directed drive of the read_lead case
  // Each plan entry holds its first cycle and {last, buffer, beat}, and the stream engine stays idle.
  int directed;
  int plan_write_cycle [2][$];
  int plan_write_item [2][$];
  int plan_read_cycle [2][$];
  int plan_read_item [2][$];
  int lead_now;
  int lead_max;
  int refused_run;
  int refused_events;

  function automatic logic [127:0] pattern_beat(int buffer, int beat);
    return {16'hc3a5, 8'(buffer), 8'(beat), 32'h0f1e2d3c ^ 32'(buffer * 16 + beat),
            16'h5a3c, 8'(beat), 8'(buffer), 32'h8796a5b4 ^ 32'(buffer * 16 + beat)};
  endfunction

  task automatic plan_write(int port, int first_cycle, int buffer, int beat, int last);
    plan_write_cycle[port].push_back(first_cycle);
    plan_write_item[port].push_back((last << 10) | (buffer << 4) | beat);
  endtask

  task automatic plan_read(int port, int first_cycle, int buffer, int beat);
    plan_read_cycle[port].push_back(first_cycle);
    plan_read_item[port].push_back((buffer << 4) | beat);
  endtask

  // Drive one write port from its plan
  task automatic directed_write(int port);
    if (w_valid[port] && w_ready[port]) begin
      model_word[w_buf[port]][2 * w_beat[port]] = w_data[port][63:0];
      model_word[w_buf[port]][2 * w_beat[port] + 1] = w_data[port][127:64];
      if (w_last[port]) begin
        done_expect[port].push_back({w_tag[port], 2'b00, w_buf[port]});
      end
      w_valid[port] <= 1'b0;
      last_progress = cycle;
    end

    if (w_done_valid[port]) begin
      if (done_expect[port].size() == 0) begin
        report_error($sformatf("w%0d done without a chunk", port));
      end else begin
        int expect_entry;
        expect_entry = done_expect[port].pop_front();
        if (w_done_tag[port] != 8'(expect_entry >> 8)) begin
          report_error($sformatf("w%0d done tag %0h, expected %0h", port, w_done_tag[port], expect_entry >> 8));
        end
      end
    end

    if (!(w_valid[port] && !w_ready[port]) && plan_write_cycle[port].size() != 0 &&
        plan_write_cycle[port][0] <= cycle) begin
      int item;
      void'(plan_write_cycle[port].pop_front());
      item = plan_write_item[port].pop_front();
      w_valid[port] <= 1'b1;
      w_buf[port] <= 6'(item >> 4);
      w_beat[port] <= 4'(item);
      w_data[port] <= pattern_beat((item >> 4) & 63, item & 15);
      w_last[port] <= item[10];
      w_tag[port] <= {2'b01, 6'(item >> 4)};
    end
  endtask

  // Drive one read port from its plan and check its responses in order
  task automatic directed_read(int port);
    if (r_rsp_valid[port] && r_rsp_ready[port]) begin
      if (read_expect_data[port].size() == 0) begin
        report_error($sformatf("r%0d response without a request", port));
      end else begin
        logic [127:0] expect_data;
        int info;
        expect_data = read_expect_data[port].pop_front();
        info = read_expect_info[port].pop_front();
        void'(read_expect_cycle[port].pop_front());
        if (r_rsp_tag[port] !== 16'(info)) begin
          report_error($sformatf("r%0d tag %h, expected %h", port, r_rsp_tag[port], 16'(info)));
        end
        if (r_rsp_data[port] !== expect_data) begin
          report_error($sformatf("r%0d buffer %0d beat %0d data %h, expected %h", port, (info >> 4) & 63,
                                 info & 15, r_rsp_data[port], expect_data));
        end
        beats_read[port]++;
        last_progress = cycle;
      end
    end

    if (r_req_valid[port] && r_req_ready[port]) begin
      read_expect_data[port].push_back({model_word[r_req_buf[port]][2 * r_req_beat[port] + 1],
                                        model_word[r_req_buf[port]][2 * r_req_beat[port]]});
      read_expect_info[port].push_back(int'(r_req_tag[port]));
      read_expect_cycle[port].push_back(cycle);
      r_req_valid[port] <= 1'b0;
    end

    if (!(r_req_valid[port] && !r_req_ready[port]) && plan_read_cycle[port].size() != 0 &&
        plan_read_cycle[port][0] <= cycle) begin
      int item;
      void'(plan_read_cycle[port].pop_front());
      item = plan_read_item[port].pop_front();
      r_req_valid[port] <= 1'b1;
      r_req_buf[port] <= 6'(item >> 4);
      r_req_beat[port] <= 4'(item);
      r_req_tag[port] <= 16'(item);
    end
  endtask

  // Follow the two halves of read port 1 at its grants
  // The lead is counted from the grants rather than read from the port's own count, so a broken
  // count shows as a lead of four. A refused run counts cycles in which the even half asks for
  // bank 0 and is not granted.
  task automatic watch_lead();
    logic [1:0] grant;
    grant = u_dut.u_read1.half_grant;
    lead_now = lead_now + int'(grant[1]) - int'(grant[0]);
    if (lead_now > lead_max) begin
      lead_max = lead_now;
    end
    if (lead_now > 3) begin
      report_error($sformatf("r1 odd half %0d beats ahead of the even half", lead_now));
    end
    if (lead_now < -3) begin
      report_error($sformatf("r1 even half %0d beats ahead of the odd half", -lead_now));
    end
    if (u_dut.u_read1.half_request[0][0] && !grant[0]) begin
      refused_run++;
      if (refused_run == 3) begin
        refused_events++;
        $display("cycle %0d: r1 even half refused bank 0 three cycles in a row", cycle);
      end
    end else begin
      refused_run = 0;
    end
  endtask

  function automatic int directed_idle();
    for (int port = 0; port < 2; port++) begin
      if (plan_write_cycle[port].size() != 0 || plan_read_cycle[port].size() != 0 || w_valid[port] ||
          r_req_valid[port] || done_expect[port].size() != 0 || read_expect_data[port].size() != 0) begin
        return 0;
      end
    end
    return 1;
  endfunction

  // Wait for the plans to drain, at most a given number of cycles
  task automatic wait_directed(string phase, int limit);
    int end_cycle;
    end_cycle = cycle + limit;
    while (directed_idle() == 0 && cycle < end_cycle) begin
      @(posedge clk);
    end
    if (directed_idle() == 0) begin
      report_error($sformatf("%s: not done after %0d cycles", phase, limit));
      for (int port = 0; port < 2; port++) begin
        for (int i = 0; i < read_expect_info[port].size(); i++) begin
          report_error($sformatf("%s: r%0d buffer %0d beat %0d never returned", phase, port,
                                 (read_expect_info[port][i] >> 4) & 63, read_expect_info[port][i] & 15));
        end
        if (plan_read_cycle[port].size() != 0 || r_req_valid[port]) begin
          report_error($sformatf("%s: r%0d has %0d reads not accepted", phase, port,
                                 plan_read_cycle[port].size() + int'(r_req_valid[port])));
        end
      end
    end

    // Drop what is left, so that the next phase reports only its own misses
    for (int port = 0; port < 2; port++) begin
      read_expect_data[port].delete();
      read_expect_info[port].delete();
      read_expect_cycle[port].delete();
      plan_read_cycle[port].delete();
      plan_read_item[port].delete();
      plan_write_cycle[port].delete();
      plan_write_item[port].delete();
      done_expect[port].delete();
    end
  endtask

  // Run every stream once a cycle
  always @(posedge clk) begin
    cycle++;
    if (rst_n && directed == 1) begin
      watch_lead();
      for (int port = 0; port < 2; port++) begin
        directed_write(port);
        directed_read(port);
      end
    end
    if (rst_n && directed == 2) begin
      watch_halves();
      for (int port = 0; port < 2; port++) begin
        lag_write(port);
        directed_read(port);
      end
    end
    if (rst_n && directed == 0) begin
      for (int port = 0; port < 2; port++) begin
        check_hold(port);
        step_write(port);
        step_read(port);
        if (auto_feed != 0) begin
          feed_port(port);
        end
      end
      for (int stream = 0; stream < 4; stream++) begin
        if (tokens[stream] < token_cap) begin
          tokens[stream] += 3;
        end
      end
    end
  end

  // Wait until every stream is idle
  function automatic int streams_idle();
    for (int port = 0; port < 2; port++) begin
      if (write_active[port] != 0 || write_command[port].size() != 0 || done_expect[port].size() != 0 ||
          read_active[port] != 0 || read_command[port].size() != 0 || read_expect_data[port].size() != 0 ||
          w_valid[port] || r_req_valid[port]) begin
        return 0;
      end
    end
    return 1;
  endfunction

  task automatic wait_idle(string phase);
    while (streams_idle() == 0) begin
      @(posedge clk);
      if (cycle - last_progress > 2000) begin
        report_error($sformatf("%s: no progress for 2000 cycles", phase));
        finish_run();
      end
    end
    repeat (4) @(posedge clk);
  endtask

  task automatic close_check(string name, int errors_before);
    if (errors == errors_before) begin
      checks_passed++;
      $display("PASS %s", name);
    end else begin
      checks_failed++;
      $display("FAIL %s (%0d errors)", name, errors - errors_before);
    end
  endtask

  task automatic finish_run();
    $display("%0d passed, %0d failed", checks_passed, checks_failed + (errors != 0 && checks_failed == 0 ? 1 : 0));
    if (errors == 0 && checks_failed == 0) begin
      $display("RESULT PASS stage_xbar unit");
      $finish;
    end else begin
      $display("RESULT FAIL stage_xbar unit (%0d errors)", errors);
      $fatal(1, "stage_xbar unit failed");
    end
  endtask

  // Queue buffer writes and reads
  task automatic prewrite(int port, int buffer, int beats);
    buffer_state[buffer] = WRITING;
    buffer_beats[buffer] = beats;
    write_command[port].push_back(buffer);
  endtask

  task automatic take_written(int port, int buffer);
    int index;
    index = -1;
    foreach (written_list[port][i]) begin
      if (written_list[port][i] == buffer) begin
        index = i;
      end
    end
    if (index < 0) begin
      report_error($sformatf("buffer %0d not written", buffer));
    end else begin
      written_list[port].delete(index);
      buffer_state[buffer] = READING;
      read_command[port].push_back(buffer);
    end
  endtask

  // Run one March C- pass through the collars
  task automatic march_element(int up, int read_value, int write_value, int do_read, int do_write);
    for (int step = 0; step < 256; step++) begin
      int row;
      row = up != 0 ? step : 255 - step;
      if (do_read != 0) begin
        mb_valid <= 1'b1;
        mb_write <= 1'b0;
        mb_addr <= 8'(row);
        mb_data <= 1'(read_value);
        mb_compare <= 1'b1;
        @(posedge clk);
      end
      if (do_write != 0) begin
        mb_valid <= 1'b1;
        mb_write <= 1'b1;
        mb_addr <= 8'(row);
        mb_data <= 1'(write_value);
        mb_compare <= 1'b0;
        @(posedge clk);
      end
    end
    mb_valid <= 1'b0;
    mb_compare <= 1'b0;
  endtask

  task automatic run_march(logic [7:0] expect_fail);
    int errors_before;
    errors_before = errors;
    test_mbist_mode = 1'b1;
    @(posedge clk);
    mb_clear <= 1'b1;
    @(posedge clk);
    mb_clear <= 1'b0;
    repeat (10) @(posedge clk);
    $display("cycle %0d: March C- on eight banks", cycle);
    march_element(1, 0, 0, 0, 1);
    march_element(1, 0, 1, 1, 1);
    march_element(1, 1, 0, 1, 1);
    march_element(0, 0, 1, 1, 1);
    march_element(0, 1, 0, 1, 1);
    march_element(0, 0, 0, 1, 0);
    repeat (10) @(posedge clk);
    $display("cycle %0d: mb_fail %b, expected %b", cycle, mb_fail, expect_fail);
    if (mb_fail !== expect_fail) begin
      report_error($sformatf("mb_fail %b, expected %b", mb_fail, expect_fail));
    end
    mb_clear <= 1'b1;
    @(posedge clk);
    mb_clear <= 1'b0;
    repeat (10) @(posedge clk);
    if (mb_fail !== 8'h00) begin
      report_error($sformatf("mb_fail %b after clear", mb_fail));
    end
    test_mbist_mode = 1'b0;
    close_check($sformatf("bist march expecting fail %b", expect_fail), errors_before);
  endtask

  // Push the odd half of read port 1 four beats ahead of its even half
  // A reset leaves requester 3 (read port 1) last in the round robin of every bank, so w0, w1 and r0,
  // asking for bank 0 in the cycle T that read port 1 starts buffer 48, take the bank in that order
  // and refuse its even half three cycles in a row, while the odd half issues beats 0 to 2 on free
  // banks. Beat 4 comes back to bank 0 at T + 7, and the three ask again from T + 8. The correct lead
  // count lets the even half issue beat 4 at T + 7. A count that slipped in the first run can read the
  // even half three ahead with the halves level and hold it there, so it is refused three more cycles,
  // the odd half gets four beats ahead and the last read of the chunk is never issued.
  // The schedule is fixed in cycles from the reset, the data are fixed patterns and the bench drives
  // every requester of the banks, so the case runs the same on every seed and simulator.
  task automatic run_read_lead();
    int errors_before;
    int start;

    errors_before = errors;
    directed = 1;
    $display("cycle %0d: read_lead, fill buffers 48, 15 and 16", cycle);
    for (int beat = 0; beat < 8; beat++) begin
      plan_write(1, cycle, 48, beat, beat == 7 ? 1 : 0);
    end
    plan_write(0, cycle, 15, 0, 1);
    plan_write(0, cycle, 16, 0, 1);
    wait_directed("read_lead fill", 100);

    // Reset the crossbar to a known arbiter order, keeping the SRAM contents
    rst_n <= 1'b0;
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    @(posedge clk);
    lead_now = 0;
    lead_max = 0;
    refused_run = 0;
    refused_events = 0;

    // Schedule the two runs of refusals on bank 0
    start = cycle + 8;
    $display("cycle %0d: read_lead, read port 1 reads buffer 48 beats 0 to 7 from cycle %0d", cycle, start);
    for (int beat = 0; beat < 8; beat++) begin
      plan_read(1, start, 48, beat);
    end
    plan_write(0, start - 1, 7, 0, 1);
    plan_write(1, start - 1, 55, 0, 1);
    plan_read(0, start, 15, 0);
    plan_write(0, start + 7, 8, 0, 1);
    plan_write(1, start + 7, 56, 0, 1);
    plan_read(0, start + 8, 16, 0);
    wait_directed("read_lead reads", 64);
    $display("cycle %0d: read_lead, largest lead of the odd half %0d, runs of three refusals %0d", cycle,
             lead_max, refused_events);
    if (lead_max < 3 || refused_events == 0) begin
      report_error($sformatf("read_lead never refused the even half three cycles to a lead of 3 (lead %0d, runs %0d)",
                             lead_max, refused_events));
    end

    // Read back the four beats written during the case
    plan_read(0, cycle, 7, 0);
    plan_read(0, cycle, 55, 0);
    plan_read(0, cycle, 8, 0);
    plan_read(0, cycle, 56, 0);
    wait_directed("read_lead read-back", 64);
    directed = 0;
    close_check("read port 1 under two bursts on bank 0, lead held to 3, every read returned", errors_before);
  endtask

  // Directed drive of the write_lag case
  // The gather write's halves are followed at their grants, each half writing its beats in order.
  int half_pending [2][2][$];
  int half_last_cycle [2][2][$];
  int read_on_done;
  int watch_buffer;
  int watch_odd_cycle;
  int watch_even_cycle;
  int race_reached;

  function automatic logic [127:0] lag_beat(int buffer, int round);
    return {16'h9e37, 8'(round), 8'(buffer), 32'h6b43a9b5 ^ 32'(round * 64 + buffer),
            16'h2c71, 8'(buffer), 8'(round), 32'hd1e8c0f3 ^ 32'(round * 64 + buffer)};
  endfunction

  task automatic plan_chunk(int port, int first_cycle, int buffer, int round);
    plan_write_cycle[port].push_back(first_cycle);
    plan_write_item[port].push_back((round << 11) | (1 << 10) | (buffer << 4));
  endtask

  // Drive one write port from its plan and check each report against the halves' writes
  // On write port 0 a report can start the transmit read of the chunk at once, as the slice would.
  task automatic lag_write(int port);
    if (w_valid[port] && w_ready[port]) begin
      model_word[w_buf[port]][2 * w_beat[port]] = w_data[port][63:0];
      model_word[w_buf[port]][2 * w_beat[port] + 1] = w_data[port][127:64];
      for (int h = 0; h < 2; h++) begin
        half_pending[port][h].push_back({w_last[port], w_buf[port], w_beat[port]});
      end
      if (w_last[port]) begin
        done_expect[port].push_back({w_tag[port], 2'b00, w_buf[port]});
      end
      w_valid[port] <= 1'b0;
      last_progress = cycle;
    end

    if (w_done_valid[port]) begin
      if (done_expect[port].size() == 0) begin
        report_error($sformatf("w%0d done without a chunk", port));
      end else begin
        int expect_entry;
        int buffer;
        expect_entry = done_expect[port].pop_front();
        buffer = expect_entry & 63;
        if (w_done_tag[port] != 8'(expect_entry >> 8)) begin
          report_error($sformatf("w%0d done tag %0h, expected %0h", port, w_done_tag[port], expect_entry >> 8));
        end
        for (int h = 0; h < 2; h++) begin
          if (half_last_cycle[port][h].size() == 0) begin
            report_error($sformatf("w%0d done for buffer %0d before half %0d wrote its last beat", port, buffer, h));
          end else if (half_last_cycle[port][h].pop_front() > cycle - 3) begin
            report_error($sformatf("w%0d done for buffer %0d too soon after half %0d wrote its last beat", port,
                                   buffer, h));
          end
        end
        if (port == 0 && read_on_done != 0) begin
          plan_read(0, cycle, buffer, 0);
        end
      end
    end

    if (!(w_valid[port] && !w_ready[port]) && plan_write_cycle[port].size() != 0 &&
        plan_write_cycle[port][0] <= cycle) begin
      int item;
      void'(plan_write_cycle[port].pop_front());
      item = plan_write_item[port].pop_front();
      w_valid[port] <= 1'b1;
      w_buf[port] <= 6'(item >> 4);
      w_beat[port] <= 4'(item);
      w_data[port] <= lag_beat((item >> 4) & 63, item >> 11);
      w_last[port] <= item[10];
      w_tag[port] <= {2'(item >> 11), 6'(item >> 4)};
    end
  endtask

  // Follow the halves of both write ports at their grants
  // Each grant writes the oldest beat its half holds, so the row is checked and the cycle of every
  // last beat kept for the check of the reports. Grants are sampled here one cycle late and are
  // noted in the cycle they were given. On the watched chunk, the cycle three after its odd half is
  // the first in which a read started by a report on that half alone reaches the bank.
  task automatic watch_halves();
    logic [1:0]      grant;
    logic [1:0][7:0] row;
    int              seen;
    seen = cycle - 1;
    for (int port = 0; port < 2; port++) begin
      grant = port == 0 ? u_dut.u_write0.half_grant : u_dut.u_write1.half_grant;
      row = port == 0 ? u_dut.u_write0.half_row : u_dut.u_write1.half_row;
      for (int h = 0; h < 2; h++) begin
        if (grant[h]) begin
          if (half_pending[port][h].size() == 0) begin
            report_error($sformatf("w%0d half %0d written with no beat held", port, h));
          end else begin
            int entry;
            int buffer;
            entry = half_pending[port][h].pop_front();
            buffer = (entry >> 4) & 63;
            if (row[h] != {6'(buffer), 2'(entry >> 2)}) begin
              report_error($sformatf("w%0d half %0d wrote row %0h for buffer %0d beat %0d", port, h, row[h], buffer,
                                     entry & 15));
            end
            if (entry[10]) begin
              half_last_cycle[port][h].push_back(seen);
              if (port == 0 && buffer == watch_buffer) begin
                if (h == 1) begin
                  watch_odd_cycle = seen;
                end else begin
                  watch_even_cycle = seen;
                end
              end
            end
          end
        end
      end
    end

    // Note the race on bank 6 three cycles after the watched odd half
    if (watch_odd_cycle >= 0 && seen == watch_odd_cycle + 3 &&
        (watch_even_cycle < 0 || watch_even_cycle == seen) && u_dut.u_write0.half_request[0][3] &&
        u_dut.gen_bank[6].u_arbiter.ahead[2][0]) begin
      race_reached++;
      $display("cycle %0d: write_lag, even half of buffer %0d still waits on bank 6 with the transmit read ahead",
               seen, watch_buffer);
    end
  endtask

  // Keep the even half of a gather chunk waiting on bank 6 after its odd half is written
  // The bench starts the transmit read of a chunk in the cycle after write port 0 reports it. The
  // fill writes every row of the race once, gives half 0 a last beat before the race, and leaves the
  // gather write last in the round robin of banks 4 and 6. In the race, one-beat chunks 3 and 5 (even
  // words on banks 4 and 6, odd words on banks 3 and 5) start at T and T + 1. The receive write and
  // then the scatter read take bank 4 ahead of the even half of chunk 3, and bank 6 ahead of that of
  // chunk 5. The odd half of chunk 5 is written at T + 2 and its even half at T + 6, and at T + 5 the
  // transmit read would win bank 6. A port that reports chunk 5 on its odd half alone starts that
  // read at T + 5, so it returns the fill's word.
  // The schedule is fixed in cycles from the reset and the data are fixed patterns, so the case runs
  // the same on every seed and simulator.
  task automatic run_write_lag();
    int errors_before;
    int start;

    errors_before = errors;
    directed = 2;
    read_on_done = 0;
    watch_buffer = -1;
    watch_odd_cycle = -1;
    watch_even_cycle = -1;
    race_reached = 0;

    // Fill the rows of the race with the first round
    start = cycle + 2;
    $display("cycle %0d: write_lag, fill buffers 51, 61, 3 and 5", cycle);
    plan_chunk(1, start, 51, 0);
    plan_chunk(1, start, 61, 0);
    plan_chunk(0, start + 6, 3, 0);
    plan_chunk(0, start + 6, 5, 0);
    wait_directed("write_lag fill", 64);

    // Race the transmit read against the even half of chunk 5
    read_on_done = 1;
    watch_buffer = 5;
    start = cycle + 2;
    $display("cycle %0d: write_lag, gather chunks 3 and 5 from cycle %0d", cycle, start);
    plan_chunk(0, start, 3, 1);
    plan_chunk(0, start + 1, 5, 1);
    plan_chunk(1, start, 52, 1);
    plan_chunk(1, start + 3, 54, 1);
    plan_read(1, start + 2, 51, 0);
    plan_read(1, start + 5, 61, 0);
    wait_directed("write_lag race", 64);
    read_on_done = 0;
    $display("cycle %0d: write_lag, buffer 5 odd half written at cycle %0d, even half at cycle %0d", cycle,
             watch_odd_cycle, watch_even_cycle);
    if (race_reached == 0) begin
      report_error("write_lag never held the even half of buffer 5 on bank 6 behind the transmit read");
    end

    // Read back every row written in the race
    plan_read(0, cycle, 3, 0);
    plan_read(0, cycle, 5, 0);
    plan_read(1, cycle, 52, 0);
    plan_read(1, cycle, 54, 0);
    wait_directed("write_lag read-back", 64);
    directed = 0;
    close_check("transmit read on each gather report, even half of buffer 5 held on bank 6, every read returned",
                errors_before);
  endtask

  // Phases
  initial begin
    string test;
    int errors_before;
    int window_start;
    int written_start [2];
    int read_start [2];
    real rate;
    real worst_rate;
    int stuck_bank;

    if (!$value$plusargs("test=%s", test)) begin
      test = "xbar";
    end
    if (!$value$plusargs("stuck_bank=%d", stuck_bank)) begin
      stuck_bank = -1;
    end

    for (int b = 0; b < 64; b++) begin
      buffer_state[b] = FREE;
      for (int w = 0; w < 32; w++) begin
        model_word[b][w] = 64'hx;
      end
    end
    for (int port = 0; port < 2; port++) begin
      w_valid[port] = 1'b0;
      r_req_valid[port] = 1'b0;
      r_rsp_ready[port] = 1'b1;
      write_active[port] = 0;
      read_active[port] = 0;
      stall_left[port] = 0;
      held[port] = 1'b0;
    end
    mb_valid = 1'b0;
    mb_write = 1'b0;
    mb_addr = '0;
    mb_data = 1'b0;
    mb_compare = 1'b0;
    mb_clear = 1'b0;
    auto_feed = 0;
    full_chunks = 0;
    offer_percent = 100;
    token_mode = 0;
    if (!$value$plusargs("token_cap=%d", token_cap)) begin
      token_cap = 64;
    end
    ready_percent = 100;
    strict_latency = 0;
    latency_min = 1000;
    latency_max = 0;

    $display("stage_xbar unit: test %s", test);
    repeat (8) @(posedge clk);
    rst_n <= 1'b1;
    repeat (4) @(posedge clk);
    last_progress = cycle;

    if (test == "bist_fault") begin
      if (stuck_bank < 0 || stuck_bank > 7) begin
        report_error("bist_fault needs +stuck_bank=N");
        finish_run();
      end
      run_march(8'h01 << stuck_bank);
      finish_run();
    end else if (test == "read_lead") begin
      run_read_lead();
      finish_run();
    end else if (test == "write_lag") begin
      run_write_lag();
      finish_run();
    end else if (test != "xbar") begin
      report_error($sformatf("unknown test %s", test));
      finish_run();
    end

    // Measure the read latency of a lone stream
    errors_before = errors;
    $display("cycle %0d: lone read streams, latency must be 4", cycle);
    full_chunks = 1;
    for (int i = 0; i < 3; i++) begin
      prewrite(0, 8 * i + 3, 16);
      prewrite(1, TX_BUFFERS + 5 * i, 16);
    end
    wait_idle("prewrite");
    strict_latency = 1;
    latency_min = 1000;
    latency_max = 0;
    for (int i = 0; i < 3; i++) begin
      take_written(0, 8 * i + 3);
    end
    wait_idle("lone read r0");
    for (int i = 0; i < 3; i++) begin
      take_written(1, TX_BUFFERS + 5 * i);
    end
    wait_idle("lone read r1");
    strict_latency = 0;
    $display("cycle %0d: lone read latency %0d to %0d cycles", cycle, latency_min, latency_max);
    if (latency_min != 4 || latency_max != 4) begin
      report_error("lone read latency is not 4");
    end
    close_check("conflict-free read latency of 4 cycles", errors_before);

    // Start all four streams on one bank phase
    errors_before = errors;
    $display("cycle %0d: forced bank conflicts", cycle);
    latency_min = 1000;
    latency_max = 0;
    for (int trial = 0; trial < 24; trial++) begin
      int phase;
      int tx_read;
      int tx_write;
      int rx_read;
      int rx_write;
      phase = trial % 8;
      tx_read = phase + 8 * (trial % 3);
      tx_write = phase + 8 * (3 + trial % 3);
      rx_read = TX_BUFFERS + phase;
      rx_write = TX_BUFFERS + 8 + ((phase + (trial / 8)) % 8);
      prewrite(0, tx_read, 16);
      prewrite(1, rx_read, 16);
      wait_idle("conflict prewrite");
      offer_percent = 100;
      prewrite(0, tx_write, 16);
      prewrite(1, rx_write, 16);
      take_written(0, tx_read);
      take_written(1, rx_read);
      wait_idle("conflict trial");
      if (buffer_state[tx_write] != WRITTEN || buffer_state[rx_write] != WRITTEN) begin
        report_error("conflict trial writes not done");
      end
      take_written(0, tx_write);
      take_written(1, rx_write);
      wait_idle("conflict read-back");
    end
    $display("cycle %0d: forced conflicts, read latency %0d to %0d cycles", cycle, latency_min, latency_max);
    if (latency_max <= 4) begin
      report_error("forced conflicts never delayed a read");
    end
    close_check("forced bank conflicts between four streams", errors_before);

    // Run random traffic with random backpressure
    errors_before = errors;
    $display("cycle %0d: random traffic with backpressure", cycle);
    full_chunks = 0;
    auto_feed = 1;
    for (int round = 0; round < 4; round++) begin
      offer_percent = 40 + 20 * round;
      ready_percent = 30 + 20 * round;
      repeat (5000) @(posedge clk);
      $display("cycle %0d: offer %0d%%, ready %0d%%, beats written %0d %0d, read %0d %0d", cycle,
               offer_percent, ready_percent, beats_written[0], beats_written[1], beats_read[0], beats_read[1]);
      if (cycle - last_progress > 2000) begin
        report_error("random traffic stalled");
        finish_run();
      end
    end
    auto_feed = 0;
    ready_percent = 100;
    wait_idle("random drain");
    for (int port = 0; port < 2; port++) begin
      while (written_list[port].size() != 0) begin
        take_written(port, written_list[port][0]);
      end
    end
    wait_idle("random read-back");
    close_check("random traffic, no data lost under backpressure", errors_before);

    // Measure the sustained rate of four streams at 0.75
    errors_before = errors;
    $display("cycle %0d: four streams at 0.75 beats a cycle", cycle);
    full_chunks = 1;
    for (int port = 0; port < 2; port++) begin
      for (int i = 0; i < port_buffers(port) / 2; i++) begin
        prewrite(port, port_first_buffer(port) + 2 * i + i % 2, 16);
      end
    end
    wait_idle("rate prewrite");
    token_mode = 1;
    ready_percent = 100;
    auto_feed = 1;
    repeat (2000) @(posedge clk);
    window_start = cycle;
    for (int port = 0; port < 2; port++) begin
      written_start[port] = beats_written[port];
      read_start[port] = beats_read[port];
    end
    repeat (20000) @(posedge clk);
    worst_rate = 1.0;
    for (int port = 0; port < 2; port++) begin
      rate = real'(beats_written[port] - written_start[port]) / real'(cycle - window_start);
      $display("w%0d beats per cycle %0.4f", port, rate);
      if (rate < worst_rate) begin
        worst_rate = rate;
      end
      rate = real'(beats_read[port] - read_start[port]) / real'(cycle - window_start);
      $display("r%0d beats per cycle %0.4f", port, rate);
      if (rate < worst_rate) begin
        worst_rate = rate;
      end
    end
    $display("FIGURE xbar_beats_per_cycle %0.4f", worst_rate);
    if (worst_rate < 0.745) begin
      report_error($sformatf("sustained rate %0.4f under 0.75", worst_rate));
    end

    // Show the headroom with every stream offered a beat each cycle
    token_mode = 0;
    offer_percent = 100;
    window_start = cycle;
    for (int port = 0; port < 2; port++) begin
      written_start[port] = beats_written[port];
      read_start[port] = beats_read[port];
    end
    repeat (5000) @(posedge clk);
    for (int port = 0; port < 2; port++) begin
      $display("saturated: w%0d %0.4f, r%0d %0.4f beats per cycle", port,
               real'(beats_written[port] - written_start[port]) / real'(cycle - window_start), port,
               real'(beats_read[port] - read_start[port]) / real'(cycle - window_start));
    end
    auto_feed = 0;
    wait_idle("rate drain");
    close_check("sustained rate of four streams at 0.75", errors_before);

    // Run BIST through the collars
    run_march(8'h00);
    finish_run();
  end

  // Stop a run that hangs
  initial begin
    #2000000;
    report_error("time limit reached");
    finish_run();
  end

endmodule
