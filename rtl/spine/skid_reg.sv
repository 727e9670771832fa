// Two-entry skid register

module skid_reg #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             test_se,
  input  logic             clear,
  input  logic             hold,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             main_valid;
  logic             spare_valid;
  logic [WIDTH-1:0] spare_data;
  logic             take;
  logic             give;
  logic             main_free;
  logic             main_valid_next;
  logic             spare_valid_next;

  assign take = in_valid && in_ready;
  assign give = out_valid && out_ready;
  assign main_free = !main_valid || give;

  // Next occupancy
  always_comb begin
    main_valid_next = main_valid;
    spare_valid_next = spare_valid;
    if (main_free) begin
      main_valid_next = spare_valid || take;
      spare_valid_next = 1'b0;
    end else if (take) begin
      spare_valid_next = 1'b1;
    end
  end

  // Keep ready and valid in their own flops so that hold and clear reach the ports directly
  always_ff @(posedge clk) begin
    if (clear) begin
      main_valid <= 1'b0;
      spare_valid <= 1'b0;
      out_valid <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      main_valid <= main_valid_next;
      spare_valid <= spare_valid_next;
      out_valid <= main_valid_next && !hold;
      in_ready <= !spare_valid_next && !hold;
    end
  end

  // Gate the data banks, the main one when it is empty or hands on its word
  logic main_clk;
  logic spare_clk;

  clock_gate u_main_gate (
    .clk_in      (clk),
    .enable      (main_free),
    .test_enable (test_se),
    .clk_out     (main_clk)
  );

  clock_gate u_spare_gate (
    .clk_in      (clk),
    .enable      (!spare_valid),
    .test_enable (test_se),
    .clk_out     (spare_clk)
  );

  always_ff @(posedge main_clk) begin
    out_data <= spare_valid ? spare_data : in_data;
  end

  always_ff @(posedge spare_clk) begin
    spare_data <= in_data;
  end

endmodule
