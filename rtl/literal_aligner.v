// Literal aligner

module literal_aligner #(
  parameter LANES = 6
) (
  input                          clk,
  input                          rst_n,
  input                          start,
  input      [2:0]               slot_count,
  input      [1:0]               slot_position,
  input      [7:0]               slot_byte1,
  input      [7:0]               slot_byte2,
  output                         literal_fifo_ce,
  output reg [7:0]               literal_fifo_addr,
  input      [63:0]              literal_fifo_rdata,
  output reg [8*(LANES+2)-1:0]   bytes
);

  reg [1:0] fill;
  reg [2:0] offset;
  reg [3*(LANES+2)-1:0] select_offset;
  reg [63:0] word_before;
  reg [63:0] word_current;
  reg [63:0] word_after;

  // Advance by the literals of the slot
  wire [3:0] offset_sum = {1'b0, offset} + {1'b0, slot_count};
  wire shift = (fill != 2'd0) | offset_sum[3];

  // The read data holds the word after word_after, so one read per shift keeps the window full.
  assign literal_fifo_ce = shift;

  always @(posedge clk) begin
    if (!rst_n) begin
      fill <= 2'd0;
    end else if (start) begin
      fill <= 2'd3;
    end else if (fill != 2'd0) begin
      fill <= fill - 2'd1;
    end
  end

  always @(posedge clk) begin
    if (!rst_n | start) begin
      offset <= 3'd0;
      select_offset <= {(3 * (LANES + 2)){1'b0}};
    end else begin
      offset <= offset_sum[2:0];
      select_offset <= {(LANES + 2){offset_sum[2:0]}};
    end
  end

  always @(posedge clk) begin
    if (start)
      literal_fifo_addr <= 8'd0;
    else if (shift)
      literal_fifo_addr <= literal_fifo_addr + 8'd1;
  end

  // Slide the window by one word
  always @(posedge clk) begin
    if (shift) begin
      word_before <= word_current;
      word_current <= word_after;
      word_after <= literal_fifo_rdata;
    end
  end

  // Each output byte has its own copy of the offset to keep the select fanout low.
  wire [191:0] window = {word_after, word_current, word_before};
  wire [7:0] second_previous = window[8 * (6 + select_offset[2:0]) +: 8];
  wire [7:0] previous = window[8 * (7 + select_offset[5:3]) +: 8];
  reg [8*LANES-1:0] literals;
  reg [4:0] index;
  integer j;

  // Pick the literals and the two bytes before them
  always @(*) begin
    for (j = 0; j < LANES; j = j + 1) begin
      index = j[4:0] + 5'd8 + {2'd0, select_offset[3 * (j + 2) +: 3]};
      literals[8 * j +: 8] = window[8 * index +: 8];
    end
  end

  always @(posedge clk) begin
    if (slot_position == 2'd2)
      bytes[7:0] <= second_previous;
    else if (slot_position == 2'd1)
      bytes[7:0] <= slot_byte1;
    else
      bytes[7:0] <= slot_byte2;
    if (slot_position == 2'd0)
      bytes[15:8] <= slot_byte1;
    else
      bytes[15:8] <= previous;
    bytes[8*(LANES+2)-1:16] <= literals;
  end

endmodule
