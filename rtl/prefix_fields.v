// Prefix mask fields

module prefix_fields (
  input  [9:0]  count,
  output [79:0] fields
);

  reg [7:0]  block_below;
  reg [7:0]  block_equal;
  reg [7:0]  group_below;
  reg [7:0]  group_equal;
  reg [7:0]  bit_below;
  reg [63:0] inner;

  integer a;
  integer b;
  integer c;

  // Compare the count field by field
  // Bit 64a+b of the mask is block_below[a] | block_equal[a] & inner[b].
  // The caller registers these 80 fields and expands them to 512 bits
  // with one gate a bit in the next stage.
  always @(*) begin
    for (a = 0; a < 8; a = a + 1) begin
      block_below[a] = count[9] || (a[2:0] < count[8:6]);
      block_equal[a] = !count[9] && (a[2:0] == count[8:6]);
      group_below[a] = a[2:0] < count[5:3];
      group_equal[a] = a[2:0] == count[5:3];
      bit_below[a] = a[2:0] < count[2:0];
    end
    for (b = 0; b < 8; b = b + 1) begin
      for (c = 0; c < 8; c = c + 1) begin
        inner[8*b+c] = group_below[b] || (group_equal[b] && bit_below[c]);
      end
    end
  end

  assign fields = {inner, block_equal, block_below};

endmodule
