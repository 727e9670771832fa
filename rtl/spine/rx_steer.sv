// Receive crossbar

module rx_steer
  import a2a_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 port_clear,
  input  logic                                 hold,

  // Registered receive lanes
  input  logic [NUM_SLICES-1:0]                lane_valid,
  output logic [NUM_SLICES-1:0]                lane_ready,
  input  logic [NUM_SLICES-1:0][DATA_W-1:0]    lane_data,
  input  logic [NUM_SLICES-1:0][NET_USER_W-1:0] lane_user,
  input  logic [NUM_SLICES-1:0]                lane_last,

  // Slice inputs, registered at the slice pins
  output logic [NUM_SLICES-1:0]                rx_valid,
  input  logic [NUM_SLICES-1:0]                rx_ready,
  output logic [NUM_SLICES-1:0][DATA_W-1:0]    rx_data,
  output logic [NUM_SLICES-1:0][NET_USER_W-1:0] rx_user,
  output logic [NUM_SLICES-1:0]                rx_last,

  output logic [NUM_SLICES-1:0]                slice_ready,
  output logic [NUM_SLICES-1:0]                lane_pending
);

  localparam int NS = NUM_SLICES;

  // Owning slice of each lane's head beat
  logic [NS-1:0][SLICE_W-1:0] lane_slice;
  logic [NS-1:0]              lane_bound;
  logic [NS-1:0]              locked;
  logic [NS-1:0][SLICE_W-1:0] lock_lane;
  logic [NS-1:0][SLICE_W-1:0] pointer;

  for (genvar l = 0; l < NS; l++) begin : g_lane
    assign lane_slice[l] = lane_user[l][NU_PEER_LSB + PEER_W - 1 -: SLICE_W];
  end

  // Offer only the locked lane, so a slice input never changes under a waiting beat
  for (genvar s = 0; s < NS; s++) begin : g_slice
    assign rx_valid[s] = locked[s] && lane_valid[lock_lane[s]];
    assign rx_data[s] = lane_data[lock_lane[s]];
    assign rx_user[s] = lane_user[lock_lane[s]];
    assign rx_last[s] = lane_last[lock_lane[s]];
  end

  // Claim a lane with a new chunk in round-robin order and release it after TLAST
  logic [NS-1:0][NS-1:0]      candidate;
  logic [NS-1:0][SLICE_W-1:0] pick;
  logic [NS-1:0]              claim;
  logic [NS-1:0]              take;

  always_comb begin
    logic [SLICE_W-1:0] index;
    for (int s = 0; s < NS; s++) begin
      for (int l = 0; l < NS; l++) begin
        candidate[s][l] = lane_valid[l] && !lane_bound[l] && (lane_slice[l] == SLICE_W'(s));
      end
      pick[s] = pointer[s];
      for (int i = NS - 1; i >= 0; i--) begin
        index = pointer[s] + SLICE_W'(i);
        if (candidate[s][index]) begin
          pick[s] = index;
        end
      end
      claim[s] = !locked[s] && (|candidate[s]);
      take[s] = rx_valid[s] && rx_ready[s];
    end
  end

  always_comb begin
    lane_ready = '0;
    for (int s = 0; s < NS; s++) begin
      if (take[s]) begin
        lane_ready[lock_lane[s]] = 1'b1;
      end
    end
  end

  // Keep the lanes' bound flags in a register of their own
  logic [NS-1:0]              locked_next;
  logic [NS-1:0][SLICE_W-1:0] lock_lane_next;
  logic [NS-1:0]              lane_bound_next;

  always_comb begin
    locked_next = locked;
    lock_lane_next = lock_lane;
    lane_bound_next = '0;
    for (int s = 0; s < NS; s++) begin
      if (claim[s]) begin
        locked_next[s] = 1'b1;
        lock_lane_next[s] = pick[s];
      end else if (take[s] && rx_last[s]) begin
        locked_next[s] = 1'b0;
      end
      if (locked_next[s]) begin
        lane_bound_next[lock_lane_next[s]] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      locked <= '0;
      lock_lane <= '0;
      lane_bound <= '0;
      pointer <= '0;
    end else begin
      locked <= locked_next;
      lock_lane <= lock_lane_next;
      lane_bound <= lane_bound_next;
      for (int s = 0; s < NS; s++) begin
        if (claim[s]) begin
          pointer[s] <= pick[s] + 1'b1;
        end
      end
    end
  end

  // Flag lanes whose first beat no slice has claimed yet
  // A lane register takes a first beat before its slice is known. The pin ready of a flagged lane is held
  // low, so a lane whose slice is held by another lane takes only that beat until the other chunk's TLAST
  // has passed and the round robin claims it.
  assign lane_pending = lane_valid & ~lane_bound;

  // Report a slice ready while it takes beats and no other lane waits for it
  logic [NS-1:0] waiting;

  always_comb begin
    for (int s = 0; s < NS; s++) begin
      waiting[s] = locked[s] && (|candidate[s]);
    end
  end

  always_ff @(posedge clk) begin
    if (port_clear) begin
      slice_ready <= '0;
    end else begin
      slice_ready <= rx_ready & ~waiting & {NS{!hold}};
    end
  end

endmodule
