// Two-entry skid register

module skid_reg #(
  parameter int WIDTH = 8,
  parameter bit EARLY_GATE = 1'b0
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
  // Where out_ready comes from a pin or another block, the main gate opens on registered state
  // alone and the main bank holds its word by a feedback path. Such a gate sits high in the
  // clock tree, where a pin-to-enable path cannot reach it in the period.
  logic main_clk;
  logic spare_clk;
  logic main_enable;
  logic main_load;

  if (EARLY_GATE) begin : g_early_gate
    assign main_enable = !main_valid || out_valid;
  end else begin : g_late_gate
    assign main_enable = main_free;
  end

  assign main_load = main_free;

  clock_gate u_main_gate (
    .clk_in      (clk),
    .enable      (main_enable),
    .test_enable (test_se),
    .clk_out     (main_clk)
  );

  clock_gate u_spare_gate (
    .clk_in      (clk),
    .enable      (!spare_valid),
    .test_enable (test_se),
    .clk_out     (spare_clk)
  );

  if (EARLY_GATE) begin : g_hold_main
    always_ff @(posedge main_clk) begin
      if (main_load) begin
        out_data <= spare_valid ? spare_data : in_data;
      end
    end
  end else begin : g_load_main
    always_ff @(posedge main_clk) begin
      out_data <= spare_valid ? spare_data : in_data;
    end
  end

  always_ff @(posedge spare_clk) begin
    spare_data <= in_data;
  end

endmodule
