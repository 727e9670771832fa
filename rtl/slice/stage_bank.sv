// Staging bank with BIST collar

module stage_bank (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_se,
  input  logic        test_mbist_mode,

  input  logic        req_valid,
  input  logic        req_write,
  input  logic [7:0]  req_addr,
  input  logic [63:0] req_wdata,
  output logic [63:0] rd_data,

  input  logic        bist_valid,
  input  logic        bist_write,
  input  logic [7:0]  bist_addr,
  input  logic        bist_data,
  input  logic        bist_compare,
  input  logic        bist_clear,
  output logic        bist_fail
);

  logic        bank_enable;
  logic        bank_write;
  logic [7:0]  bank_addr;
  logic [63:0] bank_wdata;

  logic        collar_enable;
  logic        collar_write;
  logic [7:0]  collar_addr;
  logic        collar_data;
  logic        collar_check;
  logic        collar_clear;

  logic        sram_enable;
  logic        sram_write;
  logic [7:0]  sram_addr;
  logic [63:0] sram_wdata;
  logic [63:0] sram_rdata;

  logic        check_sram;
  logic        expect_sram;
  logic        clear_sram;
  logic        check_read;
  logic        expect_read;
  logic        clear_read;
  logic        mismatch;

  logic        request_clk;
  logic        read_clk;
  logic        accessed;

  // Capture the granted access at C0
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_enable <= 1'b0;
    end else begin
      bank_enable <= req_valid;
    end
  end

  // Load the request fields only with a request
  clock_gate u_request_gate (
    .clk_in      (clk),
    .enable      (req_valid),
    .test_enable (test_se),
    .clk_out     (request_clk)
  );

  always_ff @(posedge request_clk) begin
    bank_write <= req_write;
    bank_addr <= req_addr;
    bank_wdata <= req_wdata;
  end

  // Capture the March operation
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      collar_enable <= 1'b0;
      collar_check <= 1'b0;
      collar_clear <= 1'b0;
    end else begin
      collar_enable <= bist_valid;
      collar_check <= bist_valid && !bist_write && bist_compare && test_mbist_mode;
      collar_clear <= bist_clear;
    end
  end

  always_ff @(posedge clk) begin
    collar_write <= bist_valid && bist_write;
    collar_addr <= bist_addr;
    collar_data <= bist_data;
  end

  // Select the collar in BIST mode
  assign sram_enable = test_mbist_mode ? collar_enable : bank_enable;
  assign sram_write = test_mbist_mode ? collar_write : bank_write;
  assign sram_addr = test_mbist_mode ? collar_addr : bank_addr;
  assign sram_wdata = test_mbist_mode ? {64{collar_data}} : bank_wdata;

  sram_256x64 u_sram (
    .clk    (clk),
    .enable (sram_enable),
    .write  (sram_write),
    .addr   (sram_addr),
    .wdata  (sram_wdata),
    .rdata  (sram_rdata)
  );

  // Register read data at C2, only after an access, since the SRAM's output holds between accesses
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accessed <= 1'b0;
    end else begin
      accessed <= sram_enable;
    end
  end

  clock_gate u_read_gate (
    .clk_in      (clk),
    .enable      (accessed),
    .test_enable (test_se),
    .clk_out     (read_clk)
  );

  always_ff @(posedge read_clk) begin
    rd_data <= sram_rdata;
  end

  // Align the compare with the read data register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_sram <= 1'b0;
      clear_sram <= 1'b0;
      check_read <= 1'b0;
      clear_read <= 1'b0;
    end else begin
      check_sram <= collar_check;
      clear_sram <= collar_clear;
      check_read <= check_sram;
      clear_read <= clear_sram;
    end
  end

  always_ff @(posedge clk) begin
    expect_sram <= collar_data;
    expect_read <= expect_sram;
  end

  // Keep the sticky fail bit
  assign mismatch = expect_read ? !(&rd_data) : |rd_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_fail <= 1'b0;
    end else begin
      bist_fail <= (bist_fail && !clear_read) || (check_read && mismatch);
    end
  end

endmodule
