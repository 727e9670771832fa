// Receive window

module rx_window
  import a2a_pkg::*;
#(
  parameter int CHUNKS_PER_PEER = a2a_pkg::CHUNKS_PER_PEER
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_se,

  // Operation
  input  logic                  op_start,
  input  logic                  op_id,
  output logic                  op_current,
  output logic                  op_started,

  // Chunk counts
  input  logic                  pc_valid,
  input  logic [LPEER_W-1:0]    pc_peer,
  input  logic [CHUNK_W:0]      pc_chunks,

  // First-beat check
  input  logic                  lookup_valid,
  input  logic [LPEER_W-1:0]    lookup_peer,
  input  logic [CHUNK_W-1:0]    lookup_chunk,
  input  logic                  lookup_op,
  output logic                  result_valid,
  output logic                  result_accept,

  // Credit out
  output logic                  co_valid,
  input  logic                  co_ready,
  output logic [LPEER_W-1:0]    co_peer,
  output logic [CREDIT_W-1:0]   co_count,
  output logic                  co_op,

  output logic                  window_done
);

  localparam int PEERS = PEERS_PER_SLICE;
  localparam int CPP = CHUNKS_PER_PEER;
  localparam int OFFSET_W = $clog2(CPP);
  localparam logic [CREDIT_W-1:0] FULL = CREDIT_W'(CPP);

  // Keep each arrival row relative to its base. Bit i stands for chunk base + i, and the row
  // shifts down as the base moves, so the base needs no bit select.
  logic [CPP-1:0]        row [PEERS];
  logic [CHUNK_W:0]      base [PEERS];
  logic [CHUNK_W:0]      chunks [PEERS];
  logic [CREDIT_W-1:0]   pending [PEERS];

  logic [PEERS-1:0]      frozen;
  logic [PEERS-1:0]      move;
  logic [PEERS-1:0]      load;
  logic [PEERS-1:0]      returning;

  logic                  check_clk;
  logic                  check_valid;
  logic                  check_kill;
  logic                  check_op_ok;
  logic [LPEER_W-1:0]    check_peer;
  logic [CHUNK_W-1:0]    check_chunk;
  logic [CHUNK_W:0]      check_base;
  logic [CHUNK_W:0]      check_count;
  logic [CPP-1:0]        check_row;

  logic [CHUNK_W:0]      distance;
  logic                  in_window;
  logic                  below_count;
  logic [OFFSET_W-1:0]   offset;
  logic                  arrived;

  logic [LPEER_W-1:0]    result_peer;
  logic [OFFSET_W-1:0]   result_offset;

  logic                  return_any;
  logic [LPEER_W-1:0]    return_peer;
  logic                  return_load;

  // Take the operation number at the start
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      op_started <= 1'b0;
      op_current <= 1'b0;
    end else if (op_start) begin
      op_started <= 1'b1;
      op_current <= op_id;
    end
  end

  // Store chunk counts
  for (genvar p = 0; p < PEERS; p++) begin : gen_count
    logic               count_clk;
    logic [CHUNK_W:0]   count;

    clock_gate u_gate (
      .clk_in      (clk),
      .enable      (pc_valid && pc_peer == LPEER_W'(p)),
      .test_enable (test_se),
      .clk_out     (count_clk)
    );

    always_ff @(posedge count_clk) begin
      count <= pc_chunks;
    end

    assign chunks[p] = count;
  end

  // Capture the peer's window for a first beat
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_valid <= 1'b0;
      check_kill <= 1'b0;
    end else begin
      check_valid <= lookup_valid;
      check_kill <= op_start;
    end
  end

  clock_gate u_check_gate (
    .clk_in      (clk),
    .enable      (lookup_valid),
    .test_enable (test_se),
    .clk_out     (check_clk)
  );

  always_ff @(posedge check_clk) begin
    check_peer <= lookup_peer;
    check_chunk <= lookup_chunk;
    check_op_ok <= op_started && lookup_op == op_current;
    check_base <= base[lookup_peer];
    check_count <= chunks[lookup_peer];
    check_row <= row[lookup_peer];
  end

  // Judge the chunk one cycle later
  assign distance = {1'b0, check_chunk} - check_base;
  assign in_window = !distance[CHUNK_W] && distance[CHUNK_W-1:0] < CHUNK_W'(CPP);
  assign below_count = {1'b0, check_chunk} < check_count;
  assign offset = distance[OFFSET_W-1:0];
  assign arrived = check_row[offset];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
      result_accept <= 1'b0;
    end else begin
      result_valid <= check_valid;
      result_accept <= check_valid && !check_kill && !op_start && check_op_ok &&
                       in_window && below_count && !arrived;
    end
  end

  always_ff @(posedge clk) begin
    if (check_valid) begin
      result_peer <= check_peer;
      result_offset <= offset;
    end
  end

  // Hold a peer's base and row still from its lookup to the edge that sets its arrival bit.
  // The check spans two cycles, and this makes it read the state of the deciding edge.
  always_comb begin
    for (int p = 0; p < PEERS; p++) begin
      frozen[p] = (lookup_valid && lookup_peer == LPEER_W'(p)) ||
                  (check_valid && check_peer == LPEER_W'(p)) ||
                  (result_valid && result_peer == LPEER_W'(p));
      move[p] = row[p][0] && !frozen[p];
    end
  end

  // Gate each peer's row, base and credit count, opening only on a cycle that changes them
  logic [PEERS-1:0] peer_clk;

  for (genvar p = 0; p < PEERS; p++) begin : gen_peer_gate
    clock_gate u_gate (
      .clk_in      (clk),
      .enable      (!rst_n || op_start || move[p] || (result_accept && result_peer == LPEER_W'(p)) ||
                    (return_load && load[p])),
      .test_enable (test_se),
      .clk_out     (peer_clk[p])
    );
  end

  // Set arrival bits and move bases over arrived chunks, one a cycle
  for (genvar p = 0; p < PEERS; p++) begin : gen_peer
    logic [CPP-1:0]     peer_row;
    logic [CHUNK_W:0]   peer_base;

    always_ff @(posedge peer_clk[p]) begin
      if (!rst_n || op_start) begin
        peer_row <= '0;
        peer_base <= '0;
      end else if (move[p]) begin
        peer_row <= {1'b0, peer_row[CPP-1:1]};
        peer_base <= peer_base + 1'b1;
      end else if (result_accept && result_peer == LPEER_W'(p)) begin
        peer_row[result_offset] <= 1'b1;
      end
    end

    assign row[p] = peer_row;
    assign base[p] = peer_base;
  end

  // Count credits to return, handing the count to the output register
  always_comb begin
    for (int p = 0; p < PEERS; p++) begin
      returning[p] = pending[p] != '0;
    end
  end

  round_robin16 u_return_pick (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (returning),
    .advance (return_load),
    .any     (return_any),
    .grant   (load),
    .index   (return_peer)
  );

  assign return_load = return_any && (!co_valid || co_ready);

  for (genvar p = 0; p < PEERS; p++) begin : gen_pending
    logic [CREDIT_W-1:0] kept;
    logic [CREDIT_W-1:0] count;

    assign kept = (return_load && load[p]) ? '0 : count;

    always_ff @(posedge peer_clk[p]) begin
      if (!rst_n) begin
        count <= '0;
      end else if (op_start) begin
        count <= FULL;
      end else if (move[p] && kept != '1) begin
        count <= kept + 1'b1;
      end else begin
        count <= kept;
      end
    end

    assign pending[p] = count;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      co_valid <= 1'b0;
    end else if (return_load) begin
      co_valid <= 1'b1;
    end else if (co_ready) begin
      co_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (return_load) begin
      co_peer <= return_peer;
      co_count <= pending[return_peer];
      co_op <= op_current;
    end
  end

  // Report every window complete and every credit returned
  always_ff @(posedge clk) begin
    logic complete;
    complete = op_started && !co_valid && !lookup_valid && !check_valid && !result_valid;
    for (int p = 0; p < PEERS; p++) begin
      complete = complete && base[p] == chunks[p] && pending[p] == '0;
    end
    if (!rst_n) begin
      window_done <= 1'b0;
    end else begin
      window_done <= complete;
    end
  end

endmodule
