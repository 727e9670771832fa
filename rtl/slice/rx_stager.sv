// Receive stager

module rx_stager
  import a2a_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_se,
  input  logic                  err_clear,

  // Receive lane
  input  logic [DATA_W-1:0]     rx_tdata,
  input  logic                  rx_tvalid,
  input  logic                  rx_tlast,
  input  logic [NET_USER_W-1:0] rx_tuser,
  output logic                  rx_tready,

  // First-beat check
  output logic                  lookup_valid,
  output logic [LPEER_W-1:0]    lookup_peer,
  output logic [CHUNK_W-1:0]    lookup_chunk,
  output logic                  lookup_op,
  input  logic                  result_valid,
  input  logic                  result_accept,

  // Staging write port 1
  output logic                  w1_valid,
  input  logic                  w1_ready,
  output logic [BUF_W-1:0]      w1_buf,
  output logic [BEAT_W-1:0]     w1_beat,
  output logic [DATA_W-1:0]     w1_data,
  output logic                  w1_last,
  output logic [7:0]            w1_tag,
  input  logic                  w1_done_valid,
  input  logic [7:0]            w1_done_tag,

  // Staged chunks in completion order
  output logic                  staged_valid,
  output logic [3:0]            staged_index,
  input  logic                  staged_pop,

  // Receive buffer metadata read
  input  logic [3:0]            meta_index,
  output logic [LPEER_W-1:0]    meta_peer,
  output logic [CHUNK_W-1:0]    meta_chunk,
  output logic [BEATS_W-1:0]    meta_beats,

  // Buffer release after the last host write
  input  logic                  release_valid,
  input  logic [3:0]            release_index,

  output logic [15:0]           drops,
  output logic                  buffers_idle
);

  typedef enum logic [1:0] {
    FIRST,
    CHECK,
    WRITE,
    DROP
  } lane_state_t;

  lane_state_t           state;
  logic [RX_BUFFERS-1:0] busy;
  logic [3:0]            free_index;
  logic [3:0]            chunk_buffer;
  logic [BEAT_W-1:0]     beat_count;

  logic                  writing;
  logic                  dropping;
  logic                  take;
  logic                  decide;

  logic [LPEER_W-1:0]    meta_peer_store [RX_BUFFERS];
  logic [CHUNK_W-1:0]    meta_chunk_store [RX_BUFFERS];
  logic [BEATS_W-1:0]    meta_beats_store [RX_BUFFERS];

  logic [3:0]            order [RX_BUFFERS];
  logic [3:0]            order_wr;
  logic [3:0]            order_rd;
  logic [4:0]            order_count;

  // Pick the lowest free receive buffer
  always_comb begin
    free_index = '0;
    for (int b = RX_BUFFERS - 1; b >= 0; b--) begin
      if (!busy[b]) begin
        free_index = 4'(b);
      end
    end
  end

  // Check a first beat only while a buffer is free
  assign lookup_valid = state == FIRST && rx_tvalid && busy != '1;
  assign lookup_peer = rx_tuser[NU_PEER_LSB +: LPEER_W];
  assign lookup_chunk = rx_tuser[NU_CHUNK_LSB +: CHUNK_W];
  assign lookup_op = rx_tuser[NU_OP_BIT];

  // Write accepted beats and drop the others
  assign decide = state == CHECK && result_valid;
  assign writing = state == WRITE || (decide && result_accept);
  assign dropping = state == DROP || (decide && !result_accept);

  assign w1_valid = rx_tvalid && writing;
  assign w1_buf = BUF_W'(TX_BUFFERS) + BUF_W'(chunk_buffer);
  assign w1_beat = beat_count;
  assign w1_data = rx_tdata;
  assign w1_last = rx_tlast;
  assign w1_tag = 8'(chunk_buffer);

  assign rx_tready = writing ? w1_ready : dropping;
  assign take = rx_tvalid && rx_tready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= FIRST;
      beat_count <= '0;
    end else begin
      if (lookup_valid) begin
        state <= CHECK;
      end else if (take && rx_tlast) begin
        state <= FIRST;
      end else if (writing || dropping) begin
        state <= writing ? WRITE : DROP;
      end
      if (take) begin
        beat_count <= rx_tlast ? '0 : beat_count + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (lookup_valid) begin
      chunk_buffer <= free_index;
    end
  end

  // Record the owner of an accepted chunk and its length
  for (genvar b = 0; b < RX_BUFFERS; b++) begin : gen_meta
    logic                 owner_clk;
    logic                 length_clk;
    logic [LPEER_W-1:0]   peer;
    logic [CHUNK_W-1:0]   chunk;
    logic [BEATS_W-1:0]   beats;

    clock_gate u_owner_gate (
      .clk_in      (clk),
      .enable      (decide && result_accept && chunk_buffer == 4'(b)),
      .test_enable (test_se),
      .clk_out     (owner_clk)
    );

    clock_gate u_length_gate (
      .clk_in      (clk),
      .enable      (w1_valid && w1_ready && rx_tlast && chunk_buffer == 4'(b)),
      .test_enable (test_se),
      .clk_out     (length_clk)
    );

    always_ff @(posedge owner_clk) begin
      peer <= rx_tuser[NU_PEER_LSB +: LPEER_W];
      chunk <= rx_tuser[NU_CHUNK_LSB +: CHUNK_W];
    end

    always_ff @(posedge length_clk) begin
      beats <= BEATS_W'(beat_count) + 1'b1;
    end

    assign meta_peer_store[b] = peer;
    assign meta_chunk_store[b] = chunk;
    assign meta_beats_store[b] = beats;
  end

  assign meta_peer = meta_peer_store[meta_index];
  assign meta_chunk = meta_chunk_store[meta_index];
  assign meta_beats = meta_beats_store[meta_index];

  // Hold buffers from acceptance to the last host write
  always_ff @(posedge clk) begin
    for (int b = 0; b < RX_BUFFERS; b++) begin
      if (!rst_n) begin
        busy[b] <= 1'b0;
      end else if (decide && result_accept && chunk_buffer == 4'(b)) begin
        busy[b] <= 1'b1;
      end else if (release_valid && release_index == 4'(b)) begin
        busy[b] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffers_idle <= 1'b0;
    end else begin
      buffers_idle <= busy == '0 && state == FIRST;
    end
  end

  // Queue staged chunks in write-done order
  always_ff @(posedge clk) begin
    if (w1_done_valid) begin
      order[order_wr] <= w1_done_tag[3:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      order_wr <= '0;
      order_rd <= '0;
      order_count <= '0;
    end else begin
      order_wr <= order_wr + 4'(w1_done_valid);
      order_rd <= order_rd + 4'(staged_pop);
      order_count <= order_count + 5'(w1_done_valid) - 5'(staged_pop);
    end
  end

  assign staged_valid = order_count != '0;
  assign staged_index = order[order_rd];

  // Count dropped chunks
  always_ff @(posedge clk) begin
    if (!rst_n || err_clear) begin
      drops <= '0;
    end else if (decide && !result_accept && drops != '1) begin
      drops <= drops + 1'b1;
    end
  end

endmodule
