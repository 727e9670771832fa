// Slice port registers

module slice_port_regs
  import a2a_pkg::*;
(
  input  logic                   clk,

  // Pin side
  input  logic                   rst_n,
  input  logic                   test_se,
  input  logic                   test_mbist_mode,

  input  logic [DATA_W-1:0]      gd_tdata,
  input  logic                   gd_tvalid,
  input  logic                   gd_tlast,
  input  logic [TAG_W-1:0]       gd_tuser,
  output logic                   gd_tready,

  output logic [DATA_W-1:0]      wr_data,
  output logic [ADDR_W-1:0]      wr_addr,
  output logic                   wr_valid,
  input  logic                   wr_ready,

  output logic [DATA_W-1:0]      tx_tdata,
  output logic                   tx_tvalid,
  output logic                   tx_tlast,
  output logic [NET_USER_W-1:0]  tx_tuser,
  input  logic                   tx_tready,

  input  logic [DATA_W-1:0]      rx_tdata,
  input  logic                   rx_tvalid,
  input  logic                   rx_tlast,
  input  logic [NET_USER_W-1:0]  rx_tuser,
  output logic                   rx_tready,

  output logic                   bg_valid,
  output logic [BUF_W-1:0]       bg_buf,
  input  logic                   bg_ready,

  output logic [PEERS_PER_SLICE-1:0] cm_mask,
  output logic                   dk_valid,
  output logic [LPEER_W-1:0]     dk_peer,

  input  logic                   gw_valid,
  output logic                   gw_ready,
  input  logic [LPEER_W-1:0]     gw_peer,
  input  logic [CHUNK_W-1:0]     gw_chunk,
  input  logic [BUF_W-1:0]       gw_buf,
  input  logic [BEATS_W-1:0]     gw_beats,

  output logic                   sa_valid,
  input  logic                   sa_ready,
  output logic [LPEER_W-1:0]     sa_peer,
  output logic [CHUNK_W-1:0]     sa_chunk,

  input  logic                   sr_valid,
  input  logic [ADDR_W-1:0]      sr_addr,

  input  logic                   pc_valid,
  input  logic [LPEER_W-1:0]     pc_peer,
  input  logic [CHUNK_W:0]       pc_chunks,

  input  logic                   op_start,
  input  logic                   op_id,

  output logic                   st_tx_idle,
  output logic                   st_rx_done,
  output logic [15:0]            st_drops,
  output logic [15:0]            st_cr_drops,
  output logic                   st_cr_ovf,
  output logic                   st_gd_stale,
  input  logic                   err_clear,

  input  logic                   ci_valid,
  input  logic [LPEER_W-1:0]     ci_peer,
  input  logic [CREDIT_W-1:0]    ci_count,
  input  logic                   ci_op,

  output logic                   co_valid,
  input  logic                   co_ready,
  output logic [LPEER_W-1:0]     co_peer,
  output logic [CREDIT_W-1:0]    co_count,
  output logic                   co_op,

  input  logic                   mb_valid,
  input  logic                   mb_write,
  input  logic [ROW_W-1:0]       mb_addr,
  input  logic                   mb_data,
  input  logic                   mb_compare,
  input  logic                   mb_clear,
  output logic [NUM_BANKS-1:0]   mb_fail,

  // Core side
  output logic                   core_rst_n,
  output logic                   core_mbist_mode,

  output logic [DATA_W-1:0]      core_gd_tdata,
  output logic                   core_gd_tvalid,
  output logic                   core_gd_tlast,
  output logic [TAG_W-1:0]       core_gd_tuser,
  input  logic                   core_gd_tready,

  input  logic [DATA_W-1:0]      core_wr_data,
  input  logic [ADDR_W-1:0]      core_wr_addr,
  input  logic                   core_wr_valid,
  output logic                   core_wr_ready,
  output logic                   core_wr_idle,

  input  logic [DATA_W-1:0]      core_tx_tdata,
  input  logic                   core_tx_tvalid,
  input  logic                   core_tx_tlast,
  input  logic [NET_USER_W-1:0]  core_tx_tuser,
  output logic                   core_tx_tready,

  output logic [DATA_W-1:0]      core_rx_tdata,
  output logic                   core_rx_tvalid,
  output logic                   core_rx_tlast,
  output logic [NET_USER_W-1:0]  core_rx_tuser,
  input  logic                   core_rx_tready,

  input  logic                   core_bg_valid,
  input  logic [BUF_W-1:0]       core_bg_buf,
  output logic                   core_bg_ready,

  input  logic [PEERS_PER_SLICE-1:0] core_cm_mask,
  input  logic                   core_dk_valid,
  input  logic [LPEER_W-1:0]     core_dk_peer,

  output logic                   core_gw_valid,
  input  logic                   core_gw_ready,
  output logic [LPEER_W-1:0]     core_gw_peer,
  output logic [CHUNK_W-1:0]     core_gw_chunk,
  output logic [BUF_W-1:0]       core_gw_buf,
  output logic [BEATS_W-1:0]     core_gw_beats,

  input  logic                   core_sa_valid,
  output logic                   core_sa_ready,
  input  logic [LPEER_W-1:0]     core_sa_peer,
  input  logic [CHUNK_W-1:0]     core_sa_chunk,

  output logic                   core_sr_valid,
  output logic [ADDR_W-1:0]      core_sr_addr,

  output logic                   core_pc_valid,
  output logic [LPEER_W-1:0]     core_pc_peer,
  output logic [CHUNK_W:0]       core_pc_chunks,

  output logic                   core_op_start,
  output logic                   core_op_id,

  input  logic                   core_st_tx_idle,
  input  logic                   core_st_rx_done,
  input  logic [15:0]            core_st_drops,
  input  logic [15:0]            core_st_cr_drops,
  input  logic                   core_st_cr_ovf,
  input  logic                   core_st_gd_stale,
  output logic                   core_err_clear,

  output logic                   core_ci_valid,
  output logic [LPEER_W-1:0]     core_ci_peer,
  output logic [CREDIT_W-1:0]    core_ci_count,
  output logic                   core_ci_op,

  input  logic                   core_co_valid,
  output logic                   core_co_ready,
  input  logic [LPEER_W-1:0]     core_co_peer,
  input  logic [CREDIT_W-1:0]    core_co_count,
  input  logic                   core_co_op,
  output logic                   core_co_idle,

  output logic                   core_mb_valid,
  output logic                   core_mb_write,
  output logic [ROW_W-1:0]       core_mb_addr,
  output logic                   core_mb_data,
  output logic                   core_mb_compare,
  output logic                   core_mb_clear,
  input  logic [NUM_BANKS-1:0]   core_mb_fail
);

  localparam int GD_W = DATA_W + 1 + TAG_W;
  localparam int RX_W = DATA_W + 1 + NET_USER_W;
  localparam int TX_W = DATA_W + 1 + NET_USER_W;
  localparam int WR_W = DATA_W + ADDR_W;
  localparam int GW_W = LPEER_W + CHUNK_W + BUF_W + BEATS_W;
  localparam int SA_W = LPEER_W + CHUNK_W;
  localparam int CO_W = LPEER_W + CREDIT_W + 1;

  // Register the reset once more, with the spine's reset as its clear
  // A plain register could start high and lift the core reset for a cycle early in a power-up.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_rst_n <= 1'b0;
    end else begin
      core_rst_n <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    core_mbist_mode <= test_mbist_mode;
  end

  // Gather lane
  port_skid #(.WIDTH(GD_W)) u_gd (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .test_se   (test_se),
    .in_valid  (gd_tvalid),
    .in_ready  (gd_tready),
    .in_data   ({gd_tlast, gd_tuser, gd_tdata}),
    .out_valid (core_gd_tvalid),
    .out_ready (core_gd_tready),
    .out_data  ({core_gd_tlast, core_gd_tuser, core_gd_tdata})
  );

  // Receive lane
  port_skid #(.WIDTH(RX_W)) u_rx (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .test_se   (test_se),
    .in_valid  (rx_tvalid),
    .in_ready  (rx_tready),
    .in_data   ({rx_tlast, rx_tuser, rx_tdata}),
    .out_valid (core_rx_tvalid),
    .out_ready (core_rx_tready),
    .out_data  ({core_rx_tlast, core_rx_tuser, core_rx_tdata})
  );

  // Gather work, which the gather unit takes on every cycle
  port_skid #(
    .WIDTH  (GW_W),
    .STALLS (1'b0)
  ) u_gw (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .test_se   (test_se),
    .in_valid  (gw_valid),
    .in_ready  (gw_ready),
    .in_data   ({gw_peer, gw_chunk, gw_buf, gw_beats}),
    .out_valid (core_gw_valid),
    .out_ready (core_gw_ready),
    .out_data  ({core_gw_peer, core_gw_chunk, core_gw_buf, core_gw_beats})
  );

  // Transmit lane
  port_skid #(.WIDTH(TX_W)) u_tx (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .test_se   (test_se),
    .in_valid  (core_tx_tvalid),
    .in_ready  (core_tx_tready),
    .in_data   ({core_tx_tlast, core_tx_tuser, core_tx_tdata}),
    .out_valid (tx_tvalid),
    .out_ready (tx_tready),
    .out_data  ({tx_tlast, tx_tuser, tx_tdata})
  );

  // Host write lane
  port_skid #(.WIDTH(WR_W)) u_wr (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .test_se   (test_se),
    .in_valid  (core_wr_valid),
    .in_ready  (core_wr_ready),
    .in_data   ({core_wr_addr, core_wr_data}),
    .out_valid (wr_valid),
    .out_ready (wr_ready),
    .out_data  ({wr_addr, wr_data})
  );

  // Report host write beats still held at the pins. The spare entry fills only behind a valid
  // output, so an idle output means an empty lane.
  assign core_wr_idle = !wr_valid;

  // Buffer grants
  port_skid #(.WIDTH(BUF_W)) u_bg (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .test_se   (test_se),
    .in_valid  (core_bg_valid),
    .in_ready  (core_bg_ready),
    .in_data   (core_bg_buf),
    .out_valid (bg_valid),
    .out_ready (bg_ready),
    .out_data  (bg_buf)
  );

  // Scatter address requests
  port_skid #(.WIDTH(SA_W)) u_sa (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .test_se   (test_se),
    .in_valid  (core_sa_valid),
    .in_ready  (core_sa_ready),
    .in_data   ({core_sa_peer, core_sa_chunk}),
    .out_valid (sa_valid),
    .out_ready (sa_ready),
    .out_data  ({sa_peer, sa_chunk})
  );

  // Credit out
  port_skid #(.WIDTH(CO_W)) u_co (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .test_se   (test_se),
    .in_valid  (core_co_valid),
    .in_ready  (core_co_ready),
    .in_data   ({core_co_peer, core_co_count, core_co_op}),
    .out_valid (co_valid),
    .out_ready (co_ready),
    .out_data  ({co_peer, co_count, co_op})
  );

  // Report credit messages still held at the pins
  assign core_co_idle = !co_valid;

  // Register input pulses
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      core_pc_valid <= 1'b0;
      core_op_start <= 1'b0;
      core_err_clear <= 1'b0;
      core_ci_valid <= 1'b0;
      core_sr_valid <= 1'b0;
      core_mb_valid <= 1'b0;
      core_mb_clear <= 1'b0;
    end else begin
      core_pc_valid <= pc_valid;
      core_op_start <= op_start;
      core_err_clear <= err_clear;
      core_ci_valid <= ci_valid;
      core_sr_valid <= sr_valid;
      core_mb_valid <= mb_valid;
      core_mb_clear <= mb_clear;
    end
  end

  // Register input fields
  always_ff @(posedge clk) begin
    core_pc_peer <= pc_peer;
    core_pc_chunks <= pc_chunks;
    core_op_id <= op_id;
    core_ci_peer <= ci_peer;
    core_ci_count <= ci_count;
    core_ci_op <= ci_op;
    core_sr_addr <= sr_addr;
    core_mb_write <= mb_write;
    core_mb_addr <= mb_addr;
    core_mb_data <= mb_data;
    core_mb_compare <= mb_compare;
  end

  // Register output levels and pulses
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      cm_mask <= '0;
      dk_valid <= 1'b0;
      st_tx_idle <= 1'b0;
      st_rx_done <= 1'b0;
      st_drops <= '0;
      st_cr_drops <= '0;
      st_cr_ovf <= 1'b0;
      st_gd_stale <= 1'b0;
      mb_fail <= '0;
    end else begin
      cm_mask <= core_cm_mask;
      dk_valid <= core_dk_valid;
      st_tx_idle <= core_st_tx_idle;
      st_rx_done <= core_st_rx_done;
      st_drops <= core_st_drops;
      st_cr_drops <= core_st_cr_drops;
      st_cr_ovf <= core_st_cr_ovf;
      st_gd_stale <= core_st_gd_stale;
      mb_fail <= core_mb_fail;
    end
  end

  always_ff @(posedge clk) begin
    dk_peer <= core_dk_peer;
  end

endmodule
