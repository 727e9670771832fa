// Scan shift testbench

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int PORTS = `SCAN_PORTS;
  localparam int TAIL = 320;
  localparam int MARKER = 24;
  localparam int MAX_CYCLES = 4096;

  // Shift mode: both clocks in phase at 10 ns, scan enable high, resets released
  logic clk = 1'b0;
  logic test_se = 1'b1;
  logic test_mbist_mode = 1'b0;
  logic [PORTS-1:0] test_si = '0;
  wire  [PORTS-1:0] test_so;

`ifdef SCAN_TOP
  a2a_top dut (
    .core_clk        (clk),
    .apb_clk         (clk),
    .core_rst_n      (1'b1),
    .apb_rst_n       (1'b1),
    .test_se         (test_se),
    .test_mbist_mode (test_mbist_mode),
    .test_si         (test_si),
    .test_so         (test_so)
  );
`else
  a2a_slice dut (
    .core_clk        (clk),
    .rst_n           (1'b1),
    .test_se         (test_se),
    .test_mbist_mode (test_mbist_mode),
    .test_si         (test_si),
    .test_so         (test_so)
  );
`endif

  // Chain lengths and inversion counts, two words a port
  logic [31:0] chain_info [0:2*PORTS-1];
  int          length [PORTS];
  bit          inverts [PORTS];
  logic        observed [PORTS][MAX_CYCLES];

  // Scan-in bit of a port at a cycle: a marker of alternating runs, then a hash of port and cycle.
  // The multiplies keep the hash from being linear, so that no two ports' sequences are equal or
  // complementary (131 to 195 of the 320 tail bits differ between any two of 56 ports).
  function automatic bit pattern(int port, int cycle);
    logic [31:0] value;
    if (cycle < MARKER) begin
      return ((cycle / 3) % 2 == 0) ^ (port % 2 == 1);
    end
    value = 32'h9e37_79b9 * (port + 1) + 32'h85eb_ca6b * (cycle + 1);
    value ^= value >> 15;
    value *= 32'h2c1b_3c6d;
    value ^= value >> 12;
    value *= 32'h297a_2d39;
    value ^= value >> 15;
    return value[31];
  endfunction

  // Delay and polarity at which a port's output carries its own pattern, searched over every delay
  function automatic string find_pattern(int port, int cycles);
    for (int delay = 0; delay + MARKER < cycles; delay++) begin
      for (int polarity = 0; polarity < 2; polarity++) begin
        bit match = 1'b1;
        for (int cycle = delay; cycle < cycles && match; cycle++) begin
          if (observed[port][cycle] !== (pattern(port, cycle - delay) ^ polarity[0])) begin
            match = 1'b0;
          end
        end
        if (match) begin
          return $sformatf("its pattern arrives after %0d clocks, %s", delay, polarity ? "inverted" : "not inverted");
        end
      end
    end
    return "its pattern never arrives in full";
  endfunction

  int cycles;
  int failures;
  int wrong;
  int first;
  string chains_file;

  initial begin
    // Read the chain table
    if (!$value$plusargs("chains=%s", chains_file)) begin
      $display("scan: FAIL no +chains= file given");
      $fatal(1);
    end
    for (int index = 0; index < 2 * PORTS; index++) begin
      chain_info[index] = 'x;
    end
    $readmemh(chains_file, chain_info);
    cycles = 0;
    for (int port = 0; port < PORTS; port++) begin
      if ($isunknown(chain_info[2*port]) || $isunknown(chain_info[2*port+1]) || chain_info[2*port] == 0) begin
        $display("scan: FAIL no length for port %0d in %s", port, chains_file);
        $fatal(1);
      end
      length[port] = chain_info[2*port];
      inverts[port] = chain_info[2*port+1][0];
      if (length[port] + TAIL > cycles) begin
        cycles = length[port] + TAIL;
      end
    end
    if (cycles > MAX_CYCLES) begin
      $display("scan: FAIL %0d cycles exceed the testbench limit of %0d", cycles, MAX_CYCLES);
      $fatal(1);
    end
    $display("scan: %0d chains, shifting %0d clocks with test_se high", PORTS, cycles);

    // Shift: sample every output while the clock is low, then present the next input bit
    for (int cycle = 0; cycle < cycles; cycle++) begin
      #1;
      for (int port = 0; port < PORTS; port++) begin
        observed[port][cycle] = test_so[port];
        test_si[port] = pattern(port, cycle);
      end
      #4 clk = 1'b1;
      #5 clk = 1'b0;
      if (cycle % 500 == 0) begin
        $display("scan: clock %0d of %0d", cycle, cycles);
      end
    end

    // Compare each output with its input, delayed by the chain length and inverted per the table
    failures = 0;
    for (int port = 0; port < PORTS; port++) begin
      wrong = 0;
      first = -1;
      for (int cycle = length[port]; cycle < cycles; cycle++) begin
        if (observed[port][cycle] !== (pattern(port, cycle - length[port]) ^ inverts[port])) begin
          wrong++;
          if (first < 0) begin
            first = cycle;
          end
        end
      end
      if (wrong == 0) begin
        $display("scan: port %0d pass, length %0d, %s", port, length[port], inverts[port] ? "inverted" : "not inverted");
      end else begin
        failures++;
        $display("scan: port %0d FAIL, %0d of %0d bits wrong from clock %0d (expected length %0d, %s), %s",
                 port, wrong, cycles - length[port], first, length[port],
                 inverts[port] ? "inverted" : "not inverted", find_pattern(port, cycles));
      end
    end

    if (failures == 0) begin
      $display("scan: PASS, all %0d chains shift with their listed length and inversion", PORTS);
      $finish;
    end
    $display("scan: FAIL, %0d of %0d chains wrong", failures, PORTS);
    $fatal(1);
  end

endmodule
