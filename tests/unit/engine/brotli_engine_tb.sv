// Engine receive and BIST testbench

`timescale 1ns / 1ps

module brotli_engine_tb;

  parameter LANES = 6;
  parameter SEED = 1;

  localparam MEMORIES = 2 * LANES + 6;

  reg clk = 1'b0;
  reg rst_n = 1'b0;

  always #0.357 clk = ~clk;

  reg in_valid = 1'b0;
  reg in_first = 1'b0;
  reg in_last = 1'b0;
  reg in_end = 1'b0;
  reg [511:0] in_data = 512'd0;
  reg mbist_en = 1'b0;

  wire stage_we;
  wire [7:0] stage_addr;
  wire [511:0] stage_wdata;
  wire stage_done;
  wire [17:0] stage_bits;
  wire [3:0] stage_error;
  wire stage_end;
  wire stat_encode;
  wire mbist_done;
  wire mbist_fail;
  wire [MEMORIES-1:0] mbist_fail_map;
  wire [15:0] scan_out;

  brotli_engine #(
    .LANES (LANES)
  ) dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .in_valid       (in_valid),
    .in_first       (in_first),
    .in_last        (in_last),
    .in_end         (in_end),
    .in_data        (in_data),
    .stage_we       (stage_we),
    .stage_addr     (stage_addr),
    .stage_wdata    (stage_wdata),
    .stage_done     (stage_done),
    .stage_bits     (stage_bits),
    .stage_error    (stage_error),
    .stage_end      (stage_end),
    .stat_encode    (stat_encode),
    .cfg_gate_open  (1'b0),
    .mbist_en       (mbist_en),
    .mbist_done     (mbist_done),
    .mbist_fail     (mbist_fail),
    .mbist_fail_map (mbist_fail_map),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (16'd0),
    .scan_out       (scan_out)
  );

  integer passed = 0;
  integer failed = 0;
  integer seed = SEED;

  task automatic check(input condition, input [8*48-1:0] what);
    begin
      if (condition) begin
        passed = passed + 1;
      end else begin
        failed = failed + 1;
        $display("FAIL %0s at %0t", what, $time);
      end
    end
  endtask

  function automatic [511:0] random_beat;
    integer w;
    begin
      for (w = 0; w < 16; w = w + 1) random_beat[w*32 +: 32] = $random(seed);
    end
  endfunction

  // Make a code entry whose bits above its length are 0
  function automatic [19:0] random_entry;
    reg [3:0] length;
    reg [14:0] code;
    begin
      length = {$random(seed)} % 16;
      code = $random(seed);
      code = code & ~(15'h7fff << length);
      random_entry = {length, 1'b0, code};
    end
  endfunction

  // Meta-block under test
  reg [511:0] descriptor_beat;
  reg [511:0] header_beat [0:127];
  reg [511:0] body_beat [0:319];
  integer header_length;
  integer header_count;

  task automatic build_block(input integer length);
    integer k;
    integer e;
    begin
      header_length = length;
      header_count = (length + 511) / 512;
      descriptor_beat = 512'd0;
      descriptor_beat[15:0] = length[15:0];
      descriptor_beat[31:16] = 16'd1;
      descriptor_beat[85:64] = 22'd4;
      descriptor_beat[109:88] = 22'd11;
      descriptor_beat[133:112] = 22'd15;
      descriptor_beat[157:136] = 22'd16;
      descriptor_beat[179:176] = 4'd3;
      descriptor_beat[181:180] = 2'd2;
      descriptor_beat[183:182] = 2'd1;
      descriptor_beat[199:184] = $random(seed);
      for (k = 0; k < 12; k = k + 1) descriptor_beat[200 + 4*k +: 4] = {$random(seed)} % 12;
      for (k = 0; k < header_count; k = k + 1) header_beat[k] = random_beat();
      for (k = 0; k < 64; k = k + 1) begin
        body_beat[k] = 512'd0;
        for (e = 0; e < 12; e = e + 1) body_beat[k][e*20 +: 20] = random_entry();
        for (e = 0; e < 8; e = e + 1) body_beat[k][256 + e*3 +: 3] = {$random(seed)} % 6;
        if (k < 54) begin
          body_beat[k][284 +: 20] = random_entry();
          body_beat[k][304 +: 20] = random_entry();
        end
      end
      for (k = 64; k < 320; k = k + 1) begin
        body_beat[k] = random_beat();
        for (e = 0; e < 6; e = e + 1) body_beat[k][e*20 +: 20] = random_entry();
        body_beat[k][127:120] = 8'd0;
        for (e = 0; e < 9; e = e + 1) body_beat[k][128 + (e/3)*64 + (e%3)*20 +: 20] = random_entry();
        body_beat[k][191:188] = 4'd0;
        body_beat[k][255:252] = 4'd0;
        body_beat[k][319:316] = 4'd0;
      end

      // One command: no insert, copy of 4, no distance
      body_beat[64][447:320] = 128'd0;
      body_beat[64][320 + 25 +: 16] = 16'd4;
    end
  endtask

  // Send the block with tlast on body beat last_at, or on the descriptor
  task automatic send_block(input integer last_at, input integer extra_beats, input stream_last);
    integer k;
    integer total;
    begin
      total = 1 + header_count + 320 + extra_beats;
      for (k = 0; k < total; k = k + 1) begin
        @(negedge clk);
        in_valid = 1'b1;
        in_first = (k == 0);
        in_end = (k == 0) ? stream_last : 1'b0;
        if (k == 0) begin
          in_data = descriptor_beat;
        end else if (k <= header_count) begin
          in_data = header_beat[k - 1];
        end else if (k - 1 - header_count < 320) begin
          in_data = body_beat[k - 1 - header_count];
        end else begin
          in_data = random_beat();
        end
        in_last = (last_at < 0) ? (k == 0) : (k == 1 + header_count + last_at);

        // Leave a gap now and then, as the ingress may
        if ({$random(seed)} % 8 == 0) begin
          @(negedge clk);
          in_valid = 1'b0;
        end
        if (in_last) begin
          k = total;
        end
      end
      @(negedge clk);
      in_valid = 1'b0;
      in_last = 1'b0;
    end
  endtask

  // Collect the staging writes
  reg [511:0] stage_row [0:255];
  reg stage_written [0:255];
  integer coder_starts;

  always @(posedge clk) begin
    if (rst_n && stage_we) begin
      stage_row[stage_addr] = stage_wdata;
      stage_written[stage_addr] = 1'b1;
    end
    if (rst_n && dut.coder_start) begin
      coder_starts = coder_starts + 1;
    end
  end

  task automatic clear_stage;
    integer r;
    begin
      for (r = 0; r < 256; r = r + 1) stage_written[r] = 1'b0;
      coder_starts = 0;
    end
  endtask

  task automatic wait_done(output integer cycles);
    begin
      cycles = 0;
      while (!stage_done && cycles < 20000) begin
        @(negedge clk);
        cycles = cycles + 1;
      end
    end
  endtask

  // Check every SRAM against the beats
  integer table_errors;
  event check_tables;

  genvar g;
  generate
    for (g = 0; g < LANES; g = g + 1) begin : lane_check
      integer r;

      always @(check_tables) begin
        for (r = 0; r < 256; r = r + 1) begin
          if (dut.lane[g].u_literal_code.u_ram.memory[r] !== body_beat[64 + r][127:0]) table_errors = table_errors + 1;
        end
        for (r = 0; r < 64; r = r + 1) begin
          if (dut.lane[g].u_context_map.u_ram.memory[r][23:0] !== body_beat[r][256 +: 24]) table_errors = table_errors + 1;
        end
      end
    end

    for (g = 0; g < 3; g = g + 1) begin : insert_copy_check
      integer r;

      always @(check_tables) begin
        for (r = 0; r < 256; r = r + 1) begin
          if (dut.insert_copy[g].u_insert_copy.u_ram.memory[r] !== body_beat[64 + r][128 + g*64 +: 64]) table_errors = table_errors + 1;
        end
      end
    end
  endgenerate

  task automatic check_receive;
    integer r;
    integer e;
    reg [19:0] expected;
    begin
      table_errors = 0;
      -> check_tables;
      #0.01;
      for (r = 0; r < 256; r = r + 1) begin
        if (dut.u_command_fifo.u_ram.memory[r] !== body_beat[64 + r][447:320]) table_errors = table_errors + 1;
        if (dut.u_literal_fifo.u_ram.memory[r] !== body_beat[64 + r][511:448]) table_errors = table_errors + 1;
      end
      for (r = 0; r < 64; r = r + 1) begin
        if (dut.u_distance.u_ram.memory[r][239:0] !== body_beat[r][239:0]) table_errors = table_errors + 1;
      end
      check(table_errors == 0, "every SRAM row as sent");
      if (table_errors != 0) $display("  %0d rows differ", table_errors);
      for (e = 0; e < 108; e = e + 1) begin
        expected = ((e >= 41 && e <= 45) || (e >= 77 && e <= 81)) ? 20'd0 : body_beat[e/2][284 + (e%2)*20 +: 20];
        check(dut.switch_codes[e*20 +: 20] === expected, "block-switch entry");
      end
      check(dut.command_words === 16'd1, "command words");
      check(dut.distances === {22'd16, 22'd15, 22'd11, 22'd4}, "distances");
      check(dut.distance_map === descriptor_beat[247:200], "distance map");
      check(dut.context_modes === descriptor_beat[199:184], "context modes");
    end
  endtask

  task automatic check_header;
    integer r;
    reg [511:0] tail;
    begin
      for (r = 0; r < header_length / 512; r = r + 1) begin
        check(stage_written[r] && stage_row[r] === header_beat[r], "header row");
      end
      if (header_length % 512 != 0) begin
        tail = header_beat[header_length / 512] & ~({512{1'b1}} << (header_length % 512));
        check(stage_written[header_length / 512], "row with the header tail");
        check((stage_row[header_length / 512] & ~({512{1'b1}} << (header_length % 512))) === tail, "header tail bits");
      end
    end
  endtask

  integer cycles;
  reg [MEMORIES-1:0] expected_fail;
  integer fault_memory;

  initial begin
    $display("engine testbench, LANES=%0d, seed %0d", LANES, SEED);
    repeat (20) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);
    check(stage_done === 1'b0 && stage_we === 1'b0 && mbist_done === 1'b0, "outputs known after reset");

    // Well-framed meta-block
    build_block(1300);
    clear_stage();
    send_block(319, 0, 1'b1);
    wait_done(cycles);
    check(stage_done, "done after a framed block");
    check(coder_starts == 1, "one coder start");
    check(stage_error[0] == 1'b0, "no framing error");
    check(stage_end == 1'b1, "stream end echoed");
    check(stage_bits >= header_length, "bit count covers the header");
    check_receive();
    check_header();
    $display("framed block: %0d bits, error %b, done %0d cycles after the last beat", stage_bits, stage_error, cycles);

    // Early tlast
    build_block(512);
    clear_stage();
    send_block(20, 0, 1'b0);
    wait_done(cycles);
    check(stage_done && stage_bits == 0 && stage_error == 4'b0001, "early tlast gives an empty block");
    check(coder_starts == 0, "no coder start after an early tlast");
    $display("early tlast: %0d bits, error %b", stage_bits, stage_error);

    // Late tlast
    build_block(0);
    clear_stage();
    send_block(322, 3, 1'b0);
    wait_done(cycles);
    check(stage_done && stage_bits == 0 && stage_error == 4'b0001, "late tlast gives an empty block");
    check(coder_starts == 0, "no coder start after a late tlast");
    $display("late tlast: %0d bits, error %b", stage_bits, stage_error);

    // Tlast on the descriptor
    clear_stage();
    send_block(-1, 0, 1'b0);
    wait_done(cycles);
    check(stage_done && stage_bits == 0 && stage_error == 4'b0001, "tlast on the descriptor");

    // Framed again after the errors, header on a row boundary
    build_block(1024);
    clear_stage();
    send_block(319, 0, 1'b0);
    wait_done(cycles);
    check(stage_done && stage_error[0] == 1'b0 && stage_end == 1'b0, "framed block after the errors");
    check_receive();
    check_header();
    $display("framed block: %0d bits, error %b", stage_bits, stage_error);

    // Memory BIST, with the fault that the plusargs name
    if (!$value$plusargs("expect_fail=%d", fault_memory)) fault_memory = -1;
    expected_fail = {MEMORIES{1'b0}};
    if (fault_memory >= 0) expected_fail[fault_memory] = 1'b1;
    repeat (3) @(negedge clk);
    mbist_en = 1'b1;
    cycles = 0;
    while (!mbist_done && cycles < 4000) begin
      @(negedge clk);
      cycles = cycles + 1;
    end
    check(mbist_done && cycles < 3000, "BIST done within 3000 cycles");
    check(mbist_fail == (fault_memory >= 0), "BIST pass or fail");
    check(mbist_fail_map === expected_fail, "BIST fail map");
    $display("BIST: done after %0d cycles, fail %b, map %b", cycles, mbist_fail, mbist_fail_map);
    mbist_en = 1'b0;
    repeat (4) @(negedge clk);
    check(!mbist_done && !mbist_fail && mbist_fail_map == 0, "BIST results cleared");

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "engine testbench failed");
    $finish;
  end

endmodule
