// Reset release with unknown start state

`timescale 1ns/1ps

module reset_x_tb;

  localparam realtime CORE_HALF = 0.4705;
  localparam realtime APB_HALF = 5.0;
  localparam int RESET_CYCLES = 40;
  localparam int IDLE_CYCLES = 400;
  localparam int ACCESS_TIMEOUT = 64;

  // Clocks, asynchronous to each other
  logic core_clk = 1'b0;
  logic apb_clk = 1'b0;

  initial forever #(CORE_HALF) core_clk = ~core_clk;
  initial begin
    #2.3;
    forever #(APB_HALF) apb_clk = ~apb_clk;
  end

  // Resets, of which +float_reset=core or +float_reset=apb leaves one undriven
  logic core_rst_drive = 1'b0;
  logic apb_rst_drive = 1'b0;
  bit float_core = 1'b0;
  bit float_apb = 1'b0;
  string float_reset = "";
  wire core_rst_n = float_core ? 1'bz : core_rst_drive;
  wire apb_rst_n = float_apb ? 1'bz : apb_rst_drive;

  // Idle inputs: no valid, every sink ready, mission mode
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  wire  [31:0] apb_prdata;
  wire         apb_pready;
  wire         apb_pslverr;
  wire  [55:0] test_so;

  wire         host_gq_valid;
  wire  [47:0] host_gq_addr;
  wire  [4:0]  host_gq_beats;
  wire  [8:0]  host_gq_tag;
  wire  [3:0]  host_gd_tready;
  wire  [511:0] host_wr_data;
  wire  [191:0] host_wr_addr;
  wire  [3:0]  host_wr_valid;
  wire  [511:0] net_tx_tdata;
  wire  [3:0]  net_tx_tvalid;
  wire  [3:0]  net_tx_tlast;
  wire  [139:0] net_tx_tuser;
  wire  [3:0]  net_rx_tready;
  wire  [3:0]  net_rx_slice_ready;
  wire         net_crin_ready;
  wire         net_crout_valid;
  wire  [5:0]  net_crout_peer;
  wire  [7:0]  net_crout_count;
  wire         net_crout_op;

  a2a_top dut (
    .core_clk           (core_clk),
    .core_rst_n         (core_rst_n),
    .apb_clk            (apb_clk),
    .apb_rst_n          (apb_rst_n),
    .apb_psel           (apb_psel),
    .apb_penable        (apb_penable),
    .apb_pwrite         (apb_pwrite),
    .apb_paddr          (apb_paddr),
    .apb_pwdata         (apb_pwdata),
    .apb_prdata         (apb_prdata),
    .apb_pready         (apb_pready),
    .apb_pslverr        (apb_pslverr),
    .test_se            (1'b0),
    .test_mbist_mode    (1'b0),
    .test_si            ('0),
    .test_so            (test_so),
    .host_gq_valid      (host_gq_valid),
    .host_gq_ready      (1'b1),
    .host_gq_addr       (host_gq_addr),
    .host_gq_beats      (host_gq_beats),
    .host_gq_tag        (host_gq_tag),
    .host_gd_tdata      ('0),
    .host_gd_tvalid     (4'b0),
    .host_gd_tlast      (4'b0),
    .host_gd_tready     (host_gd_tready),
    .host_gd_tuser      ('0),
    .host_wr_data       (host_wr_data),
    .host_wr_addr       (host_wr_addr),
    .host_wr_valid      (host_wr_valid),
    .host_wr_ready      (4'hf),
    .net_tx_tdata       (net_tx_tdata),
    .net_tx_tvalid      (net_tx_tvalid),
    .net_tx_tlast       (net_tx_tlast),
    .net_tx_tready      (4'hf),
    .net_tx_tuser       (net_tx_tuser),
    .net_rx_tdata       ('0),
    .net_rx_tvalid      (4'b0),
    .net_rx_tlast       (4'b0),
    .net_rx_tready      (net_rx_tready),
    .net_rx_tuser       ('0),
    .net_rx_slice_ready (net_rx_slice_ready),
    .net_crin_valid     (1'b0),
    .net_crin_ready     (net_crin_ready),
    .net_crin_peer      (6'd0),
    .net_crin_count     (8'd0),
    .net_crin_op        (1'b0),
    .net_crout_valid    (net_crout_valid),
    .net_crout_ready    (1'b1),
    .net_crout_peer     (net_crout_peer),
    .net_crout_count    (net_crout_count),
    .net_crout_op       (net_crout_op)
  );

  // Control outputs, the core ones first, each with its name and clock domain
  localparam int SIGNALS = 11;
  localparam int CORE_SIGNALS = 9;
  localparam string LABELS [SIGNALS] = '{"host_gq_valid", "host_gd_tready", "host_wr_valid", "net_tx_tvalid",
                                         "net_tx_tlast", "net_rx_tready", "net_rx_slice_ready", "net_crin_ready",
                                         "net_crout_valid", "apb_pready", "apb_pslverr"};
  wire [3:0] controls [SIGNALS] = '{{3'b0, host_gq_valid}, host_gd_tready, host_wr_valid, net_tx_tvalid,
                                    net_tx_tlast, net_rx_tready, net_rx_slice_ready, {3'b0, net_crin_ready},
                                    {3'b0, net_crout_valid}, {3'b0, apb_pready}, {3'b0, apb_pslverr}};
  int unknown_count [SIGNALS];
  int checked_count [SIGNALS];

  // Check every output at every edge of either clock once its own domain is out of reset
  bit core_released = 1'b0;
  bit apb_released = 1'b0;
  int core_edges = 0;
  int apb_edges = 0;
  int unknown_edges = 0;

  task automatic check_controls(string clock_name, int edge_number);
    string names = "";
    for (int index = 0; index < SIGNALS; index++) begin
      if (index < CORE_SIGNALS ? core_released : apb_released) begin
        checked_count[index]++;
        if ($isunknown(controls[index])) begin
          unknown_count[index]++;
          names = {names, " ", LABELS[index], $sformatf("=%b", controls[index])};
        end
      end
    end
    if (names != "") begin
      unknown_edges++;
      if (unknown_edges <= 5) begin
        $display("reset-x: ERROR at %0t, %s edge %0d: unknown%s", $realtime, clock_name, edge_number, names);
      end
    end
  endtask

  always @(posedge core_clk) begin
    if (core_released || apb_released) begin
      core_edges++;
      check_controls("core", core_edges);
    end
  end

  always @(posedge apb_clk) begin
    if (core_released || apb_released) begin
      apb_edges++;
      check_controls("APB", apb_edges);
    end
  end

  // One APB read, which ends at PREADY or after a time-out
  int read_errors = 0;

  task automatic apb_read(input logic [11:0] address, input bit expect_error, input bit check_data,
                          input logic [31:0] expected = 'x);
    int waited = 0;
    @(posedge apb_clk);
    #0.5;
    apb_psel = 1'b1;
    apb_pwrite = 1'b0;
    apb_paddr = address;
    @(posedge apb_clk);
    #0.5;
    apb_penable = 1'b1;
    forever begin
      @(posedge apb_clk);
      if (apb_pready === 1'b1) begin
        break;
      end
      waited++;
      if (waited == ACCESS_TIMEOUT) begin
        $display("reset-x: ERROR read of %h has no PREADY after %0d APB cycles", address, waited);
        read_errors++;
        break;
      end
    end
    if (apb_pready === 1'b1) begin
      if (apb_pslverr !== expect_error) begin
        $display("reset-x: ERROR read of %h ended with PSLVERR %b, expected %b", address, apb_pslverr, expect_error);
        read_errors++;
      end else if (check_data && $isunknown(apb_prdata)) begin
        $display("reset-x: ERROR read of %h returned %h", address, apb_prdata);
        read_errors++;
      end else if (!$isunknown(expected) && apb_prdata !== expected) begin
        $display("reset-x: ERROR read of %h returned %h, expected %h", address, apb_prdata, expected);
        read_errors++;
      end else begin
        $display("reset-x: read %h = %h, PSLVERR %b, after %0d APB cycles", address, apb_prdata, apb_pslverr, waited);
      end
    end
    #0.5;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  initial begin
    $timeformat(-9, 3, " ns", 0);
    void'($value$plusargs("float_reset=%s", float_reset));
    float_core = (float_reset == "core");
    float_apb = (float_reset == "apb");
    if (float_reset != "") begin
      $display("reset-x: %s reset left undriven", float_reset);
    end

    // Hold both resets for 40 core cycles, then release the APB reset first, away from any edge
    repeat (RESET_CYCLES) @(posedge core_clk);
    #0.2;
    apb_rst_drive = 1'b1;
    $display("reset-x: apb_rst_n released at %0t", $realtime);
    @(posedge apb_clk);
    apb_released = 1'b1;
    repeat (5) @(posedge core_clk);
    #0.3;
    core_rst_drive = 1'b1;
    $display("reset-x: core_rst_n released at %0t", $realtime);
    @(posedge core_clk);
    core_released = 1'b1;

    // Idle, then read the registers that have known contents after a reset
    repeat (IDLE_CYCLES) @(posedge core_clk);
    $display("reset-x: %0d idle core cycles done, reading registers", IDLE_CYCLES);
    apb_read(12'h000, 1'b0, 1'b1, 32'ha2a0_0100);
    apb_read(12'h004, 1'b0, 1'b1);
    apb_read(12'h008, 1'b0, 1'b1);
    apb_read(12'h00c, 1'b0, 1'b1);
    apb_read(12'h010, 1'b0, 1'b1);
    apb_read(12'h014, 1'b0, 1'b1);
    for (int slice = 0; slice < 4; slice++) begin
      apb_read(12'h020 + 12'(4 * slice), 1'b0, 1'b1, 32'h0);
      apb_read(12'h030 + 12'(4 * slice), 1'b0, 1'b1, 32'h0);
    end
    apb_read(12'h040, 1'b0, 1'b0);
    apb_read(12'h0fc, 1'b1, 1'b0);
    repeat (20) @(posedge core_clk);

    for (int index = 0; index < SIGNALS; index++) begin
      if (unknown_count[index] > 0) begin
        $display("reset-x: unknown %s at %0d of %0d edges", LABELS[index], unknown_count[index], checked_count[index]);
      end
    end
    $display("reset-x: %0d core and %0d APB edges checked, %0d with an unknown control output, %0d read errors",
             core_edges, apb_edges, unknown_edges, read_errors);
    if (unknown_edges == 0 && read_errors == 0 && core_edges > IDLE_CYCLES && apb_edges > 0) begin
      $display("reset-x: PASS");
      $finish;
    end
    $display("reset-x: FAIL");
    $fatal(1);
  end

endmodule
