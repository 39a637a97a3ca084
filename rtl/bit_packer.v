// Bit packer

module bit_packer #(
  parameter LANES = 6,
  parameter COPIES = 8
) (
  input                  clk,
  input                  rst_n,
  input                  test_mode,

  // Pieces from the coder
  input                  piece_valid,
  input  [91:0]          head_bits,
  input  [6:0]           head_len,
  input  [LANES*56-1:0]  lane_bits,
  input  [LANES*6-1:0]   lane_len,
  input  [76:0]          tail_bits,
  input  [6:0]           tail_len,
  input                  piece_last,
  input                  command_limit,
  input                  literal_limit,

  // Header from the loader
  input                  block_start,
  input  [15:0]          header_bits,
  input                  header_row_we,
  input  [6:0]           header_row_addr,
  input  [511:0]         header_row_data,
  input                  window_load,
  input  [511:0]         window_data,
  input                  abort,

  // Staging rows
  output reg             stage_we,
  output reg [7:0]       stage_addr,
  output     [511:0]     stage_wdata,

  // End of the meta-block
  output reg             done,
  output reg [17:0]      bit_count,
  output reg [3:0]       error
);

  localparam PIECES = LANES + 2;
  localparam SWITCH_WIDTH = 41;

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

  // Size a piece without its literal switch
  function integer piece_base;
    input integer piece;
    begin
      if (piece == 0) begin
        piece_base = 92;
      end else if (piece == PIECES - 1) begin
        piece_base = 77;
      end else begin
        piece_base = 15;
      end
    end
  endfunction

  // Size a tree node by the pieces below it
  // At most one literal switch comes in a cycle, so a node that covers any
  // lane needs room for one switch and not one per lane.
  function integer node_width;
    input integer level;
    input integer node;
    integer first;
    integer last;
    integer piece;
    begin
      first = node << level;
      last = ((node + 1) << level) - 1;
      if (last > PIECES - 1) begin
        last = PIECES - 1;
      end
      node_width = 0;
      for (piece = first; piece <= last; piece = piece + 1) begin
        node_width = node_width + piece_base(piece);
      end
      if (first <= LANES && last >= 1) begin
        node_width = node_width + SWITCH_WIDTH;
      end
    end
  endfunction

  function integer node_count;
    input integer level;
    begin
      node_count = (PIECES + (1 << level) - 1) >> level;
    end
  endfunction

  function integer node_offset;
    input integer level;
    input integer node;
    integer l;
    integer n;
    begin
      node_offset = 0;
      for (l = 0; l < level; l = l + 1) begin
        for (n = 0; n < node_count(l); n = n + 1) begin
          node_offset = node_offset + node_width(l, n);
        end
      end
      for (n = 0; n < node; n = n + 1) begin
        node_offset = node_offset + node_width(level, n);
      end
    end
  endfunction

  function integer node_index;
    input integer level;
    input integer node;
    integer l;
    begin
      node_index = node;
      for (l = 0; l < level; l = l + 1) begin
        node_index = node_index + node_count(l);
      end
    end
  endfunction

  localparam LEVELS = bits_for(PIECES - 1);
  localparam TREE_WIDTH = node_offset(LEVELS + 1, 0);
  localparam TREE_NODES = node_index(LEVELS + 1, 0);
  localparam MERGED_WIDTH = node_width(LEVELS, 0);
  localparam FINE_WIDTH = MERGED_WIDTH + 31;
  localparam SHIFT_WIDTH = MERGED_WIDTH + 511;
  localparam CARRY_WIDTH = SHIFT_WIDTH - 512;
  localparam WINDOW_SLICE = 512 / COPIES;

  // Input registers
  // Pieces are cleared while piece_valid is low, so an idle pipeline carries
  // zeros and the window join needs no enable.
  reg [91:0] head_q;
  reg [8:0] head_length_q;
  reg [LANES*56-1:0] lane_q;
  reg [LANES*9-1:0] lane_length_q;
  reg [76:0] tail_q;
  reg [8:0] tail_length_q;
  reg [LEVELS:0] tree_last;

  integer lane;

  always @(posedge clk) begin
    head_q <= head_bits & {92{piece_valid}};
    head_length_q <= {2'b00, head_len & {7{piece_valid}}};
    lane_q <= lane_bits & {(LANES*56){piece_valid}};
    for (lane = 0; lane < LANES; lane = lane + 1) begin
      lane_length_q[lane*9 +: 9] <= {3'b000, lane_len[lane*6 +: 6] & {6{piece_valid}}};
    end
    tail_q <= tail_bits & {77{piece_valid}};
    tail_length_q <= {2'b00, tail_len & {7{piece_valid}}};
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      tree_last <= {(LEVELS+1){1'b0}};
    end else begin
      tree_last <= {tree_last[LEVELS-1:0], piece_valid & piece_last};
    end
  end

  // Merge tree
  wire [TREE_WIDTH-1:0] tree_bits;
  wire [TREE_NODES*9-1:0] tree_length;

  assign tree_bits[node_offset(0, 0) +: 92] = head_q;
  assign tree_length[node_index(0, 0)*9 +: 9] = head_length_q;
  assign tree_bits[node_offset(0, PIECES - 1) +: 77] = tail_q;
  assign tree_length[node_index(0, PIECES - 1)*9 +: 9] = tail_length_q;

  genvar g;
  genvar l;
  genvar n;
  generate
    for (g = 0; g < LANES; g = g + 1) begin : lane_piece
      assign tree_bits[node_offset(0, g + 1) +: 56] = lane_q[g*56 +: 56];
      assign tree_length[node_index(0, g + 1)*9 +: 9] = lane_length_q[g*9 +: 9];
    end

    // Join pairs, then pairs of pairs, one level a cycle
    for (l = 1; l <= LEVELS; l = l + 1) begin : level
      for (n = 0; n < node_count(l); n = n + 1) begin : node
        localparam OUT_WIDTH = node_width(l, n);
        localparam OUT_OFFSET = node_offset(l, n);
        localparam OUT_INDEX = node_index(l, n);
        localparam LOW_WIDTH = node_width(l - 1, 2 * n);
        localparam LOW_OFFSET = node_offset(l - 1, 2 * n);
        localparam LOW_INDEX = node_index(l - 1, 2 * n);

        if (2 * n + 1 < node_count(l - 1)) begin : pair
          localparam HIGH_WIDTH = node_width(l - 1, 2 * n + 1);
          localparam HIGH_OFFSET = node_offset(l - 1, 2 * n + 1);
          localparam HIGH_INDEX = node_index(l - 1, 2 * n + 1);

          piece_merge #(
            .LOW_WIDTH  (LOW_WIDTH),
            .HIGH_WIDTH (HIGH_WIDTH),
            .OUT_WIDTH  (OUT_WIDTH)
          ) u_merge (
            .clk           (clk),
            .low_bits      (tree_bits[LOW_OFFSET +: LOW_WIDTH]),
            .low_length    (tree_length[LOW_INDEX*9 +: 9]),
            .high_bits     (tree_bits[HIGH_OFFSET +: HIGH_WIDTH]),
            .high_length   (tree_length[HIGH_INDEX*9 +: 9]),
            .merged_bits   (tree_bits[OUT_OFFSET +: OUT_WIDTH]),
            .merged_length (tree_length[OUT_INDEX*9 +: 9])
          );
        end else begin : single
          reg [OUT_WIDTH-1:0] bits_q;
          reg [8:0] length_q;

          // Pass an odd node to the next level
          always @(posedge clk) begin
            bits_q <= tree_bits[LOW_OFFSET +: LOW_WIDTH];
            length_q <= tree_length[LOW_INDEX*9 +: 9];
          end

          assign tree_bits[OUT_OFFSET +: OUT_WIDTH] = bits_q;
          assign tree_length[OUT_INDEX*9 +: 9] = length_q;
        end
      end
    end
  endgenerate

  wire [MERGED_WIDTH-1:0] merged_bits = tree_bits[node_offset(LEVELS, 0) +: MERGED_WIDTH];
  wire [8:0] merged_length = tree_length[node_index(LEVELS, 0)*9 +: 9];
  wire merged_last = tree_last[LEVELS];

  // Running bit offset
  // The loop is the adder alone. Each fine copy runs the same loop on the
  // low five bits, so the shift selects never load the master register.
  reg [8:0] offset;
  reg [COPIES*5-1:0] offset_copy_fine;
  reg flush_request;

  wire [9:0] offset_sum = {1'b0, offset} + {1'b0, merged_length};

  integer copy;

  always @(posedge clk) begin
    if (!rst_n) begin
      offset <= 9'd0;
      offset_copy_fine <= {(COPIES*5){1'b0}};
      flush_request <= 1'b0;
    end else begin
      if (block_start) begin
        offset <= header_bits[8:0];
      end else begin
        offset <= offset_sum[8:0];
      end
      for (copy = 0; copy < COPIES; copy = copy + 1) begin
        if (block_start) begin
          offset_copy_fine[copy*5 +: 5] <= header_bits[4:0];
        end else begin
          offset_copy_fine[copy*5 +: 5] <= offset_copy_fine[copy*5 +: 5] + merged_length[4:0];
        end
      end
      flush_request <= merged_last;
    end
  end

  // Fine shift by the low offset bits
  wire [FINE_WIDTH-1:0] fine_shifted;

  window_shift #(
    .IN_WIDTH (MERGED_WIDTH),
    .UNIT     (1),
    .STEPS    (5),
    .COPIES   (COPIES)
  ) u_fine_shift (
    .value   (merged_bits),
    .amount  (offset_copy_fine),
    .shifted (fine_shifted)
  );

  reg [FINE_WIDTH-1:0] fine_q;
  reg [COPIES*4-1:0] offset_copy_coarse;
  reg complete_fine;
  reg end_fine;

  // Register the fine result with the coarse copies
  always @(posedge clk) begin
    fine_q <= fine_shifted;
    for (copy = 0; copy < COPIES; copy = copy + 1) begin
      offset_copy_coarse[copy*4 +: 4] <= offset[8:5];
    end
  end

  // Mark rows that the chunk completes
  // The flush after the last piece closes a partial row like a full one,
  // and the offset is final by then.
  always @(posedge clk) begin
    if (!rst_n) begin
      complete_fine <= 1'b0;
      end_fine <= 1'b0;
    end else begin
      complete_fine <= offset_sum[9] | (flush_request & (offset != 9'd0));
      end_fine <= flush_request;
    end
  end

  // Coarse shift by whole words
  wire [SHIFT_WIDTH-1:0] coarse_shifted;

  window_shift #(
    .IN_WIDTH (FINE_WIDTH),
    .UNIT     (32),
    .STEPS    (4),
    .COPIES   (COPIES)
  ) u_coarse_shift (
    .value   (fine_q),
    .amount  (offset_copy_coarse),
    .shifted (coarse_shifted)
  );

  reg [SHIFT_WIDTH-1:0] shifted_q;
  reg [COPIES-1:0] complete_copy;
  reg complete_join;
  reg end_join;

  always @(posedge clk) begin
    shifted_q <= coarse_shifted;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      complete_copy <= {COPIES{1'b0}};
      complete_join <= 1'b0;
      end_join <= 1'b0;
    end else begin
      complete_copy <= {COPIES{complete_fine}};
      complete_join <= complete_fine;
      end_join <= end_fine;
    end
  end

  // Join the shifted bits into the window
  reg [511:0] window;
  wire [511:0] row_bits = window | shifted_q[511:0];
  wire [511:0] carry_bits = {{(512 - CARRY_WIDTH){1'b0}}, shifted_q[SHIFT_WIDTH-1:512]};

  generate
    for (g = 0; g < COPIES; g = g + 1) begin : window_slice
      always @(posedge clk) begin
        if (window_load) begin
          window[g*WINDOW_SLICE +: WINDOW_SLICE] <= window_data[g*WINDOW_SLICE +: WINDOW_SLICE];
        end else if (complete_copy[g]) begin
          window[g*WINDOW_SLICE +: WINDOW_SLICE] <= carry_bits[g*WINDOW_SLICE +: WINDOW_SLICE];
        end else begin
          window[g*WINDOW_SLICE +: WINDOW_SLICE] <= row_bits[g*WINDOW_SLICE +: WINDOW_SLICE];
        end
      end
    end
  endgenerate

  // Row data
  // The register loads only on a row write, through its own clock gate.
  // Header rows and packed rows never meet, and the window is empty while
  // header rows pass, so the two sources are simply OR'ed.
  wire row_gated_clk;
  reg [511:0] row_data;

  clock_gate u_row_gate (
    .clk         (clk),
    .enable      (complete_join | header_row_we),
    .test_enable (test_mode),
    .gated_clk   (row_gated_clk)
  );

  always @(posedge row_gated_clk) begin
    row_data <= row_bits | header_row_data;
  end

  assign stage_wdata = row_data;

  // Count rows and report the end
  reg [8:0] row_count;
  reg overflow;
  reg command_overflow;
  reg literal_overflow;

  wire full = row_count[8];

  always @(posedge clk) begin
    if (!rst_n) begin
      stage_we <= 1'b0;
      stage_addr <= 8'd0;
      row_count <= 9'd0;
      overflow <= 1'b0;
      command_overflow <= 1'b0;
      literal_overflow <= 1'b0;
      done <= 1'b0;
      bit_count <= 18'd0;
      error <= 4'd0;
    end else begin
      stage_we <= header_row_we | (complete_join & !full);
      if (header_row_we) begin
        stage_addr <= {1'b0, header_row_addr};
      end else begin
        stage_addr <= row_count[7:0];
      end

      if (block_start) begin
        row_count <= {2'b00, header_bits[15:9]};
      end else if (complete_join & !full) begin
        row_count <= row_count + 9'd1;
      end

      if (block_start) begin
        overflow <= 1'b0;
      end else if (complete_join & full) begin
        overflow <= 1'b1;
      end

      if (block_start) begin
        command_overflow <= 1'b0;
        literal_overflow <= 1'b0;
      end else if (piece_valid & piece_last) begin
        command_overflow <= command_limit;
        literal_overflow <= literal_limit;
      end

      done <= end_join | abort;
      if (abort) begin
        bit_count <= 18'd0;
        error <= 4'b0001;
      end else if (end_join) begin
        if (full) begin
          bit_count <= 18'h20000;
        end else begin
          bit_count <= {1'b0, row_count[7:0], offset};
        end
        error <= {overflow | (complete_join & full), literal_overflow, command_overflow, 1'b0};
      end
    end
  end

endmodule
