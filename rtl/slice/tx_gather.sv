// Transmit gather

module tx_gather
  import a2a_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_se,

  input  logic                  op_current,
  input  logic                  op_started,
  input  logic                  err_clear,

  // Buffer grants
  output logic                  bg_valid,
  input  logic                  bg_ready,
  output logic [BUF_W-1:0]      bg_buf,

  // Gather work
  input  logic                  gw_valid,
  output logic                  gw_ready,
  input  logic [LPEER_W-1:0]    gw_peer,
  input  logic [CHUNK_W-1:0]    gw_chunk,
  input  logic [BUF_W-1:0]      gw_buf,
  input  logic [BEATS_W-1:0]    gw_beats,

  // Gather lane
  input  logic [DATA_W-1:0]     gd_tdata,
  input  logic                  gd_tvalid,
  input  logic                  gd_tlast,
  input  logic [TAG_W-1:0]      gd_tuser,
  output logic                  gd_tready,

  // Staging write port 0
  output logic                  w0_valid,
  input  logic                  w0_ready,
  output logic [BUF_W-1:0]      w0_buf,
  output logic [BEAT_W-1:0]     w0_beat,
  output logic [DATA_W-1:0]     w0_data,
  output logic                  w0_last,
  output logic [7:0]            w0_tag,
  input  logic                  w0_done_valid,
  input  logic [7:0]            w0_done_tag,

  // Credit debit
  output logic                  debit_valid,
  output logic [LPEER_W-1:0]    debit_peer,

  // Send queue append
  output logic                  append_valid,
  output logic [BUF_W-1:0]      append_buf,
  output logic [LPEER_W-1:0]    append_peer,

  // Buffer metadata read
  input  logic [BUF_W-1:0]      meta_buf,
  output logic [CHUNK_W-1:0]    meta_chunk,
  output logic [BEATS_W-1:0]    meta_beats,

  // Buffer release after transmit
  input  logic                  release_valid,
  input  logic [BUF_W-1:0]      release_buf,

  output logic [SLICE_W-1:0]    slice_id,
  output logic                  gather_idle,
  output logic                  gd_stale
);

  logic [TX_BUFFERS-1:0] free;
  logic [TX_BUFFERS-1:0] busy;
  logic [TX_BUFFERS-1:0] work;
  logic [TX_BUFFERS-1:0] filled;
  logic [TX_BUFFERS-1:0] grant_hot;
  logic [TX_BUFFERS-1:0] work_hot;
  logic [TX_BUFFERS-1:0] done_hot;
  logic [TX_BUFFERS-1:0] append_hot;
  logic [TX_BUFFERS-1:0] release_hot;
  logic [TX_BUFFERS-1:0] meta_hot;

  logic [LPEER_W-1:0]    meta_peer_store [TX_BUFFERS];
  logic [CHUNK_W-1:0]    meta_chunk_store [TX_BUFFERS];
  logic [BEATS_W-1:0]    meta_beats_store [TX_BUFFERS];

  logic                  grant_any;
  logic [BUF_W-1:0]      grant_buf;
  logic                  grant_take;
  logic                  append_any;
  logic [BUF_W-1:0]      append_pick;
  logic [LPEER_W-1:0]    append_peer_next;

  logic                  gd_current;
  logic                  gd_take;
  logic [BEAT_W-1:0]     beat_count;

  // Offer the lowest free buffer
  lowest_set48 u_grant_pick (
    .bits  (free),
    .any   (grant_any),
    .index (grant_buf)
  );

  assign bg_valid = grant_any;
  assign bg_buf = grant_buf;
  assign grant_take = grant_any && bg_ready;

  // Decode buffer events
  always_comb begin
    for (int b = 0; b < TX_BUFFERS; b++) begin
      grant_hot[b] = grant_take && grant_buf == BUF_W'(b);
      work_hot[b] = gw_valid && gw_buf == BUF_W'(b);
      done_hot[b] = w0_done_valid && w0_done_tag[BUF_W-1:0] == BUF_W'(b);
      append_hot[b] = append_any && append_pick == BUF_W'(b);
      release_hot[b] = release_valid && release_buf == BUF_W'(b);
    end
  end

  // Track free, in-use, described and filled buffers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free <= '1;
      busy <= '0;
      work <= '0;
      filled <= '0;
    end else begin
      free <= (free & ~grant_hot) | release_hot;
      busy <= (busy | work_hot) & ~release_hot;
      work <= (work | work_hot) & ~append_hot;
      filled <= (filled | done_hot) & ~append_hot;
    end
  end

  // Store gather work
  assign gw_ready = 1'b1;

  for (genvar b = 0; b < TX_BUFFERS; b++) begin : gen_meta
    logic                 meta_clk;
    logic [LPEER_W-1:0]   peer;
    logic [CHUNK_W-1:0]   chunk;
    logic [BEATS_W-1:0]   beats;

    clock_gate u_gate (
      .clk_in      (clk),
      .enable      (work_hot[b]),
      .test_enable (test_se),
      .clk_out     (meta_clk)
    );

    always_ff @(posedge meta_clk) begin
      peer <= gw_peer;
      chunk <= gw_chunk;
      beats <= gw_beats;
    end

    assign meta_peer_store[b] = peer;
    assign meta_chunk_store[b] = chunk;
    assign meta_beats_store[b] = beats;
  end

  // Debit the peer's credit at acceptance
  assign debit_valid = gw_valid;
  assign debit_peer = gw_peer;

  // Write current gather data into staging and drop stale data
  assign gd_current = op_started && gd_tuser[TAG_OP_BIT] == op_current;

  assign w0_valid = gd_tvalid && gd_current;
  assign w0_buf = gd_tuser[TAG_BUF_LSB +: BUF_W];
  assign w0_beat = beat_count;
  assign w0_data = gd_tdata;
  assign w0_last = gd_tlast;
  assign w0_tag = 8'(gd_tuser[TAG_BUF_LSB +: BUF_W]);

  assign gd_tready = gd_current ? w0_ready : 1'b1;
  assign gd_take = gd_tvalid && gd_tready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_count <= '0;
    end else if (gd_take) begin
      beat_count <= gd_tlast ? '0 : beat_count + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || err_clear) begin
      gd_stale <= 1'b0;
    end else if (gd_take && !gd_current) begin
      gd_stale <= 1'b1;
    end
  end

  // Take the slice number from the gather tags, which carry it on every beat. The slice has no
  // strap for its own number, and the transmit header needs it for the global peer.
  always_ff @(posedge clk) begin
    if (gd_take && gd_current) begin
      slice_id <= gd_tuser[TAG_SLICE_LSB +: SLICE_W];
    end
  end

  // Append a described and filled buffer to its peer's send queue
  lowest_set48 u_append_pick (
    .bits  (work & filled),
    .any   (append_any),
    .index (append_pick)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      append_valid <= 1'b0;
    end else begin
      append_valid <= append_any;
    end
  end

  // Read the stores through one-hot selects, which never pass the last buffer
  always_comb begin
    append_peer_next = '0;
    for (int b = 0; b < TX_BUFFERS; b++) begin
      append_peer_next = append_peer_next | ({LPEER_W{append_hot[b]}} & meta_peer_store[b]);
    end
  end

  always_ff @(posedge clk) begin
    append_buf <= append_pick;
    append_peer <= append_peer_next;
  end

  // Read metadata for the transmit side
  always_comb begin
    meta_chunk = '0;
    meta_beats = '0;
    for (int b = 0; b < TX_BUFFERS; b++) begin
      meta_hot[b] = meta_buf == BUF_W'(b);
      meta_chunk = meta_chunk | ({CHUNK_W{meta_hot[b]}} & meta_chunk_store[b]);
      meta_beats = meta_beats | ({BEATS_W{meta_hot[b]}} & meta_beats_store[b]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gather_idle <= 1'b0;
    end else begin
      gather_idle <= busy == '0;
    end
  end

endmodule
