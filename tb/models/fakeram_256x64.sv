// 256x64 single-port SRAM model with plain writes

module fakeram_256x64 (
  output logic [63:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  localparam int STUCK_ROW = 8'h5a;
  localparam int STUCK_BIT = 17;

  logic [63:0] mem [0:255];

  // Stuck-at-one cell for BIST tests, row 0x5a bit 17
  string own_name;
  int    own_index;
  bit    stuck_first;
  bit    stuck_later;
  int    stuck_reads;
  int    row_reads;
  string list;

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

  // Number that follows a marker in a name, skipping the brackets or escapes between them; -1 if absent
  function automatic int number_after(string name, string marker);
    int value;
    int i;
    for (int start = 0; start + marker.len() <= name.len(); start++) begin
      if (name.substr(start, start + marker.len() - 1) == marker) begin
        i = start + marker.len();
        while (i < name.len() && (name[i] < "0" || name[i] > "9") && i < start + marker.len() + 3) begin
          i++;
        end
        if (i < name.len() && name[i] >= "0" && name[i] <= "9") begin
          value = 0;
          while (i < name.len() && name[i] >= "0" && name[i] <= "9") begin
            value = 10 * value + (name[i] - "0");
            i++;
          end
          return value;
        end
      end
    end
    return -1;
  endfunction

  // Index of this SRAM in the BIST map: 8s + b for bank b of slice s, 32 + t for table t
  function automatic int sram_index(string name);
    int slice_number;
    int bank;
    int table_number;
    slice_number = number_after(name, "u_slice");
    bank = number_after(name, "gen_bank");
    table_number = number_after(name, "g_table");
    if (slice_number >= 0 && bank >= 0) begin
      return 8 * slice_number + bank;
    end
    if (table_number >= 0) begin
      return 32 + table_number;
    end
    return -1;
  endfunction

  // Check whether a comma-separated list names this SRAM, by BIST index, index range (a-b) or path
  function automatic bit listed(string text);
    int first;
    int dash;
    int low;
    int high;
    string item;
    bit numeric;
    first = 0;
    for (int i = 0; i <= text.len(); i++) begin
      if (i == text.len() || text[i] == ",") begin
        if (i > first) begin
          item = text.substr(first, i - 1);
          numeric = 1;
          dash = -1;
          for (int j = 0; j < item.len(); j++) begin
            if (item[j] == "-" && j > 0 && dash < 0) begin
              dash = j;
            end else if (item[j] < "0" || item[j] > "9") begin
              numeric = 0;
            end
          end
          if (numeric) begin
            low = dash < 0 ? item.atoi() : item.substr(0, dash - 1).atoi();
            high = dash < 0 ? low : item.substr(dash + 1, item.len() - 1).atoi();
            if (own_index >= low && own_index <= high) begin
              return 1;
            end
          end else if (plain_name(item) == own_name) begin
            return 1;
          end
        end
        first = i + 1;
      end
    end
    return 0;
  endfunction

  // Select the cell when this SRAM is in +sram_stuck, stuck from the start, or in +sram_stuck_later.
  // With +sram_stuck_reads=N the first group reads correctly after N reads of the row and the second
  // group is stuck for the N reads after those, so that each BIST pass of N reads sees its own faults.
  initial begin
    own_name = plain_name($sformatf("%m"));
    own_index = sram_index(own_name);
    stuck_reads = -1;
    row_reads = 0;
    void'($value$plusargs("sram_stuck_reads=%d", stuck_reads));
    stuck_first = $value$plusargs("sram_stuck=%s", list) && listed(list);
    stuck_later = $value$plusargs("sram_stuck_later=%s", list) && listed(list) && stuck_reads > 0;
  end

  function automatic bit stuck_now(int reads);
    return (stuck_first && (stuck_reads <= 0 || reads < stuck_reads))
           || (stuck_later && reads >= stuck_reads && reads < 2 * stuck_reads);
  endfunction

  // Read the old word on a write, as the macro does
  always @(posedge clk) begin
    if (ce_in) begin
      if (addr_in == 8'(STUCK_ROW) && stuck_now(row_reads)) begin
        rd_out <= mem[addr_in] | (64'h1 << STUCK_BIT);
      end else begin
        rd_out <= mem[addr_in];
      end
      if (addr_in == 8'(STUCK_ROW) && !we_in) begin
        row_reads <= row_reads + 1;
      end
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
    end
  end

endmodule
