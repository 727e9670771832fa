// Core reset from arbitrary start values

`timescale 1ns/1ps

module reset_start_tb;

  localparam realtime CORE_HALF = 0.4705;
  localparam realtime APB_HALF = 5.0;
  localparam int REGISTERS = 9;
  localparam int FIRST_UNIT = 3;
  localparam int UNITS = REGISTERS - FIRST_UNIT;
  localparam int COMBINATIONS = 1 << REGISTERS;
  localparam int RESET_EDGES = 10;
  localparam int QUIET_FROM = 4;
  localparam int RUN_EDGES = 12;
  parameter int DETAIL_LINES = 20;

  // Edge after the release of core_rst_n at which each unit first sees its reset high:
  // rst_port_n, rst_core_n, then each slice's core reset
  localparam int RELEASE_EDGE [UNITS] = '{5, 6, 7, 7, 7, 7};

  // Clocks and resets
  logic core_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic apb_clk = 1'b0;
  logic apb_rst_n = 1'b0;

  initial forever #(APB_HALF) apb_clk = ~apb_clk;

  // Far side of every core port: ready always, and valid while offered
  logic offer = 1'b1;
  wire  [3:0] offer4 = {4{offer}};
  wire  far_ready = 1'b1;
  wire  [3:0] far_ready4 = {4{far_ready}};

  wire  [31:0]  apb_prdata;
  wire          apb_pready;
  wire          apb_pslverr;
  wire  [55:0]  test_so;
  wire          host_gq_valid;
  wire  [47:0]  host_gq_addr;
  wire  [4:0]   host_gq_beats;
  wire  [8:0]   host_gq_tag;
  wire  [3:0]   host_gd_tready;
  wire  [511:0] host_wr_data;
  wire  [191:0] host_wr_addr;
  wire  [3:0]   host_wr_valid;
  wire  [511:0] net_tx_tdata;
  wire  [3:0]   net_tx_tvalid;
  wire  [3:0]   net_tx_tlast;
  wire  [139:0] net_tx_tuser;
  wire  [3:0]   net_rx_tready;
  wire  [3:0]   net_rx_slice_ready;
  wire          net_crin_ready;
  wire          net_crout_valid;
  wire  [5:0]   net_crout_peer;
  wire  [7:0]   net_crout_count;
  wire          net_crout_op;

  a2a_top dut (
    .core_clk           (core_clk),
    .core_rst_n         (core_rst_n),
    .apb_clk            (apb_clk),
    .apb_rst_n          (apb_rst_n),
    .apb_psel           (1'b0),
    .apb_penable        (1'b0),
    .apb_pwrite         (1'b0),
    .apb_paddr          (12'h0),
    .apb_pwdata         (32'h0),
    .apb_prdata         (apb_prdata),
    .apb_pready         (apb_pready),
    .apb_pslverr        (apb_pslverr),
    .test_se            (1'b0),
    .test_mbist_mode    (1'b0),
    .test_si            (56'h0),
    .test_so            (test_so),
    .host_gq_valid      (host_gq_valid),
    .host_gq_ready      (far_ready),
    .host_gq_addr       (host_gq_addr),
    .host_gq_beats      (host_gq_beats),
    .host_gq_tag        (host_gq_tag),
    .host_gd_tdata      (512'h0),
    .host_gd_tvalid     (offer4),
    .host_gd_tlast      (4'hf),
    .host_gd_tready     (host_gd_tready),
    .host_gd_tuser      (36'h0),
    .host_wr_data       (host_wr_data),
    .host_wr_addr       (host_wr_addr),
    .host_wr_valid      (host_wr_valid),
    .host_wr_ready      (far_ready4),
    .net_tx_tdata       (net_tx_tdata),
    .net_tx_tvalid      (net_tx_tvalid),
    .net_tx_tlast       (net_tx_tlast),
    .net_tx_tready      (far_ready4),
    .net_tx_tuser       (net_tx_tuser),
    .net_rx_tdata       (512'h0),
    .net_rx_tvalid      (offer4),
    .net_rx_tlast       (4'hf),
    .net_rx_tready      (net_rx_tready),
    .net_rx_tuser       (140'h0),
    .net_rx_slice_ready (net_rx_slice_ready),
    .net_crin_valid     (offer),
    .net_crin_ready     (net_crin_ready),
    .net_crin_peer      (6'd0),
    .net_crin_count     (8'd0),
    .net_crin_op        (1'b0),
    .net_crout_valid    (net_crout_valid),
    .net_crout_ready    (far_ready),
    .net_crout_peer     (net_crout_peer),
    .net_crout_count    (net_crout_count),
    .net_crout_op       (net_crout_op)
  );

  // Handshake of every core port pair, one bit a lane
  localparam int PORTS = 7;
  localparam string PORT_NAMES [PORTS] = '{"host_gq", "host_gd", "host_wr", "net_tx", "net_rx", "net_crin",
                                           "net_crout"};
  wire [3:0] handshakes [PORTS] = '{
    {3'b0, host_gq_valid & far_ready},
    offer4 & host_gd_tready,
    host_wr_valid & far_ready4,
    net_tx_tvalid & far_ready4,
    offer4 & net_rx_tready,
    {3'b0, offer & net_crin_ready},
    {3'b0, net_crout_valid & far_ready}
  };

  // Registers of the core reset path, forced through start_value
  logic [REGISTERS-1:0] start_value = '0;

`ifdef RESET_START_NETLIST
  `include "reset_start_netlist.svh"
`else
  `include "reset_start_rtl.svh"
`endif

  // Results
  int rising_combinations = 0;
  int handshake_combinations = 0;
  int unasserted_combinations = 0;
  int release_combinations = 0;
  int readback_combinations = 0;
  int rising_count [UNITS];
  int handshake_count [PORTS];
  int detail_lines = 0;

  function automatic string unit_name(int unit);
    return REGISTER_NAMES[FIRST_UNIT + unit];
  endfunction

  function automatic void detail(string text);
    detail_lines++;
    if (detail_lines <= DETAIL_LINES) begin
      $display("reset-start: ERROR %s", text);
    end
  endfunction

  // Step one core clock cycle; the clock rises first
  task automatic clock_edge();
    core_clk = 1'b1;
    #(CORE_HALF);
    core_clk = 1'b0;
    #(CORE_HALF);
  endtask

  // Power up in reset from one start value, and check every edge of the reset
  task automatic power_up(int combination);
    logic [UNITS-1:0] seen [RESET_EDGES + 1];
    logic [UNITS-1:0] asserted = '0;
    logic [UNITS-1:0] rose = '0;
    bit quiet = 1'b1;
    string ports = "";

    // Hold the clock low and assert the reset, then force the start value one stage at a time
    core_rst_n = 1'b0;
    offer = 1'b1;
    start_value = REGISTERS'(combination);
    #(CORE_HALF);
    for (int stage = 0; stage < 3; stage++) begin
      force_stage(stage);
      #0.01;
    end
    if (!RELEASE_AT_FIRST_EDGE) begin
      release_registers();
    end
    #0.05;
    if (register_values() !== start_value) begin
      readback_combinations++;
      detail($sformatf("start %03h: registers read %b after forcing %b", combination, register_values(),
                       start_value));
    end

    // Sample just before each edge what the logic takes at it
    for (int edge_number = 1; edge_number <= RESET_EDGES; edge_number++) begin
      logic [UNITS-1:0] units;
      units = register_values() >> FIRST_UNIT;
      seen[edge_number] = units;
      for (int unit = 0; unit < UNITS; unit++) begin
        if (asserted[unit] && units[unit] !== 1'b0) begin
          rose[unit] = 1'b1;
        end
        if (units[unit] === 1'b0) begin
          asserted[unit] = 1'b1;
        end
      end
      if (edge_number >= QUIET_FROM) begin
        for (int port = 0; port < PORTS; port++) begin
          if (handshakes[port] !== 4'h0) begin
            handshake_count[port]++;
            quiet = 1'b0;
            ports = {ports, $sformatf(" %s=%b@%0d", PORT_NAMES[port], handshakes[port], edge_number)};
          end
        end
      end
      core_clk = 1'b1;
      if (RELEASE_AT_FIRST_EDGE && edge_number == 1) begin
        #0.05;
        release_registers();
        #(CORE_HALF - 0.05);
      end else begin
        #(CORE_HALF);
      end
      core_clk = 1'b0;
      #(CORE_HALF);
    end

    // Report the units whose reset rose again, or never came
    if (rose != '0) begin
      rising_combinations++;
      for (int unit = 0; unit < UNITS; unit++) begin
        if (rose[unit]) begin
          string trace = "";
          rising_count[unit]++;
          for (int edge_number = 1; edge_number <= RESET_EDGES; edge_number++) begin
            trace = {trace, $sformatf("%b", seen[edge_number][unit])};
          end
          detail($sformatf("start %03h: %s rose again, seen %s at edges 1 to %0d", combination, unit_name(unit),
                           trace, RESET_EDGES));
        end
      end
    end
    if (asserted != {UNITS{1'b1}}) begin
      string names = "";
      unasserted_combinations++;
      for (int unit = 0; unit < UNITS; unit++) begin
        if (!asserted[unit]) begin
          names = {names, " ", unit_name(unit)};
        end
      end
      detail($sformatf("start %03h: reset never seen low by%s", combination, names));
    end
    if (!quiet) begin
      handshake_combinations++;
      detail($sformatf("start %03h: handshake from edge %0d:%s", combination, QUIET_FROM, ports));
    end
  endtask

  // Release the reset with no offer, and check the edge at which each unit leaves reset
  task automatic run_after(int combination);
    int first_high [UNITS];
    logic [UNITS-1:0] fell = '0;
    offer = 1'b0;
    #0.2;
    core_rst_n = 1'b1;
    for (int unit = 0; unit < UNITS; unit++) begin
      first_high[unit] = 0;
    end
    for (int edge_number = 1; edge_number <= RUN_EDGES; edge_number++) begin
      logic [UNITS-1:0] units;
      units = register_values() >> FIRST_UNIT;
      for (int unit = 0; unit < UNITS; unit++) begin
        if (units[unit] === 1'b1 && first_high[unit] == 0) begin
          first_high[unit] = edge_number;
        end else if (units[unit] !== 1'b1 && first_high[unit] != 0) begin
          fell[unit] = 1'b1;
        end
      end
      clock_edge();
    end
    for (int unit = 0; unit < UNITS; unit++) begin
      if (first_high[unit] != RELEASE_EDGE[unit] || fell[unit]) begin
        release_combinations++;
        detail($sformatf("start %03h: %s first seen high at edge %0d after the release, expected %0d%s",
                         combination, unit_name(unit), first_high[unit], RELEASE_EDGE[unit],
                         fell[unit] ? ", and low again later" : ""));
        break;
      end
    end
  endtask

  initial begin
    int failed;
    $timeformat(-9, 3, " ns", 0);
    for (int register = 0; register < REGISTERS; register++) begin
      $display("reset-start: register %0d forced at power-up: %s", register, REGISTER_PATHS[register]);
    end
    $display("reset-start: %0d start values, %0d edges in reset each, handshakes checked from edge %0d",
             COMBINATIONS, RESET_EDGES, QUIET_FROM);

    // Only the forced registers start from each combination. The rest of the design starts unknown at
    // the first power-up, and from the state of the run before it at every later one.
    for (int combination = 0; combination < COMBINATIONS; combination++) begin
      power_up(combination);
      run_after(combination);
      if (combination % 64 == 63) begin
        $display("reset-start: start values up to %03h done, %0d with a reset rising again, %0d with a late handshake",
                 combination, rising_combinations, handshake_combinations);
      end
    end

    for (int unit = 0; unit < UNITS; unit++) begin
      if (rising_count[unit] > 0) begin
        $display("reset-start: %s rose again in %0d of %0d start values", unit_name(unit), rising_count[unit],
                 COMBINATIONS);
      end
    end
    for (int port = 0; port < PORTS; port++) begin
      if (handshake_count[port] > 0) begin
        $display("reset-start: %s handshake from edge %0d at %0d edges", PORT_NAMES[port], QUIET_FROM,
                 handshake_count[port]);
      end
    end
    failed = rising_combinations + handshake_combinations + unasserted_combinations + release_combinations
             + readback_combinations;
    $display("reset-start: %0d start values: %0d with a reset rising again, %0d with a handshake from edge %0d, %0d with a reset never asserted, %0d with a wrong release edge, %0d not forced",
             COMBINATIONS, rising_combinations, handshake_combinations, QUIET_FROM, unasserted_combinations,
             release_combinations, readback_combinations);
    if (failed == 0) begin
      $display("reset-start: PASS");
      $finish;
    end
    $display("reset-start: FAIL");
    $fatal(1);
  end

endmodule
