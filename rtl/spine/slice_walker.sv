// Gather walker for one slice

module slice_walker
  import a2a_pkg::*;
#(
  parameter int SLICE = 0
) (
  input  logic                      clk,
  input  logic                      test_se,
  input  logic                      rst_n,
  input  logic                      run,
  input  logic                      hold,
  input  logic                      op,

  // Operation start
  input  logic                      init,
  input  logic                      start,
  input  logic                      init_valid,
  input  logic [LPEER_W-1:0]        init_peer,
  input  logic                      init_more,

  // Buffer grants, credit mask and debit acknowledge
  input  logic                      bg_valid,
  input  logic [BUF_W-1:0]          bg_buf,
  output logic                      bg_ready,
  input  logic [PEERS_PER_SLICE-1:0] cm_mask,
  input  logic                      dk_valid,
  input  logic [LPEER_W-1:0]        dk_peer,

  // Table job
  output logic                      job_req,
  output logic [LPEER_W-1:0]        job_peer,
  output logic [CHUNK_W-1:0]        job_chunk,
  output logic [BUF_W-1:0]          job_buf,
  input  logic                      job_grant,

  // Job result
  input  logic                      res_valid,
  input  logic [LPEER_W-1:0]        res_peer,
  input  logic [CHUNK_W-1:0]        res_chunk,
  input  logic [BUF_W-1:0]          res_buf,
  input  logic [BEATS_W-1:0]        res_beats,
  input  logic                      res_last,
  input  logic [ADDR_W-1:0]         res_addr,

  // Gather work
  output logic                      gw_valid,
  input  logic                      gw_ready,
  output logic [LPEER_W-1:0]        gw_peer,
  output logic [CHUNK_W-1:0]        gw_chunk,
  output logic [BUF_W-1:0]          gw_buf,
  output logic [BEATS_W-1:0]        gw_beats,

  // Gather request
  output logic                      gq_valid,
  output logic [ADDR_W-1:0]         gq_addr,
  output logic [BEATS_W-1:0]        gq_beats,
  output logic [TAG_W-1:0]          gq_tag,
  input  logic                      gq_grant,

  output logic                      idle
);

  localparam int NP = PEERS_PER_SLICE;

  // Register the mask and acknowledge together so they stay aligned
  logic [NP-1:0]      mask_q;
  logic               dk_valid_q;
  logic [LPEER_W-1:0] dk_peer_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mask_q <= '0;
      dk_valid_q <= 1'b0;
    end else begin
      mask_q <= cm_mask;
      dk_valid_q <= dk_valid;
    end
  end

  always_ff @(posedge clk) begin
    dk_peer_q <= dk_peer;
  end

  // Buffer in hand
  logic             hold_valid;
  logic [BUF_W-1:0] hold_buf;
  logic             bg_take;
  logic             hold_valid_next;

  assign bg_take = bg_ready && bg_valid;
  assign hold_valid_next = bg_take || (hold_valid && !job_grant);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_valid <= 1'b0;
      bg_ready <= 1'b0;
    end else begin
      hold_valid <= hold_valid_next;
      bg_ready <= !hold_valid_next && !hold;
    end
  end

  always_ff @(posedge clk) begin
    if (bg_take) begin
      hold_buf <= bg_buf;
    end
  end

  // Peer state
  logic [NP-1:0]              pending;
  logic [NP-1:0]              more;
  logic [NP-1:0][CHUNK_W-1:0] next_chunk;
  logic [LPEER_W-1:0]         pointer;
  logic [NP-1:0]              eligible;
  logic [LPEER_W-1:0]         pick;
  logic [LPEER_W-1:0]         cand_peer;
  logic [CHUNK_W-1:0]         cand_chunk;
  logic [CHUNK_W-1:0]         cand_following;
  logic [1:0]                 outstanding;
  logic                       pop;

  assign eligible = mask_q & ~pending & more;

  // Pick the first eligible peer at or after the pointer
  always_comb begin
    logic [LPEER_W-1:0] index;
    pick = pointer;
    for (int i = NP - 1; i >= 0; i--) begin
      index = pointer + LPEER_W'(i);
      if (eligible[index]) begin
        pick = index;
      end
    end
  end

  // Register the pick, then read its next chunk. A grant clears the pick made in its cycle,
  // which still saw the granted peer as free, so the next request waits two cycles.
  logic               pick_valid;
  logic [LPEER_W-1:0] pick_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pick_valid <= 1'b0;
    end else begin
      pick_valid <= (|eligible) && !job_grant && !init;
    end
  end

  always_ff @(posedge clk) begin
    pick_q <= pick;
    cand_peer <= pick_q;
    cand_chunk <= next_chunk[pick_q];
    cand_following <= next_chunk[pick_q] + 1'b1;
  end

  assign job_peer = cand_peer;
  assign job_chunk = cand_chunk;
  assign job_buf = hold_buf;

  // Hold every peer from the start pulse until the slice acknowledges it for that peer. The last
  // operation ends with every mask bit set, and the mask that reflects the zeroed counters comes
  // with the acknowledge.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= '1;
      more <= '0;
      pointer <= '0;
    end else if (init) begin
      more <= '0;
      pointer <= '0;
    end else begin
      if (job_grant) begin
        pending[cand_peer] <= 1'b1;
        pointer <= cand_peer + 1'b1;
      end
      if (dk_valid_q) begin
        pending[dk_peer_q] <= 1'b0;
      end
      if (start) begin
        pending <= '1;
      end
      if (init_valid) begin
        more[init_peer] <= init_more;
      end
      if (res_valid && res_last) begin
        more[res_peer] <= 1'b0;
      end
    end
  end

  // Next chunk of each peer, one gated bank a peer
  logic [CHUNK_W-1:0] chunk_update;

  assign chunk_update = init ? '0 : cand_following;

  for (genvar p = 0; p < NP; p++) begin : g_peer
    logic               chunk_clk;

    clock_gate u_chunk_gate (
      .clk_in      (clk),
      .enable      (init || (job_grant && (cand_peer == LPEER_W'(p)))),
      .test_enable (test_se),
      .clk_out     (chunk_clk)
    );

    logic [CHUNK_W-1:0] chunk_q;

    always_ff @(posedge chunk_clk) begin
      chunk_q <= chunk_update;
    end

    assign next_chunk[p] = chunk_q;
  end

  // Count jobs from grant until their gather request leaves. Two at most are allowed, so the
  // result queue never overflows.
  logic [1:0] outstanding_next;

  always_comb begin
    outstanding_next = outstanding;
    if (job_grant && !pop) begin
      outstanding_next = outstanding + 2'd1;
    end else if (pop && !job_grant) begin
      outstanding_next = outstanding - 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outstanding <= '0;
    end else begin
      outstanding <= outstanding_next;
    end
  end

  // Register the request so that the arbiter starts from a flop
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      job_req <= 1'b0;
    end else begin
      job_req <= pick_valid && !job_grant && !init && hold_valid_next && (outstanding_next != 2'd2) && run && !hold;
    end
  end

  // Queue the results, whose head goes out as gather work first and then as a gather request
  logic               head_valid;
  logic               head_sent;
  logic               second_valid;
  logic [LPEER_W-1:0] second_peer;
  logic [CHUNK_W-1:0] second_chunk;
  logic [BUF_W-1:0]   second_buf;
  logic [BEATS_W-1:0] second_beats;
  logic [ADDR_W-1:0]  second_addr;
  logic               gw_take;
  logic               head_valid_next;
  logic               head_sent_next;
  logic               second_valid_next;
  logic               head_from_second;
  logic               head_from_result;
  logic               second_from_result;

  assign gw_take = gw_valid && gw_ready;
  assign pop = gq_valid && gq_grant;

  always_comb begin
    head_valid_next = head_valid;
    second_valid_next = second_valid;
    head_sent_next = head_sent || gw_take;
    head_from_second = 1'b0;
    head_from_result = 1'b0;
    second_from_result = 1'b0;
    if (pop) begin
      head_sent_next = 1'b0;
      if (second_valid) begin
        head_from_second = 1'b1;
        second_valid_next = res_valid;
        second_from_result = res_valid;
      end else begin
        head_valid_next = res_valid;
        head_from_result = res_valid;
      end
    end else if (res_valid) begin
      if (head_valid) begin
        second_valid_next = 1'b1;
        second_from_result = 1'b1;
      end else begin
        head_valid_next = 1'b1;
        head_from_result = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      head_sent <= 1'b0;
      second_valid <= 1'b0;
      gw_valid <= 1'b0;
      gq_valid <= 1'b0;
    end else begin
      head_valid <= head_valid_next;
      head_sent <= head_sent_next;
      second_valid <= second_valid_next;
      gw_valid <= head_valid_next && !head_sent_next && !hold;
      gq_valid <= head_valid_next && head_sent_next && !hold;
    end
  end

  logic head_clk;
  logic second_clk;

  clock_gate u_head_gate (
    .clk_in      (clk),
    .enable      (head_from_second || head_from_result),
    .test_enable (test_se),
    .clk_out     (head_clk)
  );

  clock_gate u_second_gate (
    .clk_in      (clk),
    .enable      (second_from_result),
    .test_enable (test_se),
    .clk_out     (second_clk)
  );

  always_ff @(posedge head_clk) begin
    gw_peer <= head_from_second ? second_peer : res_peer;
    gw_chunk <= head_from_second ? second_chunk : res_chunk;
    gw_buf <= head_from_second ? second_buf : res_buf;
    gw_beats <= head_from_second ? second_beats : res_beats;
    gq_addr <= head_from_second ? second_addr : res_addr;
  end

  always_ff @(posedge second_clk) begin
    second_peer <= res_peer;
    second_chunk <= res_chunk;
    second_buf <= res_buf;
    second_beats <= res_beats;
    second_addr <= res_addr;
  end

  assign gq_beats = gw_beats;
  assign gq_tag = {op, SLICE_W'(SLICE), gw_buf};

  assign idle = (more == '0) && (outstanding == 2'd0);

endmodule
