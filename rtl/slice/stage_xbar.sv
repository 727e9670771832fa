// Staging crossbar and banks

module stage_xbar
  import a2a_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                test_se,
  input  logic                test_mbist_mode,

  input  logic                w0_valid,
  output logic                w0_ready,
  input  logic [BUF_W-1:0]    w0_buf,
  input  logic [BEAT_W-1:0]   w0_beat,
  input  logic [DATA_W-1:0]   w0_data,
  input  logic                w0_last,
  input  logic [7:0]          w0_tag,
  output logic                w0_done_valid,
  output logic [7:0]          w0_done_tag,

  input  logic                w1_valid,
  output logic                w1_ready,
  input  logic [BUF_W-1:0]    w1_buf,
  input  logic [BEAT_W-1:0]   w1_beat,
  input  logic [DATA_W-1:0]   w1_data,
  input  logic                w1_last,
  input  logic [7:0]          w1_tag,
  output logic                w1_done_valid,
  output logic [7:0]          w1_done_tag,

  input  logic                r0_req_valid,
  output logic                r0_req_ready,
  input  logic [BUF_W-1:0]    r0_req_buf,
  input  logic [BEAT_W-1:0]   r0_req_beat,
  input  logic [15:0]         r0_req_tag,
  output logic                r0_rsp_valid,
  input  logic                r0_rsp_ready,
  output logic [DATA_W-1:0]   r0_rsp_data,
  output logic [15:0]         r0_rsp_tag,

  input  logic                r1_req_valid,
  output logic                r1_req_ready,
  input  logic [BUF_W-1:0]    r1_req_buf,
  input  logic [BEAT_W-1:0]   r1_req_beat,
  input  logic [15:0]         r1_req_tag,
  output logic                r1_rsp_valid,
  input  logic                r1_rsp_ready,
  output logic [DATA_W-1:0]   r1_rsp_data,
  output logic [15:0]         r1_rsp_tag,

  input  logic [NUM_BANKS-1:0]            bist_valid,
  input  logic [NUM_BANKS-1:0]            bist_write,
  input  logic [NUM_BANKS-1:0][ROW_W-1:0] bist_addr,
  input  logic [NUM_BANKS-1:0]            bist_data,
  input  logic [NUM_BANKS-1:0]            bist_compare,
  input  logic [NUM_BANKS-1:0]            bist_clear,
  output logic [NUM_BANKS-1:0]            bist_fail
);

  // Requesters on every bank: 0 and 1 write (w0, w1), 2 and 3 read (r0, r1)
  // Half 0 of each requester carries the word of a beat that lies on an even bank, half 1 the
  // word on an odd bank, so every bank serves one half of each of the four requesters.
  localparam int NUM_REQUESTERS = 4;
  localparam int HALF_BANKS = NUM_BANKS / 2;

  logic [NUM_REQUESTERS-1:0][1:0][HALF_BANKS-1:0] requester_request;
  logic [NUM_REQUESTERS-1:0][1:0][ROW_W-1:0]      requester_row;
  logic [NUM_REQUESTERS-1:0][1:0]                 requester_grant;
  logic [1:0][1:0][WORD_W-1:0]                    writer_wdata;
  logic [1:0][HALF_BANKS-1:0][WORD_W-1:0]         half_rdata;

  logic [NUM_BANKS-1:0][NUM_REQUESTERS-1:0] bank_request;
  logic [NUM_BANKS-1:0][NUM_REQUESTERS-1:0] bank_grant;
  logic [NUM_BANKS-1:0][WORD_W-1:0]         bank_rdata;

  // Write ports
  stage_write_port u_write0 (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_se      (test_se),
    .in_valid     (w0_valid),
    .in_ready     (w0_ready),
    .in_buf       (w0_buf),
    .in_beat      (w0_beat),
    .in_data      (w0_data),
    .in_last      (w0_last),
    .in_tag       (w0_tag),
    .done_valid   (w0_done_valid),
    .done_tag     (w0_done_tag),
    .half_request (requester_request[0]),
    .half_row     (requester_row[0]),
    .half_wdata   (writer_wdata[0]),
    .half_grant   (requester_grant[0])
  );

  stage_write_port u_write1 (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_se      (test_se),
    .in_valid     (w1_valid),
    .in_ready     (w1_ready),
    .in_buf       (w1_buf),
    .in_beat      (w1_beat),
    .in_data      (w1_data),
    .in_last      (w1_last),
    .in_tag       (w1_tag),
    .done_valid   (w1_done_valid),
    .done_tag     (w1_done_tag),
    .half_request (requester_request[1]),
    .half_row     (requester_row[1]),
    .half_wdata   (writer_wdata[1]),
    .half_grant   (requester_grant[1])
  );

  // Read ports
  stage_read_port u_read0 (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_se      (test_se),
    .req_valid    (r0_req_valid),
    .req_ready    (r0_req_ready),
    .req_buf      (r0_req_buf),
    .req_beat     (r0_req_beat),
    .req_tag      (r0_req_tag),
    .rsp_valid    (r0_rsp_valid),
    .rsp_ready    (r0_rsp_ready),
    .rsp_data     (r0_rsp_data),
    .rsp_tag      (r0_rsp_tag),
    .half_request (requester_request[2]),
    .half_row     (requester_row[2]),
    .half_grant   (requester_grant[2]),
    .half_rdata   (half_rdata)
  );

  stage_read_port u_read1 (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_se      (test_se),
    .req_valid    (r1_req_valid),
    .req_ready    (r1_req_ready),
    .req_buf      (r1_req_buf),
    .req_beat     (r1_req_beat),
    .req_tag      (r1_req_tag),
    .rsp_valid    (r1_rsp_valid),
    .rsp_ready    (r1_rsp_ready),
    .rsp_data     (r1_rsp_data),
    .rsp_tag      (r1_rsp_tag),
    .half_request (requester_request[3]),
    .half_row     (requester_row[3]),
    .half_grant   (requester_grant[3]),
    .half_rdata   (half_rdata)
  );

  // Route requests to the banks and grants back
  // Bank b serves half b mod 2 and is that half's bank b / 2.
  always_comb begin
    for (int r = 0; r < NUM_REQUESTERS; r++) begin
      for (int h = 0; h < 2; h++) begin
        requester_grant[r][h] = 1'b0;
        for (int k = 0; k < HALF_BANKS; k++) begin
          bank_request[2 * k + h][r] = requester_request[r][h][k];
          requester_grant[r][h] = requester_grant[r][h] || bank_grant[2 * k + h][r];
        end
      end
    end
    for (int b = 0; b < NUM_BANKS; b++) begin
      half_rdata[b % 2][b / 2] = bank_rdata[b];
    end
  end

  for (genvar b = 0; b < NUM_BANKS; b++) begin : gen_bank
    localparam int HALF = b % 2;

    logic              access_valid;
    logic              access_write;
    logic [ROW_W-1:0]  access_addr;
    logic [WORD_W-1:0] access_wdata;
    logic              writer_pick;

    stage_arbiter u_arbiter (
      .clk       (clk),
      .rst_n     (rst_n),
      .request   (bank_request[b]),
      .grant     (bank_grant[b]),
      .pair_pick (writer_pick)
    );

    // Select the granted requester's row
    always_comb begin
      access_addr = '0;
      for (int r = 0; r < NUM_REQUESTERS; r++) begin
        access_addr = access_addr | ({ROW_W{bank_grant[b][r]}} & requester_row[r][HALF]);
      end
    end

    // Select the write data from the two write requests alone
    // The grant comes late and already drives the ports and the arbiter, so the 64-bit select is kept
    // off it. The bank ignores the data unless a write is granted.
    assign access_wdata = writer_pick ? writer_wdata[1][HALF] : writer_wdata[0][HALF];

    assign access_valid = |bank_request[b];
    assign access_write = |bank_grant[b][1:0];

    stage_bank u_bank (
      .clk             (clk),
      .rst_n           (rst_n),
      .test_se         (test_se),
      .test_mbist_mode (test_mbist_mode),
      .req_valid       (access_valid),
      .req_write       (access_write),
      .req_addr        (access_addr),
      .req_wdata       (access_wdata),
      .rd_data         (bank_rdata[b]),
      .bist_valid      (bist_valid[b]),
      .bist_write      (bist_write[b]),
      .bist_addr       (bist_addr[b]),
      .bist_data       (bist_data[b]),
      .bist_compare    (bist_compare[b]),
      .bist_clear      (bist_clear[b]),
      .bist_fail       (bist_fail[b])
    );
  end

endmodule
