// Round-robin pick among 16

module round_robin16 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [15:0] request,
  input  logic        advance,
  output logic        any,
  output logic [15:0] grant,
  output logic [3:0]  index
);

  logic [15:0] above;
  logic [15:0] masked;
  logic [15:0] candidates;

  // Prefer requests above the last grant
  assign masked = request & above;
  assign candidates = (masked != '0) ? masked : request;
  assign grant = candidates & (~candidates + 16'd1);
  assign any = request != '0;

  always_comb begin
    index = '0;
    for (int i = 0; i < 16; i++) begin
      if (grant[i]) begin
        index = index | 4'(i);
      end
    end
  end

  // Move the priority past the taken grant
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      above <= '1;
    end else if (advance && any) begin
      above <= ~((grant << 1) - 16'd1);
    end
  end

endmodule
