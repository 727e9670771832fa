// Lowest set bit of 48

module lowest_set48 (
  input  logic [47:0] bits,
  output logic        any,
  output logic [5:0]  index
);

  logic [5:0] group_any;
  logic [2:0] group_index;
  logic [7:0] group_bits;
  logic [2:0] bit_index;

  // Find the lowest group with a set bit
  always_comb begin
    for (int g = 0; g < 6; g++) begin
      group_any[g] = |bits[8*g +: 8];
    end
    group_index = 3'd0;
    for (int g = 5; g >= 0; g--) begin
      if (group_any[g]) begin
        group_index = 3'(g);
      end
    end
  end

  // Find the lowest set bit inside that group
  always_comb begin
    group_bits = '0;
    for (int g = 0; g < 6; g++) begin
      if (group_index == 3'(g)) begin
        group_bits = bits[8*g +: 8];
      end
    end
    bit_index = 3'd0;
    for (int i = 7; i >= 0; i--) begin
      if (group_bits[i]) begin
        bit_index = 3'(i);
      end
    end
  end

  assign any = |group_any;
  assign index = {group_index, bit_index};

endmodule
