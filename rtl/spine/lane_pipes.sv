// Registered lanes between pins and slices

module lane_pipes
  import a2a_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  test_se,
  input  logic                                  rst_n,
  input  logic                                  port_clear,
  input  logic                                  hold,
  input  logic                                  op_start,

  // Host gather requests
  output logic                                  host_gq_valid,
  input  logic                                  host_gq_ready,
  output logic [ADDR_W-1:0]                     host_gq_addr,
  output logic [BEATS_W-1:0]                    host_gq_beats,
  output logic [TAG_W-1:0]                      host_gq_tag,

  // Host gather data
  input  logic [NUM_SLICES*DATA_W-1:0]          host_gd_tdata,
  input  logic [NUM_SLICES-1:0]                 host_gd_tvalid,
  input  logic [NUM_SLICES-1:0]                 host_gd_tlast,
  output logic [NUM_SLICES-1:0]                 host_gd_tready,
  input  logic [NUM_SLICES*TAG_W-1:0]           host_gd_tuser,

  // Host writes
  output logic [NUM_SLICES*DATA_W-1:0]          host_wr_data,
  output logic [NUM_SLICES*ADDR_W-1:0]          host_wr_addr,
  output logic [NUM_SLICES-1:0]                 host_wr_valid,
  input  logic [NUM_SLICES-1:0]                 host_wr_ready,
  output logic                                  host_wr_idle,

  // Network transmit
  output logic [NUM_SLICES*DATA_W-1:0]          net_tx_tdata,
  output logic [NUM_SLICES-1:0]                 net_tx_tvalid,
  output logic [NUM_SLICES-1:0]                 net_tx_tlast,
  input  logic [NUM_SLICES-1:0]                 net_tx_tready,
  output logic [NUM_SLICES*NET_USER_W-1:0]      net_tx_tuser,

  // Network receive
  input  logic [NUM_SLICES*DATA_W-1:0]          net_rx_tdata,
  input  logic [NUM_SLICES-1:0]                 net_rx_tvalid,
  input  logic [NUM_SLICES-1:0]                 net_rx_tlast,
  output logic [NUM_SLICES-1:0]                 net_rx_tready,
  input  logic [NUM_SLICES*NET_USER_W-1:0]      net_rx_tuser,
  output logic [NUM_SLICES-1:0]                 net_rx_slice_ready,

  // Credit messages
  input  logic                                  net_crin_valid,
  output logic                                  net_crin_ready,
  input  logic [PEER_W-1:0]                     net_crin_peer,
  input  logic [CREDIT_W-1:0]                   net_crin_count,
  input  logic                                  net_crin_op,
  output logic                                  net_crout_valid,
  input  logic                                  net_crout_ready,
  output logic [PEER_W-1:0]                     net_crout_peer,
  output logic [CREDIT_W-1:0]                   net_crout_count,
  output logic                                  net_crout_op,

  // Walker gather requests
  input  logic [NUM_SLICES-1:0]                 gq_valid,
  input  logic [NUM_SLICES-1:0][ADDR_W-1:0]     gq_addr,
  input  logic [NUM_SLICES-1:0][BEATS_W-1:0]    gq_beats,
  input  logic [NUM_SLICES-1:0][TAG_W-1:0]      gq_tag,
  output logic [NUM_SLICES-1:0]                 gq_grant,

  // Slice lanes
  output logic [NUM_SLICES-1:0][DATA_W-1:0]     gd_tdata,
  output logic [NUM_SLICES-1:0]                 gd_tvalid,
  output logic [NUM_SLICES-1:0]                 gd_tlast,
  output logic [NUM_SLICES-1:0][TAG_W-1:0]      gd_tuser,
  input  logic [NUM_SLICES-1:0]                 gd_tready,
  input  logic [NUM_SLICES-1:0][DATA_W-1:0]     wr_data,
  input  logic [NUM_SLICES-1:0][ADDR_W-1:0]     wr_addr,
  input  logic [NUM_SLICES-1:0]                 wr_valid,
  output logic [NUM_SLICES-1:0]                 wr_ready,
  input  logic [NUM_SLICES-1:0][DATA_W-1:0]     tx_tdata,
  input  logic [NUM_SLICES-1:0]                 tx_tvalid,
  input  logic [NUM_SLICES-1:0]                 tx_tlast,
  input  logic [NUM_SLICES-1:0][NET_USER_W-1:0] tx_tuser,
  output logic [NUM_SLICES-1:0]                 tx_tready,
  output logic [NUM_SLICES-1:0][DATA_W-1:0]     rx_tdata,
  output logic [NUM_SLICES-1:0]                 rx_tvalid,
  output logic [NUM_SLICES-1:0]                 rx_tlast,
  output logic [NUM_SLICES-1:0][NET_USER_W-1:0] rx_tuser,
  input  logic [NUM_SLICES-1:0]                 rx_tready,

  // Slice credit ports
  output logic [NUM_SLICES-1:0]                 ci_valid,
  output logic [LPEER_W-1:0]                    ci_peer,
  output logic [CREDIT_W-1:0]                   ci_count,
  output logic                                  ci_op,
  input  logic [NUM_SLICES-1:0]                 co_valid,
  output logic [NUM_SLICES-1:0]                 co_ready,
  input  logic [NUM_SLICES-1:0][LPEER_W-1:0]    co_peer,
  input  logic [NUM_SLICES-1:0][CREDIT_W-1:0]   co_count,
  input  logic [NUM_SLICES-1:0]                 co_op
);

  localparam int NS = NUM_SLICES;
  localparam int GD_W = DATA_W + TAG_W + 1;
  localparam int NET_W = DATA_W + NET_USER_W + 1;
  localparam int WR_W = DATA_W + ADDR_W;
  localparam int GQ_W = ADDR_W + BEATS_W + TAG_W;
  localparam int CR_W = 1 + PEER_W + CREDIT_W;

  logic [NS-1:0]                 rx_lane_valid;
  logic [NS-1:0]                 rx_lane_ready;
  logic [NS-1:0][DATA_W-1:0]     rx_lane_data;
  logic [NS-1:0][NET_USER_W-1:0] rx_lane_user;
  logic [NS-1:0]                 rx_lane_last;
  logic [NS-1:0]                 rx_lane_pending;
  logic [NS-1:0]                 rx_in_ready;
  logic [NS-1:0]                 wr_occupied;

  // Hold a receive lane while its first beat waits for a slice
  assign net_rx_tready = rx_in_ready & ~rx_lane_pending;

  for (genvar s = 0; s < NS; s++) begin : g_lane

    // Gather data into slice s
    skid_reg #(
      .WIDTH (GD_W)
    ) u_gd (
      .clk       (clk),
      .test_se   (test_se),
      .clear     (port_clear),
      .hold      (hold),
      .in_valid  (host_gd_tvalid[s]),
      .in_ready  (host_gd_tready[s]),
      .in_data   ({host_gd_tdata[DATA_W*s +: DATA_W], host_gd_tuser[TAG_W*s +: TAG_W], host_gd_tlast[s]}),
      .out_valid (gd_tvalid[s]),
      .out_ready (gd_tready[s]),
      .out_data  ({gd_tdata[s], gd_tuser[s], gd_tlast[s]}),
      .occupied  ()
    );

    // Host writes from slice s
    skid_reg #(
      .WIDTH (WR_W)
    ) u_wr (
      .clk       (clk),
      .test_se   (test_se),
      .clear     (port_clear),
      .hold      (hold),
      .in_valid  (wr_valid[s]),
      .in_ready  (wr_ready[s]),
      .in_data   ({wr_data[s], wr_addr[s]}),
      .out_valid (host_wr_valid[s]),
      .out_ready (host_wr_ready[s]),
      .out_data  ({host_wr_data[DATA_W*s +: DATA_W], host_wr_addr[ADDR_W*s +: ADDR_W]}),
      .occupied  (wr_occupied[s])
    );

    // Transmit from slice s
    // TLAST travels in the unreset data bank, so it is shown only with TVALID and is never
    // unknown after a reset.
    logic tx_last;

    skid_reg #(
      .WIDTH (NET_W)
    ) u_tx (
      .clk       (clk),
      .test_se   (test_se),
      .clear     (port_clear),
      .hold      (hold),
      .in_valid  (tx_tvalid[s]),
      .in_ready  (tx_tready[s]),
      .in_data   ({tx_tdata[s], tx_tuser[s], tx_tlast[s]}),
      .out_valid (net_tx_tvalid[s]),
      .out_ready (net_tx_tready[s]),
      .out_data  ({net_tx_tdata[DATA_W*s +: DATA_W], net_tx_tuser[NET_USER_W*s +: NET_USER_W], tx_last}),
      .occupied  ()
    );

    assign net_tx_tlast[s] = net_tx_tvalid[s] && tx_last;

    // Receive lane s
    skid_reg #(
      .WIDTH (NET_W)
    ) u_rx (
      .clk       (clk),
      .test_se   (test_se),
      .clear     (port_clear),
      .hold      (hold),
      .in_valid  (net_rx_tvalid[s] && !rx_lane_pending[s]),
      .in_ready  (rx_in_ready[s]),
      .in_data   ({net_rx_tdata[DATA_W*s +: DATA_W], net_rx_tuser[NET_USER_W*s +: NET_USER_W], net_rx_tlast[s]}),
      .out_valid (rx_lane_valid[s]),
      .out_ready (rx_lane_ready[s]),
      .out_data  ({rx_lane_data[s], rx_lane_user[s], rx_lane_last[s]}),
      .occupied  ()
    );
  end

  // Report empty host write lanes
  assign host_wr_idle = !(|wr_occupied);

  // Receive steering
  rx_steer u_rx_steer (
    .clk          (clk),
    .rst_n        (rst_n),
    .port_clear   (port_clear),
    .hold         (hold),
    .lane_valid   (rx_lane_valid),
    .lane_ready   (rx_lane_ready),
    .lane_data    (rx_lane_data),
    .lane_user    (rx_lane_user),
    .lane_last    (rx_lane_last),
    .rx_valid     (rx_tvalid),
    .rx_ready     (rx_tready),
    .rx_data      (rx_tdata),
    .rx_user      (rx_tuser),
    .rx_last      (rx_tlast),
    .slice_ready  (net_rx_slice_ready),
    .lane_pending (rx_lane_pending)
  );

  // Gather request arbiter
  logic [1:0] gq_pointer;
  logic [1:0] gq_pick;
  logic       gq_in_ready;

  always_comb begin
    logic [1:0] index;
    gq_pick = gq_pointer;
    for (int i = NS - 1; i >= 0; i--) begin
      index = gq_pointer + 2'(i);
      if (gq_valid[index]) begin
        gq_pick = index;
      end
    end
  end

  always_comb begin
    gq_grant = '0;
    if (gq_in_ready && (|gq_valid)) begin
      gq_grant[gq_pick] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gq_pointer <= '0;
    end else if (|gq_grant) begin
      gq_pointer <= gq_pick + 2'd1;
    end
  end

  skid_reg #(
    .WIDTH (GQ_W)
  ) u_gq (
    .clk       (clk),
    .test_se   (test_se),
    .clear     (port_clear),
    .hold      (hold),
    .in_valid  (|gq_valid),
    .in_ready  (gq_in_ready),
    .in_data   ({gq_addr[gq_pick], gq_beats[gq_pick], gq_tag[gq_pick]}),
    .out_valid (host_gq_valid),
    .out_ready (host_gq_ready),
    .out_data  ({host_gq_addr, host_gq_beats, host_gq_tag}),
    .occupied  ()
  );

  // Take credit messages only once the slices have been sent an operation start
  // The start pulse passes one register (the slice pin) and a credit passes five from the start
  // (open, ready, input, router and slice pin), so a slice takes its start four cycles before the
  // first credit can reach it.
  logic                crin_open;
  logic                crin_valid_q;
  logic [PEER_W-1:0]   crin_peer_q;
  logic [CREDIT_W-1:0] crin_count_q;
  logic                crin_op_q;
  logic                crin_take;

  assign crin_take = net_crin_valid && net_crin_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      crin_open <= 1'b0;
    end else if (op_start) begin
      crin_open <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (port_clear) begin
      net_crin_ready <= 1'b0;
    end else begin
      net_crin_ready <= crin_open && !hold;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      crin_valid_q <= 1'b0;
      ci_valid <= '0;
    end else begin
      crin_valid_q <= crin_take;
      for (int s = 0; s < NS; s++) begin
        ci_valid[s] <= crin_valid_q && (crin_peer_q[PEER_W-1:LPEER_W] == SLICE_W'(s));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (crin_take) begin
      crin_peer_q <= net_crin_peer;
      crin_count_q <= net_crin_count;
      crin_op_q <= net_crin_op;
    end
    ci_peer <= crin_peer_q[LPEER_W-1:0];
    ci_count <= crin_count_q;
    ci_op <= crin_op_q;
  end

  // Hold one credit message a slice and send them in round-robin order
  logic [NS-1:0]                co_hold;
  logic [NS-1:0][LPEER_W-1:0]   co_hold_peer;
  logic [NS-1:0][CREDIT_W-1:0]  co_hold_count;
  logic [NS-1:0]                co_hold_op;
  logic [NS-1:0]                co_grant;
  logic [1:0]                   co_pointer;
  logic [1:0]                   co_pick;
  logic                         cr_in_ready;

  for (genvar s = 0; s < NS; s++) begin : g_credit
    logic take;
    logic hold_next;

    assign take = co_valid[s] && co_ready[s];
    assign hold_next = take || (co_hold[s] && !co_grant[s]);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        co_hold[s] <= 1'b0;
        co_ready[s] <= 1'b0;
      end else begin
        co_hold[s] <= hold_next;
        co_ready[s] <= !hold_next && !hold;
      end
    end

    always_ff @(posedge clk) begin
      if (take) begin
        co_hold_peer[s] <= co_peer[s];
        co_hold_count[s] <= co_count[s];
        co_hold_op[s] <= co_op[s];
      end
    end
  end

  always_comb begin
    logic [1:0] index;
    co_pick = co_pointer;
    for (int i = NS - 1; i >= 0; i--) begin
      index = co_pointer + 2'(i);
      if (co_hold[index]) begin
        co_pick = index;
      end
    end
  end

  always_comb begin
    co_grant = '0;
    if (cr_in_ready && (|co_hold)) begin
      co_grant[co_pick] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      co_pointer <= '0;
    end else if (|co_grant) begin
      co_pointer <= co_pick + 2'd1;
    end
  end

  skid_reg #(
    .WIDTH (CR_W)
  ) u_crout (
    .clk       (clk),
    .test_se   (test_se),
    .clear     (port_clear),
    .hold      (hold),
    .in_valid  (|co_hold),
    .in_ready  (cr_in_ready),
    .in_data   ({co_hold_op[co_pick], co_pick, co_hold_peer[co_pick], co_hold_count[co_pick]}),
    .out_valid (net_crout_valid),
    .out_ready (net_crout_ready),
    .out_data  ({net_crout_op, net_crout_peer, net_crout_count}),
    .occupied  ()
  );

endmodule
