// Slice BIST command fan-out

module slice_bist
  import a2a_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,

  input  logic                            mb_valid,
  input  logic                            mb_write,
  input  logic [ROW_W-1:0]                mb_addr,
  input  logic                            mb_data,
  input  logic                            mb_compare,
  input  logic                            mb_clear,
  output logic [NUM_BANKS-1:0]            mb_fail,

  output logic [NUM_BANKS-1:0]            bist_valid,
  output logic [NUM_BANKS-1:0]            bist_write,
  output logic [NUM_BANKS-1:0][ROW_W-1:0] bist_addr,
  output logic [NUM_BANKS-1:0]            bist_data,
  output logic [NUM_BANKS-1:0]            bist_compare,
  output logic [NUM_BANKS-1:0]            bist_clear,
  input  logic [NUM_BANKS-1:0]            bist_fail
);

  logic             command_valid;
  logic             command_write;
  logic [ROW_W-1:0] command_addr;
  logic             command_data;
  logic             command_compare;
  logic             command_clear;

  // Register the command
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command_valid <= 1'b0;
      command_clear <= 1'b0;
    end else begin
      command_valid <= mb_valid;
      command_clear <= mb_clear;
    end
  end

  always_ff @(posedge clk) begin
    command_write <= mb_write;
    command_addr <= mb_addr;
    command_data <= mb_data;
    command_compare <= mb_compare;
  end

  // Copy it once for each collar
  for (genvar b = 0; b < NUM_BANKS; b++) begin : gen_collar
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        bist_valid[b] <= 1'b0;
        bist_clear[b] <= 1'b0;
      end else begin
        bist_valid[b] <= command_valid;
        bist_clear[b] <= command_clear;
      end
    end

    always_ff @(posedge clk) begin
      bist_write[b] <= command_write;
      bist_addr[b] <= command_addr;
      bist_data[b] <= command_data;
      bist_compare[b] <= command_compare;
    end
  end

  // Gather the fail bits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mb_fail <= '0;
    end else begin
      mb_fail <= bist_fail;
    end
  end

endmodule
