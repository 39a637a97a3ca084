// Block switch coder

module block_switch #(
  parameter TYPE_BITS = 3,
  parameter LENGTH_BITS = 12
) (
  input                      clk,
  input                      start,
  input      [TYPE_BITS:0]   type_count,
  input      [719:0]         codes,
  input                      word_start,
  input                      emit,
  input      [TYPE_BITS-1:0] new_type,
  input      [LENGTH_BITS-1:0] length,
  output reg [TYPE_BITS-1:0] type_before,
  output reg [TYPE_BITS-1:0] type_after,
  output reg [5:0]           early_length,
  output reg [40:0]          switch_bits,
  output reg [5:0]           switch_length
);

  reg [TYPE_BITS-1:0] current;
  reg [TYPE_BITS-1:0] previous;

  // Stage 2 of the word
  reg [3:0] symbol_held;
  reg emit_held;
  wire [4:0] count_code;
  wire [LENGTH_BITS-1:0] count_extra;
  wire [4:0] count_extra_length;

  // Stage 3 of the word
  reg emit_stage3;
  reg [14:0] type_code;
  reg [3:0] type_length;
  reg [14:0] count_code_bits;
  reg [3:0] count_length;
  wire [5:0] count_index = {1'b0, count_code} + 6'd10;

  // Stage 4 of the word
  reg emit_stage4;
  reg [29:0] codes_stage4;
  reg [4:0] codes_length_stage4;
  reg [LENGTH_BITS-1:0] extra_stage4;

  // Find the type code symbol
  wire [TYPE_BITS:0] successor = {1'b0, current} + 1'b1;
  wire wraps = successor == type_count;
  wire [TYPE_BITS-1:0] next_in_turn = wraps ? {TYPE_BITS{1'b0}} : successor[TYPE_BITS-1:0];
  wire [3:0] symbol = (new_type == previous) ? 4'd0 :
                      (new_type == next_in_turn) ? 4'd1 :
                      {{(4 - TYPE_BITS){1'b0}}, new_type} + 4'd2;

  // Track the last two types
  always @(posedge clk) begin
    if (start) begin
      current <= {TYPE_BITS{1'b0}};
      previous <= {{(TYPE_BITS - 1){1'b0}}, 1'b1};
    end else if (word_start & emit) begin
      current <= new_type;
      previous <= current;
    end
  end

  // Hold the word's symbol and types
  always @(posedge clk) begin
    if (word_start) begin
      symbol_held <= symbol;
      emit_held <= emit;
      type_before <= current;
      type_after <= emit ? new_type : current;
    end
  end

  length_code #(
    .TABLE (2),
    .WIDTH (LENGTH_BITS)
  ) u_count (
    .clk          (clk),
    .value        (length),
    .code         (count_code),
    .extra        (count_extra),
    .extra_length (count_extra_length)
  );

  // Select both code entries
  always @(posedge clk) begin
    emit_stage3 <= emit_held;
    type_code <= codes[20 * symbol_held +: 15];
    type_length <= codes[20 * symbol_held + 16 +: 4];
    count_code_bits <= codes[20 * count_index +: 15];
    count_length <= codes[20 * count_index + 16 +: 4];
  end

  // Join the type and count codes
  always @(posedge clk) begin
    emit_stage4 <= emit_stage3;
    codes_stage4 <= {15'd0, type_code} | ({15'd0, count_code_bits} << type_length);
    codes_length_stage4 <= {1'b0, type_length} + {1'b0, count_length};
    extra_stage4 <= count_extra;
    early_length <= emit_stage3 ? ({2'd0, type_length} + {2'd0, count_length} + {1'b0, count_extra_length}) : 6'd0;
  end

  // Append the extra bits
  always @(posedge clk) begin
    switch_bits <= emit_stage4 ? ({11'd0, codes_stage4} | ({{(41 - LENGTH_BITS){1'b0}}, extra_stage4} << codes_length_stage4)) : 41'd0;
    switch_length <= early_length;
  end

endmodule
