// Gather walkers and scatter address service

module walker
  import a2a_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   test_se,
  input  logic                                   rst_n,
  input  logic                                   mbist_mode,

  // Operation control
  input  logic                                   start_valid,
  input  logic                                   start_op,
  output logic                                   all_issued,

  // Active table read port
  output logic                                   tbl_rd_valid,
  output logic [7:0]                             tbl_rd_addr,
  input  logic                                   tbl_rd_data_valid,
  input  logic [63:0]                            tbl_rd_data,

  // Slices
  input  logic [NUM_SLICES-1:0]                  bg_valid,
  input  logic [NUM_SLICES-1:0][BUF_W-1:0]       bg_buf,
  output logic [NUM_SLICES-1:0]                  bg_ready,
  input  logic [NUM_SLICES-1:0][PEERS_PER_SLICE-1:0] cm_mask,
  input  logic [NUM_SLICES-1:0]                  dk_valid,
  input  logic [NUM_SLICES-1:0][LPEER_W-1:0]     dk_peer,
  output logic [NUM_SLICES-1:0]                  gw_valid,
  input  logic [NUM_SLICES-1:0]                  gw_ready,
  output logic [NUM_SLICES-1:0][LPEER_W-1:0]     gw_peer,
  output logic [NUM_SLICES-1:0][CHUNK_W-1:0]     gw_chunk,
  output logic [NUM_SLICES-1:0][BUF_W-1:0]       gw_buf,
  output logic [NUM_SLICES-1:0][BEATS_W-1:0]     gw_beats,
  input  logic [NUM_SLICES-1:0]                  sa_valid,
  output logic [NUM_SLICES-1:0]                  sa_ready,
  input  logic [NUM_SLICES-1:0][LPEER_W-1:0]     sa_peer,
  input  logic [NUM_SLICES-1:0][CHUNK_W-1:0]     sa_chunk,
  output logic [NUM_SLICES-1:0]                  sr_valid,
  output logic [ADDR_W-1:0]                      sr_addr,
  output logic [NUM_SLICES-1:0]                  pc_valid,
  output logic [LPEER_W-1:0]                     pc_peer,
  output logic [CHUNK_W:0]                       pc_chunks,
  output logic                                   op_start,
  output logic                                   op_id,

  // Gather requests to the host arbiter
  output logic [NUM_SLICES-1:0]                  gq_valid,
  output logic [NUM_SLICES-1:0][ADDR_W-1:0]      gq_addr,
  output logic [NUM_SLICES-1:0][BEATS_W-1:0]     gq_beats,
  output logic [NUM_SLICES-1:0][TAG_W-1:0]       gq_tag,
  input  logic [NUM_SLICES-1:0]                  gq_grant
);

  localparam int NS = NUM_SLICES;
  localparam int NR = 2 * NUM_SLICES;

  // Table fields
  localparam logic [1:0] FIELD_SEND_BASE = 2'd0;
  localparam logic [1:0] FIELD_RECV_BASE = 2'd1;
  localparam logic [1:0] FIELD_STRIDE = 2'd2;
  localparam logic [1:0] FIELD_LENGTH = 2'd3;

  // Read kinds
  localparam logic [1:0] KIND_GATHER = 2'd0;
  localparam logic [1:0] KIND_SCATTER = 2'd1;
  localparam logic [1:0] KIND_LENGTH = 2'd2;

  localparam int TABLE_LATENCY = 4;

  typedef struct packed {
    logic [1:0]         kind;
    logic [1:0]         index;
    logic               last;
    logic [SLICE_W-1:0] slice;
    logic [PEER_W-1:0]  peer;
    logic [CHUNK_W-1:0] chunk;
    logic [BUF_W-1:0]   buffer;
  } tag_t;

  typedef struct packed {
    logic               scatter;
    logic [SLICE_W-1:0] slice;
    logic [LPEER_W-1:0] peer;
    logic [CHUNK_W-1:0] chunk;
    logic [BUF_W-1:0]   buffer;
    logic [BEATS_W-1:0] beats;
    logic               last;
  } ctx_t;

  // Operation sequence
  typedef enum logic [2:0] {
    SEQ_IDLE,
    SEQ_READ,
    SEQ_RETURN,
    SEQ_SETTLE,
    SEQ_WALK
  } seq_t;

  seq_t              seq_state;
  seq_t              seq_next;
  logic [PEER_W-1:0] length_peer;
  logic [3:0]        settle;
  logic [3:0]        settle_next;
  logic              walk_run;
  logic              length_read;
  logic              length_done;
  logic              job_active;

  assign length_read = (seq_state == SEQ_READ) && !job_active;
  assign walk_run = (seq_state == SEQ_WALK) && !mbist_mode;

  // Step the sequence
  always_comb begin
    seq_next = seq_state;
    settle_next = settle;
    if (start_valid) begin
      seq_next = SEQ_READ;
    end else begin
      case (seq_state)
        SEQ_READ: begin
          if (length_read && length_peer == PEER_W'(NUM_PEERS - 1)) begin
            seq_next = SEQ_RETURN;
          end
        end
        SEQ_RETURN: begin
          if (length_done) begin
            seq_next = SEQ_SETTLE;
            settle_next = '0;
          end
        end
        SEQ_SETTLE: begin
          settle_next = settle + 1'b1;
          if (settle == 4'd15) begin
            seq_next = SEQ_WALK;
          end
        end
        default: begin
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seq_state <= SEQ_IDLE;
      length_peer <= '0;
      settle <= '0;
      op_id <= 1'b0;
      op_start <= 1'b0;
    end else begin
      op_start <= (seq_state == SEQ_SETTLE) && (settle == 4'd0);
      seq_state <= seq_next;
      settle <= settle_next;
      if (start_valid) begin
        length_peer <= '0;
        op_id <= start_op;
      end else if (length_read) begin
        length_peer <= length_peer + 1'b1;
      end
    end
  end

  // Collect job requests, slice walkers in the low half
  logic [NS-1:0]                 walker_req;
  logic [NS-1:0][LPEER_W-1:0]    walker_peer;
  logic [NS-1:0][CHUNK_W-1:0]    walker_chunk;
  logic [NS-1:0][BUF_W-1:0]      walker_buf;
  logic [NS-1:0]                 scatter_hold;
  logic [NS-1:0][LPEER_W-1:0]    scatter_peer;
  logic [NS-1:0][CHUNK_W-1:0]    scatter_chunk;
  logic [NR-1:0]                 request;
  logic [NR-1:0]                 grant;
  logic [$clog2(NR)-1:0]         pointer;
  logic [$clog2(NR)-1:0]         pick;
  logic                          port_free;
  logic                          can_grant;

  // Job register
  logic                          job_scatter;
  logic [SLICE_W-1:0]            job_slice;
  logic [LPEER_W-1:0]            job_peer;
  logic [CHUNK_W-1:0]            job_chunk;
  logic [BUF_W-1:0]              job_buf;
  logic [1:0]                    job_index;
  logic                          job_last;

  assign request = {scatter_hold, walker_req};
  assign job_last = job_scatter ? (job_index == 2'd1) : (job_index == 2'd2);
  assign port_free = !job_active || job_last;
  assign can_grant = port_free && !mbist_mode && (seq_state != SEQ_READ);

  always_comb begin
    logic [$clog2(NR)-1:0] index;
    pick = pointer;
    for (int i = NR - 1; i >= 0; i--) begin
      index = pointer + ($clog2(NR))'(i);
      if (request[index]) begin
        pick = index;
      end
    end
  end

  always_comb begin
    grant = '0;
    if (can_grant && (|request)) begin
      grant[pick] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      job_active <= 1'b0;
      job_index <= '0;
      pointer <= '0;
    end else if (|grant) begin
      job_active <= 1'b1;
      job_index <= '0;
      pointer <= pick + 1'b1;
    end else if (job_active) begin
      job_index <= job_index + 2'd1;
      if (job_last) begin
        job_active <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (|grant) begin
      job_scatter <= pick[$clog2(NR)-1];
      job_slice <= pick[SLICE_W-1:0];
      if (pick[$clog2(NR)-1]) begin
        job_peer <= scatter_peer[pick[SLICE_W-1:0]];
        job_chunk <= scatter_chunk[pick[SLICE_W-1:0]];
      end else begin
        job_peer <= walker_peer[pick[SLICE_W-1:0]];
        job_chunk <= walker_chunk[pick[SLICE_W-1:0]];
      end
      job_buf <= walker_buf[pick[SLICE_W-1:0]];
    end
  end

  // Issue table reads
  logic [1:0] job_field;
  tag_t       issue_tag;
  tag_t       tag_pipe [TABLE_LATENCY];

  always_comb begin
    case (job_index)
      2'd0: job_field = FIELD_STRIDE;
      2'd1: job_field = job_scatter ? FIELD_RECV_BASE : FIELD_LENGTH;
      default: job_field = FIELD_SEND_BASE;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tbl_rd_valid <= 1'b0;
    end else begin
      tbl_rd_valid <= job_active || length_read;
    end
  end

  always_ff @(posedge clk) begin
    if (job_active) begin
      tbl_rd_addr <= {job_slice, job_peer, job_field};
      issue_tag.kind <= job_scatter ? KIND_SCATTER : KIND_GATHER;
      issue_tag.index <= job_index;
      issue_tag.last <= job_last;
      issue_tag.slice <= job_slice;
      issue_tag.peer <= {job_slice, job_peer};
      issue_tag.chunk <= job_chunk;
      issue_tag.buffer <= job_buf;
    end else begin
      tbl_rd_addr <= {length_peer, FIELD_LENGTH};
      issue_tag.kind <= KIND_LENGTH;
      issue_tag.index <= '0;
      issue_tag.last <= 1'b1;
      issue_tag.slice <= length_peer[PEER_W-1:LPEER_W];
      issue_tag.peer <= length_peer;
      issue_tag.chunk <= '0;
      issue_tag.buffer <= '0;
    end
  end

  // Follow each read through the table latency, whose valid bit the table store returns
  always_ff @(posedge clk) begin
    tag_pipe[0] <= issue_tag;
    for (int i = 1; i < TABLE_LATENCY; i++) begin
      tag_pipe[i] <= tag_pipe[i-1];
    end
  end

  tag_t  ret_tag;
  logic  ret_valid;

  assign ret_tag = tag_pipe[TABLE_LATENCY-1];
  assign ret_valid = tbl_rd_data_valid;

  // Chunk counts to the slices
  logic [31:0] length_word;
  logic [32:0] length_rounded;
  logic        pc_more;

  assign length_word = tbl_rd_data[31:0];
  assign length_rounded = {1'b0, length_word} + 33'd255;
  assign length_done = ret_valid && (ret_tag.kind == KIND_LENGTH) && (ret_tag.peer == PEER_W'(NUM_PEERS - 1));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pc_valid <= '0;
    end else begin
      for (int s = 0; s < NS; s++) begin
        pc_valid[s] <= ret_valid && (ret_tag.kind == KIND_LENGTH) && (ret_tag.slice == SLICE_W'(s));
      end
    end
  end

  always_ff @(posedge clk) begin
    pc_peer <= ret_tag.peer[LPEER_W-1:0];
    pc_chunks <= length_rounded[CHUNK_W+8:8];
    pc_more <= (length_word != 32'd0);
  end

  // Collect stride and length ahead of the base
  logic [31:0]        stride_q;
  logic [CHUNK_W-1:0] last_chunk_q;
  logic [3:0]         tail_beats_q;
  logic               job_done;
  logic               is_last;
  logic [BEATS_W-1:0] beats;
  ctx_t               mult_ctx;

  always_ff @(posedge clk) begin
    if (ret_valid && (ret_tag.kind != KIND_LENGTH) && (ret_tag.index == 2'd0)) begin
      stride_q <= tbl_rd_data[31:0];
    end
    if (ret_valid && (ret_tag.kind == KIND_GATHER) && (ret_tag.index == 2'd1)) begin
      last_chunk_q <= CHUNK_W'((length_word - 32'd1) >> 8);
      tail_beats_q <= length_word[7:4];
    end
  end

  assign job_done = ret_valid && ret_tag.last && (ret_tag.kind != KIND_LENGTH);
  assign is_last = (ret_tag.chunk == last_chunk_q);

  always_comb begin
    beats = BEATS_W'(BEATS_PER_CHUNK);
    if (is_last && (tail_beats_q != 4'd0)) begin
      beats = {1'b0, tail_beats_q};
    end
  end

  assign mult_ctx.scatter = (ret_tag.kind == KIND_SCATTER);
  assign mult_ctx.slice = ret_tag.slice;
  assign mult_ctx.peer = ret_tag.peer[LPEER_W-1:0];
  assign mult_ctx.chunk = ret_tag.chunk;
  assign mult_ctx.buffer = ret_tag.buffer;
  assign mult_ctx.beats = beats;
  assign mult_ctx.last = is_last;

  // Address = base + chunk * stride
  logic              res_valid;
  logic [ADDR_W-1:0] res_addr;
  ctx_t              res_ctx;

  mult_stage #(
    .CTX_W ($bits(ctx_t))
  ) u_mult (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_se   (test_se),
    .in_valid  (job_done),
    .in_chunk  (ret_tag.chunk),
    .in_stride (stride_q),
    .in_base   (tbl_rd_data[ADDR_W-1:0]),
    .in_ctx    (mult_ctx),
    .out_valid (res_valid),
    .out_addr  (res_addr),
    .out_ctx   (res_ctx)
  );

  // Scatter addresses back in request order
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sr_valid <= '0;
    end else begin
      for (int s = 0; s < NS; s++) begin
        sr_valid[s] <= res_valid && res_ctx.scatter && (res_ctx.slice == SLICE_W'(s));
      end
    end
  end

  // Load the scatter address only with a result
  logic sr_clk;

  clock_gate u_sr_gate (
    .clk_in      (clk),
    .enable      (res_valid),
    .test_enable (test_se),
    .clk_out     (sr_clk)
  );

  always_ff @(posedge sr_clk) begin
    sr_addr <= res_addr;
  end

  // Scatter request intake
  for (genvar s = 0; s < NS; s++) begin : g_scatter
    logic take;
    logic hold_next;

    assign take = sa_valid[s] && sa_ready[s];
    assign hold_next = take || (scatter_hold[s] && !grant[NS + s]);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        scatter_hold[s] <= 1'b0;
        sa_ready[s] <= 1'b0;
      end else begin
        scatter_hold[s] <= hold_next;
        sa_ready[s] <= !hold_next && !mbist_mode;
      end
    end

    always_ff @(posedge clk) begin
      if (take) begin
        scatter_peer[s] <= sa_peer[s];
        scatter_chunk[s] <= sa_chunk[s];
      end
    end
  end

  // Per-slice walkers
  logic [NS-1:0] walker_idle;
  logic [NS-1:0] walker_result;

  for (genvar s = 0; s < NS; s++) begin : g_walker
    assign walker_result[s] = res_valid && !res_ctx.scatter && (res_ctx.slice == SLICE_W'(s));

    slice_walker #(
      .SLICE (s)
    ) u_slice_walker (
      .clk        (clk),
      .test_se    (test_se),
      .rst_n      (rst_n),
      .run        (walk_run),
      .hold       (mbist_mode),
      .op         (op_id),
      .init       (start_valid),
      .start      (op_start),
      .init_valid (pc_valid[s]),
      .init_peer  (pc_peer),
      .init_more  (pc_more),
      .bg_valid   (bg_valid[s]),
      .bg_buf     (bg_buf[s]),
      .bg_ready   (bg_ready[s]),
      .cm_mask    (cm_mask[s]),
      .dk_valid   (dk_valid[s]),
      .dk_peer    (dk_peer[s]),
      .job_req    (walker_req[s]),
      .job_peer   (walker_peer[s]),
      .job_chunk  (walker_chunk[s]),
      .job_buf    (walker_buf[s]),
      .job_grant  (grant[s]),
      .res_valid  (walker_result[s]),
      .res_peer   (res_ctx.peer),
      .res_chunk  (res_ctx.chunk),
      .res_buf    (res_ctx.buffer),
      .res_beats  (res_ctx.beats),
      .res_last   (res_ctx.last),
      .res_addr   (res_addr),
      .gw_valid   (gw_valid[s]),
      .gw_ready   (gw_ready[s]),
      .gw_peer    (gw_peer[s]),
      .gw_chunk   (gw_chunk[s]),
      .gw_buf     (gw_buf[s]),
      .gw_beats   (gw_beats[s]),
      .gq_valid   (gq_valid[s]),
      .gq_addr    (gq_addr[s]),
      .gq_beats   (gq_beats[s]),
      .gq_tag     (gq_tag[s]),
      .gq_grant   (gq_grant[s]),
      .idle       (walker_idle[s])
    );
  end

  // Report every gather issued once the walkers are idle and no gather work was taken for 15
  // cycles, so that the slices' idle status already reflects the last one.
  logic [3:0] quiet;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      quiet <= '0;
      all_issued <= 1'b0;
    end else begin
      if (start_valid || (|(gw_valid & gw_ready))) begin
        quiet <= '0;
      end else if (quiet != 4'd15) begin
        quiet <= quiet + 4'd1;
      end
      all_issued <= !start_valid && (seq_state == SEQ_WALK) && (&walker_idle) && (quiet == 4'd15);
    end
  end

endmodule
