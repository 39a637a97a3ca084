// Literal lane

module literal_lane #(
  parameter INDEX = 0
) (
  input              clk,
  input      [2:0]   slot_count,
  input              slot_switch,
  input      [12:0]  slot_switch_offset,
  input      [7:0]   second_previous,
  input      [7:0]   previous,
  input      [7:0]   literal,
  input      [2:0]   type_before,
  input      [2:0]   type_after,
  input      [15:0]  context_modes,
  input      [40:0]  switch_bits,
  input      [5:0]   switch_length,
  output             map_ce,
  output     [5:0]   map_addr,
  input      [27:0]  map_rdata,
  output             code_ce,
  output     [7:0]   code_addr,
  input      [127:0] code_rdata,
  output reg [55:0]  lane_bits,
  output reg [5:0]   lane_len
);

  localparam [12:0] POSITION = INDEX[12:0];
  localparam [2:0] LANE = INDEX[2:0];

  // Stage 2
  reg active_stage2;
  reg after_stage2;
  reg switch_stage2;

  // Stage 3
  reg active_stage3;
  reg switch_stage3;
  reg [2:0] type_stage3;
  reg [5:0] context_stage3;
  reg [7:0] literal_stage3;

  // Stage 4
  reg active_stage4;
  reg switch_stage4;
  reg [2:0] type_stage4;

  // Stage 5
  reg active_stage5;
  reg switch_stage5;
  reg [14:0] code_bits;
  reg [3:0] code_length;

  // Place the lane against the switch
  wire offset_negative = slot_switch_offset[12];
  wire reached = offset_negative | (slot_switch_offset <= POSITION);

  always @(posedge clk) begin
    active_stage2 <= slot_count > LANE;
    after_stage2 <= slot_switch & reached;
    switch_stage2 <= slot_switch & (slot_switch_offset == POSITION);
  end

  // Take the type, its mode and the context
  wire [2:0] literal_type = after_stage2 ? type_after : type_before;
  wire [1:0] mode = context_modes[2 * literal_type +: 2];
  wire [5:0] literal_context;

  context_lut u_context (
    .previous        (previous),
    .before_previous (second_previous),
    .mode            (mode),
    .literal_context (literal_context)
  );

  always @(posedge clk) begin
    active_stage3 <= active_stage2;
    switch_stage3 <= switch_stage2;
    type_stage3 <= literal_type;
    context_stage3 <= literal_context;
    literal_stage3 <= literal;
  end

  // Read the context map and the literal codes
  assign map_ce = active_stage3;
  assign map_addr = context_stage3;
  assign code_ce = active_stage3;
  assign code_addr = literal_stage3;

  always @(posedge clk) begin
    active_stage4 <= active_stage3;
    switch_stage4 <= switch_stage3;
    type_stage4 <= type_stage3;
  end

  // Select the tree, then its code
  reg [2:0] tree;
  reg [18:0] entry;

  always @(*) begin
    case (type_stage4)
      3'd0:    tree = map_rdata[2:0];
      3'd1:    tree = map_rdata[5:3];
      3'd2:    tree = map_rdata[8:6];
      3'd3:    tree = map_rdata[11:9];
      3'd4:    tree = map_rdata[14:12];
      3'd5:    tree = map_rdata[17:15];
      3'd6:    tree = map_rdata[20:18];
      default: tree = map_rdata[23:21];
    endcase
  end

  always @(*) begin
    case (tree)
      3'd0:    entry = {code_rdata[19:16], code_rdata[14:0]};
      3'd1:    entry = {code_rdata[39:36], code_rdata[34:20]};
      3'd2:    entry = {code_rdata[59:56], code_rdata[54:40]};
      3'd3:    entry = {code_rdata[79:76], code_rdata[74:60]};
      3'd4:    entry = {code_rdata[99:96], code_rdata[94:80]};
      default: entry = {code_rdata[119:116], code_rdata[114:100]};
    endcase
  end

  always @(posedge clk) begin
    active_stage5 <= active_stage4;
    switch_stage5 <= switch_stage4;
    code_bits <= entry[14:0];
    code_length <= entry[18:15];
  end

  // Put the switch ahead of the code
  wire [55:0] shifted_code = {41'd0, code_bits} << switch_length;

  always @(posedge clk) begin
    if (!active_stage5) begin
      lane_bits <= 56'd0;
      lane_len <= 6'd0;
    end else if (switch_stage5) begin
      lane_bits <= {15'd0, switch_bits} | shifted_code;
      lane_len <= switch_length + {2'd0, code_length};
    end else begin
      lane_bits <= {41'd0, code_bits};
      lane_len <= {2'd0, code_length};
    end
  end

endmodule
