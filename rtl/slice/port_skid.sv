// Two-entry port skid register

module port_skid #(
  parameter int WIDTH = 8,
  parameter int GATE_BITS = 48,
  parameter bit STALLS = 1'b1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_se,

  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,

  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  localparam int GATES = (WIDTH + GATE_BITS - 1) / GATE_BITS;

  logic             spare_valid;
  logic [WIDTH-1:0] spare_data;
  logic             take;
  logic             advance;
  logic             spare_valid_next;
  logic             out_load;
  logic             spare_load;

  assign take = in_valid && in_ready;
  assign advance = !out_valid || out_ready;

  // Park a beat in the spare entry while the output stalls
  // Where the consumer never stalls (STALLS = 0), the spare entry is left out, since its gate
  // would never open.
  if (STALLS) begin : g_spare_state
    assign spare_valid_next = advance ? 1'b0 : (spare_valid || take);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        spare_valid <= 1'b0;
      end else begin
        spare_valid <= spare_valid_next;
      end
    end
  end else begin : g_no_spare
    assign spare_valid_next = 1'b0;
    assign spare_valid = 1'b0;

    never_stalls: assert property (@(posedge clk) disable iff (!rst_n) out_ready);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      if (advance) begin
        out_valid <= spare_valid || take;
      end
      in_ready <= !spare_valid_next;
    end
  end

  // Load an entry only with a new word
  assign out_load = advance && (spare_valid || take);
  assign spare_load = take && !advance;

  // Gate the entries in groups of GATE_BITS bits, each gate near the flops it feeds
  for (genvar g = 0; g < GATES; g++) begin : g_gate
    localparam int LSB = g * GATE_BITS;
    localparam int BITS = (WIDTH - LSB < GATE_BITS) ? WIDTH - LSB : GATE_BITS;

    logic out_clk;

    clock_gate u_out_gate (
      .clk_in      (clk),
      .enable      (out_load),
      .test_enable (test_se),
      .clk_out     (out_clk)
    );

    always_ff @(posedge out_clk) begin
      out_data[LSB +: BITS] <= spare_valid ? spare_data[LSB +: BITS] : in_data[LSB +: BITS];
    end

    if (STALLS) begin : g_spare
      logic spare_clk;

      clock_gate u_spare_gate (
        .clk_in      (clk),
        .enable      (spare_load),
        .test_enable (test_se),
        .clk_out     (spare_clk)
      );

      always_ff @(posedge spare_clk) begin
        spare_data[LSB +: BITS] <= in_data[LSB +: BITS];
      end
    end else begin : g_no_spare
      assign spare_data[LSB +: BITS] = '0;
    end
  end

endmodule
