// Distance cache and distance symbol

module distance_cache (
  input             clk,
  input             start,
  input      [87:0] distances,
  input             word_start,
  input             command,
  input      [21:0] distance,
  output            repeat_last,
  output reg [5:0]  symbol,
  output reg [20:0] extra,
  output reg [4:0]  extra_length
);

  reg [21:0] last;
  reg [21:0] second;
  reg [21:0] third;
  reg [21:0] fourth;

  // Stage 2 of the word
  reg equal_last;
  reg equal_second;
  reg equal_third;
  reg equal_fourth;
  reg near_last;
  reg near_second;
  reg [2:0] step_last;
  reg [2:0] step_second;
  reg [22:0] plus;

  // Stage 3 of the word
  reg explicit;
  reg [4:0] extra_bits;
  reg [20:0] plus_low;

  // Compare the distance with the cache
  wire [22:0] from_last = {1'b0, distance} - {1'b0, last};
  wire [22:0] from_second = {1'b0, distance} - {1'b0, second};
  wire within_last = ((from_last[22:2] == 21'd0) | (&from_last[22:2])) & (from_last[1:0] != 2'd0);
  wire within_second = ((from_second[22:2] == 21'd0) | (&from_second[22:2])) & (from_second[1:0] != 2'd0);
  wire same_as_last = distance == last;
  wire push = word_start & command & (distance != 22'd0) & ~same_as_last;

  assign repeat_last = same_as_last;

  // Shift the cache on a new distance
  always @(posedge clk) begin
    if (start) begin
      last <= distances[21:0];
      second <= distances[43:22];
      third <= distances[65:44];
      fourth <= distances[87:66];
    end else if (push) begin
      last <= distance;
      second <= last;
      third <= second;
      fourth <= third;
    end
  end

  // Hold the comparisons of the word
  always @(posedge clk) begin
    if (word_start) begin
      equal_last <= same_as_last;
      equal_second <= distance == second;
      equal_third <= distance == third;
      equal_fourth <= distance == fourth;
      near_last <= within_last;
      near_second <= within_second;
      step_last <= from_last[2:0];
      step_second <= from_second[2:0];
      plus <= {1'b0, distance} + 23'd3;
    end
  end

  // Order the steps -1, +1, -2, +2, -3, +3
  function [3:0] near_symbol;
    input [2:0] step;
    begin
      case (step)
        3'b111:  near_symbol = 4'd0;
        3'b001:  near_symbol = 4'd1;
        3'b110:  near_symbol = 4'd2;
        3'b010:  near_symbol = 4'd3;
        3'b101:  near_symbol = 4'd4;
        default: near_symbol = 4'd5;
      endcase
    end
  endfunction

  reg [22:0] higher;
  reg [4:0] position;
  reg below;
  integer i;

  // Find the leading one of distance plus 3
  always @(*) begin
    higher[22] = 1'b0;
    for (i = 21; i >= 0; i = i - 1)
      higher[i] = higher[i + 1] | plus[i + 1];
  end

  always @(*) begin
    position = 5'd0;
    below = 1'b0;
    for (i = 2; i < 23; i = i + 1) begin
      if (plus[i] & ~higher[i]) begin
        position = position | i[4:0];
        below = below | plus[i - 1];
      end
    end
  end

  // Choose the symbol by the first rule that holds
  always @(posedge clk) begin
    explicit <= 1'b0;
    if (equal_last)
      symbol <= 6'd0;
    else if (equal_second)
      symbol <= 6'd1;
    else if (near_last)
      symbol <= {2'd0, near_symbol(step_last)} + 6'd4;
    else if (near_second)
      symbol <= {2'd0, near_symbol(step_second)} + 6'd10;
    else if (equal_third)
      symbol <= 6'd2;
    else if (equal_fourth)
      symbol <= 6'd3;
    else begin
      symbol <= {position, below} + 6'd12;
      explicit <= 1'b1;
    end
    extra_bits <= position - 5'd1;
    plus_low <= plus[20:0];
  end

  reg [20:0] mask;

  // Keep the low bits of an explicit distance
  always @(*) begin
    for (i = 0; i < 21; i = i + 1)
      mask[i] = i < extra_bits;
  end

  always @(posedge clk) begin
    extra <= explicit ? (plus_low & mask) : 21'd0;
    extra_length <= explicit ? extra_bits : 5'd0;
  end

endmodule
