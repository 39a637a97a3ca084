// Command word scheduler

module word_scheduler #(
  parameter LANES = 6
) (
  input             clk,
  input             rst_n,
  input             start,
  input      [15:0] command_words,
  output            cmd_ce,
  output reg [7:0]  cmd_addr,
  input      [127:0] cmd_rdata,
  output reg        slot_valid,
  output reg        slot_word,
  output reg [4:0]  slot_start,
  output reg        slot_last,
  output reg        slot_command_end,
  output reg        slot_final,
  output reg [2:0]  slot_count,
  output reg [1:0]  slot_position,
  output reg        slot_switch,
  output reg [12:0] slot_switch_offset,
  output reg [7:0]  slot_byte1,
  output reg [7:0]  slot_byte2,
  output reg        word_command,
  output reg [11:0] word_insert,
  output reg [15:0] word_copy,
  output reg [21:0] word_distance,
  output reg [2:0]  word_literal_type,
  output reg [11:0] word_literal_length,
  output reg [1:0]  word_command_type,
  output reg [8:0]  word_command_length,
  output reg [1:0]  word_distance_type,
  output reg [8:0]  word_distance_length,
  output reg        command_limit,
  output reg        literal_limit
);

  localparam [11:0] LANE_COUNT = LANES[11:0];
  localparam [2:0] FULL_SLOT = LANES[2:0];

  reg running;
  reg [1:0] fill;
  reg first;
  reg last;
  reg current_empty;
  reg final_word;
  reg [8:0] words_left;
  reg [11:0] remaining;
  reg switch_pending;
  reg [12:0] switch_offset;
  reg [1:0] position;
  reg [7:0] byte1;
  reg [7:0] byte2;
  reg [11:0] literal_total;
  reg [126:0] next_word;
  reg [62:0] current_low;
  reg [126:90] current_high;

  // Decode the word after the current one
  wire next_kind = next_word[0];
  wire empty = words_left == 9'd0;
  wire [11:0] next_run = empty ? 12'd0 : next_kind ? next_word[12:1] : next_word[24:13];
  wire next_short = next_run <= LANE_COUNT;
  wire next_switch = ~empty & (next_kind | (next_word[104:93] != 12'd0));
  wire [12:0] next_switch_at = next_kind ? 13'd0 : {2'd0, next_word[89:79]};

  // Count the literals of this slot
  wire [2:0] count = ~running ? 3'd0 : last ? remaining[2:0] : FULL_SLOT;
  wire [3:0] position_sum = {2'd0, position} + {1'b0, count};
  wire [1:0] position_next = (position_sum > 4'd2) ? 2'd2 : position_sum[1:0];

  // Take the next word after the last slot of a word
  wire advance = (fill != 2'd0) | (running & last);
  wire load = advance & ((fill == 2'd1) | (running & ~final_word));

  assign cmd_ce = advance;

  // Fill the word registers after start
  always @(posedge clk) begin
    if (!rst_n) begin
      fill <= 2'd0;
      running <= 1'b0;
    end else if (start) begin
      fill <= 2'd3;
      running <= 1'b0;
    end else begin
      if (fill != 2'd0)
        fill <= fill - 2'd1;
      if (load)
        running <= 1'b1;
      else if (advance)
        running <= 1'b0;
    end
  end

  // Count the words of the meta-block
  always @(posedge clk) begin
    if (!rst_n) begin
      command_limit <= 1'b0;
    end else if (start) begin
      command_limit <= command_words > 16'd256;
      words_left <= (command_words > 16'd256) ? 9'd256 : command_words[8:0];
      cmd_addr <= 8'd0;
      position <= 2'd0;
    end else begin
      if (advance)
        cmd_addr <= cmd_addr + 8'd1;
      if (load) begin
        words_left <= words_left - {8'd0, ~empty};
        final_word <= words_left <= 9'd1;
      end
      if (load & ~next_kind)
        position <= 2'd0;
      else
        position <= position_next;
    end
  end

  // Keep one word read ahead of the current word
  // With no words left the current word becomes an empty switch word, so a
  // meta-block with C = 0 still ends with one empty piece.
  always @(posedge clk) begin
    if (advance) begin
      next_word <= cmd_rdata[126:0];
      current_low <= empty ? 63'd1 : next_word[62:0];
      current_high <= empty ? 37'd0 : next_word[126:90];
    end
  end

  // Step through the slots of the current word
  always @(posedge clk) begin
    first <= load;
    if (load) begin
      remaining <= next_run;
      current_empty <= empty;
      last <= next_short;
      switch_pending <= next_switch;
      switch_offset <= next_switch_at;
      if (~next_kind) begin
        byte1 <= next_word[70:63];
        byte2 <= next_word[78:71];
      end
    end else begin
      remaining <= remaining - LANE_COUNT;
      last <= remaining <= {LANE_COUNT[10:0], 1'b0};
      if (~switch_offset[12])
        switch_offset <= switch_offset - {1'b0, LANE_COUNT};
    end
  end

  // Count the literals taken
  wire [12:0] literal_sum = {1'b0, literal_total} + {10'd0, slot_count};

  always @(posedge clk) begin
    if (!rst_n) begin
      literal_limit <= 1'b0;
    end else if (start) begin
      literal_limit <= 1'b0;
      literal_total <= 12'd0;
    end else begin
      literal_total <= literal_sum[11:0];
      if (literal_sum > 13'd2048)
        literal_limit <= 1'b1;
    end
  end

  // Hand the slot to the next stage
  // The empty word of a meta-block without words is no command word, so its
  // slot leaves slot_word at 0 and is not counted as encoding.
  always @(posedge clk) begin
    if (!rst_n) begin
      slot_valid <= 1'b0;
      slot_word <= 1'b0;
      slot_start <= 5'd0;
      slot_count <= 3'd0;
      slot_switch <= 1'b0;
    end else begin
      slot_valid <= running;
      slot_word <= running & ~current_empty;
      slot_start <= {5{running & first}};
      slot_count <= count;
      slot_switch <= running & switch_pending;
    end
  end

  always @(posedge clk) begin
    slot_last <= last;
    slot_command_end <= last & (final_word | ~next_word[0]);
    slot_final <= final_word;
    slot_position <= position;
    slot_switch_offset <= switch_offset;
    slot_byte1 <= byte1;
    slot_byte2 <= byte2;
  end

  // Split the current word into its fields
  always @(posedge clk) begin
    word_command <= ~current_low[0];
    word_insert <= current_low[12:1];
    word_copy <= current_low[40:25];
    word_distance <= current_low[62:41];
    word_literal_type <= current_low[0] ? current_low[15:13] : current_high[92:90];
    word_literal_length <= current_low[0] ? current_low[27:16] : current_high[104:93];
    word_command_type <= current_high[106:105];
    word_command_length <= current_high[115:107];
    word_distance_type <= current_high[117:116];
    word_distance_length <= current_high[126:118];
  end

endmodule
