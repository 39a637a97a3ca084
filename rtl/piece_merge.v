// Piece merge node

module piece_merge #(
  parameter LOW_WIDTH = 92,
  parameter HIGH_WIDTH = 56,
  parameter OUT_WIDTH = 148
) (
  input                      clk,
  input  [LOW_WIDTH-1:0]     low_bits,
  input  [8:0]               low_length,
  input  [HIGH_WIDTH-1:0]    high_bits,
  input  [8:0]               high_length,
  output reg [OUT_WIDTH-1:0] merged_bits,
  output reg [8:0]           merged_length
);

  function integer bits_for;
    input integer value;
    integer remaining;
    begin
      bits_for = 0;
      for (remaining = value; remaining > 0; remaining = remaining >> 1) begin
        bits_for = bits_for + 1;
      end
    end
  endfunction

  // The low length never exceeds LOW_WIDTH, so only its low bits steer the shift
  localparam SHIFT_BITS = bits_for(LOW_WIDTH);

  wire [SHIFT_BITS-1:0] shift = low_length[SHIFT_BITS-1:0];
  wire [OUT_WIDTH-1:0] low_wide = {{(OUT_WIDTH - LOW_WIDTH){1'b0}}, low_bits};
  wire [OUT_WIDTH-1:0] high_wide = {{(OUT_WIDTH - HIGH_WIDTH){1'b0}}, high_bits};

  // Append the high piece after the low one
  always @(posedge clk) begin
    merged_bits <= low_wide | (high_wide << shift);
    merged_length <= low_length + high_length;
  end

endmodule
