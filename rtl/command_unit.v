// Command unit

module command_unit #(
  parameter LANES = 6
) (
  input              clk,
  input              rst_n,
  input              start,
  input      [15:0]  command_words,
  input      [87:0]  distances,
  input      [3:0]   literal_types,
  input      [1:0]   command_types,
  input      [1:0]   distance_types,
  input      [47:0]  distance_map,
  input      [2159:0] switch_codes,
  output             cmd_ce,
  output     [7:0]   cmd_addr,
  input      [127:0] cmd_rdata,
  output     [2:0]   insert_copy_ce,
  output     [23:0]  insert_copy_addr,
  input      [191:0] insert_copy_rdata,
  output             distance_ce,
  output     [5:0]   distance_addr,
  input      [255:0] distance_rdata,
  output             slot_valid,
  output             slot_word,
  output             slot_last,
  output             slot_final,
  output     [2:0]   slot_count,
  output     [1:0]   slot_position,
  output             slot_switch,
  output     [12:0]  slot_switch_offset,
  output     [7:0]   slot_byte1,
  output     [7:0]   slot_byte2,
  output     [2:0]   literal_type_before,
  output     [2:0]   literal_type_after,
  output     [40:0]  literal_switch_bits,
  output     [5:0]   literal_switch_length,
  output reg [91:0]  head_bits,
  output reg [6:0]   head_len,
  output reg [76:0]  tail_bits,
  output reg [6:0]   tail_len,
  output             command_limit,
  output             literal_limit
);

  wire [4:0] slot_start;
  wire slot_command_end;
  reg [4:0] start_copy;

  // Start has a large fanout, so the scheduler, the cache, the switch coders
  // and the tail each take a registered copy.
  always @(posedge clk) begin
    if (!rst_n)
      start_copy <= 5'd0;
    else
      start_copy <= {5{start}};
  end

  wire word_command;
  wire [11:0] word_insert;
  wire [15:0] word_copy;
  wire [21:0] word_distance;
  wire [2:0] word_literal_type;
  wire [11:0] word_literal_length;
  wire [1:0] word_command_type;
  wire [8:0] word_command_length;
  wire [1:0] word_distance_type;
  wire [8:0] word_distance_length;

  word_scheduler #(
    .LANES (LANES)
  ) u_scheduler (
    .clk                  (clk),
    .rst_n                (rst_n),
    .start                (start_copy[0]),
    .command_words        (command_words),
    .cmd_ce               (cmd_ce),
    .cmd_addr             (cmd_addr),
    .cmd_rdata            (cmd_rdata),
    .slot_valid           (slot_valid),
    .slot_word            (slot_word),
    .slot_start           (slot_start),
    .slot_last            (slot_last),
    .slot_command_end     (slot_command_end),
    .slot_final           (slot_final),
    .slot_count           (slot_count),
    .slot_position        (slot_position),
    .slot_switch          (slot_switch),
    .slot_switch_offset   (slot_switch_offset),
    .slot_byte1           (slot_byte1),
    .slot_byte2           (slot_byte2),
    .word_command         (word_command),
    .word_insert          (word_insert),
    .word_copy            (word_copy),
    .word_distance        (word_distance),
    .word_literal_type    (word_literal_type),
    .word_literal_length  (word_literal_length),
    .word_command_type    (word_command_type),
    .word_command_length  (word_command_length),
    .word_distance_type   (word_distance_type),
    .word_distance_length (word_distance_length),
    .command_limit        (command_limit),
    .literal_limit        (literal_limit)
  );

  // Decide the form of the command
  wire repeat_last;
  wire [20:0] distance_extra;
  wire [4:0] distance_extra_length;
  wire has_distance = word_command & (word_distance != 22'd0);
  wire insert_small = word_insert < 12'd10;
  wire copy_small = word_copy < 16'd70;
  wire implicit = has_distance & repeat_last & insert_small & copy_small;
  wire distance_emitted = has_distance & ~implicit;

  distance_cache u_distance_cache (
    .clk          (clk),
    .start        (start_copy[1]),
    .distances    (distances),
    .word_start   (slot_start[3]),
    .command      (word_command),
    .distance     (word_distance),
    .repeat_last  (repeat_last),
    .symbol       (distance_addr),
    .extra        (distance_extra),
    .extra_length (distance_extra_length)
  );

  // Code the block switches of the three categories
  wire [1:0] command_type_after;
  wire [5:0] command_switch_early;
  wire [40:0] command_switch_bits;
  wire [5:0] command_switch_length;
  wire [1:0] distance_type_after;
  wire [5:0] distance_switch_early;
  wire [40:0] distance_switch_bits;
  wire [5:0] distance_switch_length;

  block_switch #(
    .TYPE_BITS   (3),
    .LENGTH_BITS (12)
  ) u_literal_switch (
    .clk           (clk),
    .start         (start_copy[2]),
    .type_count    (literal_types),
    .codes         (switch_codes[719:0]),
    .word_start    (slot_start[0]),
    .emit          (slot_switch),
    .new_type      (word_literal_type),
    .length        (word_literal_length),
    .type_before   (literal_type_before),
    .type_after    (literal_type_after),
    .early_length  (),
    .switch_bits   (literal_switch_bits),
    .switch_length (literal_switch_length)
  );

  block_switch #(
    .TYPE_BITS   (2),
    .LENGTH_BITS (9)
  ) u_command_switch (
    .clk           (clk),
    .start         (start_copy[3]),
    .type_count    ({1'b0, command_types}),
    .codes         (switch_codes[1439:720]),
    .word_start    (slot_start[1]),
    .emit          (word_command & (word_command_length != 9'd0)),
    .new_type      (word_command_type),
    .length        (word_command_length),
    .type_before   (),
    .type_after    (command_type_after),
    .early_length  (command_switch_early),
    .switch_bits   (command_switch_bits),
    .switch_length (command_switch_length)
  );

  // A command without a distance code emits no distance switch, and the
  // decoder's distance type stays as it was.
  block_switch #(
    .TYPE_BITS   (2),
    .LENGTH_BITS (9)
  ) u_distance_switch (
    .clk           (clk),
    .start         (start_copy[3]),
    .type_count    ({1'b0, distance_types}),
    .codes         (switch_codes[2159:1440]),
    .word_start    (slot_start[2]),
    .emit          (distance_emitted & (word_distance_length != 9'd0)),
    .new_type      (word_distance_type),
    .length        (word_distance_length),
    .type_before   (),
    .type_after    (distance_type_after),
    .early_length  (distance_switch_early),
    .switch_bits   (distance_switch_bits),
    .switch_length (distance_switch_length)
  );

  // Code the insert and copy lengths
  wire [4:0] insert_code;
  wire [11:0] insert_extra;
  wire [4:0] insert_extra_length;
  wire [4:0] copy_code;
  wire [15:0] copy_extra;
  wire [4:0] copy_extra_length;

  length_code #(
    .TABLE (0),
    .WIDTH (12)
  ) u_insert_length (
    .clk          (clk),
    .value        (word_insert),
    .code         (insert_code),
    .extra        (insert_extra),
    .extra_length (insert_extra_length)
  );

  length_code #(
    .TABLE (1),
    .WIDTH (16)
  ) u_copy_length (
    .clk          (clk),
    .value        (word_copy),
    .code         (copy_code),
    .extra        (copy_extra),
    .extra_length (copy_extra_length)
  );

  // Stage 2 of the word
  reg start_stage2;
  reg last_stage2;
  reg end_stage2;
  reg command_stage2;
  reg implicit_stage2;
  reg emitted_stage2;
  reg [1:0] distance_context;

  always @(posedge clk) begin
    if (!rst_n) begin
      start_stage2 <= 1'b0;
      last_stage2 <= 1'b0;
      end_stage2 <= 1'b0;
    end else begin
      start_stage2 <= slot_start[4];
      last_stage2 <= slot_valid & slot_last;
      end_stage2 <= slot_valid & slot_command_end;
    end
  end

  always @(posedge clk) begin
    if (slot_start[4]) begin
      command_stage2 <= word_command;
      implicit_stage2 <= implicit;
      emitted_stage2 <= distance_emitted;
    end
    if (word_copy == 16'd2)
      distance_context <= 2'd0;
    else if (word_copy == 16'd3)
      distance_context <= 2'd1;
    else if (word_copy == 16'd4)
      distance_context <= 2'd2;
    else
      distance_context <= 2'd3;
  end

  // Stage 3 of the word
  reg start_stage3;
  reg last_stage3;
  reg end_stage3;
  reg command_stage3;
  reg emitted_stage3;
  reg [9:0] symbol;
  reg [1:0] command_type_stage3;
  reg [3:0] distance_tree_stage3;
  reg [3:0] symbol_base;

  // Place the insert-and-copy symbol in its cell
  always @(*) begin
    if (implicit_stage2)
      symbol_base = copy_code[3] ? 4'd1 : 4'd0;
    else begin
      case ({insert_code[4:3], copy_code[4:3]})
        4'b0000: symbol_base = 4'd2;
        4'b0001: symbol_base = 4'd3;
        4'b0010: symbol_base = 4'd6;
        4'b0100: symbol_base = 4'd4;
        4'b0101: symbol_base = 4'd5;
        4'b0110: symbol_base = 4'd8;
        4'b1000: symbol_base = 4'd7;
        4'b1001: symbol_base = 4'd9;
        default: symbol_base = 4'd10;
      endcase
    end
  end

  wire [3:0] tree_index = {distance_type_after, distance_context};

  always @(posedge clk) begin
    if (!rst_n) begin
      start_stage3 <= 1'b0;
      last_stage3 <= 1'b0;
      end_stage3 <= 1'b0;
    end else begin
      start_stage3 <= start_stage2;
      last_stage3 <= last_stage2;
      end_stage3 <= end_stage2;
    end
  end

  always @(posedge clk) begin
    command_stage3 <= command_stage2;
    emitted_stage3 <= emitted_stage2;
    symbol <= {symbol_base, insert_code[2:0], copy_code[2:0]};
    command_type_stage3 <= command_type_after;
    distance_tree_stage3 <= distance_map[4 * tree_index +: 4];
  end

  // Read the insert-and-copy code and the distance code
  // Only the first slot of a word reads, and the later slots use the read data
  // that the SRAMs hold while not enabled.
  assign insert_copy_ce[0] = start_stage3 & command_stage3 & (symbol[9:8] == 2'd0);
  assign insert_copy_ce[1] = start_stage3 & command_stage3 & (symbol[9:8] == 2'd1);
  assign insert_copy_ce[2] = start_stage3 & command_stage3 & (symbol[9:8] == 2'd2);
  assign insert_copy_addr = {3{symbol[7:0]}};
  assign distance_ce = start_stage3 & emitted_stage3;

  // Stage 4 of the word
  reg start_stage4;
  reg last_stage4;
  reg end_stage4;
  reg command_stage4;
  reg emitted_stage4;
  reg [1:0] table_stage4;
  reg [1:0] command_type_stage4;
  reg [3:0] distance_tree_stage4;
  reg [27:0] lengths_extra;
  reg [5:0] lengths_extra_length;

  always @(posedge clk) begin
    if (!rst_n) begin
      start_stage4 <= 1'b0;
      last_stage4 <= 1'b0;
      end_stage4 <= 1'b0;
    end else begin
      start_stage4 <= start_stage3;
      last_stage4 <= last_stage3;
      end_stage4 <= end_stage3;
    end
  end

  // Join the insert and copy extra bits
  always @(posedge clk) begin
    command_stage4 <= command_stage3;
    emitted_stage4 <= emitted_stage3;
    table_stage4 <= symbol[9:8];
    command_type_stage4 <= command_type_stage3;
    distance_tree_stage4 <= distance_tree_stage3;
    lengths_extra <= {16'd0, insert_extra} | ({12'd0, copy_extra} << insert_extra_length);
    lengths_extra_length <= {1'b0, insert_extra_length} + {1'b0, copy_extra_length};
  end

  // Stage 5 of the word
  reg start_stage5;
  reg last_stage5;
  reg end_stage5;
  reg command_stage5;
  reg emitted_stage5;
  reg [14:0] insert_copy_bits;
  reg [3:0] insert_copy_length;
  reg [14:0] distance_bits;
  reg [3:0] distance_length;
  reg [65:0] head_rest;
  reg [6:0] head_rest_length;
  reg [58:0] tail_rest;
  reg [6:0] tail_rest_length;
  reg [18:0] insert_copy_entry;
  reg [18:0] distance_entry;

  // Select the entry of the command block type
  always @(*) begin
    case ({table_stage4, command_type_stage4})
      4'b0000: insert_copy_entry = {insert_copy_rdata[19:16], insert_copy_rdata[14:0]};
      4'b0001: insert_copy_entry = {insert_copy_rdata[39:36], insert_copy_rdata[34:20]};
      4'b0010: insert_copy_entry = {insert_copy_rdata[59:56], insert_copy_rdata[54:40]};
      4'b0100: insert_copy_entry = {insert_copy_rdata[83:80], insert_copy_rdata[78:64]};
      4'b0101: insert_copy_entry = {insert_copy_rdata[103:100], insert_copy_rdata[98:84]};
      4'b0110: insert_copy_entry = {insert_copy_rdata[123:120], insert_copy_rdata[118:104]};
      4'b1000: insert_copy_entry = {insert_copy_rdata[147:144], insert_copy_rdata[142:128]};
      4'b1001: insert_copy_entry = {insert_copy_rdata[167:164], insert_copy_rdata[162:148]};
      4'b1010: insert_copy_entry = {insert_copy_rdata[187:184], insert_copy_rdata[182:168]};
      default: insert_copy_entry = 19'd0;
    endcase
  end

  // Select the entry of the distance tree
  always @(*) begin
    case (distance_tree_stage4)
      4'd0:    distance_entry = {distance_rdata[19:16], distance_rdata[14:0]};
      4'd1:    distance_entry = {distance_rdata[39:36], distance_rdata[34:20]};
      4'd2:    distance_entry = {distance_rdata[59:56], distance_rdata[54:40]};
      4'd3:    distance_entry = {distance_rdata[79:76], distance_rdata[74:60]};
      4'd4:    distance_entry = {distance_rdata[99:96], distance_rdata[94:80]};
      4'd5:    distance_entry = {distance_rdata[119:116], distance_rdata[114:100]};
      4'd6:    distance_entry = {distance_rdata[139:136], distance_rdata[134:120]};
      4'd7:    distance_entry = {distance_rdata[159:156], distance_rdata[154:140]};
      4'd8:    distance_entry = {distance_rdata[179:176], distance_rdata[174:160]};
      4'd9:    distance_entry = {distance_rdata[199:196], distance_rdata[194:180]};
      4'd10:   distance_entry = {distance_rdata[219:216], distance_rdata[214:200]};
      default: distance_entry = {distance_rdata[239:236], distance_rdata[234:220]};
    endcase
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      start_stage5 <= 1'b0;
      last_stage5 <= 1'b0;
      end_stage5 <= 1'b0;
    end else begin
      start_stage5 <= start_stage4;
      last_stage5 <= last_stage4;
      end_stage5 <= end_stage4;
    end
  end

  // Move the extra bits past the switches
  always @(posedge clk) begin
    command_stage5 <= command_stage4;
    emitted_stage5 <= emitted_stage4;
    insert_copy_bits <= insert_copy_entry[14:0];
    insert_copy_length <= insert_copy_entry[18:15];
    distance_bits <= distance_entry[14:0];
    distance_length <= distance_entry[18:15];
    head_rest <= {38'd0, lengths_extra} << command_switch_early;
    head_rest_length <= {1'b0, command_switch_early} + {1'b0, lengths_extra_length};
    tail_rest <= {38'd0, distance_extra} << distance_switch_early;
    tail_rest_length <= {1'b0, distance_switch_early} + {2'd0, distance_extra_length};
  end

  // Assemble the head and the tail
  wire [91:0] head_code = {77'd0, insert_copy_bits} << command_switch_length;
  wire [91:0] head_extra = {26'd0, head_rest} << insert_copy_length;
  wire [76:0] tail_code = {62'd0, distance_bits} << distance_switch_length;
  wire [76:0] tail_extra = {18'd0, tail_rest} << distance_length;
  wire [76:0] tail_code_bits = {36'd0, distance_switch_bits} | tail_code | tail_extra;
  wire [6:0] tail_code_len = tail_rest_length + {3'd0, distance_length};

  always @(posedge clk) begin
    if (start_stage5 & command_stage5) begin
      head_bits <= {51'd0, command_switch_bits} | head_code | head_extra;
      head_len <= head_rest_length + {3'd0, insert_copy_length};
    end else begin
      head_bits <= 92'd0;
      head_len <= 7'd0;
    end
  end

  // The tail is ready at the last slot of the command word, but the literals
  // of its switch words come first, so hold it until the command ends.
  reg [76:0] tail_held;
  reg [6:0] tail_held_len;
  wire tail_ready = last_stage5 & command_stage5 & emitted_stage5;

  always @(posedge clk) begin
    if (start_copy[4] | (last_stage5 & command_stage5 & ~emitted_stage5)) begin
      tail_held <= 77'd0;
      tail_held_len <= 7'd0;
    end else if (tail_ready) begin
      tail_held <= tail_code_bits;
      tail_held_len <= tail_code_len;
    end
  end

  // Emit the tail with the last literals of the command
  always @(posedge clk) begin
    if (end_stage5 & tail_ready) begin
      tail_bits <= tail_code_bits;
      tail_len <= tail_code_len;
    end else if (end_stage5 & ~command_stage5) begin
      tail_bits <= tail_held;
      tail_len <= tail_held_len;
    end else begin
      tail_bits <= 77'd0;
      tail_len <= 7'd0;
    end
  end

endmodule
