// Two-entry port skid register

module port_skid #(
  parameter int WIDTH = 8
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

  logic             spare_valid;
  logic [WIDTH-1:0] spare_data;
  logic             take;
  logic             advance;
  logic             spare_valid_next;
  logic             out_clk;
  logic             spare_clk;

  assign take = in_valid && in_ready;
  assign advance = !out_valid || out_ready;

  // Park a beat in the spare entry while the output stalls
  assign spare_valid_next = advance ? 1'b0 : (spare_valid || take);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      spare_valid <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      if (advance) begin
        out_valid <= spare_valid || take;
      end
      spare_valid <= spare_valid_next;
      in_ready <= !spare_valid_next;
    end
  end

  // Gate the data entries, and load the output entry whenever it may move
  clock_gate u_out_gate (
    .clk_in      (clk),
    .enable      (advance),
    .test_enable (test_se),
    .clk_out     (out_clk)
  );

  clock_gate u_spare_gate (
    .clk_in      (clk),
    .enable      (!spare_valid),
    .test_enable (test_se),
    .clk_out     (spare_clk)
  );

  always_ff @(posedge out_clk) begin
    out_data <= spare_valid ? spare_data : in_data;
  end

  always_ff @(posedge spare_clk) begin
    spare_data <= in_data;
  end

endmodule
