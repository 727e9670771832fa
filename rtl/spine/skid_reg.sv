// Two-entry skid register

module skid_reg #(
  parameter int WIDTH = 8,
  parameter int GATE_BITS = 48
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
  output logic [WIDTH-1:0] out_data,
  output logic             occupied
);

  localparam int GATES = (WIDTH + GATE_BITS - 1) / GATE_BITS;

  logic             main_valid;
  logic             spare_valid;
  logic [WIDTH-1:0] spare_data;
  logic             take;
  logic             give;
  logic             main_free;
  logic             main_valid_next;
  logic             spare_valid_next;
  logic             main_load;
  logic             spare_load;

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

  // Report a held word. The spare bank fills only behind the main one, and hold masks out_valid
  // but keeps the word.
  assign occupied = main_valid;

  // Load a bank only with a new word
  assign main_load = main_free && (spare_valid || take);
  assign spare_load = take && !main_free;

  // Gate each bank in groups of GATE_BITS bits
  // The enables depend on in_valid and out_ready, which can come from pins or another block.
  // A gate for a few dozen flops sits one buffer above its leaves, which leaves those paths
  // most of the period.
  for (genvar g = 0; g < GATES; g++) begin : g_gate
    localparam int LSB = g * GATE_BITS;
    localparam int BITS = (WIDTH - LSB < GATE_BITS) ? WIDTH - LSB : GATE_BITS;

    logic main_clk;
    logic spare_clk;

    clock_gate u_main_gate (
      .clk_in      (clk),
      .enable      (main_load),
      .test_enable (test_se),
      .clk_out     (main_clk)
    );

    clock_gate u_spare_gate (
      .clk_in      (clk),
      .enable      (spare_load),
      .test_enable (test_se),
      .clk_out     (spare_clk)
    );

    always_ff @(posedge main_clk) begin
      out_data[LSB +: BITS] <= spare_valid ? spare_data[LSB +: BITS] : in_data[LSB +: BITS];
    end

    always_ff @(posedge spare_clk) begin
      spare_data[LSB +: BITS] <= in_data[LSB +: BITS];
    end
  end

endmodule
