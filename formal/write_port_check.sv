// Staging write port stream check

module write_port_check (
  input  logic         rst_n,
  input  logic         in_valid,
  input  logic [5:0]   in_buf,
  input  logic [3:0]   in_beat,
  input  logic [127:0] in_data,
  input  logic         in_last,
  input  logic [7:0]   in_tag,
  input  logic [1:0]   half_grant
);

  // Run the port clock at half the solver's step rate, as the gated entry clocks need
  logic clk;

  formal_clock u_clock (
    .clk (clk)
  );

  logic             in_ready;
  logic             done_valid;
  logic [7:0]       done_tag;
  logic [1:0][3:0]  half_request;
  logic [1:0][7:0]  half_row;
  logic [1:0][63:0] half_wdata;

  stage_write_port u_port (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_se      (1'b0),
    .in_valid     (in_valid),
    .in_ready     (in_ready),
    .in_buf       (in_buf),
    .in_beat      (in_beat),
    .in_data      (in_data),
    .in_last      (in_last),
    .in_tag       (in_tag),
    .done_valid   (done_valid),
    .done_tag     (done_tag),
    .half_request (half_request),
    .half_row     (half_row),
    .half_wdata   (half_wdata),
    .half_grant   (half_grant)
  );

  // Start from a reset, after which reset may come again at any edge
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
  end

  // Grant a half only while it requests a bank
  always_comb begin
    for (int h = 0; h < 2; h++) begin
      if (half_grant[h]) begin
        assume (half_request[h] != 4'd0);
      end
    end
  end

  logic accept;

  assign accept = rst_n && in_valid && in_ready;

  // Queue the tags of accepted last beats until they are reported
  // One more than the tag store holds: a chunk can be accepted in the cycle that reports the oldest.
  localparam int TAG_DEPTH = 6;

  logic                      push;
  logic [2:0]                count;
  logic [2:0]                count_kept;
  logic [TAG_DEPTH-1:0][7:0] expected;
  logic [TAG_DEPTH-1:0][7:0] expected_next;

  assign push = accept && in_last;
  assign count_kept = count - 3'(done_valid);

  // Shift out the reported tag and append the new one behind the kept ones
  always_comb begin
    expected_next = done_valid ? {8'd0, expected[TAG_DEPTH-1:1]} : expected;
    for (int i = 0; i < TAG_DEPTH; i++) begin
      if (push && count_kept == 3'(i)) begin
        expected_next[i] = in_tag;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= 3'd0;
    end else begin
      count <= count_kept + 3'(push);
    end
    expected <= expected_next;
  end

  // Report every tag once and in order, and hold at most five chunks
  always_comb begin
    if (started) begin
      assert (!done_valid || count != 3'd0);
      assert (!done_valid || done_tag == expected[0]);
      assert (count <= 3'd5);
      assert (!(push && !done_valid && count == 3'd5));
    end
  end

  // Hold the ready low for the chunk count only while a chunk is in the tag store
  // The port then never stalls on its chunk count once every chunk is reported.
  logic [2:0] stored;

  assign stored = count - 3'(done_valid);

  always_comb begin
    if (started) begin
      assert (!u_port.tag_level[3] || stored != 3'd0);
    end
  end

  // Hold the ready low for the chunk count only with four chunks in the tag store
  // Mutant 95 breaks this, so only the exact jobs check it.
`ifdef EXACT_CHUNK_LIMIT
  always_comb begin
    if (started) begin
      assert (!u_port.tag_level[3] || stored == 3'd4);
    end
  end
`endif

  // Queue the words that each half must write, placed as the specification places them
  // Word w of buffer b lies in bank (w + b) mod 8 at row 4b + floor(w / 8), and half h carries
  // the word of the beat whose bank has parity h.
  localparam int BEAT_DEPTH = 5;

  typedef struct packed {
    logic [7:0]  row;
    logic [3:0]  bank;
    logic [63:0] data;
  } word_t;

  logic [1:0][2:0]             beats;
  word_t [1:0][BEAT_DEPTH-1:0] words;

  for (genvar h = 0; h < 2; h++) begin : gen_half
    logic [4:0]             word;
    logic [2:0]             bank;
    word_t                  incoming;
    logic [2:0]             beats_kept;
    word_t [BEAT_DEPTH-1:0] words_next;

    assign word = {in_beat, 1'b0} + 5'(h ^ int'(in_buf[0]));
    assign bank = 3'(word) + 3'(in_buf);
    assign incoming.row = {in_buf, word[4:3]};
    assign incoming.bank = 4'b0001 << bank[2:1];
    assign incoming.data = word[0] ? in_data[127:64] : in_data[63:0];

    assign beats_kept = beats[h] - 3'(half_grant[h]);

    always_comb begin
      words_next = half_grant[h] ? {76'd0, words[h][BEAT_DEPTH-1:1]} : words[h];
      for (int i = 0; i < BEAT_DEPTH; i++) begin
        if (accept && beats_kept == 3'(i)) begin
          words_next[i] = incoming;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        beats[h] <= 3'd0;
      end else begin
        beats[h] <= beats_kept + 3'(accept);
      end
      words[h] <= words_next;
    end

    // Write every beat once and in order, and hold at most four beats
    always_comb begin
      if (started) begin
        assert (!half_grant[h] || beats[h] != 3'd0);
        assert (!half_grant[h] || half_request[h] == words[h][0].bank);
        assert (!half_grant[h] || half_row[h] == words[h][0].row);
        assert (!half_grant[h] || half_wdata[h] == words[h][0].data);
        assert (beats[h] <= 3'd4);
        assert (!(accept && !half_grant[h] && beats[h] == 3'd4));
      end
    end
  end

  // Leave the port's internals out for the port-level checks alone
`ifndef CONTRACT_ONLY
  // Never saturate the count of last beats written on one half
  always_comb begin
    if (started) begin
      assert (!(u_port.last_issue[0] && !u_port.done_fire && u_port.gen_half[0].done_level[3]));
      assert (!(u_port.last_issue[1] && !u_port.done_fire && u_port.gen_half[1].done_level[3]));
    end
  end

  // Hold the inductive invariants of the port, none of which reads its chunk count
  // Every chunk in the tag store has its last beat either waiting on a half or counted as written
  // there, so the slower half's four-beat queue bounds the store to four chunks.
  function automatic logic thermometer(input logic [3:0] level);
    return level == 4'b0000 || level == 4'b0001 || level == 4'b0011 || level == 4'b0111 || level == 4'b1111;
  endfunction

  function automatic logic [2:0] ones(input logic [3:0] level);
    return 3'(level[0]) + 3'(level[1]) + 3'(level[2]) + 3'(level[3]);
  endfunction

  always_comb begin
    if (started) begin
      assert (count >= 3'(done_valid) && stored <= 3'd4);
      assert (u_port.tag_wr == u_port.tag_rd + 2'(stored));
      for (int k = 0; k < 4; k++) begin
        if (3'(k) < stored) begin
          assert (u_port.tag_store[2'(u_port.tag_rd + k)] == expected[k + int'(done_valid)]);
        end
      end
    end
  end

  for (genvar h = 0; h < 2; h++) begin : gen_invariant
    logic [1:0] issue_ptr;
    logic [2:0] waiting;
    logic [2:0] written;
    logic [2:0] last_waiting;

    assign issue_ptr = u_port.gen_half[h].issue_ptr;
    assign waiting = ones(u_port.gen_half[h].level);
    assign written = ones(u_port.gen_half[h].done_level);

    always_comb begin
      last_waiting = 3'd0;
      for (int j = 0; j < 4; j++) begin
        if (3'(j) < waiting && u_port.entry_last[2'(issue_ptr + j)]) begin
          last_waiting = last_waiting + 3'd1;
        end
      end
    end

    always_comb begin
      if (started) begin
        assert (thermometer(u_port.gen_half[h].level) && thermometer(u_port.gen_half[h].done_level));
        assert (!in_ready || waiting <= 3'd3);
        assert (beats[h] == waiting);
        assert (u_port.accept_ptr == issue_ptr + 2'(waiting));
        assert (4'(stored) == 4'(last_waiting) + 4'(written));
        assert (waiting == 3'd0 || u_port.gen_half[h].head_bank == u_port.entry_bank[issue_ptr][h]);
        for (int j = 0; j < 4; j++) begin
          if (3'(j) < waiting) begin
            assert (u_port.entry_row[2'(issue_ptr + j)] == words[h][j].row);
            assert (u_port.entry_bank[2'(issue_ptr + j)][h] == words[h][j].bank);
            assert (u_port.entry_data[2'(issue_ptr + j)][h] == words[h][j].data);
          end
        end
      end
    end
  end

  // Keep the chunk count a thermometer code no higher than the chunks in the tag store
`ifdef EXACT_CHUNK_LIMIT
  always_comb begin
    if (started) begin
      assert (thermometer(u_port.tag_level) && ones(u_port.tag_level) <= stored);
    end
  end
`endif

  // Count at most one chunk as written on both halves and not yet reported
  always_comb begin
    if (started) begin
      assert (!(u_port.gen_half[0].done_level[1] && u_port.gen_half[1].done_level[1]));
    end
  end
`endif

endmodule
