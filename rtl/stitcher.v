// Stitcher

module stitcher (
  input              clk,
  input              rst_n,
  input              advance,
  input              sequence_advance,

  input  [2:0]       queue_count,
  input  [1:0]       queue_head,
  output             queue_pop,

  input  [3:0]       stage_done,
  input  [4*18-1:0]  stage_bits,
  input  [3:0]       stage_end,

  output [3:0]       read_enable,
  output [4*8-1:0]   read_address,
  input  [4*512-1:0] read_data,
  output [3:0]       release_engine,

  output             out_valid,
  output [511:0]     out_data,
  output [63:0]      out_keep,
  output             out_last,
  output [6:0]       out_bytes
);

  localparam IDLE = 2'd0;
  localparam ROWS = 2'd1;
  localparam FLUSH = 2'd2;

  // Completed meta-blocks
  reg  [3:0]   done;
  reg  [3:0]   done_empty;
  reg  [3:0]   done_end;
  reg  [7:0]   done_last_row [0:3];
  reg  [9:0]   done_last_bits [0:3];

  // Sequencer
  reg  [1:0]   state;
  reg  [8:0]   pending;
  reg  [1:0]   meta_engine;
  reg          meta_end;
  reg  [8:0]   meta_offset;
  reg  [7:0]   row;
  reg  [7:0]   last_row;
  reg  [9:0]   last_bits;
  reg  [9:0]   last_total;
  reg  [9:0]   flush_bits;

  // Operation chosen in this cycle
  reg          next_valid;
  reg          next_read;
  reg          next_release;
  reg          next_emit;
  reg          next_last;
  reg  [6:0]   next_bytes;
  reg  [8:0]   next_offset;
  reg  [9:0]   next_keep;
  reg  [9:0]   next_mask;
  reg          next_update;
  reg          next_from_rotate;

  // Issue stage
  reg          issue_valid;
  reg          issue_release;
  reg  [1:0]   issue_engine;
  reg          issue_emit;
  reg          issue_last;
  reg  [6:0]   issue_bytes;
  reg  [8:0]   issue_offset;
  reg  [9:0]   issue_keep;
  reg  [9:0]   issue_mask;
  reg          issue_update;
  reg          issue_from_rotate;
  reg  [3:0]   issue_read;
  reg  [7:0]   issue_address [0:3];

  // Memory stage
  reg          memory_valid;
  reg          memory_release;
  reg  [1:0]   memory_engine;
  reg          memory_emit;
  reg          memory_last;
  reg  [6:0]   memory_bytes;
  reg  [8:0]   memory_offset;
  reg  [9:0]   memory_keep;
  reg  [9:0]   memory_mask;
  reg          memory_update;
  reg          memory_from_rotate;
  reg  [3:0]   memory_select [0:3];

  // Row stage
  reg          row_valid;
  reg          row_emit;
  reg          row_last;
  reg  [6:0]   row_bytes;
  reg  [5:0]   row_offset;
  reg  [63:0]  row_keep_inner;
  reg  [7:0]   row_keep_below [0:3];
  reg  [7:0]   row_keep_equal [0:3];
  reg  [9:0]   row_mask;
  reg          row_update;
  reg          row_from_rotate;
  reg  [7:0]   row_select [0:15];
  reg  [511:0] row_data;

  // Coarse rotate stage
  reg          coarse_valid;
  reg          coarse_emit;
  reg          coarse_last;
  reg  [6:0]   coarse_bytes;
  reg  [2:0]   coarse_offset;
  reg  [9:0]   coarse_mask;
  reg          coarse_update;
  reg          coarse_from_rotate;
  reg  [7:0]   coarse_select [0:15];
  reg  [511:0] coarse_data;

  // Middle rotate stage
  reg          middle_valid;
  reg          middle_emit;
  reg          middle_last;
  reg  [6:0]   middle_bytes;
  reg  [9:0]   middle_mask;
  reg          middle_update;
  reg          middle_from_rotate;
  reg  [7:0]   middle_select [0:15];
  reg  [511:0] middle_data;

  // Fine rotate stage
  reg          fine_valid;
  reg          fine_emit;
  reg          fine_last;
  reg  [6:0]   fine_bytes;
  reg  [63:0]  fine_mask_inner;
  reg  [7:0]   fine_mask_below [0:3];
  reg  [7:0]   fine_mask_equal [0:3];
  reg          fine_update;
  reg          fine_from_rotate;
  reg  [511:0] fine_data;

  // Bits of the beat in progress
  reg  [511:0] carry;

  reg  [3:0]   release_pulse;
  reg  [63:0]  keep_bytes;

  reg          head_ready;
  reg  [1:0]   head_engine;
  reg          head_empty;
  reg          head_end;
  reg  [7:0]   head_last_row;
  reg  [9:0]   head_last_bits;
  wire         last_row_now;
  wire         last_over;
  wire         last_under;
  wire [6:0]   last_bytes;
  wire [6:0]   pending_bytes;
  wire [6:0]   flush_bytes;

  wire [511:0] selected_row;
  wire [79:0]  keep_fields;
  wire [79:0]  carry_fields;
  reg  [511:0] keep_mask;
  wire [511:0] kept_row;
  wire [511:0] coarse_next;
  wire [511:0] middle_next;
  wire [511:0] fine_next;
  reg  [511:0] carry_mask;
  wire [511:0] merged;

  integer i;
  genvar e;
  genvar s;

  // Latch each engine's end report
  // The row count and the last row's length are prepared here, so that the
  // sequencer needs only one adder when it takes the meta-block.
  generate
    for (e = 0; e < 4; e = e + 1) begin : report
      wire [17:0] bits;
      wire        whole_rows;

      assign bits = stage_bits[18*e+17:18*e];
      assign whole_rows = bits[8:0] == 9'd0;

      always @(posedge clk) begin
        if (!rst_n) begin
          done[e] <= 1'b0;
        end else if (stage_done[e]) begin
          done[e] <= 1'b1;
        end else if (queue_pop && head_engine == e) begin
          done[e] <= 1'b0;
        end
      end

      always @(posedge clk) begin
        if (stage_done[e]) begin
          done_empty[e] <= bits == 18'd0;
          done_end[e] <= stage_end[e];
          done_last_row[e] <= bits[16:9] - {7'd0, whole_rows};
          done_last_bits[e] <= {whole_rows, bits[8:0]};
        end
      end
    end
  endgenerate

  // Register the head of the order queue
  // The flag drops for one cycle after each pop, so that the sequencer never
  // sees the report of the meta-block that it has just taken.
  always @(posedge clk) begin
    if (!rst_n) begin
      head_ready <= 1'b0;
    end else begin
      head_ready <= (queue_count != 3'd0) && done[queue_head] && !queue_pop;
    end
  end

  always @(posedge clk) begin
    head_engine <= queue_head;
    head_empty <= done_empty[queue_head];
    head_end <= done_end[queue_head];
    head_last_row <= done_last_row[queue_head];
    head_last_bits <= done_last_bits[queue_head];
  end

  assign queue_pop = sequence_advance && (state == IDLE) && head_ready;

  assign last_row_now = row == last_row;
  assign last_over = last_total > 10'd512;
  assign last_under = last_total < 10'd512;
  assign last_bytes = last_under ? last_total[9:3] + {6'd0, last_total[2:0] != 3'd0} : 7'd64;
  assign pending_bytes = {1'b0, pending[8:3]} + {6'd0, pending[2:0] != 3'd0};
  assign flush_bytes = flush_bits[9:3] + {6'd0, flush_bits[2:0] != 3'd0};

  // Choose the next operation
  // The last row of a meta-block that does not end its stream sends its beat
  // once the stream holds 512 bits, so pending stays below 512. An empty last
  // meta-block on a beat boundary then ends the stream with a beat of no
  // bytes.
  always @(*) begin
    next_valid = 1'b0;
    next_read = 1'b0;
    next_release = 1'b0;
    next_emit = 1'b0;
    next_last = 1'b0;
    next_bytes = 7'd64;
    next_offset = 9'd0;
    next_keep = 10'd0;
    next_mask = 10'd0;
    next_update = 1'b0;
    next_from_rotate = 1'b0;
    case (state)
      IDLE: begin
        if (head_ready && head_empty) begin
          next_valid = 1'b1;
          next_release = 1'b1;
          next_emit = head_end;
          next_last = 1'b1;
          next_bytes = pending_bytes;
          next_mask = {1'b0, pending};
        end
      end
      ROWS: begin
        next_valid = 1'b1;
        next_read = 1'b1;
        next_offset = meta_offset;
        next_keep = last_row_now ? last_bits : 10'd512;
        next_mask = {1'b0, meta_offset};
        next_update = 1'b1;
        next_from_rotate = 1'b1;
        next_emit = 1'b1;
        if (last_row_now) begin
          next_release = 1'b1;
          if (meta_end) begin
            next_last = !last_over;
            next_bytes = last_bytes;
          end else begin
            next_emit = !last_under;
            next_from_rotate = !last_under;
          end
        end
      end
      FLUSH: begin
        next_valid = 1'b1;
        next_emit = 1'b1;
        next_last = 1'b1;
        next_bytes = flush_bytes;
        next_mask = flush_bits;
      end
      default: begin
      end
    endcase
  end

  // Step the sequencer
  always @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      pending <= 9'd0;
      meta_engine <= 2'd0;
      meta_end <= 1'b0;
      meta_offset <= 9'd0;
      row <= 8'd0;
      last_row <= 8'd0;
      last_bits <= 10'd0;
      last_total <= 10'd0;
      flush_bits <= 10'd0;
    end else if (sequence_advance) begin
      case (state)
        IDLE: begin
          if (head_ready && head_empty) begin
            if (head_end) begin
              pending <= 9'd0;
            end
          end else if (head_ready) begin
            state <= ROWS;
            pending <= 9'd0;
            meta_engine <= head_engine;
            meta_end <= head_end;
            meta_offset <= pending;
            row <= 8'd0;
            last_row <= head_last_row;
            last_bits <= head_last_bits;
            last_total <= {1'b0, pending} + head_last_bits;
          end
        end
        ROWS: begin
          row <= row + 8'd1;
          if (last_row_now) begin
            state <= (meta_end && last_over) ? FLUSH : IDLE;
            flush_bits <= {1'b0, last_total[8:0]};
            if (meta_end) begin
              pending <= 9'd0;
            end else begin
              pending <= last_total[8:0];
            end
          end
        end
        FLUSH: begin
          state <= IDLE;
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Issue stage
  always @(posedge clk) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
      issue_read <= 4'b0000;
    end else if (advance) begin
      issue_valid <= next_valid;
      issue_read <= next_read ? 4'b0001 << meta_engine : 4'b0000;
    end
  end

  always @(posedge clk) begin
    if (advance) begin
      issue_release <= next_release;
      issue_engine <= (state == ROWS) ? meta_engine : head_engine;
      issue_emit <= next_emit;
      issue_last <= next_last;
      issue_bytes <= next_bytes;
      issue_offset <= next_offset;
      issue_keep <= next_keep;
      issue_mask <= next_mask;
      issue_update <= next_update;
      issue_from_rotate <= next_from_rotate;
    end
  end

  generate
    for (e = 0; e < 4; e = e + 1) begin : address
      always @(posedge clk) begin
        if (advance && next_read && meta_engine == e) begin
          issue_address[e] <= row;
        end
      end

      assign read_enable[e] = issue_read[e] & advance;
      assign read_address[8*e+7:8*e] = issue_address[e];
    end
  endgenerate

  // Memory stage
  always @(posedge clk) begin
    if (!rst_n) begin
      memory_valid <= 1'b0;
    end else if (advance) begin
      memory_valid <= issue_valid;
    end
  end

  always @(posedge clk) begin
    if (advance) begin
      memory_release <= issue_release;
      memory_engine <= issue_engine;
      memory_emit <= issue_emit;
      memory_last <= issue_last;
      memory_bytes <= issue_bytes;
      memory_offset <= issue_offset;
      memory_keep <= issue_keep;
      memory_mask <= issue_mask;
      memory_update <= issue_update;
      memory_from_rotate <= issue_from_rotate;
      for (i = 0; i < 4; i = i + 1) begin
        memory_select[i] <= 4'b0001 << issue_engine;
      end
    end
  end

  // Release an engine once its last row is out of the banks
  always @(posedge clk) begin
    if (!rst_n) begin
      release_pulse <= 4'b0000;
    end else begin
      release_pulse <= (advance && memory_valid && memory_release) ? 4'b0001 << memory_engine : 4'b0000;
    end
  end

  assign release_engine = release_pulse;

  // Select the engine's banks
  generate
    for (s = 0; s < 4; s = s + 1) begin : bank_select
      assign selected_row[128*s+127:128*s] =
          ({128{memory_select[s][0]}} & read_data[0*512+128*s+127:0*512+128*s])
        | ({128{memory_select[s][1]}} & read_data[1*512+128*s+127:1*512+128*s])
        | ({128{memory_select[s][2]}} & read_data[2*512+128*s+127:2*512+128*s])
        | ({128{memory_select[s][3]}} & read_data[3*512+128*s+127:3*512+128*s]);
    end
  endgenerate

  // Row stage
  always @(posedge clk) begin
    if (!rst_n) begin
      row_valid <= 1'b0;
    end else if (advance) begin
      row_valid <= memory_valid;
    end
  end

  always @(posedge clk) begin
    if (advance) begin
      row_emit <= memory_emit;
      row_last <= memory_last;
      row_bytes <= memory_bytes;
      row_offset <= memory_offset[5:0];
      row_keep_inner <= keep_fields[79:16];
      for (i = 0; i < 4; i = i + 1) begin
        row_keep_below[i] <= keep_fields[7:0];
        row_keep_equal[i] <= keep_fields[15:8];
      end
      row_mask <= memory_mask;
      row_update <= memory_update;
      row_from_rotate <= memory_from_rotate;
      row_data <= selected_row;
      for (i = 0; i < 16; i = i + 1) begin
        row_select[i] <= 8'b00000001 << memory_offset[8:6];
      end
    end
  end

  // Clear the bits past the meta-block's end
  prefix_fields u_keep_fields (
    .count  (memory_keep),
    .fields (keep_fields)
  );

  always @(*) begin
    for (i = 0; i < 512; i = i + 1) begin
      keep_mask[i] = row_keep_below[(i % 64) / 16][i / 64] || (row_keep_equal[(i % 64) / 16][i / 64] && row_keep_inner[i % 64]);
    end
  end

  assign kept_row = row_data & keep_mask;

  // Rotate by the offset in three stages
  // Each 32-bit group has its own one-hot copy of the select, so that no
  // register drives more than 32 multiplexers.
  generate
    for (s = 0; s < 512; s = s + 1) begin : rotate
      wire [7:0] coarse_candidates;
      wire [7:0] middle_candidates;
      wire [7:0] fine_candidates;

      for (e = 0; e < 8; e = e + 1) begin : candidate
        assign coarse_candidates[e] = kept_row[(s - 64 * e) & 511];
        assign middle_candidates[e] = coarse_data[(s - 8 * e) & 511];
        assign fine_candidates[e] = middle_data[(s - e) & 511];
      end

      assign coarse_next[s] = |(row_select[s / 32] & coarse_candidates);
      assign middle_next[s] = |(coarse_select[s / 32] & middle_candidates);
      assign fine_next[s] = |(middle_select[s / 32] & fine_candidates);
    end
  endgenerate

  // Decode the carry mask a stage early
  prefix_fields u_carry_fields (
    .count  (middle_mask),
    .fields (carry_fields)
  );

  always @(posedge clk) begin
    if (!rst_n) begin
      coarse_valid <= 1'b0;
      middle_valid <= 1'b0;
      fine_valid <= 1'b0;
    end else if (advance) begin
      coarse_valid <= row_valid;
      middle_valid <= coarse_valid;
      fine_valid <= middle_valid;
    end
  end

  always @(posedge clk) begin
    if (advance) begin
      coarse_emit <= row_emit;
      coarse_last <= row_last;
      coarse_bytes <= row_bytes;
      coarse_offset <= row_offset[2:0];
      coarse_mask <= row_mask;
      coarse_update <= row_update;
      coarse_from_rotate <= row_from_rotate;
      coarse_data <= coarse_next;
      for (i = 0; i < 16; i = i + 1) begin
        coarse_select[i] <= 8'b00000001 << row_offset[5:3];
      end

      middle_emit <= coarse_emit;
      middle_last <= coarse_last;
      middle_bytes <= coarse_bytes;
      middle_mask <= coarse_mask;
      middle_update <= coarse_update;
      middle_from_rotate <= coarse_from_rotate;
      middle_data <= middle_next;
      for (i = 0; i < 16; i = i + 1) begin
        middle_select[i] <= 8'b00000001 << coarse_offset;
      end

      fine_emit <= middle_emit;
      fine_last <= middle_last;
      fine_bytes <= middle_bytes;
      fine_mask_inner <= carry_fields[79:16];
      for (i = 0; i < 4; i = i + 1) begin
        fine_mask_below[i] <= carry_fields[7:0];
        fine_mask_equal[i] <= carry_fields[15:8];
      end
      fine_update <= middle_update;
      fine_from_rotate <= middle_from_rotate;
      fine_data <= fine_next;
    end
  end

  // Merge with the bits held from earlier rows
  // The block fields of both masks are kept in four copies, each for 16 of
  // the 64 bits of a block, to bound their fanout.
  always @(*) begin
    for (i = 0; i < 512; i = i + 1) begin
      carry_mask[i] = fine_mask_below[(i % 64) / 16][i / 64] || (fine_mask_equal[(i % 64) / 16][i / 64] && fine_mask_inner[i % 64]);
    end
  end

  assign merged = (carry_mask & carry) | (~carry_mask & fine_data);

  always @(posedge clk) begin
    if (advance && fine_valid && fine_update) begin
      carry <= fine_from_rotate ? fine_data : merged;
    end
  end

  // Mark the bytes that carry data
  always @(*) begin
    for (i = 0; i < 64; i = i + 1) begin
      keep_bytes[i] = i < fine_bytes;
    end
  end

  assign out_valid = fine_valid & fine_emit;
  assign out_data = merged;
  assign out_keep = keep_bytes;
  assign out_last = fine_last;
  assign out_bytes = fine_bytes;

endmodule
