// Packer unit testbench

`timescale 1ns / 1ps

module bit_packer_tb;

  parameter LANES = 6;
  parameter SEED = 1;

  localparam MAXIMUM_BITS = 131072;
  localparam LARGEST = 92 + 41 + 15 * LANES + 77;

  reg clk = 1'b0;
  reg rst_n = 1'b0;

  always #0.357 clk = ~clk;

  // Stimulus
  reg piece_valid = 1'b0;
  reg [91:0] head_bits = 0;
  reg [6:0] head_len = 0;
  reg [LANES*56-1:0] lane_bits = 0;
  reg [LANES*6-1:0] lane_len = 0;
  reg [76:0] tail_bits = 0;
  reg [6:0] tail_len = 0;
  reg piece_last = 1'b0;
  reg command_limit = 1'b0;
  reg literal_limit = 1'b0;
  reg block_start = 1'b0;
  reg [15:0] header_bits = 0;
  reg header_row_we = 1'b0;
  reg [6:0] header_row_addr = 0;
  reg [511:0] header_row_data = 0;
  reg window_load = 1'b0;
  reg [511:0] window_data = 0;
  reg abort = 1'b0;

  wire stage_we;
  wire [7:0] stage_addr;
  wire [511:0] stage_wdata;
  wire done;
  wire [17:0] bit_count;
  wire [3:0] error;

  bit_packer #(
    .LANES (LANES)
  ) dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .test_mode       (1'b0),
    .piece_valid     (piece_valid),
    .head_bits       (head_bits),
    .head_len        (head_len),
    .lane_bits       (lane_bits),
    .lane_len        (lane_len),
    .tail_bits       (tail_bits),
    .tail_len        (tail_len),
    .piece_last      (piece_last),
    .command_limit   (command_limit),
    .literal_limit   (literal_limit),
    .block_start     (block_start),
    .header_bits     (header_bits),
    .header_row_we   (header_row_we),
    .header_row_addr (header_row_addr),
    .header_row_data (header_row_data),
    .window_load     (window_load),
    .window_data     (window_data),
    .abort           (abort),
    .stage_we        (stage_we),
    .stage_addr      (stage_addr),
    .stage_wdata     (stage_wdata),
    .done            (done),
    .bit_count       (bit_count),
    .error           (error)
  );

  // Golden stream
  reg [511:0] golden [0:300];
  reg written [0:255];
  integer golden_length;
  integer rows_written;
  integer passed = 0;
  integer failed = 0;
  integer seed = SEED;

  task automatic clear_golden;
    integer r;
    begin
      for (r = 0; r <= 300; r = r + 1) golden[r] = 512'd0;
      for (r = 0; r < 256; r = r + 1) written[r] = 1'b0;
      golden_length = 0;
      rows_written = 0;
    end
  endtask

  task automatic append(input [511:0] bits, input integer length);
    integer b;
    begin
      for (b = 0; b < length; b = b + 1) begin
        if (golden_length + b < 301 * 512) begin
          golden[(golden_length + b) / 512][(golden_length + b) % 512] = bits[b];
        end
      end
      golden_length = golden_length + length;
    end
  endtask

  function automatic [511:0] random_bits(input integer length);
    integer w;
    reg [511:0] value;
    begin
      value = 512'd0;
      for (w = 0; w < 16; w = w + 1) value[w*32 +: 32] = $random(seed);
      random_bits = value & ~({512{1'b1}} << length);
    end
  endfunction

  function automatic integer pick(input integer limit);
    begin
      pick = {$random(seed)} % (limit + 1);
    end
  endfunction

  task automatic check(input condition, input [8*64-1:0] what);
    begin
      if (condition) begin
        passed = passed + 1;
      end else begin
        failed = failed + 1;
        $display("FAIL %0s at %0t", what, $time);
      end
    end
  endtask

  // Check every row against the golden stream
  always @(posedge clk) begin
    if (rst_n && stage_we) begin
      check(!written[stage_addr], "row written once");
      check(stage_wdata == golden[stage_addr], "row content");
      if (stage_wdata != golden[stage_addr]) begin
        $display("  row %0d differs in bits %h", stage_addr, stage_wdata ^ golden[stage_addr]);
      end
      written[stage_addr] = 1'b1;
      rows_written = rows_written + 1;
    end
  end

  // Start a meta-block and pass its header
  task automatic send_header(input integer length);
    integer r;
    reg [511:0] row;
    begin
      clear_golden();
      @(negedge clk);
      block_start = 1'b1;
      header_bits = length[15:0];
      window_load = 1'b1;
      window_data = 512'd0;
      @(negedge clk);
      block_start = 1'b0;
      window_load = 1'b0;
      for (r = 0; r < length / 512; r = r + 1) begin
        row = random_bits(512);
        append(row, 512);
        header_row_we = 1'b1;
        header_row_addr = r[6:0];
        header_row_data = row;
        @(negedge clk);
      end
      header_row_we = 1'b0;
      header_row_data = 512'd0;
      if (length % 512 != 0) begin
        row = random_bits(length % 512);
        append(row, length % 512);
        window_load = 1'b1;
        window_data = row;
        @(negedge clk);
        window_load = 1'b0;
        window_data = 512'd0;
      end
    end
  endtask

  // Give a largest piece a 1 in its last bit
  function automatic [511:0] full_bits(input integer length);
    begin
      full_bits = random_bits(length);
      full_bits[length - 1] = 1'b1;
    end
  endfunction

  // Drive one cycle of pieces
  // mode 0 random, 1 largest pieces, 2 idle with garbage on the data
  task automatic send_cycle(input integer mode, input last);
    integer lane;
    integer switch_lane;
    integer length;
    reg [511:0] bits;
    begin
      if (mode == 2) begin
        piece_valid = 1'b0;
        head_bits = random_bits(92);
        head_len = 7'd92;
        lane_bits = {LANES{random_bits(56)}};
        lane_len = {LANES{6'd56}};
      end else begin
        piece_valid = 1'b1;
        length = (mode == 1) ? 92 : pick(92);
        bits = (mode == 1) ? full_bits(length) : random_bits(length);
        append(bits, length);
        head_bits = bits[91:0];
        head_len = length[6:0];
        switch_lane = pick(LANES) - 1;
        for (lane = 0; lane < LANES; lane = lane + 1) begin
          if (lane == switch_lane || (mode == 1 && switch_lane < 0 && lane == 0)) begin
            length = (mode == 1) ? 56 : pick(56);
          end else begin
            length = (mode == 1) ? 15 : pick(15);
          end
          bits = (mode == 1) ? full_bits(length) : random_bits(length);
          append(bits, length);
          lane_bits[lane*56 +: 56] = bits[55:0];
          lane_len[lane*6 +: 6] = length[5:0];
        end
        length = (mode == 1) ? 77 : pick(77);
        bits = (mode == 1) ? full_bits(length) : random_bits(length);
        append(bits, length);
        tail_bits = bits[76:0];
        tail_len = length[6:0];
      end
      piece_last = last;
      @(negedge clk);
      piece_valid = 1'b0;
      piece_last = 1'b0;
      head_len = 7'd0;
      lane_len = {(LANES*6){1'b0}};
      tail_len = 7'd0;
    end
  endtask

  // Wait for the end report and check it
  task automatic finish_block(input [3:0] expected_error, input [8*24-1:0] name);
    integer wait_cycles;
    integer kept;
    begin
      wait_cycles = 0;
      while (!done && wait_cycles < 100) begin
        @(negedge clk);
        wait_cycles = wait_cycles + 1;
      end
      kept = (golden_length > MAXIMUM_BITS) ? MAXIMUM_BITS : golden_length;
      check(done, "done within 100 cycles");
      check(bit_count == kept, "bit count");
      check(error == expected_error, "error bits");

      // Count the last row, which leaves the packer with done
      @(negedge clk);
      if (expected_error[0] == 1'b0) begin
        check(rows_written == (kept + 511) / 512, "row count");
      end
      $display("%0s: %0d bits, %0d rows, error %b, %0d checks failed so far",
               name, bit_count, rows_written, error, failed);
    end
  endtask

  task automatic random_block(input integer header_length, input integer cycles, input [8*24-1:0] name);
    integer c;
    reg limit_command;
    reg limit_literal;
    begin
      send_header(header_length);
      for (c = 0; c < cycles; c = c + 1) begin
        if (pick(4) == 0) send_cycle(2, 1'b0);
        limit_command = (pick(3) == 0);
        limit_literal = (pick(3) == 0);
        command_limit = limit_command;
        literal_limit = limit_literal;
        send_cycle(0, c == cycles - 1);
        command_limit = 1'b0;
        literal_limit = 1'b0;
      end
      finish_block({golden_length > MAXIMUM_BITS, limit_literal, limit_command, 1'b0}, name);
    end
  endtask

  integer block;
  integer c;

  initial begin
    $display("packer testbench, LANES=%0d, seed %0d", LANES, SEED);
    clear_golden();
    repeat (20) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    // Random meta-blocks with every kind of header
    random_block(0, 1, "empty header, one cycle");
    random_block(512, 40, "one full header row");
    random_block(1000, 80, "partial header row");
    for (block = 0; block < 12; block = block + 1) begin
      random_block(pick(3000), 1 + pick(200), "random block");
    end

    // Carry the last bit of the largest chunk at the highest offset
    send_header(1023);
    send_cycle(1, 1'b0);
    send_cycle(1, 1'b1);
    finish_block(4'b0000, "top carry bit");

    // Fill up to the limit exactly, then run past it
    send_header(MAXIMUM_BITS - LARGEST * 400);
    for (c = 0; c < 399; c = c + 1) send_cycle(1, 1'b0);
    send_cycle(1, 1'b1);
    finish_block(4'b0000, "at the output limit");
    send_header(60000);
    for (c = 0; c < 299; c = c + 1) send_cycle(1, 1'b0);
    send_cycle(1, 1'b1);
    finish_block(4'b1000, "past the output limit");

    // A framing error reports an empty meta-block
    send_header(700);
    abort = 1'b1;
    @(negedge clk);
    abort = 1'b0;
    golden_length = 0;
    finish_block(4'b0001, "framing error");

    random_block(300, 30, "after the errors");

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "packer testbench failed");
    $finish;
  end

endmodule
