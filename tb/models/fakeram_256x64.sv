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

  // Stuck-at-one cell for BIST tests, row 0x5a bit 17
  string stuck_list;
  string own_name;
  int    stuck_reads;
  int    first;

  // Drop escapes and spaces, so that a netlist's flat name matches the RTL path
  function automatic string plain_name(string name);
    string result;
    result = "";
    for (int i = 0; i < name.len(); i++) begin
      if (name[i] != "\\" && name[i] != " ") begin
        result = {result, name.substr(i, i)};
      end
    end
    return result;
  endfunction

  // Select the cell when this instance is in the comma-separated +sram_stuck list.
  // With +sram_stuck_reads=N the cell reads correctly after its first N reads of the row,
  // so that a second BIST pass finds it clean.
  initial begin
    own_name = plain_name($sformatf("%m"));
    stuck_mask = '0;
    stuck_reads = -1;
    void'($value$plusargs("sram_stuck_reads=%d", stuck_reads));
    if ($value$plusargs("sram_stuck=%s", stuck_list)) begin
      first = 0;
      for (int i = 0; i <= stuck_list.len(); i++) begin
        if (i == stuck_list.len() || stuck_list[i] == ",") begin
          if (i > first && plain_name(stuck_list.substr(first, i - 1)) == own_name) begin
            stuck_mask = 64'h1 << 17;
          end
          first = i + 1;
        end
      end
    end
  end

  // Read the old word on a write, as the macro does
  always @(posedge clk) begin
    if (ce_in) begin
      if (addr_in == 8'h5a) begin
        rd_out <= mem[addr_in] | stuck_mask;
        if (!we_in && stuck_reads > 0) begin
          stuck_reads <= stuck_reads - 1;
        end
        if (!we_in && stuck_reads == 1) begin
          stuck_mask <= '0;
        end
      end else begin
        rd_out <= mem[addr_in];
      end
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
    end
  end

endmodule
