// Receive scatter

module rx_scatter
  import a2a_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_se,

  // Staged chunks in completion order
  input  logic                  staged_valid,
  input  logic [3:0]            staged_index,
  output logic                  staged_pop,

  // Receive buffer metadata read
  output logic [3:0]            meta_index,
  input  logic [LPEER_W-1:0]    meta_peer,
  input  logic [CHUNK_W-1:0]    meta_chunk,
  input  logic [BEATS_W-1:0]    meta_beats,

  // Scatter address request and response
  output logic                  sa_valid,
  input  logic                  sa_ready,
  output logic [LPEER_W-1:0]    sa_peer,
  output logic [CHUNK_W-1:0]    sa_chunk,
  input  logic                  sr_valid,
  input  logic [ADDR_W-1:0]     sr_addr,

  // Staging read port 1
  output logic                  r1_req_valid,
  input  logic                  r1_req_ready,
  output logic [BUF_W-1:0]      r1_req_buf,
  output logic [BEAT_W-1:0]     r1_req_beat,
  output logic [15:0]           r1_req_tag,
  input  logic                  r1_rsp_valid,
  output logic                  r1_rsp_ready,
  input  logic [DATA_W-1:0]     r1_rsp_data,
  input  logic [15:0]           r1_rsp_tag,

  // Host write lane
  output logic                  wr_valid,
  input  logic                  wr_ready,
  output logic [DATA_W-1:0]     wr_data,
  output logic [ADDR_W-1:0]     wr_addr,

  // Buffer release after the last host write
  output logic                  release_valid,
  output logic [3:0]            release_index
);

  localparam int SLOTS = 4;

  logic [3:0]          slot_index [SLOTS];
  logic [BEATS_W-1:0]  slot_beats [SLOTS];
  logic [ADDR_W-1:0]   slot_addr [SLOTS];
  logic [SLOTS-1:0]    slot_addr_valid;

  logic [1:0]          alloc_ptr;
  logic [1:0]          fill_ptr;
  logic [1:0]          read_ptr;
  logic [1:0]          head_ptr;
  logic [2:0]          slot_count;
  logic [2:0]          unread_count;
  logic [BEAT_W-1:0]   read_beat;

  logic                alloc;
  logic                read_take;
  logic                read_last;
  logic                write_take;
  logic                write_last;
  logic [BEAT_W-1:0]   write_beat;
  logic [ADDR_W-1:0]   head_addr;

  // Request the host address of the next staged chunk
  assign meta_index = staged_index;
  assign sa_valid = staged_valid && slot_count != 3'(SLOTS);
  assign sa_peer = meta_peer;
  assign sa_chunk = meta_chunk;
  assign alloc = sa_valid && sa_ready;
  assign staged_pop = alloc;

  // Gate each slot's chunk and address fields
  for (genvar s = 0; s < SLOTS; s++) begin : gen_slot
    logic               chunk_clk;
    logic               addr_clk;
    logic [3:0]         index;
    logic [BEATS_W-1:0] beats;
    logic [ADDR_W-1:0]  addr;

    clock_gate u_chunk_gate (
      .clk_in      (clk),
      .enable      (alloc && alloc_ptr == 2'(s)),
      .test_enable (test_se),
      .clk_out     (chunk_clk)
    );

    always_ff @(posedge chunk_clk) begin
      index <= staged_index;
      beats <= meta_beats;
    end

    // Fill addresses in request order
    clock_gate u_addr_gate (
      .clk_in      (clk),
      .enable      (sr_valid && fill_ptr == 2'(s)),
      .test_enable (test_se),
      .clk_out     (addr_clk)
    );

    always_ff @(posedge addr_clk) begin
      addr <= sr_addr;
    end

    assign slot_index[s] = index;
    assign slot_beats[s] = beats;
    assign slot_addr[s] = addr;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_addr_valid <= '0;
    end else begin
      for (int s = 0; s < SLOTS; s++) begin
        if (sr_valid && fill_ptr == 2'(s)) begin
          slot_addr_valid[s] <= 1'b1;
        end else if (write_take && write_last && head_ptr == 2'(s)) begin
          slot_addr_valid[s] <= 1'b0;
        end
      end
    end
  end

  // Read the staged beats
  assign r1_req_valid = unread_count != 3'd0;
  assign r1_req_buf = {2'b11, slot_index[read_ptr]};
  assign r1_req_beat = read_beat;
  assign read_last = {1'b0, read_beat} == slot_beats[read_ptr] - 1'b1;
  assign r1_req_tag = {11'd0, read_last, read_beat};
  assign read_take = r1_req_valid && r1_req_ready;

  // Write each beat at the chunk address plus 16 bytes a beat
  assign write_beat = r1_rsp_tag[BEAT_W-1:0];
  assign write_last = r1_rsp_tag[BEAT_W];
  assign head_addr = slot_addr[head_ptr];

  assign wr_valid = r1_rsp_valid && slot_addr_valid[head_ptr];
  assign r1_rsp_ready = wr_ready && slot_addr_valid[head_ptr];
  assign wr_data = r1_rsp_data;
  assign wr_addr = {head_addr[ADDR_W-1:4] + (ADDR_W-4)'(write_beat), head_addr[3:0]};
  assign write_take = wr_valid && wr_ready;

  // Free the buffer once its last beat has gone
  assign release_valid = write_take && write_last;
  assign release_index = slot_index[head_ptr];

  // Advance the slot pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alloc_ptr <= '0;
      fill_ptr <= '0;
      read_ptr <= '0;
      head_ptr <= '0;
      slot_count <= '0;
      unread_count <= '0;
      read_beat <= '0;
    end else begin
      alloc_ptr <= alloc_ptr + 2'(alloc);
      fill_ptr <= fill_ptr + 2'(sr_valid);
      read_ptr <= read_ptr + 2'(read_take && read_last);
      head_ptr <= head_ptr + 2'(release_valid);
      slot_count <= slot_count + 3'(alloc) - 3'(release_valid);
      unread_count <= unread_count + 3'(alloc) - 3'(read_take && read_last);
      if (read_take) begin
        read_beat <= read_last ? '0 : read_beat + 1'b1;
      end
    end
  end

endmodule
