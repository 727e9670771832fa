// Staging SRAM with its read access time

module fakeram_256x64_timed #(
  parameter realtime ACCESS = 0.218ns
) (
  output logic [63:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [63:0] read_data;

  fakeram_256x64 u_model (
    .rd_out  (read_data),
    .addr_in (addr_in),
    .we_in   (we_in),
    .wd_in   (wd_in),
    .clk     (clk),
    .ce_in   (ce_in)
  );

  // Delay read data by the access time of the Liberty view, since the model has no specify block
  always @(read_data) rd_out <= #ACCESS read_data;

endmodule
