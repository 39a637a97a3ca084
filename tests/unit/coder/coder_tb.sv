// Coder unit testbench

module coder_tb;

  parameter LANES = 6;

  reg clk = 1'b0;
  reg rst_n = 1'b0;
  reg start = 1'b0;
  reg [15:0] command_words;
  reg [87:0] distances;
  reg [3:0] literal_types;
  reg [1:0] command_types;
  reg [1:0] distance_types;
  reg [15:0] context_modes;
  reg [47:0] distance_map;
  reg [2159:0] switch_codes;

  // Table images
  reg [127:0] command_memory [0:255];
  reg [63:0] literal_memory [0:255];
  reg [127:0] code_memory [0:255];
  reg [27:0] map_memory [0:63];
  reg [63:0] insert_copy_memory [0:767];
  reg [255:0] distance_memory [0:63];
  reg [2159:0] switch_memory [0:0];

  wire cmd_ce;
  wire [7:0] cmd_addr;
  reg [127:0] cmd_rdata;
  wire literal_fifo_ce;
  wire [7:0] literal_fifo_addr;
  reg [63:0] literal_fifo_rdata;
  wire [LANES-1:0] code_ce;
  wire [LANES*8-1:0] code_addr;
  reg [LANES*128-1:0] code_rdata;
  wire [LANES-1:0] map_ce;
  wire [LANES*6-1:0] map_addr;
  reg [LANES*28-1:0] map_rdata;
  wire [2:0] insert_copy_ce;
  wire [23:0] insert_copy_addr;
  reg [191:0] insert_copy_rdata;
  wire distance_ce;
  wire [5:0] distance_addr;
  reg [255:0] distance_rdata;
  wire piece_valid;
  wire [91:0] head_bits;
  wire [6:0] head_len;
  wire [LANES*56-1:0] lane_bits;
  wire [LANES*6-1:0] lane_len;
  wire [76:0] tail_bits;
  wire [6:0] tail_len;
  wire piece_last;
  wire command_limit;
  wire literal_limit;
  wire encode_active;

  engine_coder #(
    .LANES (LANES)
  ) dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .start              (start),
    .command_words      (command_words),
    .distances          (distances),
    .literal_types      (literal_types),
    .command_types      (command_types),
    .distance_types     (distance_types),
    .context_modes      (context_modes),
    .distance_map       (distance_map),
    .switch_codes       (switch_codes),
    .cmd_ce             (cmd_ce),
    .cmd_addr           (cmd_addr),
    .cmd_rdata          (cmd_rdata),
    .literal_fifo_ce    (literal_fifo_ce),
    .literal_fifo_addr  (literal_fifo_addr),
    .literal_fifo_rdata (literal_fifo_rdata),
    .code_ce            (code_ce),
    .code_addr          (code_addr),
    .code_rdata         (code_rdata),
    .map_ce             (map_ce),
    .map_addr           (map_addr),
    .map_rdata          (map_rdata),
    .insert_copy_ce     (insert_copy_ce),
    .insert_copy_addr   (insert_copy_addr),
    .insert_copy_rdata  (insert_copy_rdata),
    .distance_ce        (distance_ce),
    .distance_addr      (distance_addr),
    .distance_rdata     (distance_rdata),
    .piece_valid        (piece_valid),
    .head_bits          (head_bits),
    .head_len           (head_len),
    .lane_bits          (lane_bits),
    .lane_len           (lane_len),
    .tail_bits          (tail_bits),
    .tail_len           (tail_len),
    .piece_last         (piece_last),
    .command_limit      (command_limit),
    .literal_limit      (literal_limit),
    .encode_active      (encode_active)
  );

  always #1 clk = ~clk;

  // Registered reads that hold while not enabled
  integer lane;
  integer table_index;

  always @(posedge clk) begin
    if (cmd_ce)
      cmd_rdata <= command_memory[cmd_addr];
    if (literal_fifo_ce)
      literal_fifo_rdata <= literal_memory[literal_fifo_addr];
    for (lane = 0; lane < LANES; lane = lane + 1) begin
      if (code_ce[lane])
        code_rdata[128*lane +: 128] <= code_memory[code_addr[8*lane +: 8]];
      if (map_ce[lane])
        map_rdata[28*lane +: 28] <= map_memory[map_addr[6*lane +: 6]];
    end
    for (table_index = 0; table_index < 3; table_index = table_index + 1)
      if (insert_copy_ce[table_index])
        insert_copy_rdata[64*table_index +: 64] <=
          insert_copy_memory[256*table_index + insert_copy_addr[8*table_index +: 8]];
    if (distance_ce)
      distance_rdata <= distance_memory[distance_addr];
  end

  // Compare every piece with the model
  integer pieces_file;
  integer expected_pieces;
  integer pieces_seen;
  integer active_cycles;
  integer errors = 0;
  integer fields;
  reg running = 1'b0;
  reg last_seen;
  reg [6:0] expected_head_len;
  reg [91:0] expected_head_bits;
  reg [LANES*6-1:0] expected_lane_len;
  reg [LANES*56-1:0] expected_lane_bits;
  reg [6:0] expected_tail_len;
  reg [76:0] expected_tail_bits;
  reg expected_last;

  always @(posedge clk) begin
    if (encode_active)
      active_cycles <= active_cycles + 1;
    if (running & piece_valid) begin
      fields = $fscanf(pieces_file, "%h %h %h %h %h %h %h\n", expected_head_len, expected_head_bits,
                       expected_lane_len, expected_lane_bits, expected_tail_len,
                       expected_tail_bits, expected_last);
      if (fields != 7) begin
        $display("FAIL piece %0d: the model has no more pieces", pieces_seen);
        errors = errors + 1;
      end else if (head_len !== expected_head_len || head_bits !== expected_head_bits ||
                   lane_len !== expected_lane_len || lane_bits !== expected_lane_bits ||
                   tail_len !== expected_tail_len || tail_bits !== expected_tail_bits ||
                   piece_last !== expected_last) begin
        $display("FAIL piece %0d", pieces_seen);
        $display("  head %0d %h, expected %0d %h", head_len, head_bits, expected_head_len, expected_head_bits);
        $display("  lanes %h %h", lane_len, lane_bits);
        $display("  expected %h %h", expected_lane_len, expected_lane_bits);
        $display("  tail %0d %h, expected %0d %h", tail_len, tail_bits, expected_tail_len, expected_tail_bits);
        $display("  last %b, expected %b", piece_last, expected_last);
        errors = errors + 1;
      end
      pieces_seen <= pieces_seen + 1;
      last_seen <= piece_last;
    end else if (running & (pieces_seen != 0) & ~last_seen) begin
      $display("FAIL: gap after piece %0d", pieces_seen);
      errors = errors + 1;
    end
    if (errors > 10)
      $fatal(1, "FAIL: too many errors");
  end

  // Run every meta-block of the case
  string folder;
  string path;
  integer blocks;
  integer block;
  integer descriptor_file;
  integer blocks_file;
  integer expected_command_limit;
  integer expected_literal_limit;
  integer expected_active;
  integer cycles;
  integer i;

  initial begin
    if (!$value$plusargs("case=%s", folder))
      $fatal(1, "FAIL: no +case folder");
    blocks_file = $fopen($sformatf("%0s/blocks.txt", folder), "r");
    if (blocks_file == 0)
      $fatal(1, "FAIL: no blocks.txt in %0s", folder);
    fields = $fscanf(blocks_file, "%d", blocks);
    $fclose(blocks_file);
    // Hold reset for the specification's minimum of 16 cycles
    repeat (16) @(negedge clk);
    rst_n = 1'b1;

    // Check that reset leaves no control output unknown
    @(negedge clk);
    if ($isunknown({piece_valid, piece_last, encode_active, command_limit, literal_limit, cmd_ce,
                    literal_fifo_ce, code_ce, map_ce, insert_copy_ce, distance_ce, head_len,
                    lane_len, tail_len}))
      $fatal(1, "FAIL: a control output is unknown after reset");
    $display("reset: control outputs known");
    for (block = 0; block < blocks; block = block + 1) begin
      path = $sformatf("%0s/block%0d", folder, block);
      $readmemh($sformatf("%0s/command.hex", path), command_memory);
      $readmemh($sformatf("%0s/literal.hex", path), literal_memory);
      $readmemh($sformatf("%0s/code.hex", path), code_memory);
      $readmemh($sformatf("%0s/map.hex", path), map_memory);
      $readmemh($sformatf("%0s/insert_copy.hex", path), insert_copy_memory);
      $readmemh($sformatf("%0s/distance.hex", path), distance_memory);
      $readmemh($sformatf("%0s/switch.hex", path), switch_memory);
      descriptor_file = $fopen($sformatf("%0s/descriptor.txt", path), "r");
      fields = $fscanf(descriptor_file, "%h %h %h %h %h %h %h %h %h %h", command_words, distances,
                       literal_types, command_types, distance_types, context_modes, distance_map,
                       expected_command_limit, expected_literal_limit, expected_pieces);
      $fclose(descriptor_file);
      if (fields != 10)
        $fatal(1, "FAIL: bad descriptor in %0s", path);
      switch_codes = switch_memory[0];
      pieces_file = $fopen($sformatf("%0s/pieces.txt", path), "r");
      pieces_seen = 0;
      active_cycles = 0;
      last_seen = 1'b0;
      @(negedge clk);
      start = 1'b1;
      running = 1'b1;
      @(negedge clk);
      start = 1'b0;
      cycles = 0;
      while (!(piece_valid & piece_last) && cycles < 10000) begin
        @(posedge clk);
        cycles = cycles + 1;
      end
      @(negedge clk);
      running = 1'b0;
      $fclose(pieces_file);
      if (cycles >= 10000) begin
        $display("FAIL block %0d: no last piece", block);
        errors = errors + 1;
      end
      if (pieces_seen != expected_pieces) begin
        $display("FAIL block %0d: %0d pieces, expected %0d", block, pieces_seen, expected_pieces);
        errors = errors + 1;
      end
      // Count no encode cycle for the one empty piece of a block without words
      expected_active = (command_words == 16'd0) ? 0 : expected_pieces;
      if (active_cycles != expected_active) begin
        $display("FAIL block %0d: %0d encode cycles, expected %0d", block, active_cycles, expected_active);
        errors = errors + 1;
      end
      if (command_limit !== expected_command_limit[0] || literal_limit !== expected_literal_limit[0]) begin
        $display("FAIL block %0d: limits %b %b, expected %0d %0d", block, command_limit, literal_limit,
                 expected_command_limit, expected_literal_limit);
        errors = errors + 1;
      end
      $display("block %0d: %0d pieces in %0d cycles after start, %0d errors so far",
               block, pieces_seen, cycles + 1, errors);
      for (i = 0; i < 8; i = i + 1)
        @(posedge clk);
    end
    if (errors != 0)
      $fatal(1, "FAIL: %0d errors", errors);
    $display("PASS: %0d meta-blocks at %0d lanes", blocks, LANES);
    $finish;
  end

endmodule
