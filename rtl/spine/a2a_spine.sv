// Spine of the all-to-all engine

module a2a_spine
  import a2a_pkg::*;
(
  // Clocks and resets
  input  logic                                  core_clk,
  input  logic                                  core_rst_n,
  input  logic                                  apb_clk,
  input  logic                                  apb_rst_n,

  // APB
  input  logic                                  apb_psel,
  input  logic                                  apb_penable,
  input  logic                                  apb_pwrite,
  input  logic [11:0]                           apb_paddr,
  input  logic [31:0]                           apb_pwdata,
  output logic [31:0]                           apb_prdata,
  output logic                                  apb_pready,
  output logic                                  apb_pslverr,

  // Test
  input  logic                                  test_se,
  input  logic                                  test_mbist_mode,
  input  logic [7:0]                            test_si,
  output logic [7:0]                            test_so,

  // Host
  output logic                                  host_gq_valid,
  input  logic                                  host_gq_ready,
  output logic [ADDR_W-1:0]                     host_gq_addr,
  output logic [BEATS_W-1:0]                    host_gq_beats,
  output logic [TAG_W-1:0]                      host_gq_tag,
  input  logic [NUM_SLICES*DATA_W-1:0]          host_gd_tdata,
  input  logic [NUM_SLICES-1:0]                 host_gd_tvalid,
  input  logic [NUM_SLICES-1:0]                 host_gd_tlast,
  output logic [NUM_SLICES-1:0]                 host_gd_tready,
  input  logic [NUM_SLICES*TAG_W-1:0]           host_gd_tuser,
  output logic [NUM_SLICES*DATA_W-1:0]          host_wr_data,
  output logic [NUM_SLICES*ADDR_W-1:0]          host_wr_addr,
  output logic [NUM_SLICES-1:0]                 host_wr_valid,
  input  logic [NUM_SLICES-1:0]                 host_wr_ready,

  // Network
  output logic [NUM_SLICES*DATA_W-1:0]          net_tx_tdata,
  output logic [NUM_SLICES-1:0]                 net_tx_tvalid,
  output logic [NUM_SLICES-1:0]                 net_tx_tlast,
  input  logic [NUM_SLICES-1:0]                 net_tx_tready,
  output logic [NUM_SLICES*NET_USER_W-1:0]      net_tx_tuser,
  input  logic [NUM_SLICES*DATA_W-1:0]          net_rx_tdata,
  input  logic [NUM_SLICES-1:0]                 net_rx_tvalid,
  input  logic [NUM_SLICES-1:0]                 net_rx_tlast,
  output logic [NUM_SLICES-1:0]                 net_rx_tready,
  input  logic [NUM_SLICES*NET_USER_W-1:0]      net_rx_tuser,
  output logic [NUM_SLICES-1:0]                 net_rx_slice_ready,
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

  // Slice control and test
  output logic                                  slice_rst_n,
  output logic                                  slice_mbist_mode,

  // Slice lanes
  output logic [NUM_SLICES-1:0][DATA_W-1:0]     slice_gd_tdata,
  output logic [NUM_SLICES-1:0]                 slice_gd_tvalid,
  output logic [NUM_SLICES-1:0]                 slice_gd_tlast,
  output logic [NUM_SLICES-1:0][TAG_W-1:0]      slice_gd_tuser,
  input  logic [NUM_SLICES-1:0]                 slice_gd_tready,
  input  logic [NUM_SLICES-1:0][DATA_W-1:0]     slice_wr_data,
  input  logic [NUM_SLICES-1:0][ADDR_W-1:0]     slice_wr_addr,
  input  logic [NUM_SLICES-1:0]                 slice_wr_valid,
  output logic [NUM_SLICES-1:0]                 slice_wr_ready,
  input  logic [NUM_SLICES-1:0][DATA_W-1:0]     slice_tx_tdata,
  input  logic [NUM_SLICES-1:0]                 slice_tx_tvalid,
  input  logic [NUM_SLICES-1:0]                 slice_tx_tlast,
  input  logic [NUM_SLICES-1:0][NET_USER_W-1:0] slice_tx_tuser,
  output logic [NUM_SLICES-1:0]                 slice_tx_tready,
  output logic [NUM_SLICES-1:0][DATA_W-1:0]     slice_rx_tdata,
  output logic [NUM_SLICES-1:0]                 slice_rx_tvalid,
  output logic [NUM_SLICES-1:0]                 slice_rx_tlast,
  output logic [NUM_SLICES-1:0][NET_USER_W-1:0] slice_rx_tuser,
  input  logic [NUM_SLICES-1:0]                 slice_rx_tready,

  // Slice walker ports
  input  logic [NUM_SLICES-1:0]                 slice_bg_valid,
  input  logic [NUM_SLICES-1:0][BUF_W-1:0]      slice_bg_buf,
  output logic [NUM_SLICES-1:0]                 slice_bg_ready,
  input  logic [NUM_SLICES-1:0][PEERS_PER_SLICE-1:0] slice_cm_mask,
  input  logic [NUM_SLICES-1:0]                 slice_dk_valid,
  input  logic [NUM_SLICES-1:0][LPEER_W-1:0]    slice_dk_peer,
  output logic [NUM_SLICES-1:0]                 slice_gw_valid,
  input  logic [NUM_SLICES-1:0]                 slice_gw_ready,
  output logic [NUM_SLICES-1:0][LPEER_W-1:0]    slice_gw_peer,
  output logic [NUM_SLICES-1:0][CHUNK_W-1:0]    slice_gw_chunk,
  output logic [NUM_SLICES-1:0][BUF_W-1:0]      slice_gw_buf,
  output logic [NUM_SLICES-1:0][BEATS_W-1:0]    slice_gw_beats,
  input  logic [NUM_SLICES-1:0]                 slice_sa_valid,
  output logic [NUM_SLICES-1:0]                 slice_sa_ready,
  input  logic [NUM_SLICES-1:0][LPEER_W-1:0]    slice_sa_peer,
  input  logic [NUM_SLICES-1:0][CHUNK_W-1:0]    slice_sa_chunk,
  output logic [NUM_SLICES-1:0]                 slice_sr_valid,
  output logic [ADDR_W-1:0]                     slice_sr_addr,
  output logic [NUM_SLICES-1:0]                 slice_pc_valid,
  output logic [LPEER_W-1:0]                    slice_pc_peer,
  output logic [CHUNK_W:0]                      slice_pc_chunks,
  output logic                                  slice_op_start,
  output logic                                  slice_op_id,

  // Slice status
  input  logic [NUM_SLICES-1:0]                 slice_st_tx_idle,
  input  logic [NUM_SLICES-1:0]                 slice_st_rx_done,
  input  logic [NUM_SLICES-1:0][15:0]           slice_st_drops,
  input  logic [NUM_SLICES-1:0][15:0]           slice_st_cr_drops,
  input  logic [NUM_SLICES-1:0]                 slice_st_cr_ovf,
  input  logic [NUM_SLICES-1:0]                 slice_st_gd_stale,
  output logic                                  slice_err_clear,

  // Slice credit ports
  output logic [NUM_SLICES-1:0]                 slice_ci_valid,
  output logic [LPEER_W-1:0]                    slice_ci_peer,
  output logic [CREDIT_W-1:0]                   slice_ci_count,
  output logic                                  slice_ci_op,
  input  logic [NUM_SLICES-1:0]                 slice_co_valid,
  output logic [NUM_SLICES-1:0]                 slice_co_ready,
  input  logic [NUM_SLICES-1:0][LPEER_W-1:0]    slice_co_peer,
  input  logic [NUM_SLICES-1:0][CREDIT_W-1:0]   slice_co_count,
  input  logic [NUM_SLICES-1:0]                 slice_co_op,

  // Slice BIST
  output logic [NUM_SLICES-1:0]                 slice_mb_valid,
  output logic [NUM_SLICES-1:0]                 slice_mb_write,
  output logic [NUM_SLICES-1:0][7:0]            slice_mb_addr,
  output logic [NUM_SLICES-1:0]                 slice_mb_data,
  output logic [NUM_SLICES-1:0]                 slice_mb_compare,
  output logic [NUM_SLICES-1:0]                 slice_mb_clear,
  input  logic [NUM_SLICES-1:0][NUM_BANKS-1:0]  slice_mb_fail
);

  // Derive the port reset and then the core reset from the synchronized core reset
  logic core_rst_sync_n;
  logic port_stage_n;
  logic rst_port_n;
  logic rst_core_n;
  logic port_clear;

  reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_in_n  (core_rst_n),
    .rst_out_n (core_rst_sync_n)
  );

  // Clear with the synchronizer output and release one flop at a time
  // Without the clear these flops could start high and lift the core reset for a cycle early in a
  // power-up. They stay out of the scan chains, because no ASAP7 scan flop has an asynchronous clear.
  always_ff @(posedge core_clk or negedge core_rst_sync_n) begin
    if (!core_rst_sync_n) begin
      port_stage_n <= 1'b0;
      rst_port_n <= 1'b0;
      rst_core_n <= 1'b0;
    end else begin
      port_stage_n <= 1'b1;
      rst_port_n <= port_stage_n;
      rst_core_n <= rst_port_n;
    end
  end

  // Hold port handshakes off until the logic behind them has left reset
  assign port_clear = !rst_port_n || !rst_core_n;
  assign slice_rst_n = rst_core_n;

  // BIST mode
  logic mbist_mode;

  sync_cell u_mbist_sync (
    .clk      (core_clk),
    .data_in  (test_mbist_mode),
    .data_out (mbist_mode)
  );

  assign slice_mbist_mode = mbist_mode;

  // Spine scan chains are stitched in the layout flow
  assign test_so = '0;

  // APB crossing
  logic        req_valid;
  logic        req_write;
  logic [11:0] req_addr;
  logic [31:0] req_wdata;
  logic        rsp_valid;
  logic        rsp_error;
  logic [31:0] rsp_rdata;

  apb_bridge u_apb_bridge (
    .apb_clk     (apb_clk),
    .apb_rst_n   (apb_rst_n),
    .core_rst_n  (core_rst_n),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .core_clk    (core_clk),
    .rst_n       (rst_core_n),
    .req_valid   (req_valid),
    .req_write   (req_write),
    .req_addr    (req_addr),
    .req_wdata   (req_wdata),
    .rsp_valid   (rsp_valid),
    .rsp_error   (rsp_error),
    .rsp_rdata   (rsp_rdata)
  );

  // Registers
  logic                 shadow_valid;
  logic                 shadow_write;
  logic [7:0]           shadow_addr;
  logic [63:0]          shadow_wdata;
  logic                 shadow_rsp_valid;
  logic [63:0]          shadow_rdata;
  logic                 start_valid;
  logic                 start_op;
  logic                 active_table;
  logic                 started;
  logic                 all_issued;
  logic                 host_wr_idle;
  logic                 bist_start;
  logic                 bist_busy;
  logic                 bist_done;
  logic [NUM_SRAMS-1:0] bist_fail;
  logic [31:0]          bist_cycles;

  csr u_csr (
    .clk           (core_clk),
    .rst_n         (rst_core_n),
    .mbist_mode    (mbist_mode),
    .req_valid     (req_valid),
    .req_write     (req_write),
    .req_addr      (req_addr),
    .req_wdata     (req_wdata),
    .rsp_valid     (rsp_valid),
    .rsp_error     (rsp_error),
    .rsp_rdata     (rsp_rdata),
    .tbl_valid     (shadow_valid),
    .tbl_write     (shadow_write),
    .tbl_addr      (shadow_addr),
    .tbl_wdata     (shadow_wdata),
    .tbl_rsp_valid (shadow_rsp_valid),
    .tbl_rdata     (shadow_rdata),
    .start_valid   (start_valid),
    .start_op      (start_op),
    .active_table  (active_table),
    .started       (started),
    .all_issued    (all_issued),
    .host_wr_idle  (host_wr_idle),
    .bist_start    (bist_start),
    .bist_busy     (bist_busy),
    .bist_done     (bist_done),
    .bist_fail     (bist_fail),
    .bist_cycles   (bist_cycles),
    .st_tx_idle    (slice_st_tx_idle),
    .st_rx_done    (slice_st_rx_done),
    .st_drops      (slice_st_drops),
    .st_cr_drops   (slice_st_cr_drops),
    .st_cr_ovf     (slice_st_cr_ovf),
    .st_gd_stale   (slice_st_gd_stale),
    .err_clear     (slice_err_clear)
  );

  // BIST controller, copy 4 for the tables
  logic [NUM_SLICES:0]      mb_valid;
  logic [NUM_SLICES:0]      mb_write;
  logic [NUM_SLICES:0][7:0] mb_addr;
  logic [NUM_SLICES:0]      mb_data;
  logic [NUM_SLICES:0]      mb_compare;
  logic [NUM_SLICES:0]      mb_clear;
  logic [1:0]               table_fail;

  mbist_ctrl #(
    .FANOUT (NUM_SLICES + 1)
  ) u_mbist_ctrl (
    .clk        (core_clk),
    .rst_n      (rst_core_n),
    .start      (bist_start),
    .mb_valid   (mb_valid),
    .mb_write   (mb_write),
    .mb_addr    (mb_addr),
    .mb_data    (mb_data),
    .mb_compare (mb_compare),
    .mb_clear   (mb_clear),
    .slice_fail (slice_mb_fail),
    .table_fail (table_fail),
    .busy       (bist_busy),
    .done       (bist_done),
    .fail       (bist_fail),
    .cycles     (bist_cycles)
  );

  assign slice_mb_valid = mb_valid[NUM_SLICES-1:0];
  assign slice_mb_write = mb_write[NUM_SLICES-1:0];
  assign slice_mb_addr = mb_addr[NUM_SLICES-1:0];
  assign slice_mb_data = mb_data[NUM_SLICES-1:0];
  assign slice_mb_compare = mb_compare[NUM_SLICES-1:0];
  assign slice_mb_clear = mb_clear[NUM_SLICES-1:0];

  // Tables
  logic        table_rd_valid;
  logic [7:0]  table_rd_addr;
  logic        table_rd_data_valid;
  logic [63:0] table_rd_data;

  table_store u_table_store (
    .clk           (core_clk),
    .rst_n         (rst_core_n),
    .mbist_mode    (mbist_mode),
    .active_table  (active_table),
    .rd_valid      (table_rd_valid),
    .rd_addr       (table_rd_addr),
    .rd_data_valid (table_rd_data_valid),
    .rd_data       (table_rd_data),
    .sh_valid      (shadow_valid),
    .sh_write      (shadow_write),
    .sh_addr       (shadow_addr),
    .sh_wdata      (shadow_wdata),
    .sh_rsp_valid  (shadow_rsp_valid),
    .sh_rdata      (shadow_rdata),
    .mb_valid      (mb_valid[NUM_SLICES]),
    .mb_write      (mb_write[NUM_SLICES]),
    .mb_addr       (mb_addr[NUM_SLICES]),
    .mb_data       (mb_data[NUM_SLICES]),
    .mb_compare    (mb_compare[NUM_SLICES]),
    .mb_clear      (mb_clear[NUM_SLICES]),
    .mb_fail       (table_fail)
  );

  // Walkers
  logic [NUM_SLICES-1:0]                 gq_valid;
  logic [NUM_SLICES-1:0][ADDR_W-1:0]     gq_addr;
  logic [NUM_SLICES-1:0][BEATS_W-1:0]    gq_beats;
  logic [NUM_SLICES-1:0][TAG_W-1:0]      gq_tag;
  logic [NUM_SLICES-1:0]                 gq_grant;

  walker u_walker (
    .clk               (core_clk),
    .test_se           (test_se),
    .rst_n             (rst_core_n),
    .mbist_mode        (mbist_mode),
    .start_valid       (start_valid),
    .start_op          (start_op),
    .all_issued        (all_issued),
    .tbl_rd_valid      (table_rd_valid),
    .tbl_rd_addr       (table_rd_addr),
    .tbl_rd_data_valid (table_rd_data_valid),
    .tbl_rd_data       (table_rd_data),
    .bg_valid          (slice_bg_valid),
    .bg_buf            (slice_bg_buf),
    .bg_ready          (slice_bg_ready),
    .cm_mask           (slice_cm_mask),
    .dk_valid          (slice_dk_valid),
    .dk_peer           (slice_dk_peer),
    .gw_valid          (slice_gw_valid),
    .gw_ready          (slice_gw_ready),
    .gw_peer           (slice_gw_peer),
    .gw_chunk          (slice_gw_chunk),
    .gw_buf            (slice_gw_buf),
    .gw_beats          (slice_gw_beats),
    .sa_valid          (slice_sa_valid),
    .sa_ready          (slice_sa_ready),
    .sa_peer           (slice_sa_peer),
    .sa_chunk          (slice_sa_chunk),
    .sr_valid          (slice_sr_valid),
    .sr_addr           (slice_sr_addr),
    .pc_valid          (slice_pc_valid),
    .pc_peer           (slice_pc_peer),
    .pc_chunks         (slice_pc_chunks),
    .op_start          (slice_op_start),
    .op_id             (slice_op_id),
    .gq_valid          (gq_valid),
    .gq_addr           (gq_addr),
    .gq_beats          (gq_beats),
    .gq_tag            (gq_tag),
    .gq_grant          (gq_grant)
  );

  // Lanes, receive steering and credit routing
  lane_pipes u_lane_pipes (
    .clk                (core_clk),
    .test_se            (test_se),
    .rst_n              (rst_core_n),
    .port_clear         (port_clear),
    .hold               (mbist_mode),
    .op_start           (slice_op_start),
    .host_gq_valid      (host_gq_valid),
    .host_gq_ready      (host_gq_ready),
    .host_gq_addr       (host_gq_addr),
    .host_gq_beats      (host_gq_beats),
    .host_gq_tag        (host_gq_tag),
    .host_gd_tdata      (host_gd_tdata),
    .host_gd_tvalid     (host_gd_tvalid),
    .host_gd_tlast      (host_gd_tlast),
    .host_gd_tready     (host_gd_tready),
    .host_gd_tuser      (host_gd_tuser),
    .host_wr_data       (host_wr_data),
    .host_wr_addr       (host_wr_addr),
    .host_wr_valid      (host_wr_valid),
    .host_wr_ready      (host_wr_ready),
    .host_wr_idle       (host_wr_idle),
    .net_tx_tdata       (net_tx_tdata),
    .net_tx_tvalid      (net_tx_tvalid),
    .net_tx_tlast       (net_tx_tlast),
    .net_tx_tready      (net_tx_tready),
    .net_tx_tuser       (net_tx_tuser),
    .net_rx_tdata       (net_rx_tdata),
    .net_rx_tvalid      (net_rx_tvalid),
    .net_rx_tlast       (net_rx_tlast),
    .net_rx_tready      (net_rx_tready),
    .net_rx_tuser       (net_rx_tuser),
    .net_rx_slice_ready (net_rx_slice_ready),
    .net_crin_valid     (net_crin_valid),
    .net_crin_ready     (net_crin_ready),
    .net_crin_peer      (net_crin_peer),
    .net_crin_count     (net_crin_count),
    .net_crin_op        (net_crin_op),
    .net_crout_valid    (net_crout_valid),
    .net_crout_ready    (net_crout_ready),
    .net_crout_peer     (net_crout_peer),
    .net_crout_count    (net_crout_count),
    .net_crout_op       (net_crout_op),
    .gq_valid           (gq_valid),
    .gq_addr            (gq_addr),
    .gq_beats           (gq_beats),
    .gq_tag             (gq_tag),
    .gq_grant           (gq_grant),
    .gd_tdata           (slice_gd_tdata),
    .gd_tvalid          (slice_gd_tvalid),
    .gd_tlast           (slice_gd_tlast),
    .gd_tuser           (slice_gd_tuser),
    .gd_tready          (slice_gd_tready),
    .wr_data            (slice_wr_data),
    .wr_addr            (slice_wr_addr),
    .wr_valid           (slice_wr_valid),
    .wr_ready           (slice_wr_ready),
    .tx_tdata           (slice_tx_tdata),
    .tx_tvalid          (slice_tx_tvalid),
    .tx_tlast           (slice_tx_tlast),
    .tx_tuser           (slice_tx_tuser),
    .tx_tready          (slice_tx_tready),
    .rx_tdata           (slice_rx_tdata),
    .rx_tvalid          (slice_rx_tvalid),
    .rx_tlast           (slice_rx_tlast),
    .rx_tuser           (slice_rx_tuser),
    .rx_tready          (slice_rx_tready),
    .ci_valid           (slice_ci_valid),
    .ci_peer            (slice_ci_peer),
    .ci_count           (slice_ci_count),
    .ci_op              (slice_ci_op),
    .co_valid           (slice_co_valid),
    .co_ready           (slice_co_ready),
    .co_peer            (slice_co_peer),
    .co_count           (slice_co_count),
    .co_op              (slice_co_op)
  );

endmodule
