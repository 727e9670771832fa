// Chomutov-A2A testbench package

package a2a_tb_pkg;

  import a2a_pkg::*;
  import a2a_ref_pkg::*;

  // Random numbers, the same in every simulator
  class bench_random;
    bit [31:0] state;

    function new(int unsigned seed);
      state = 0;
      state = seed ^ 32'h6d2b_79f5;
      if (state == 0) begin
        state = 32'h1;
      end
    endfunction

    function int unsigned next();
      state = state ^ (state << 13);
      state = state ^ (state >> 17);
      state = state ^ (state << 5);
      return state;
    endfunction

    // Uniform in low .. high
    function int range(int low, int high);
      if (high <= low) begin
        return low;
      end
      return low + int'(next() % (high - low + 1));
    endfunction

    // True with the given percentage
    function bit chance(int percent);
      return int'(next() % 100) < percent;
    endfunction
  endclass

  // Settings of one run
  class bench_config;
    int gather_latency = 800;
    int gather_jitter = 0;
    int gq_ready_percent = 100;
    int wr_ready_percent = 100;
    int tx_ready_percent = 100;
    int crout_ready_percent = 100;
    int gd_gap_percent = 0;
    int rx_gap_percent = 0;
    int crin_gap_percent = 0;
    longint tx_stall_from = -1;
    longint tx_stall_to = -1;
    int fabric_min = 100;
    int fabric_max = 600;
    int credit_min = 50;
    int credit_max = 300;
    int grant_delay = 20;

    // Remote peer behaviour
    bit grant_held [NUM_PEERS];
    int grant_first [NUM_PEERS];
    int grant_rest_delay [NUM_PEERS];
    int chunk0_delay [NUM_PEERS];
    int send_limit [NUM_PEERS];
    int return_delay [NUM_PEERS];
    int start_delay [NUM_PEERS];

    function new();
      for (int p = 0; p < NUM_PEERS; p++) begin
        grant_held[p] = 0;
        grant_first[p] = 0;
        grant_rest_delay[p] = 0;
        chunk0_delay[p] = 0;
        send_limit[p] = -1;
        return_delay[p] = 0;
        start_delay[p] = -1;
      end
    endfunction
  endclass

  // Objects and counters of the run
  a2a_ref_model model;
  bench_config settings;
  bench_random rng;
  longint cycle = 0;
  int errors = 0;
  int error_prints = 0;
  bit rx_rule_exempt [NUM_SLICES] = '{default: 0};
  bit trace = 0;
  string corrupt = "";
  int gather_latency_override = 0;

  function automatic void bench_init(int unsigned seed);
    model = new();
    settings = new();
    rng = new(seed);
  endfunction

  function automatic void bench_error(string text);
    errors++;
    if (error_prints < 40) begin
      error_prints++;
      $display("ERROR: cycle %0d: %s", cycle, text);
    end
  endfunction

  function automatic int total_errors();
    return errors + model.errors;
  endfunction

  // Cycles per 1000 beats over the middle half of a stream
  function automatic int rate_per_kbeat(longint stamps[$], output bit ok);
    int first;
    int last;
    ok = 0;
    if (stamps.size() < 64) begin
      return 0;
    end
    first = stamps.size() / 4;
    last = (3 * stamps.size()) / 4;
    ok = 1;
    return int'(((stamps[last] - stamps[first]) * 1000 + (last - first) / 2) / (last - first));
  endfunction

endpackage
