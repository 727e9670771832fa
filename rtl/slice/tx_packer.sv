// Transmit packer

module tx_packer
  import a2a_pkg::*;
#(
  parameter int CHUNKS_PER_PEER = a2a_pkg::CHUNKS_PER_PEER
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       test_se,

  input  logic                       op_start,
  input  logic                       op_id,
  input  logic                       op_current,
  input  logic                       op_started,
  input  logic                       err_clear,

  // Credit in
  input  logic                       ci_valid,
  input  logic [LPEER_W-1:0]         ci_peer,
  input  logic [CREDIT_W-1:0]        ci_count,
  input  logic                       ci_op,

  // Debit and send queue append from the gather side
  input  logic                       debit_valid,
  input  logic [LPEER_W-1:0]         debit_peer,
  input  logic                       append_valid,
  input  logic [BUF_W-1:0]           append_buf,
  input  logic [LPEER_W-1:0]         append_peer,

  // Buffer metadata read
  output logic [BUF_W-1:0]           meta_buf,
  input  logic [CHUNK_W-1:0]         meta_chunk,
  input  logic [BEATS_W-1:0]         meta_beats,

  // Staging read port 0
  output logic                       r0_req_valid,
  input  logic                       r0_req_ready,
  output logic [BUF_W-1:0]           r0_req_buf,
  output logic [BEAT_W-1:0]          r0_req_beat,
  output logic [15:0]                r0_req_tag,
  input  logic                       r0_rsp_valid,
  output logic                       r0_rsp_ready,
  input  logic [DATA_W-1:0]          r0_rsp_data,
  input  logic [15:0]                r0_rsp_tag,

  // Transmit lane
  output logic [DATA_W-1:0]          tx_tdata,
  output logic                       tx_tvalid,
  output logic                       tx_tlast,
  output logic [NET_USER_W-1:0]      tx_tuser,
  input  logic                       tx_tready,

  input  logic [SLICE_W-1:0]         slice_id,

  // Buffer release after the last beat
  output logic                       release_valid,
  output logic [BUF_W-1:0]           release_buf,

  // Credit mask and debit acknowledge
  output logic [PEERS_PER_SLICE-1:0] cm_mask,
  output logic                       dk_valid,
  output logic [LPEER_W-1:0]         dk_peer,

  output logic                       credits_full,
  output logic [15:0]                cr_overflows,
  output logic                       cr_ovf
);

  localparam int PEERS = PEERS_PER_SLICE;
  localparam logic [CREDIT_W:0] FULL = (CREDIT_W + 1)'(CHUNKS_PER_PEER);
  localparam int HEADERS = 4;

  // Credit state
  logic [CREDIT_W-1:0]     credit [PEERS];
  logic [CREDIT_W-1:0]     bank [PEERS];

  logic                    start_op;
  logic                    start_started;
  logic                    ci_credit;
  logic                    ci_bank;
  logic [CREDIT_W:0]       credit_sum [PEERS];
  logic [PEERS-1:0]        credit_over;
  logic [CREDIT_W:0]       bank_sum;
  logic                    bank_over;
  logic                    overflow;

  logic                    debit_seen;
  logic [LPEER_W-1:0]      debit_seen_peer;
  logic [PEERS-1:0]        start_ack;
  logic [PEERS-1:0]        start_ack_first;
  logic [LPEER_W-1:0]      start_ack_index;
  logic                    all_full;

  // Send queues
  logic [BUF_W-1:0]        next_buf [TX_BUFFERS];
  logic [BUF_W-1:0]        head [PEERS];
  logic [BUF_W-1:0]        tail [PEERS];
  logic [PEERS-1:0]        queued;
  logic [BUF_W-1:0]        append_tail;

  logic                    pick_any;
  logic [LPEER_W-1:0]      pick_peer;
  logic                    pick;

  logic                    sel_valid;
  logic [LPEER_W-1:0]      sel_peer;
  logic [BUF_W-1:0]        sel_buf;
  logic                    sel_only;
  logic [BUF_W-1:0]        sel_next;
  logic                    transfer;

  // Chunk being read out of staging
  logic                    cur_valid;
  logic [BUF_W-1:0]        cur_buf;
  logic [BEAT_W-1:0]       cur_beat;
  logic [BEAT_W-1:0]       cur_last_beat;
  logic                    cur_last;
  logic                    request_take;

  // Headers of chunks in flight
  logic [CHUNK_W-1:0]      header_chunk [HEADERS];
  logic [LPEER_W-1:0]      header_peer [HEADERS];
  logic [1:0]              header_wr;
  logic [1:0]              header_rd;
  logic [2:0]              header_count;

  logic                    rsp_last;
  logic [BEAT_W-1:0]       rsp_beat;
  logic                    send_take;
  logic                    send_done;

  // Judge a credit message against the operation after any start in this cycle
  assign start_op = op_start ? op_id : op_current;
  assign start_started = op_started || op_start;
  assign ci_credit = ci_valid && start_started && ci_op == start_op;
  assign ci_bank = ci_valid && start_started && ci_op != start_op;

  // Check that no credit reaches the slice before its first start
  // The check waits for a first reset, since before it every register holds an arbitrary value
  // in a netlist simulation. The flag has no load in the design and synthesis drops it.
  bit reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) ci_valid |-> start_started);

  // Add credits and debits, saturating at the window
  always_comb begin
    for (int p = 0; p < PEERS; p++) begin
      logic [CREDIT_W-1:0] base_credit;
      logic                adding;
      base_credit = op_start ? bank[p] : credit[p];
      adding = ci_credit && ci_peer == LPEER_W'(p);
      credit_sum[p] = {1'b0, base_credit};
      if (adding) begin
        credit_sum[p] = credit_sum[p] + {1'b0, ci_count};
      end
      if (debit_valid && debit_peer == LPEER_W'(p) && (base_credit != '0 || (adding && ci_count != '0))) begin
        credit_sum[p] = credit_sum[p] - 1'b1;
      end
      credit_over[p] = credit_sum[p] > FULL;
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < PEERS; p++) begin
      if (!rst_n) begin
        credit[p] <= '0;
      end else if (credit_over[p]) begin
        credit[p] <= FULL[CREDIT_W-1:0];
      end else begin
        credit[p] <= credit_sum[p][CREDIT_W-1:0];
      end
    end
  end

  // Bank credits of the other operation
  assign bank_sum = {1'b0, op_start ? CREDIT_W'(0) : bank[ci_peer]} + {1'b0, ci_count};
  assign bank_over = bank_sum > FULL;

  always_ff @(posedge clk) begin
    for (int p = 0; p < PEERS; p++) begin
      if (!rst_n) begin
        bank[p] <= '0;
      end else if (ci_bank && ci_peer == LPEER_W'(p)) begin
        bank[p] <= bank_over ? FULL[CREDIT_W-1:0] : bank_sum[CREDIT_W-1:0];
      end else if (op_start) begin
        bank[p] <= '0;
      end
    end
  end

  // Count credit messages that overflowed. Only the peer of the message can go over, so one
  // message counts at most once, and the count runs a cycle behind to keep it off the sum's path.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      overflow <= 1'b0;
    end else begin
      overflow <= (credit_over != '0) || (ci_bank && bank_over);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || err_clear) begin
      cr_overflows <= '0;
      cr_ovf <= 1'b0;
    end else if (overflow) begin
      if (cr_overflows != '1) begin
        cr_overflows <= cr_overflows + 1'b1;
      end
      cr_ovf <= 1'b1;
    end
  end

  // Acknowledge each debit together with the mask that reflects it
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      debit_seen <= 1'b0;
    end else begin
      debit_seen <= debit_valid;
    end
  end

  always_ff @(posedge clk) begin
    debit_seen_peer <= debit_peer;
  end

  // Acknowledge a start for every peer, in cycles without a debit
  assign start_ack_first = start_ack & (~start_ack + 1'b1);

  always_comb begin
    start_ack_index = '0;
    for (int p = 0; p < PEERS; p++) begin
      if (start_ack_first[p]) begin
        start_ack_index = start_ack_index | LPEER_W'(p);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_ack <= '0;
    end else if (op_start) begin
      start_ack <= '1;
    end else if (!debit_seen) begin
      start_ack <= start_ack & ~start_ack_first;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cm_mask <= '0;
      dk_valid <= 1'b0;
    end else begin
      for (int p = 0; p < PEERS; p++) begin
        cm_mask[p] <= credit[p] != '0;
      end
      dk_valid <= debit_seen || (start_ack != '0);
    end
  end

  always_ff @(posedge clk) begin
    dk_peer <= debit_seen ? debit_seen_peer : start_ack_index;
  end

  always_comb begin
    all_full = 1'b1;
    for (int p = 0; p < PEERS; p++) begin
      all_full = all_full && {1'b0, credit[p]} == FULL;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits_full <= 1'b0;
    end else begin
      credits_full <= all_full;
    end
  end

  // Pick a peer with a queued chunk
  round_robin16 u_pick (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (queued),
    .advance (pick),
    .any     (pick_any),
    .grant   (),
    .index   (pick_peer)
  );

  assign pick = !sel_valid && pick_any;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sel_valid <= 1'b0;
    end else begin
      sel_valid <= pick || (sel_valid && !transfer);
    end
  end

  always_ff @(posedge clk) begin
    if (pick) begin
      sel_peer <= pick_peer;
      sel_buf <= head[pick_peer];
    end
  end

  // Start reading the picked chunk once the current one has issued its last beat
  assign cur_last = cur_beat == cur_last_beat;
  assign request_take = r0_req_valid && r0_req_ready;
  assign transfer = sel_valid && (!cur_valid || (request_take && cur_last)) && header_count != 3'(HEADERS);
  assign meta_buf = sel_buf;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cur_valid <= 1'b0;
      cur_beat <= '0;
    end else if (transfer) begin
      cur_valid <= 1'b1;
      cur_beat <= '0;
    end else if (request_take) begin
      if (cur_last) begin
        cur_valid <= 1'b0;
      end
      cur_beat <= cur_beat + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (transfer) begin
      cur_buf <= sel_buf;
      cur_last_beat <= BEAT_W'(meta_beats - 1'b1);
    end
  end

  assign r0_req_valid = cur_valid;
  assign r0_req_buf = cur_buf;
  assign r0_req_beat = cur_beat;
  assign r0_req_tag = {5'd0, cur_buf, cur_last, cur_beat};

  // Keep the queues as lists linked through the buffers
  assign sel_only = sel_buf == tail[sel_peer];

  // Read the link through a one-hot select, which never passes the last buffer
  always_comb begin
    sel_next = '0;
    for (int b = 0; b < TX_BUFFERS; b++) begin
      sel_next = sel_next | ({BUF_W{sel_buf == BUF_W'(b)}} & next_buf[b]);
    end
  end

  assign append_tail = tail[append_peer];

  always_ff @(posedge clk) begin
    for (int p = 0; p < PEERS; p++) begin
      logic appending;
      logic popping;
      appending = append_valid && append_peer == LPEER_W'(p);
      popping = transfer && sel_peer == LPEER_W'(p);
      if (!rst_n) begin
        queued[p] <= 1'b0;
      end else if (popping && sel_only && !appending) begin
        queued[p] <= 1'b0;
      end else if (appending) begin
        queued[p] <= 1'b1;
      end
      if (popping && !sel_only) begin
        head[p] <= sel_next;
      end else if (appending && (!queued[p] || (popping && sel_only))) begin
        head[p] <= append_buf;
      end
      if (appending) begin
        tail[p] <= append_buf;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < TX_BUFFERS; b++) begin
      if (append_valid && queued[append_peer] && append_tail == BUF_W'(b) &&
          !(transfer && sel_peer == append_peer && sel_only)) begin
        next_buf[b] <= append_buf;
      end
    end
  end

  // Queue the header of each chunk whose reads have started
  for (genvar h = 0; h < HEADERS; h++) begin : gen_header
    logic               header_clk;
    logic [CHUNK_W-1:0] chunk;
    logic [LPEER_W-1:0] peer;

    clock_gate u_gate (
      .clk_in      (clk),
      .enable      (transfer && header_wr == 2'(h)),
      .test_enable (test_se),
      .clk_out     (header_clk)
    );

    always_ff @(posedge header_clk) begin
      chunk <= meta_chunk;
      peer <= sel_peer;
    end

    assign header_chunk[h] = chunk;
    assign header_peer[h] = peer;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      header_wr <= '0;
      header_rd <= '0;
      header_count <= '0;
    end else begin
      header_wr <= header_wr + 2'(transfer);
      header_rd <= header_rd + 2'(send_done);
      header_count <= header_count + 3'(transfer) - 3'(send_done);
    end
  end

  // Send each beat with its header
  assign rsp_beat = r0_rsp_tag[BEAT_W-1:0];
  assign rsp_last = r0_rsp_tag[BEAT_W];

  assign tx_tvalid = r0_rsp_valid;
  assign r0_rsp_ready = tx_tready;
  assign tx_tdata = r0_rsp_data;
  assign tx_tlast = rsp_last;
  assign tx_tuser = {op_current, header_chunk[header_rd], rsp_beat, slice_id, header_peer[header_rd]};

  assign send_take = tx_tvalid && tx_tready;
  assign send_done = send_take && rsp_last;

  // Free the buffer after its last beat
  assign release_valid = send_done;
  assign release_buf = r0_rsp_tag[BEAT_W + 1 +: BUF_W];

endmodule
