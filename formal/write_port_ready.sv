// Staging write port ready comparison

module write_port_ready (
  input  logic         rst_n,
  input  logic         in_valid,
  input  logic [5:0]   in_buf,
  input  logic [3:0]   in_beat,
  input  logic [127:0] in_data,
  input  logic         in_last,
  input  logic [7:0]   in_tag,
  input  logic [1:0]   half_grant
);

  logic clk;

  formal_clock u_clock (
    .clk (clk)
  );

  logic             ready;
  logic             mutant_ready;
  logic             done_valid;
  logic             mutant_done_valid;
  logic [7:0]       done_tag;
  logic [7:0]       mutant_done_tag;
  logic [1:0][3:0]  half_request;
  logic [1:0][3:0]  mutant_half_request;
  logic [1:0][7:0]  half_row;
  logic [1:0][7:0]  mutant_half_row;
  logic [1:0][63:0] half_wdata;
  logic [1:0][63:0] mutant_half_wdata;

  // Drive the port and its mutated copy from the same inputs
  stage_write_port u_port (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_se      (1'b0),
    .in_valid     (in_valid),
    .in_ready     (ready),
    .in_buf       (in_buf),
    .in_beat      (in_beat),
    .in_data      (in_data),
    .in_last      (in_last),
    .in_tag       (in_tag),
    .done_valid   (done_valid),
    .done_tag     (done_tag),
    .half_request (half_request),
    .half_row     (half_row),
    .half_wdata   (half_wdata),
    .half_grant   (half_grant)
  );

  stage_write_port_mutant u_mutant (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_se      (1'b0),
    .in_valid     (in_valid),
    .in_ready     (mutant_ready),
    .in_buf       (in_buf),
    .in_beat      (in_beat),
    .in_data      (in_data),
    .in_last      (in_last),
    .in_tag       (in_tag),
    .done_valid   (mutant_done_valid),
    .done_tag     (mutant_done_tag),
    .half_request (mutant_half_request),
    .half_row     (mutant_half_row),
    .half_wdata   (mutant_half_wdata),
    .half_grant   (half_grant)
  );

  // Start from a reset and grant a half only while it requests a bank
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
    for (int h = 0; h < 2; h++) begin
      if (half_grant[h]) begin
        assume (half_request[h] != 4'd0);
      end
    end
  end

  // Compare every output that carries meaning in its cycle
  always_comb begin
    if (started) begin
      assert (mutant_ready == ready);
      assert (mutant_done_valid == done_valid);
      assert (!done_valid || mutant_done_tag == done_tag);
      assert (mutant_half_request == half_request);
      for (int h = 0; h < 2; h++) begin
        if (half_request[h] != 4'd0) begin
          assert (mutant_half_row[h] == half_row[h] && mutant_half_wdata[h] == half_wdata[h]);
        end
      end
    end
  end

endmodule
