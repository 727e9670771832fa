// Three-stage address multiplier

module mult_stage #(
  parameter int CTX_W = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_se,
  input  logic             in_valid,
  input  logic [23:0]      in_chunk,
  input  logic [31:0]      in_stride,
  input  logic [47:0]      in_base,
  input  logic [CTX_W-1:0] in_ctx,
  output logic             out_valid,
  output logic [47:0]      out_addr,
  output logic [CTX_W-1:0] out_ctx
);

  // Form six 8 x 16 partial products
  logic             s1_valid;
  logic [23:0]      s1_product0;
  logic [23:0]      s1_product1;
  logic [23:0]      s1_product2;
  logic [23:0]      s1_product3;
  logic [23:0]      s1_product4;
  logic [15:0]      s1_product5;
  logic [47:0]      s1_base;
  logic [CTX_W-1:0] s1_ctx;
  logic             s1_clk;

  // Load each stage only with a valid operand
  clock_gate u_s1_gate (
    .clk_in      (clk),
    .enable      (in_valid),
    .test_enable (test_se),
    .clk_out     (s1_clk)
  );

  always_ff @(posedge s1_clk) begin
    s1_product0 <= in_chunk[7:0] * in_stride[15:0];
    s1_product1 <= in_chunk[7:0] * in_stride[31:16];
    s1_product2 <= in_chunk[15:8] * in_stride[15:0];
    s1_product3 <= in_chunk[15:8] * in_stride[31:16];
    s1_product4 <= in_chunk[23:16] * in_stride[15:0];
    s1_product5 <= in_chunk[23:16] * in_stride[31:16];
    s1_base <= in_base;
    s1_ctx <= in_ctx;
  end

  // Add the shifted products, kept to the address width
  logic             s2_valid;
  logic [47:0]      s2_product;
  logic [47:0]      s2_base;
  logic [CTX_W-1:0] s2_ctx;
  logic             s2_clk;

  clock_gate u_s2_gate (
    .clk_in      (clk),
    .enable      (s1_valid),
    .test_enable (test_se),
    .clk_out     (s2_clk)
  );

  always_ff @(posedge s2_clk) begin
    s2_product <= {24'd0, s1_product0} + {8'd0, s1_product1, 16'd0} + {16'd0, s1_product2, 8'd0} + {s1_product3, 24'd0} + {8'd0, s1_product4, 16'd0} + {s1_product5, 32'd0};
    s2_base <= s1_base;
    s2_ctx <= s1_ctx;
  end

  // Add the base
  logic out_clk;

  clock_gate u_out_gate (
    .clk_in      (clk),
    .enable      (s2_valid),
    .test_enable (test_se),
    .clk_out     (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_addr <= s2_base + s2_product;
    out_ctx <= s2_ctx;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      s1_valid <= in_valid;
      s2_valid <= s1_valid;
      out_valid <= s2_valid;
    end
  end

endmodule
