// DMA engine model: gather reads and host writes

module a2a_dma_model (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         host_gq_valid,
  output logic         host_gq_ready,
  input  logic [47:0]  host_gq_addr,
  input  logic [4:0]   host_gq_beats,
  input  logic [8:0]   host_gq_tag,
  output logic [511:0] host_gd_tdata,
  output logic [3:0]   host_gd_tvalid,
  output logic [3:0]   host_gd_tlast,
  input  logic [3:0]   host_gd_tready,
  output logic [35:0]  host_gd_tuser,
  input  logic [511:0] host_wr_data,
  input  logic [191:0] host_wr_addr,
  input  logic [3:0]   host_wr_valid,
  output logic [3:0]   host_wr_ready
);

  import a2a_pkg::*;
  import a2a_ref_pkg::*;
  import a2a_tb_pkg::*;

  typedef struct {
    addr_t           address;
    int              beats;
    bit [TAG_W-1:0]  tag;
    longint          due;
    bit              offered_in_bist;
    longint          key;
  } request_t;

  request_t lanes [NUM_SLICES][$];
  int  lane_beat [NUM_SLICES];
  bit  lane_shown [NUM_SLICES];

  int  requests = 0;
  int  stale_beats = 0;
  int  host_writes = 0;
  addr_t  corrupt_address = '1;

  initial begin
    host_gq_ready = 0;
    host_gd_tdata = '0;
    host_gd_tvalid = '0;
    host_gd_tlast = '0;
    host_gd_tuser = '0;
    host_wr_ready = '0;
    for (int s = 0; s < NUM_SLICES; s++) begin
      lane_beat[s] = 0;
      lane_shown[s] = 0;
    end
  end

  function automatic int outstanding();
    int total;
    total = 0;
    for (int s = 0; s < NUM_SLICES; s++) begin
      total += lanes[s].size();
    end
    return total;
  endfunction

  // Offer one request per lane that must stay untaken while BIST runs
  function automatic void offer_bist_traffic();
    request_t request;
    for (int s = 0; s < NUM_SLICES; s++) begin
      request.address = 48'h7000_0000_0000 + 48'(s) * 48'h1000;
      request.beats = BEATS_PER_CHUNK;
      request.tag = {1'b0, 2'(s), 6'(s)};
      request.due = 0;
      request.offered_in_bist = 1;
      request.key = -1;
      lanes[s].push_back(request);
    end
  endfunction

  // Withdraw the requests offered during BIST
  function automatic void withdraw_bist_traffic();
    for (int s = 0; s < NUM_SLICES; s++) begin
      if (lanes[s].size() > 0 && lanes[s][0].offered_in_bist) begin
        lane_shown[s] = 0;
        lane_beat[s] = 0;
      end
      for (int index = lanes[s].size() - 1; index >= 0; index--) begin
        if (lanes[s][index].offered_in_bist) begin
          lanes[s].delete(index);
        end
      end
    end
  endfunction

  always @(posedge core_clk) begin
    request_t request;
    int latency;

    // Take a gather request, ignoring the ones taken while the core is in reset
    if (host_gq_valid === 1'b1 && host_gq_ready === 1'b1 && core_rst_n === 1'b1) begin
      request.address = host_gq_addr;
      request.beats = host_gq_beats;
      request.tag = host_gq_tag;
      latency = gather_latency_override > 0 ? gather_latency_override : settings.gather_latency;
      request.due = cycle + latency - 1 + rng.range(0, settings.gather_jitter);
      request.offered_in_bist = 0;
      request.key = model.gather_request(host_gq_addr, host_gq_beats, host_gq_tag);
      if (host_gq_beats < 1 || host_gq_beats > BEATS_PER_CHUNK) begin
        bench_error($sformatf("gather request %h asks %0d beats", host_gq_addr, host_gq_beats));
        request.beats = BEATS_PER_CHUNK;
      end
      lanes[host_gq_tag[TAG_SLICE_LSB +: SLICE_W]].push_back(request);
      requests++;
      if (corrupt == "gather" && requests == 10) begin
        corrupt_address = host_gq_addr + 48'd32;
      end
    end

    for (int s = 0; s < NUM_SLICES; s++) begin

      // Retire a gather data beat
      if (lane_shown[s] && host_gd_tready[s] === 1'b1) begin
        if (core_rst_n === 1'b1 && !lanes[s][0].offered_in_bist) begin
          if (model.gather_beat(s, lanes[s][0].tag)) begin
            stale_beats++;
          end else if (lane_beat[s] == lanes[s][0].beats - 1) begin
            model.gather_done(lanes[s][0].key, cycle);
          end
        end
        lane_shown[s] = 0;
        lane_beat[s]++;
        if (lane_beat[s] == lanes[s][0].beats) begin
          void'(lanes[s].pop_front());
          lane_beat[s] = 0;
        end
      end

      // Check a host write
      if (host_wr_valid[s] === 1'b1 && host_wr_ready[s] === 1'b1 && core_rst_n === 1'b1) begin
        model.host_write(s, host_wr_addr[48*s +: 48], host_wr_data[128*s +: 128]);
        host_writes++;
      end

      // Present the next gather data beat once its latency has passed
      if (!lane_shown[s] && lanes[s].size() > 0) begin
        if (lanes[s][0].due <= cycle && !rng.chance(settings.gd_gap_percent)) begin
          lane_shown[s] = 1;
        end
      end
      if (lane_shown[s]) begin
        host_gd_tvalid[s] <= 1;
        host_gd_tdata[128*s +: 128] <= host_data(lanes[s][0].address + 48'(16 * lane_beat[s]))
                                       ^ ((lanes[s][0].address + 48'(16 * lane_beat[s]) == corrupt_address) ? 128'h20 : 128'h0);
        host_gd_tuser[9*s +: 9] <= lanes[s][0].tag;
        host_gd_tlast[s] <= (lane_beat[s] == lanes[s][0].beats - 1);
      end else begin
        host_gd_tvalid[s] <= 0;
        host_gd_tlast[s] <= 0;
      end

      host_wr_ready[s] <= rng.chance(settings.wr_ready_percent);
    end

    host_gq_ready <= rng.chance(settings.gq_ready_percent);
  end

endmodule
