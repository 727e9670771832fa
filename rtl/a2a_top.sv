// Chomutov-A2A top level

module a2a_top
  import a2a_pkg::*;
(
  // Clocks and resets
  input  logic                             core_clk,
  input  logic                             core_rst_n,
  input  logic                             apb_clk,
  input  logic                             apb_rst_n,

  // APB
  input  logic                             apb_psel,
  input  logic                             apb_penable,
  input  logic                             apb_pwrite,
  input  logic [11:0]                      apb_paddr,
  input  logic [31:0]                      apb_pwdata,
  output logic [31:0]                      apb_prdata,
  output logic                             apb_pready,
  output logic                             apb_pslverr,

  // Test
  input  logic                             test_se,
  input  logic                             test_mbist_mode,
  input  logic [55:0]                      test_si,
  output logic [55:0]                      test_so,

  // Host
  output logic                             host_gq_valid,
  input  logic                             host_gq_ready,
  output logic [47:0]                      host_gq_addr,
  output logic [4:0]                       host_gq_beats,
  output logic [8:0]                       host_gq_tag,
  input  logic [511:0]                     host_gd_tdata,
  input  logic [3:0]                       host_gd_tvalid,
  input  logic [3:0]                       host_gd_tlast,
  output logic [3:0]                       host_gd_tready,
  input  logic [35:0]                      host_gd_tuser,
  output logic [511:0]                     host_wr_data,
  output logic [191:0]                     host_wr_addr,
  output logic [3:0]                       host_wr_valid,
  input  logic [3:0]                       host_wr_ready,

  // Network
  output logic [511:0]                     net_tx_tdata,
  output logic [3:0]                       net_tx_tvalid,
  output logic [3:0]                       net_tx_tlast,
  input  logic [3:0]                       net_tx_tready,
  output logic [139:0]                     net_tx_tuser,
  input  logic [511:0]                     net_rx_tdata,
  input  logic [3:0]                       net_rx_tvalid,
  input  logic [3:0]                       net_rx_tlast,
  output logic [3:0]                       net_rx_tready,
  input  logic [139:0]                     net_rx_tuser,
  output logic [3:0]                       net_rx_slice_ready,
  input  logic                             net_crin_valid,
  output logic                             net_crin_ready,
  input  logic [5:0]                       net_crin_peer,
  input  logic [7:0]                       net_crin_count,
  input  logic                             net_crin_op,
  output logic                             net_crout_valid,
  input  logic                             net_crout_ready,
  output logic [5:0]                       net_crout_peer,
  output logic [7:0]                       net_crout_count,
  output logic                             net_crout_op
);

  // Spine to slice wiring
  logic                                              slice_rst_n;
  logic                                              slice_mbist_mode;
  logic [NUM_SLICES-1:0][DATA_W-1:0]                 slice_gd_tdata;
  logic [NUM_SLICES-1:0]                             slice_gd_tvalid;
  logic [NUM_SLICES-1:0]                             slice_gd_tlast;
  logic [NUM_SLICES-1:0][TAG_W-1:0]                  slice_gd_tuser;
  logic [NUM_SLICES-1:0]                             slice_gd_tready;
  logic [NUM_SLICES-1:0][DATA_W-1:0]                 slice_wr_data;
  logic [NUM_SLICES-1:0][ADDR_W-1:0]                 slice_wr_addr;
  logic [NUM_SLICES-1:0]                             slice_wr_valid;
  logic [NUM_SLICES-1:0]                             slice_wr_ready;
  logic [NUM_SLICES-1:0][DATA_W-1:0]                 slice_tx_tdata;
  logic [NUM_SLICES-1:0]                             slice_tx_tvalid;
  logic [NUM_SLICES-1:0]                             slice_tx_tlast;
  logic [NUM_SLICES-1:0][NET_USER_W-1:0]             slice_tx_tuser;
  logic [NUM_SLICES-1:0]                             slice_tx_tready;
  logic [NUM_SLICES-1:0][DATA_W-1:0]                 slice_rx_tdata;
  logic [NUM_SLICES-1:0]                             slice_rx_tvalid;
  logic [NUM_SLICES-1:0]                             slice_rx_tlast;
  logic [NUM_SLICES-1:0][NET_USER_W-1:0]             slice_rx_tuser;
  logic [NUM_SLICES-1:0]                             slice_rx_tready;
  logic [NUM_SLICES-1:0]                             slice_bg_valid;
  logic [NUM_SLICES-1:0][BUF_W-1:0]                  slice_bg_buf;
  logic [NUM_SLICES-1:0]                             slice_bg_ready;
  logic [NUM_SLICES-1:0][PEERS_PER_SLICE-1:0]        slice_cm_mask;
  logic [NUM_SLICES-1:0]                             slice_dk_valid;
  logic [NUM_SLICES-1:0][LPEER_W-1:0]                slice_dk_peer;
  logic [NUM_SLICES-1:0]                             slice_gw_valid;
  logic [NUM_SLICES-1:0]                             slice_gw_ready;
  logic [NUM_SLICES-1:0][LPEER_W-1:0]                slice_gw_peer;
  logic [NUM_SLICES-1:0][CHUNK_W-1:0]                slice_gw_chunk;
  logic [NUM_SLICES-1:0][BUF_W-1:0]                  slice_gw_buf;
  logic [NUM_SLICES-1:0][BEATS_W-1:0]                slice_gw_beats;
  logic [NUM_SLICES-1:0]                             slice_sa_valid;
  logic [NUM_SLICES-1:0]                             slice_sa_ready;
  logic [NUM_SLICES-1:0][LPEER_W-1:0]                slice_sa_peer;
  logic [NUM_SLICES-1:0][CHUNK_W-1:0]                slice_sa_chunk;
  logic [NUM_SLICES-1:0]                             slice_sr_valid;
  logic [ADDR_W-1:0]                                 slice_sr_addr;
  logic [NUM_SLICES-1:0]                             slice_pc_valid;
  logic [LPEER_W-1:0]                                slice_pc_peer;
  logic [CHUNK_W:0]                                  slice_pc_chunks;
  logic                                              slice_op_start;
  logic                                              slice_op_id;
  logic [NUM_SLICES-1:0]                             slice_st_tx_idle;
  logic [NUM_SLICES-1:0]                             slice_st_rx_done;
  logic [NUM_SLICES-1:0][15:0]                       slice_st_drops;
  logic [NUM_SLICES-1:0][15:0]                       slice_st_cr_drops;
  logic [NUM_SLICES-1:0]                             slice_st_cr_ovf;
  logic [NUM_SLICES-1:0]                             slice_st_gd_stale;
  logic                                              slice_err_clear;
  logic [NUM_SLICES-1:0]                             slice_ci_valid;
  logic [LPEER_W-1:0]                                slice_ci_peer;
  logic [CREDIT_W-1:0]                               slice_ci_count;
  logic                                              slice_ci_op;
  logic [NUM_SLICES-1:0]                             slice_co_valid;
  logic [NUM_SLICES-1:0]                             slice_co_ready;
  logic [NUM_SLICES-1:0][LPEER_W-1:0]                slice_co_peer;
  logic [NUM_SLICES-1:0][CREDIT_W-1:0]               slice_co_count;
  logic [NUM_SLICES-1:0]                             slice_co_op;
  logic [NUM_SLICES-1:0]                             slice_mb_valid;
  logic [NUM_SLICES-1:0]                             slice_mb_write;
  logic [NUM_SLICES-1:0][7:0]                        slice_mb_addr;
  logic [NUM_SLICES-1:0]                             slice_mb_data;
  logic [NUM_SLICES-1:0]                             slice_mb_compare;
  logic [NUM_SLICES-1:0]                             slice_mb_clear;
  logic [NUM_SLICES-1:0][NUM_BANKS-1:0]              slice_mb_fail;

  // Spine
  a2a_spine u_spine (
    .core_clk           (core_clk),
    .core_rst_n         (core_rst_n),
    .apb_clk            (apb_clk),
    .apb_rst_n          (apb_rst_n),
    .apb_psel           (apb_psel),
    .apb_penable        (apb_penable),
    .apb_pwrite         (apb_pwrite),
    .apb_paddr          (apb_paddr),
    .apb_pwdata         (apb_pwdata),
    .apb_prdata         (apb_prdata),
    .apb_pready         (apb_pready),
    .apb_pslverr        (apb_pslverr),
    .test_se            (test_se),
    .test_mbist_mode    (test_mbist_mode),
    .test_si            (test_si[55:48]),
    .test_so            (test_so[55:48]),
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
    .slice_rst_n        (slice_rst_n),
    .slice_mbist_mode   (slice_mbist_mode),
    .slice_gd_tdata     (slice_gd_tdata),
    .slice_gd_tvalid    (slice_gd_tvalid),
    .slice_gd_tlast     (slice_gd_tlast),
    .slice_gd_tuser     (slice_gd_tuser),
    .slice_gd_tready    (slice_gd_tready),
    .slice_wr_data      (slice_wr_data),
    .slice_wr_addr      (slice_wr_addr),
    .slice_wr_valid     (slice_wr_valid),
    .slice_wr_ready     (slice_wr_ready),
    .slice_tx_tdata     (slice_tx_tdata),
    .slice_tx_tvalid    (slice_tx_tvalid),
    .slice_tx_tlast     (slice_tx_tlast),
    .slice_tx_tuser     (slice_tx_tuser),
    .slice_tx_tready    (slice_tx_tready),
    .slice_rx_tdata     (slice_rx_tdata),
    .slice_rx_tvalid    (slice_rx_tvalid),
    .slice_rx_tlast     (slice_rx_tlast),
    .slice_rx_tuser     (slice_rx_tuser),
    .slice_rx_tready    (slice_rx_tready),
    .slice_bg_valid     (slice_bg_valid),
    .slice_bg_buf       (slice_bg_buf),
    .slice_bg_ready     (slice_bg_ready),
    .slice_cm_mask      (slice_cm_mask),
    .slice_dk_valid     (slice_dk_valid),
    .slice_dk_peer      (slice_dk_peer),
    .slice_gw_valid     (slice_gw_valid),
    .slice_gw_ready     (slice_gw_ready),
    .slice_gw_peer      (slice_gw_peer),
    .slice_gw_chunk     (slice_gw_chunk),
    .slice_gw_buf       (slice_gw_buf),
    .slice_gw_beats     (slice_gw_beats),
    .slice_sa_valid     (slice_sa_valid),
    .slice_sa_ready     (slice_sa_ready),
    .slice_sa_peer      (slice_sa_peer),
    .slice_sa_chunk     (slice_sa_chunk),
    .slice_sr_valid     (slice_sr_valid),
    .slice_sr_addr      (slice_sr_addr),
    .slice_pc_valid     (slice_pc_valid),
    .slice_pc_peer      (slice_pc_peer),
    .slice_pc_chunks    (slice_pc_chunks),
    .slice_op_start     (slice_op_start),
    .slice_op_id        (slice_op_id),
    .slice_st_tx_idle   (slice_st_tx_idle),
    .slice_st_rx_done   (slice_st_rx_done),
    .slice_st_drops     (slice_st_drops),
    .slice_st_cr_drops  (slice_st_cr_drops),
    .slice_st_cr_ovf    (slice_st_cr_ovf),
    .slice_st_gd_stale  (slice_st_gd_stale),
    .slice_err_clear    (slice_err_clear),
    .slice_ci_valid     (slice_ci_valid),
    .slice_ci_peer      (slice_ci_peer),
    .slice_ci_count     (slice_ci_count),
    .slice_ci_op        (slice_ci_op),
    .slice_co_valid     (slice_co_valid),
    .slice_co_ready     (slice_co_ready),
    .slice_co_peer      (slice_co_peer),
    .slice_co_count     (slice_co_count),
    .slice_co_op        (slice_co_op),
    .slice_mb_valid     (slice_mb_valid),
    .slice_mb_write     (slice_mb_write),
    .slice_mb_addr      (slice_mb_addr),
    .slice_mb_data      (slice_mb_data),
    .slice_mb_compare   (slice_mb_compare),
    .slice_mb_clear     (slice_mb_clear),
    .slice_mb_fail      (slice_mb_fail)
  );

  // Slice 0
  a2a_slice u_slice0 (
    .core_clk        (core_clk),
    .rst_n           (slice_rst_n),
    .test_se         (test_se),
    .test_mbist_mode (slice_mbist_mode),
    .test_si         (test_si[11:0]),
    .test_so         (test_so[11:0]),
    .gd_tdata        (slice_gd_tdata[0]),
    .gd_tvalid       (slice_gd_tvalid[0]),
    .gd_tlast        (slice_gd_tlast[0]),
    .gd_tuser        (slice_gd_tuser[0]),
    .gd_tready       (slice_gd_tready[0]),
    .wr_data         (slice_wr_data[0]),
    .wr_addr         (slice_wr_addr[0]),
    .wr_valid        (slice_wr_valid[0]),
    .wr_ready        (slice_wr_ready[0]),
    .tx_tdata        (slice_tx_tdata[0]),
    .tx_tvalid       (slice_tx_tvalid[0]),
    .tx_tlast        (slice_tx_tlast[0]),
    .tx_tuser        (slice_tx_tuser[0]),
    .tx_tready       (slice_tx_tready[0]),
    .rx_tdata        (slice_rx_tdata[0]),
    .rx_tvalid       (slice_rx_tvalid[0]),
    .rx_tlast        (slice_rx_tlast[0]),
    .rx_tuser        (slice_rx_tuser[0]),
    .rx_tready       (slice_rx_tready[0]),
    .bg_valid        (slice_bg_valid[0]),
    .bg_buf          (slice_bg_buf[0]),
    .bg_ready        (slice_bg_ready[0]),
    .cm_mask         (slice_cm_mask[0]),
    .dk_valid        (slice_dk_valid[0]),
    .dk_peer         (slice_dk_peer[0]),
    .gw_valid        (slice_gw_valid[0]),
    .gw_ready        (slice_gw_ready[0]),
    .gw_peer         (slice_gw_peer[0]),
    .gw_chunk        (slice_gw_chunk[0]),
    .gw_buf          (slice_gw_buf[0]),
    .gw_beats        (slice_gw_beats[0]),
    .sa_valid        (slice_sa_valid[0]),
    .sa_ready        (slice_sa_ready[0]),
    .sa_peer         (slice_sa_peer[0]),
    .sa_chunk        (slice_sa_chunk[0]),
    .sr_valid        (slice_sr_valid[0]),
    .sr_addr         (slice_sr_addr),
    .pc_valid        (slice_pc_valid[0]),
    .pc_peer         (slice_pc_peer),
    .pc_chunks       (slice_pc_chunks),
    .op_start        (slice_op_start),
    .op_id           (slice_op_id),
    .st_tx_idle      (slice_st_tx_idle[0]),
    .st_rx_done      (slice_st_rx_done[0]),
    .st_drops        (slice_st_drops[0]),
    .st_cr_drops     (slice_st_cr_drops[0]),
    .st_cr_ovf       (slice_st_cr_ovf[0]),
    .st_gd_stale     (slice_st_gd_stale[0]),
    .err_clear       (slice_err_clear),
    .ci_valid        (slice_ci_valid[0]),
    .ci_peer         (slice_ci_peer),
    .ci_count        (slice_ci_count),
    .ci_op           (slice_ci_op),
    .co_valid        (slice_co_valid[0]),
    .co_ready        (slice_co_ready[0]),
    .co_peer         (slice_co_peer[0]),
    .co_count        (slice_co_count[0]),
    .co_op           (slice_co_op[0]),
    .mb_valid        (slice_mb_valid[0]),
    .mb_write        (slice_mb_write[0]),
    .mb_addr         (slice_mb_addr[0]),
    .mb_data         (slice_mb_data[0]),
    .mb_compare      (slice_mb_compare[0]),
    .mb_clear        (slice_mb_clear[0]),
    .mb_fail         (slice_mb_fail[0])
  );

  // Slice 1
  a2a_slice u_slice1 (
    .core_clk        (core_clk),
    .rst_n           (slice_rst_n),
    .test_se         (test_se),
    .test_mbist_mode (slice_mbist_mode),
    .test_si         (test_si[23:12]),
    .test_so         (test_so[23:12]),
    .gd_tdata        (slice_gd_tdata[1]),
    .gd_tvalid       (slice_gd_tvalid[1]),
    .gd_tlast        (slice_gd_tlast[1]),
    .gd_tuser        (slice_gd_tuser[1]),
    .gd_tready       (slice_gd_tready[1]),
    .wr_data         (slice_wr_data[1]),
    .wr_addr         (slice_wr_addr[1]),
    .wr_valid        (slice_wr_valid[1]),
    .wr_ready        (slice_wr_ready[1]),
    .tx_tdata        (slice_tx_tdata[1]),
    .tx_tvalid       (slice_tx_tvalid[1]),
    .tx_tlast        (slice_tx_tlast[1]),
    .tx_tuser        (slice_tx_tuser[1]),
    .tx_tready       (slice_tx_tready[1]),
    .rx_tdata        (slice_rx_tdata[1]),
    .rx_tvalid       (slice_rx_tvalid[1]),
    .rx_tlast        (slice_rx_tlast[1]),
    .rx_tuser        (slice_rx_tuser[1]),
    .rx_tready       (slice_rx_tready[1]),
    .bg_valid        (slice_bg_valid[1]),
    .bg_buf          (slice_bg_buf[1]),
    .bg_ready        (slice_bg_ready[1]),
    .cm_mask         (slice_cm_mask[1]),
    .dk_valid        (slice_dk_valid[1]),
    .dk_peer         (slice_dk_peer[1]),
    .gw_valid        (slice_gw_valid[1]),
    .gw_ready        (slice_gw_ready[1]),
    .gw_peer         (slice_gw_peer[1]),
    .gw_chunk        (slice_gw_chunk[1]),
    .gw_buf          (slice_gw_buf[1]),
    .gw_beats        (slice_gw_beats[1]),
    .sa_valid        (slice_sa_valid[1]),
    .sa_ready        (slice_sa_ready[1]),
    .sa_peer         (slice_sa_peer[1]),
    .sa_chunk        (slice_sa_chunk[1]),
    .sr_valid        (slice_sr_valid[1]),
    .sr_addr         (slice_sr_addr),
    .pc_valid        (slice_pc_valid[1]),
    .pc_peer         (slice_pc_peer),
    .pc_chunks       (slice_pc_chunks),
    .op_start        (slice_op_start),
    .op_id           (slice_op_id),
    .st_tx_idle      (slice_st_tx_idle[1]),
    .st_rx_done      (slice_st_rx_done[1]),
    .st_drops        (slice_st_drops[1]),
    .st_cr_drops     (slice_st_cr_drops[1]),
    .st_cr_ovf       (slice_st_cr_ovf[1]),
    .st_gd_stale     (slice_st_gd_stale[1]),
    .err_clear       (slice_err_clear),
    .ci_valid        (slice_ci_valid[1]),
    .ci_peer         (slice_ci_peer),
    .ci_count        (slice_ci_count),
    .ci_op           (slice_ci_op),
    .co_valid        (slice_co_valid[1]),
    .co_ready        (slice_co_ready[1]),
    .co_peer         (slice_co_peer[1]),
    .co_count        (slice_co_count[1]),
    .co_op           (slice_co_op[1]),
    .mb_valid        (slice_mb_valid[1]),
    .mb_write        (slice_mb_write[1]),
    .mb_addr         (slice_mb_addr[1]),
    .mb_data         (slice_mb_data[1]),
    .mb_compare      (slice_mb_compare[1]),
    .mb_clear        (slice_mb_clear[1]),
    .mb_fail         (slice_mb_fail[1])
  );

  // Slice 2
  a2a_slice u_slice2 (
    .core_clk        (core_clk),
    .rst_n           (slice_rst_n),
    .test_se         (test_se),
    .test_mbist_mode (slice_mbist_mode),
    .test_si         (test_si[35:24]),
    .test_so         (test_so[35:24]),
    .gd_tdata        (slice_gd_tdata[2]),
    .gd_tvalid       (slice_gd_tvalid[2]),
    .gd_tlast        (slice_gd_tlast[2]),
    .gd_tuser        (slice_gd_tuser[2]),
    .gd_tready       (slice_gd_tready[2]),
    .wr_data         (slice_wr_data[2]),
    .wr_addr         (slice_wr_addr[2]),
    .wr_valid        (slice_wr_valid[2]),
    .wr_ready        (slice_wr_ready[2]),
    .tx_tdata        (slice_tx_tdata[2]),
    .tx_tvalid       (slice_tx_tvalid[2]),
    .tx_tlast        (slice_tx_tlast[2]),
    .tx_tuser        (slice_tx_tuser[2]),
    .tx_tready       (slice_tx_tready[2]),
    .rx_tdata        (slice_rx_tdata[2]),
    .rx_tvalid       (slice_rx_tvalid[2]),
    .rx_tlast        (slice_rx_tlast[2]),
    .rx_tuser        (slice_rx_tuser[2]),
    .rx_tready       (slice_rx_tready[2]),
    .bg_valid        (slice_bg_valid[2]),
    .bg_buf          (slice_bg_buf[2]),
    .bg_ready        (slice_bg_ready[2]),
    .cm_mask         (slice_cm_mask[2]),
    .dk_valid        (slice_dk_valid[2]),
    .dk_peer         (slice_dk_peer[2]),
    .gw_valid        (slice_gw_valid[2]),
    .gw_ready        (slice_gw_ready[2]),
    .gw_peer         (slice_gw_peer[2]),
    .gw_chunk        (slice_gw_chunk[2]),
    .gw_buf          (slice_gw_buf[2]),
    .gw_beats        (slice_gw_beats[2]),
    .sa_valid        (slice_sa_valid[2]),
    .sa_ready        (slice_sa_ready[2]),
    .sa_peer         (slice_sa_peer[2]),
    .sa_chunk        (slice_sa_chunk[2]),
    .sr_valid        (slice_sr_valid[2]),
    .sr_addr         (slice_sr_addr),
    .pc_valid        (slice_pc_valid[2]),
    .pc_peer         (slice_pc_peer),
    .pc_chunks       (slice_pc_chunks),
    .op_start        (slice_op_start),
    .op_id           (slice_op_id),
    .st_tx_idle      (slice_st_tx_idle[2]),
    .st_rx_done      (slice_st_rx_done[2]),
    .st_drops        (slice_st_drops[2]),
    .st_cr_drops     (slice_st_cr_drops[2]),
    .st_cr_ovf       (slice_st_cr_ovf[2]),
    .st_gd_stale     (slice_st_gd_stale[2]),
    .err_clear       (slice_err_clear),
    .ci_valid        (slice_ci_valid[2]),
    .ci_peer         (slice_ci_peer),
    .ci_count        (slice_ci_count),
    .ci_op           (slice_ci_op),
    .co_valid        (slice_co_valid[2]),
    .co_ready        (slice_co_ready[2]),
    .co_peer         (slice_co_peer[2]),
    .co_count        (slice_co_count[2]),
    .co_op           (slice_co_op[2]),
    .mb_valid        (slice_mb_valid[2]),
    .mb_write        (slice_mb_write[2]),
    .mb_addr         (slice_mb_addr[2]),
    .mb_data         (slice_mb_data[2]),
    .mb_compare      (slice_mb_compare[2]),
    .mb_clear        (slice_mb_clear[2]),
    .mb_fail         (slice_mb_fail[2])
  );

  // Slice 3
  a2a_slice u_slice3 (
    .core_clk        (core_clk),
    .rst_n           (slice_rst_n),
    .test_se         (test_se),
    .test_mbist_mode (slice_mbist_mode),
    .test_si         (test_si[47:36]),
    .test_so         (test_so[47:36]),
    .gd_tdata        (slice_gd_tdata[3]),
    .gd_tvalid       (slice_gd_tvalid[3]),
    .gd_tlast        (slice_gd_tlast[3]),
    .gd_tuser        (slice_gd_tuser[3]),
    .gd_tready       (slice_gd_tready[3]),
    .wr_data         (slice_wr_data[3]),
    .wr_addr         (slice_wr_addr[3]),
    .wr_valid        (slice_wr_valid[3]),
    .wr_ready        (slice_wr_ready[3]),
    .tx_tdata        (slice_tx_tdata[3]),
    .tx_tvalid       (slice_tx_tvalid[3]),
    .tx_tlast        (slice_tx_tlast[3]),
    .tx_tuser        (slice_tx_tuser[3]),
    .tx_tready       (slice_tx_tready[3]),
    .rx_tdata        (slice_rx_tdata[3]),
    .rx_tvalid       (slice_rx_tvalid[3]),
    .rx_tlast        (slice_rx_tlast[3]),
    .rx_tuser        (slice_rx_tuser[3]),
    .rx_tready       (slice_rx_tready[3]),
    .bg_valid        (slice_bg_valid[3]),
    .bg_buf          (slice_bg_buf[3]),
    .bg_ready        (slice_bg_ready[3]),
    .cm_mask         (slice_cm_mask[3]),
    .dk_valid        (slice_dk_valid[3]),
    .dk_peer         (slice_dk_peer[3]),
    .gw_valid        (slice_gw_valid[3]),
    .gw_ready        (slice_gw_ready[3]),
    .gw_peer         (slice_gw_peer[3]),
    .gw_chunk        (slice_gw_chunk[3]),
    .gw_buf          (slice_gw_buf[3]),
    .gw_beats        (slice_gw_beats[3]),
    .sa_valid        (slice_sa_valid[3]),
    .sa_ready        (slice_sa_ready[3]),
    .sa_peer         (slice_sa_peer[3]),
    .sa_chunk        (slice_sa_chunk[3]),
    .sr_valid        (slice_sr_valid[3]),
    .sr_addr         (slice_sr_addr),
    .pc_valid        (slice_pc_valid[3]),
    .pc_peer         (slice_pc_peer),
    .pc_chunks       (slice_pc_chunks),
    .op_start        (slice_op_start),
    .op_id           (slice_op_id),
    .st_tx_idle      (slice_st_tx_idle[3]),
    .st_rx_done      (slice_st_rx_done[3]),
    .st_drops        (slice_st_drops[3]),
    .st_cr_drops     (slice_st_cr_drops[3]),
    .st_cr_ovf       (slice_st_cr_ovf[3]),
    .st_gd_stale     (slice_st_gd_stale[3]),
    .err_clear       (slice_err_clear),
    .ci_valid        (slice_ci_valid[3]),
    .ci_peer         (slice_ci_peer),
    .ci_count        (slice_ci_count),
    .ci_op           (slice_ci_op),
    .co_valid        (slice_co_valid[3]),
    .co_ready        (slice_co_ready[3]),
    .co_peer         (slice_co_peer[3]),
    .co_count        (slice_co_count[3]),
    .co_op           (slice_co_op[3]),
    .mb_valid        (slice_mb_valid[3]),
    .mb_write        (slice_mb_write[3]),
    .mb_addr         (slice_mb_addr[3]),
    .mb_data         (slice_mb_data[3]),
    .mb_compare      (slice_mb_compare[3]),
    .mb_clear        (slice_mb_clear[3]),
    .mb_fail         (slice_mb_fail[3])
  );

endmodule
