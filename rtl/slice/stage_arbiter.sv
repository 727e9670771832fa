// Staging bank round-robin arbiter

module stage_arbiter (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [3:0] request,
  output logic [3:0] grant,
  output logic       pair_pick
);

  // Keep the service order as one flop for each pair of requesters
  // A grant is then one level of masking, and the next order is a constant chosen by the grant.
  logic [5:0]      order;
  logic [5:0]      order_next;
  logic [3:0][3:0] ahead;
  logic [3:0]      blocked;

  function automatic int pair_index(int first, int second);
    if (first == 0) begin
      return second - 1;
    end
    if (first == 1) begin
      return second + 1;
    end
    return 5;
  endfunction

  // Rank each requester after the last grant
  function automatic logic serves_before(int last, int first, int second);
    return ((first - last + 3) % 4) < ((second - last + 3) % 4);
  endfunction

  // Expand the pair flops into the full order
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      for (int j = 0; j < 4; j++) begin
        if (i < j) begin
          ahead[i][j] = order[pair_index(i, j)];
        end else if (i > j) begin
          ahead[i][j] = !order[pair_index(j, i)];
        end else begin
          ahead[i][j] = 1'b0;
        end
      end
    end
  end

  // Grant the requester that no other requester is ahead of
  always_comb begin
    for (int j = 0; j < 4; j++) begin
      blocked[j] = 1'b0;
      for (int i = 0; i < 4; i++) begin
        blocked[j] = blocked[j] || (request[i] && ahead[i][j]);
      end
      grant[j] = request[j] && !blocked[j];
    end
  end

  // Pick between requesters 0 and 1 from their requests alone
  assign pair_pick = request[1] && (!request[0] || ahead[1][0]);

  // Serve the granted requester last and the one after it first
  always_comb begin
    order_next = order;
    for (int g = 0; g < 4; g++) begin
      if (grant[g]) begin
        for (int i = 0; i < 3; i++) begin
          for (int j = i + 1; j < 4; j++) begin
            order_next[pair_index(i, j)] = serves_before(g, i, j);
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      order <= 6'b111111;
    end else begin
      order <= order_next;
    end
  end

endmodule
