// Descriptor tables

module table_store (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        mbist_mode,
  input  logic        active_table,

  // Walker read port, data valid four cycles after the request
  input  logic        rd_valid,
  input  logic [7:0]  rd_addr,
  output logic        rd_data_valid,
  output logic [63:0] rd_data,

  // Shadow port
  input  logic        sh_valid,
  input  logic        sh_write,
  input  logic [7:0]  sh_addr,
  input  logic [63:0] sh_wdata,
  output logic        sh_rsp_valid,
  output logic [63:0] sh_rdata,

  // March commands
  input  logic        mb_valid,
  input  logic        mb_write,
  input  logic [7:0]  mb_addr,
  input  logic        mb_data,
  input  logic        mb_compare,
  input  logic        mb_clear,
  output logic [1:0]  mb_fail
);

  logic [1:0][63:0] table_rdata;
  logic [2:0]       rd_pipe;
  logic [2:0]       sh_pipe;

  // Collars, active table read by the walker
  for (genvar t = 0; t < 2; t++) begin : g_table
    logic is_active;

    assign is_active = (active_table == t[0]);

    table_collar u_collar (
      .clk        (clk),
      .rst_n      (rst_n),
      .mbist_mode (mbist_mode),
      .func_ce    (is_active ? rd_valid : sh_valid),
      .func_we    (is_active ? 1'b0 : sh_write),
      .func_addr  (is_active ? rd_addr : sh_addr),
      .func_wdata (sh_wdata),
      .rd_data    (table_rdata[t]),
      .mb_valid   (mb_valid),
      .mb_write   (mb_write),
      .mb_addr    (mb_addr),
      .mb_data    (mb_data),
      .mb_compare (mb_compare),
      .mb_clear   (mb_clear),
      .mb_fail    (mb_fail[t])
    );
  end

  // Track requests through bank register, SRAM and read register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_pipe <= '0;
      sh_pipe <= '0;
      rd_data_valid <= 1'b0;
      sh_rsp_valid <= 1'b0;
    end else begin
      rd_pipe <= {rd_pipe[1:0], rd_valid};
      sh_pipe <= {sh_pipe[1:0], sh_valid};
      rd_data_valid <= rd_pipe[2];
      sh_rsp_valid <= sh_pipe[2];
    end
  end

  // Return registers
  always_ff @(posedge clk) begin
    rd_data <= table_rdata[active_table];
    sh_rdata <= table_rdata[!active_table];
  end

endmodule
