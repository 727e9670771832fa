// 256x64 single-port SRAM model with plain writes

module fakeram_256x64 (
  output logic [63:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [63:0] mem [0:255];
  logic [63:0] stuck_mask;

  // Select a stuck-at-one cell for the BIST fault test
  // (+sram_stuck=<full instance name of this model>), row 0x5a bit 17
  string stuck_name;

  initial begin
    stuck_mask = '0;
    if ($value$plusargs("sram_stuck=%s", stuck_name)) begin
      if ($sformatf("%m") == stuck_name) begin
        stuck_mask = 64'h1 << 17;
      end
    end
  end

  // Read the old word on a write, as the macro does
  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (addr_in == 8'h5a) begin
        rd_out <= mem[addr_in] | stuck_mask;
      end else begin
        rd_out <= mem[addr_in];
      end
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
    end
  end

endmodule
