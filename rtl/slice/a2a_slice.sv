// Chomutov-A2A slice

module a2a_slice
  import a2a_pkg::*;
#(
  parameter int CHUNKS_PER_PEER = a2a_pkg::CHUNKS_PER_PEER
) (
  input  logic                       core_clk,
  input  logic                       rst_n,

  input  logic                       test_se,
  input  logic                       test_mbist_mode,
  input  logic [11:0]                test_si,
  output logic [11:0]                test_so,

  input  logic [DATA_W-1:0]          gd_tdata,
  input  logic                       gd_tvalid,
  input  logic                       gd_tlast,
  input  logic [TAG_W-1:0]           gd_tuser,
  output logic                       gd_tready,

  output logic [DATA_W-1:0]          wr_data,
  output logic [ADDR_W-1:0]          wr_addr,
  output logic                       wr_valid,
  input  logic                       wr_ready,

  output logic [DATA_W-1:0]          tx_tdata,
  output logic                       tx_tvalid,
  output logic                       tx_tlast,
  output logic [NET_USER_W-1:0]      tx_tuser,
  input  logic                       tx_tready,

  input  logic [DATA_W-1:0]          rx_tdata,
  input  logic                       rx_tvalid,
  input  logic                       rx_tlast,
  input  logic [NET_USER_W-1:0]      rx_tuser,
  output logic                       rx_tready,

  output logic                       bg_valid,
  output logic [BUF_W-1:0]           bg_buf,
  input  logic                       bg_ready,

  output logic [PEERS_PER_SLICE-1:0] cm_mask,
  output logic                       dk_valid,
  output logic [LPEER_W-1:0]         dk_peer,

  input  logic                       gw_valid,
  output logic                       gw_ready,
  input  logic [LPEER_W-1:0]         gw_peer,
  input  logic [CHUNK_W-1:0]         gw_chunk,
  input  logic [BUF_W-1:0]           gw_buf,
  input  logic [BEATS_W-1:0]         gw_beats,

  output logic                       sa_valid,
  input  logic                       sa_ready,
  output logic [LPEER_W-1:0]         sa_peer,
  output logic [CHUNK_W-1:0]         sa_chunk,

  input  logic                       sr_valid,
  input  logic [ADDR_W-1:0]          sr_addr,

  input  logic                       pc_valid,
  input  logic [LPEER_W-1:0]         pc_peer,
  input  logic [CHUNK_W:0]           pc_chunks,

  input  logic                       op_start,
  input  logic                       op_id,

  output logic                       st_tx_idle,
  output logic                       st_rx_done,
  output logic [15:0]                st_drops,
  output logic [15:0]                st_cr_drops,
  output logic                       st_cr_ovf,
  output logic                       st_gd_stale,
  input  logic                       err_clear,

  input  logic                       ci_valid,
  input  logic [LPEER_W-1:0]         ci_peer,
  input  logic [CREDIT_W-1:0]        ci_count,
  input  logic                       ci_op,

  output logic                       co_valid,
  input  logic                       co_ready,
  output logic [LPEER_W-1:0]         co_peer,
  output logic [CREDIT_W-1:0]        co_count,
  output logic                       co_op,

  input  logic                       mb_valid,
  input  logic                       mb_write,
  input  logic [ROW_W-1:0]           mb_addr,
  input  logic                       mb_data,
  input  logic                       mb_compare,
  input  logic                       mb_clear,
  output logic [NUM_BANKS-1:0]       mb_fail
);


  logic                       core_rst_n;
  logic                       core_mbist_mode;

  logic [DATA_W-1:0]          core_gd_tdata;
  logic                       core_gd_tvalid;
  logic                       core_gd_tlast;
  logic [TAG_W-1:0]           core_gd_tuser;
  logic                       core_gd_tready;

  logic [DATA_W-1:0]          core_wr_data;
  logic [ADDR_W-1:0]          core_wr_addr;
  logic                       core_wr_valid;
  logic                       core_wr_ready;
  logic                       core_wr_idle;

  logic [DATA_W-1:0]          core_tx_tdata;
  logic                       core_tx_tvalid;
  logic                       core_tx_tlast;
  logic [NET_USER_W-1:0]      core_tx_tuser;
  logic                       core_tx_tready;

  logic [DATA_W-1:0]          core_rx_tdata;
  logic                       core_rx_tvalid;
  logic                       core_rx_tlast;
  logic [NET_USER_W-1:0]      core_rx_tuser;
  logic                       core_rx_tready;

  logic                       core_bg_valid;
  logic [BUF_W-1:0]           core_bg_buf;
  logic                       core_bg_ready;

  logic [PEERS_PER_SLICE-1:0] core_cm_mask;
  logic                       core_dk_valid;
  logic [LPEER_W-1:0]         core_dk_peer;

  logic                       core_gw_valid;
  logic                       core_gw_ready;
  logic [LPEER_W-1:0]         core_gw_peer;
  logic [CHUNK_W-1:0]         core_gw_chunk;
  logic [BUF_W-1:0]           core_gw_buf;
  logic [BEATS_W-1:0]         core_gw_beats;

  logic                       core_sa_valid;
  logic                       core_sa_ready;
  logic [LPEER_W-1:0]         core_sa_peer;
  logic [CHUNK_W-1:0]         core_sa_chunk;

  logic                       core_sr_valid;
  logic [ADDR_W-1:0]          core_sr_addr;

  logic                       core_pc_valid;
  logic [LPEER_W-1:0]         core_pc_peer;
  logic [CHUNK_W:0]           core_pc_chunks;

  logic                       core_op_start;
  logic                       core_op_id;

  logic                       core_st_tx_idle;
  logic                       core_st_rx_done;
  logic [15:0]                core_st_drops;
  logic [15:0]                core_st_cr_drops;
  logic                       core_st_cr_ovf;
  logic                       core_st_gd_stale;
  logic                       core_err_clear;

  logic                       core_ci_valid;
  logic [LPEER_W-1:0]         core_ci_peer;
  logic [CREDIT_W-1:0]        core_ci_count;
  logic                       core_ci_op;

  logic                       core_co_valid;
  logic                       core_co_ready;
  logic [LPEER_W-1:0]         core_co_peer;
  logic [CREDIT_W-1:0]        core_co_count;
  logic                       core_co_op;
  logic                       core_co_idle;

  logic                       core_mb_valid;
  logic                       core_mb_write;
  logic [ROW_W-1:0]           core_mb_addr;
  logic                       core_mb_data;
  logic                       core_mb_compare;
  logic                       core_mb_clear;
  logic [NUM_BANKS-1:0]       core_mb_fail;

  logic                       op_current;
  logic                       op_started;
  logic [SLICE_W-1:0]         slice_id;

  logic                       debit_valid;
  logic [LPEER_W-1:0]         debit_peer;
  logic                       append_valid;
  logic [BUF_W-1:0]           append_buf;
  logic [LPEER_W-1:0]         append_peer;
  logic [BUF_W-1:0]           tx_meta_buf;
  logic [CHUNK_W-1:0]         tx_meta_chunk;
  logic [BEATS_W-1:0]         tx_meta_beats;
  logic                       tx_release_valid;
  logic [BUF_W-1:0]           tx_release_buf;
  logic                       gather_idle;
  logic                       credits_full;

  logic                       lookup_valid;
  logic [LPEER_W-1:0]         lookup_peer;
  logic [CHUNK_W-1:0]         lookup_chunk;
  logic                       lookup_op;
  logic                       result_valid;
  logic                       result_accept;
  logic                       window_done;

  logic                       staged_valid;
  logic [3:0]                 staged_index;
  logic                       staged_pop;
  logic [3:0]                 rx_meta_index;
  logic [LPEER_W-1:0]         rx_meta_peer;
  logic [CHUNK_W-1:0]         rx_meta_chunk;
  logic [BEATS_W-1:0]         rx_meta_beats;
  logic                       rx_release_valid;
  logic [3:0]                 rx_release_index;
  logic                       rx_buffers_idle;

  logic                       w0_valid;
  logic                       w0_ready;
  logic [BUF_W-1:0]           w0_buf;
  logic [BEAT_W-1:0]          w0_beat;
  logic [DATA_W-1:0]          w0_data;
  logic                       w0_last;
  logic [7:0]                 w0_tag;
  logic                       w0_done_valid;
  logic [7:0]                 w0_done_tag;

  logic                       w1_valid;
  logic                       w1_ready;
  logic [BUF_W-1:0]           w1_buf;
  logic [BEAT_W-1:0]          w1_beat;
  logic [DATA_W-1:0]          w1_data;
  logic                       w1_last;
  logic [7:0]                 w1_tag;
  logic                       w1_done_valid;
  logic [7:0]                 w1_done_tag;

  logic                       r0_req_valid;
  logic                       r0_req_ready;
  logic [BUF_W-1:0]           r0_req_buf;
  logic [BEAT_W-1:0]          r0_req_beat;
  logic [15:0]                r0_req_tag;
  logic                       r0_rsp_valid;
  logic                       r0_rsp_ready;
  logic [DATA_W-1:0]          r0_rsp_data;
  logic [15:0]                r0_rsp_tag;

  logic                       r1_req_valid;
  logic                       r1_req_ready;
  logic [BUF_W-1:0]           r1_req_buf;
  logic [BEAT_W-1:0]          r1_req_beat;
  logic [15:0]                r1_req_tag;
  logic                       r1_rsp_valid;
  logic                       r1_rsp_ready;
  logic [DATA_W-1:0]          r1_rsp_data;
  logic [15:0]                r1_rsp_tag;

  logic [NUM_BANKS-1:0]            bist_valid;
  logic [NUM_BANKS-1:0]            bist_write;
  logic [NUM_BANKS-1:0][ROW_W-1:0] bist_addr;
  logic [NUM_BANKS-1:0]            bist_data;
  logic [NUM_BANKS-1:0]            bist_compare;
  logic [NUM_BANKS-1:0]            bist_clear;
  logic [NUM_BANKS-1:0]            bist_fail;



  // Leave scan outputs to the layout flow, which stitches the chains
  assign test_so = '0;

  // Port registers
  slice_port_regs u_ports (
    .clk               (core_clk),
    .rst_n             (rst_n),
    .test_se           (test_se),
    .test_mbist_mode   (test_mbist_mode),
    .gd_tdata          (gd_tdata),
    .gd_tvalid         (gd_tvalid),
    .gd_tlast          (gd_tlast),
    .gd_tuser          (gd_tuser),
    .gd_tready         (gd_tready),
    .wr_data           (wr_data),
    .wr_addr           (wr_addr),
    .wr_valid          (wr_valid),
    .wr_ready          (wr_ready),
    .tx_tdata          (tx_tdata),
    .tx_tvalid         (tx_tvalid),
    .tx_tlast          (tx_tlast),
    .tx_tuser          (tx_tuser),
    .tx_tready         (tx_tready),
    .rx_tdata          (rx_tdata),
    .rx_tvalid         (rx_tvalid),
    .rx_tlast          (rx_tlast),
    .rx_tuser          (rx_tuser),
    .rx_tready         (rx_tready),
    .bg_valid          (bg_valid),
    .bg_buf            (bg_buf),
    .bg_ready          (bg_ready),
    .cm_mask           (cm_mask),
    .dk_valid          (dk_valid),
    .dk_peer           (dk_peer),
    .gw_valid          (gw_valid),
    .gw_ready          (gw_ready),
    .gw_peer           (gw_peer),
    .gw_chunk          (gw_chunk),
    .gw_buf            (gw_buf),
    .gw_beats          (gw_beats),
    .sa_valid          (sa_valid),
    .sa_ready          (sa_ready),
    .sa_peer           (sa_peer),
    .sa_chunk          (sa_chunk),
    .sr_valid          (sr_valid),
    .sr_addr           (sr_addr),
    .pc_valid          (pc_valid),
    .pc_peer           (pc_peer),
    .pc_chunks         (pc_chunks),
    .op_start          (op_start),
    .op_id             (op_id),
    .st_tx_idle        (st_tx_idle),
    .st_rx_done        (st_rx_done),
    .st_drops          (st_drops),
    .st_cr_drops       (st_cr_drops),
    .st_cr_ovf         (st_cr_ovf),
    .st_gd_stale       (st_gd_stale),
    .err_clear         (err_clear),
    .ci_valid          (ci_valid),
    .ci_peer           (ci_peer),
    .ci_count          (ci_count),
    .ci_op             (ci_op),
    .co_valid          (co_valid),
    .co_ready          (co_ready),
    .co_peer           (co_peer),
    .co_count          (co_count),
    .co_op             (co_op),
    .mb_valid          (mb_valid),
    .mb_write          (mb_write),
    .mb_addr           (mb_addr),
    .mb_data           (mb_data),
    .mb_compare        (mb_compare),
    .mb_clear          (mb_clear),
    .mb_fail           (mb_fail),
    .core_rst_n        (core_rst_n),
    .core_mbist_mode   (core_mbist_mode),
    .core_gd_tdata     (core_gd_tdata),
    .core_gd_tvalid    (core_gd_tvalid),
    .core_gd_tlast     (core_gd_tlast),
    .core_gd_tuser     (core_gd_tuser),
    .core_gd_tready    (core_gd_tready),
    .core_wr_data      (core_wr_data),
    .core_wr_addr      (core_wr_addr),
    .core_wr_valid     (core_wr_valid),
    .core_wr_ready     (core_wr_ready),
    .core_wr_idle      (core_wr_idle),
    .core_tx_tdata     (core_tx_tdata),
    .core_tx_tvalid    (core_tx_tvalid),
    .core_tx_tlast     (core_tx_tlast),
    .core_tx_tuser     (core_tx_tuser),
    .core_tx_tready    (core_tx_tready),
    .core_rx_tdata     (core_rx_tdata),
    .core_rx_tvalid    (core_rx_tvalid),
    .core_rx_tlast     (core_rx_tlast),
    .core_rx_tuser     (core_rx_tuser),
    .core_rx_tready    (core_rx_tready),
    .core_bg_valid     (core_bg_valid),
    .core_bg_buf       (core_bg_buf),
    .core_bg_ready     (core_bg_ready),
    .core_cm_mask      (core_cm_mask),
    .core_dk_valid     (core_dk_valid),
    .core_dk_peer      (core_dk_peer),
    .core_gw_valid     (core_gw_valid),
    .core_gw_ready     (core_gw_ready),
    .core_gw_peer      (core_gw_peer),
    .core_gw_chunk     (core_gw_chunk),
    .core_gw_buf       (core_gw_buf),
    .core_gw_beats     (core_gw_beats),
    .core_sa_valid     (core_sa_valid),
    .core_sa_ready     (core_sa_ready),
    .core_sa_peer      (core_sa_peer),
    .core_sa_chunk     (core_sa_chunk),
    .core_sr_valid     (core_sr_valid),
    .core_sr_addr      (core_sr_addr),
    .core_pc_valid     (core_pc_valid),
    .core_pc_peer      (core_pc_peer),
    .core_pc_chunks    (core_pc_chunks),
    .core_op_start     (core_op_start),
    .core_op_id        (core_op_id),
    .core_st_tx_idle   (core_st_tx_idle),
    .core_st_rx_done   (core_st_rx_done),
    .core_st_drops     (core_st_drops),
    .core_st_cr_drops  (core_st_cr_drops),
    .core_st_cr_ovf    (core_st_cr_ovf),
    .core_st_gd_stale  (core_st_gd_stale),
    .core_err_clear    (core_err_clear),
    .core_ci_valid     (core_ci_valid),
    .core_ci_peer      (core_ci_peer),
    .core_ci_count     (core_ci_count),
    .core_ci_op        (core_ci_op),
    .core_co_valid     (core_co_valid),
    .core_co_ready     (core_co_ready),
    .core_co_peer      (core_co_peer),
    .core_co_count     (core_co_count),
    .core_co_op        (core_co_op),
    .core_co_idle      (core_co_idle),
    .core_mb_valid     (core_mb_valid),
    .core_mb_write     (core_mb_write),
    .core_mb_addr      (core_mb_addr),
    .core_mb_data      (core_mb_data),
    .core_mb_compare   (core_mb_compare),
    .core_mb_clear     (core_mb_clear),
    .core_mb_fail      (core_mb_fail)
  );

  // Transmit gather
  tx_gather u_tx_gather (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .test_se       (test_se),
    .op_current    (op_current),
    .op_started    (op_started),
    .err_clear     (core_err_clear),
    .bg_valid      (core_bg_valid),
    .bg_ready      (core_bg_ready),
    .bg_buf        (core_bg_buf),
    .gw_valid      (core_gw_valid),
    .gw_ready      (core_gw_ready),
    .gw_peer       (core_gw_peer),
    .gw_chunk      (core_gw_chunk),
    .gw_buf        (core_gw_buf),
    .gw_beats      (core_gw_beats),
    .gd_tdata      (core_gd_tdata),
    .gd_tvalid     (core_gd_tvalid),
    .gd_tlast      (core_gd_tlast),
    .gd_tuser      (core_gd_tuser),
    .gd_tready     (core_gd_tready),
    .w0_valid      (w0_valid),
    .w0_ready      (w0_ready),
    .w0_buf        (w0_buf),
    .w0_beat       (w0_beat),
    .w0_data       (w0_data),
    .w0_last       (w0_last),
    .w0_tag        (w0_tag),
    .w0_done_valid (w0_done_valid),
    .w0_done_tag   (w0_done_tag),
    .debit_valid   (debit_valid),
    .debit_peer    (debit_peer),
    .append_valid  (append_valid),
    .append_buf    (append_buf),
    .append_peer   (append_peer),
    .meta_buf      (tx_meta_buf),
    .meta_chunk    (tx_meta_chunk),
    .meta_beats    (tx_meta_beats),
    .release_valid (tx_release_valid),
    .release_buf   (tx_release_buf),
    .slice_id      (slice_id),
    .gather_idle   (gather_idle),
    .gd_stale      (core_st_gd_stale)
  );

  // Transmit packer
  tx_packer #(.CHUNKS_PER_PEER(CHUNKS_PER_PEER)) u_tx_packer (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .test_se       (test_se),
    .op_start      (core_op_start),
    .op_id         (core_op_id),
    .op_current    (op_current),
    .op_started    (op_started),
    .err_clear     (core_err_clear),
    .ci_valid      (core_ci_valid),
    .ci_peer       (core_ci_peer),
    .ci_count      (core_ci_count),
    .ci_op         (core_ci_op),
    .debit_valid   (debit_valid),
    .debit_peer    (debit_peer),
    .append_valid  (append_valid),
    .append_buf    (append_buf),
    .append_peer   (append_peer),
    .meta_buf      (tx_meta_buf),
    .meta_chunk    (tx_meta_chunk),
    .meta_beats    (tx_meta_beats),
    .r0_req_valid  (r0_req_valid),
    .r0_req_ready  (r0_req_ready),
    .r0_req_buf    (r0_req_buf),
    .r0_req_beat   (r0_req_beat),
    .r0_req_tag    (r0_req_tag),
    .r0_rsp_valid  (r0_rsp_valid),
    .r0_rsp_ready  (r0_rsp_ready),
    .r0_rsp_data   (r0_rsp_data),
    .r0_rsp_tag    (r0_rsp_tag),
    .tx_tdata      (core_tx_tdata),
    .tx_tvalid     (core_tx_tvalid),
    .tx_tlast      (core_tx_tlast),
    .tx_tuser      (core_tx_tuser),
    .tx_tready     (core_tx_tready),
    .slice_id      (slice_id),
    .release_valid (tx_release_valid),
    .release_buf   (tx_release_buf),
    .cm_mask       (core_cm_mask),
    .dk_valid      (core_dk_valid),
    .dk_peer       (core_dk_peer),
    .credits_full  (credits_full),
    .cr_overflows  (core_st_cr_drops),
    .cr_ovf        (core_st_cr_ovf)
  );

  // Receive stager
  rx_stager u_rx_stager (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .test_se       (test_se),
    .err_clear     (core_err_clear),
    .rx_tdata      (core_rx_tdata),
    .rx_tvalid     (core_rx_tvalid),
    .rx_tlast      (core_rx_tlast),
    .rx_tuser      (core_rx_tuser),
    .rx_tready     (core_rx_tready),
    .lookup_valid  (lookup_valid),
    .lookup_peer   (lookup_peer),
    .lookup_chunk  (lookup_chunk),
    .lookup_op     (lookup_op),
    .result_valid  (result_valid),
    .result_accept (result_accept),
    .w1_valid      (w1_valid),
    .w1_ready      (w1_ready),
    .w1_buf        (w1_buf),
    .w1_beat       (w1_beat),
    .w1_data       (w1_data),
    .w1_last       (w1_last),
    .w1_tag        (w1_tag),
    .w1_done_valid (w1_done_valid),
    .w1_done_tag   (w1_done_tag),
    .staged_valid  (staged_valid),
    .staged_index  (staged_index),
    .staged_pop    (staged_pop),
    .meta_index    (rx_meta_index),
    .meta_peer     (rx_meta_peer),
    .meta_chunk    (rx_meta_chunk),
    .meta_beats    (rx_meta_beats),
    .release_valid (rx_release_valid),
    .release_index (rx_release_index),
    .drops         (core_st_drops),
    .buffers_idle  (rx_buffers_idle)
  );

  // Receive window
  rx_window #(.CHUNKS_PER_PEER(CHUNKS_PER_PEER)) u_rx_window (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .test_se       (test_se),
    .op_start      (core_op_start),
    .op_id         (core_op_id),
    .op_current    (op_current),
    .op_started    (op_started),
    .pc_valid      (core_pc_valid),
    .pc_peer       (core_pc_peer),
    .pc_chunks     (core_pc_chunks),
    .lookup_valid  (lookup_valid),
    .lookup_peer   (lookup_peer),
    .lookup_chunk  (lookup_chunk),
    .lookup_op     (lookup_op),
    .result_valid  (result_valid),
    .result_accept (result_accept),
    .co_valid      (core_co_valid),
    .co_ready      (core_co_ready),
    .co_peer       (core_co_peer),
    .co_count      (core_co_count),
    .co_op         (core_co_op),
    .window_done   (window_done)
  );

  // Receive scatter
  rx_scatter u_rx_scatter (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .test_se       (test_se),
    .staged_valid  (staged_valid),
    .staged_index  (staged_index),
    .staged_pop    (staged_pop),
    .meta_index    (rx_meta_index),
    .meta_peer     (rx_meta_peer),
    .meta_chunk    (rx_meta_chunk),
    .meta_beats    (rx_meta_beats),
    .sa_valid      (core_sa_valid),
    .sa_ready      (core_sa_ready),
    .sa_peer       (core_sa_peer),
    .sa_chunk      (core_sa_chunk),
    .sr_valid      (core_sr_valid),
    .sr_addr       (core_sr_addr),
    .r1_req_valid  (r1_req_valid),
    .r1_req_ready  (r1_req_ready),
    .r1_req_buf    (r1_req_buf),
    .r1_req_beat   (r1_req_beat),
    .r1_req_tag    (r1_req_tag),
    .r1_rsp_valid  (r1_rsp_valid),
    .r1_rsp_ready  (r1_rsp_ready),
    .r1_rsp_data   (r1_rsp_data),
    .r1_rsp_tag    (r1_rsp_tag),
    .wr_valid      (core_wr_valid),
    .wr_ready      (core_wr_ready),
    .wr_data       (core_wr_data),
    .wr_addr       (core_wr_addr),
    .release_valid (rx_release_valid),
    .release_index (rx_release_index)
  );

  // Combine status levels
  assign core_st_tx_idle = gather_idle && credits_full;
  assign core_st_rx_done = window_done && rx_buffers_idle && core_co_idle && core_wr_idle;

  // Staging crossbar and banks
  stage_xbar u_stage (
    .clk             (core_clk),
    .rst_n           (core_rst_n),
    .test_se         (test_se),
    .test_mbist_mode (core_mbist_mode),
    .w0_valid        (w0_valid),
    .w0_ready        (w0_ready),
    .w0_buf          (w0_buf),
    .w0_beat         (w0_beat),
    .w0_data         (w0_data),
    .w0_last         (w0_last),
    .w0_tag          (w0_tag),
    .w0_done_valid   (w0_done_valid),
    .w0_done_tag     (w0_done_tag),
    .w1_valid        (w1_valid),
    .w1_ready        (w1_ready),
    .w1_buf          (w1_buf),
    .w1_beat         (w1_beat),
    .w1_data         (w1_data),
    .w1_last         (w1_last),
    .w1_tag          (w1_tag),
    .w1_done_valid   (w1_done_valid),
    .w1_done_tag     (w1_done_tag),
    .r0_req_valid    (r0_req_valid),
    .r0_req_ready    (r0_req_ready),
    .r0_req_buf      (r0_req_buf),
    .r0_req_beat     (r0_req_beat),
    .r0_req_tag      (r0_req_tag),
    .r0_rsp_valid    (r0_rsp_valid),
    .r0_rsp_ready    (r0_rsp_ready),
    .r0_rsp_data     (r0_rsp_data),
    .r0_rsp_tag      (r0_rsp_tag),
    .r1_req_valid    (r1_req_valid),
    .r1_req_ready    (r1_req_ready),
    .r1_req_buf      (r1_req_buf),
    .r1_req_beat     (r1_req_beat),
    .r1_req_tag      (r1_req_tag),
    .r1_rsp_valid    (r1_rsp_valid),
    .r1_rsp_ready    (r1_rsp_ready),
    .r1_rsp_data     (r1_rsp_data),
    .r1_rsp_tag      (r1_rsp_tag),
    .bist_valid      (bist_valid),
    .bist_write      (bist_write),
    .bist_addr       (bist_addr),
    .bist_data       (bist_data),
    .bist_compare    (bist_compare),
    .bist_clear      (bist_clear),
    .bist_fail       (bist_fail)
  );

  // BIST command fan-out
  slice_bist u_bist (
    .clk          (core_clk),
    .rst_n        (core_rst_n),
    .mb_valid     (core_mb_valid),
    .mb_write     (core_mb_write),
    .mb_addr      (core_mb_addr),
    .mb_data      (core_mb_data),
    .mb_compare   (core_mb_compare),
    .mb_clear     (core_mb_clear),
    .mb_fail      (core_mb_fail),
    .bist_valid   (bist_valid),
    .bist_write   (bist_write),
    .bist_addr    (bist_addr),
    .bist_data    (bist_data),
    .bist_compare (bist_compare),
    .bist_clear   (bist_clear),
    .bist_fail    (bist_fail)
  );

endmodule
