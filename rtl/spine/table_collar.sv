// BIST collar for one table SRAM

module table_collar (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        mbist_mode,

  // Functional access
  input  logic        func_ce,
  input  logic        func_we,
  input  logic [7:0]  func_addr,
  input  logic [63:0] func_wdata,
  output logic [63:0] rd_data,

  // March commands
  input  logic        mb_valid,
  input  logic        mb_write,
  input  logic [7:0]  mb_addr,
  input  logic        mb_data,
  input  logic        mb_compare,
  input  logic        mb_clear,
  output logic        mb_fail
);

  // Bank register
  logic        ce_q;
  logic        we_q;
  logic [7:0]  addr_q;
  logic [63:0] wdata_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ce_q <= 1'b0;
    end else begin
      ce_q <= func_ce;
    end
  end

  always_ff @(posedge clk) begin
    we_q <= func_we;
    addr_q <= func_addr;
    wdata_q <= func_wdata;
  end

  // March command register
  logic       mb_valid_q;
  logic       mb_write_q;
  logic [7:0] mb_addr_q;
  logic       mb_data_q;
  logic       mb_compare_q;
  logic       mb_clear_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mb_valid_q <= 1'b0;
      mb_compare_q <= 1'b0;
      mb_clear_q <= 1'b0;
    end else begin
      mb_valid_q <= mb_valid && mbist_mode;
      mb_compare_q <= mb_valid && mb_compare && !mb_write && mbist_mode;
      mb_clear_q <= mb_clear;
    end
  end

  always_ff @(posedge clk) begin
    mb_write_q <= mb_write;
    mb_addr_q <= mb_addr;
    mb_data_q <= mb_data;
  end

  // Select the SRAM pins
  logic        sram_ce;
  logic        sram_we;
  logic [7:0]  sram_addr;
  logic [63:0] sram_wdata;
  logic [63:0] sram_rdata;

  assign sram_ce = mbist_mode ? mb_valid_q : ce_q;
  assign sram_we = mbist_mode ? mb_write_q : we_q;
  assign sram_addr = mbist_mode ? mb_addr_q : addr_q;
  assign sram_wdata = mbist_mode ? {64{mb_data_q}} : wdata_q;

  sram_256x64 u_sram (
    .clk    (clk),
    .enable (sram_ce),
    .write  (sram_we),
    .addr   (sram_addr),
    .wdata  (sram_wdata),
    .rdata  (sram_rdata)
  );

  // Read data register
  always_ff @(posedge clk) begin
    rd_data <= sram_rdata;
  end

  // Align the compare with the read data register
  logic compare_d1;
  logic compare_d2;
  logic expect_d1;
  logic expect_d2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      compare_d1 <= 1'b0;
      compare_d2 <= 1'b0;
    end else begin
      compare_d1 <= mb_compare_q;
      compare_d2 <= compare_d1;
    end
  end

  always_ff @(posedge clk) begin
    expect_d1 <= mb_data_q;
    expect_d2 <= expect_d1;
  end

  // Sticky fail bit
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mb_fail <= 1'b0;
    end else if (mb_clear_q) begin
      mb_fail <= 1'b0;
    end else if (compare_d2 && (rd_data != {64{expect_d2}})) begin
      mb_fail <= 1'b1;
    end
  end

endmodule
