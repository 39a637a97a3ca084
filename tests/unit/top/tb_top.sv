// Top unit test

`timescale 1ps/1ps

module tb_top;

  localparam CLK_HALF = 357;

  reg          clk = 1'b0;
  reg          axil_clk = 1'b0;
  reg          rst_n = 1'b0;
  reg          axil_rst_n = 1'b0;

  reg  [511:0] s_axis_tdata = '0;
  reg          s_axis_tuser = 1'b0;
  reg          s_axis_tlast = 1'b0;
  reg          s_axis_tvalid = 1'b0;
  wire         s_axis_tready;

  wire [511:0] m_axis_tdata;
  wire [63:0]  m_axis_tkeep;
  wire         m_axis_tlast;
  wire         m_axis_tvalid;
  reg          m_axis_tready = 1'b0;

  reg  [11:0]  s_axil_awaddr = '0;
  reg          s_axil_awvalid = 1'b0;
  wire         s_axil_awready;
  reg  [31:0]  s_axil_wdata = '0;
  reg  [3:0]   s_axil_wstrb = '0;
  reg          s_axil_wvalid = 1'b0;
  wire         s_axil_wready;
  wire [1:0]   s_axil_bresp;
  wire         s_axil_bvalid;
  reg          s_axil_bready = 1'b0;
  reg  [11:0]  s_axil_araddr = '0;
  reg          s_axil_arvalid = 1'b0;
  wire         s_axil_arready;
  wire [31:0]  s_axil_rdata;
  wire [1:0]   s_axil_rresp;
  wire         s_axil_rvalid;
  reg          s_axil_rready = 1'b0;
  wire         axil_irq;

  reg          mbist_en = 1'b0;
  wire         mbist_done;
  wire         mbist_fail;
  wire [71:0]  scan_out;

  // Both clocks rise together, as the divider makes them
  always #(CLK_HALF) clk = ~clk;
  always #(2 * CLK_HALF) axil_clk = ~axil_clk;

  brotli_encoder dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .axil_clk       (axil_clk),
    .axil_rst_n     (axil_rst_n),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tuser   (s_axis_tuser),
    .s_axis_tlast   (s_axis_tlast),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tready  (s_axis_tready),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tkeep   (m_axis_tkeep),
    .m_axis_tlast   (m_axis_tlast),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tready  (m_axis_tready),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .axil_irq       (axil_irq),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (72'd0),
    .scan_out       (scan_out),
    .mbist_en       (mbist_en),
    .mbist_done     (mbist_done),
    .mbist_fail     (mbist_fail)
  );

  typedef struct {
    bit [511:0] data;
    bit [63:0]  keep;
    bit         last;
  } beat_t;

  int          errors = 0;
  int          seed = 1;
  int          ready_percent = 100;
  int          sent_blocks = 0;
  longint      sent_bytes = 0;
  longint      encode_total = 0;
  bit [3:0]    error_total = '0;
  bit          stream_bits [$];
  beat_t       expected [$];
  beat_t       received [$];
  bit          receiving = 1'b1;

  // Check one condition
  task automatic check(input bit condition, input string message);
    if (!condition) begin
      errors++;
      $display("ERROR %0t: %s", $time, message);
    end
  endtask

  // Cut the stream into expected beats
  // A stream with no bits, or whose last block adds none on a beat boundary,
  // ends with a beat of no bytes after its full beats.
  task automatic close_stream(input bit ends_empty);
    beat_t beat;
    int count;
    bit empty_end;
    count = stream_bits.size();
    empty_end = (count % 512 == 0) && (count == 0 || ends_empty);
    for (int base = 0; base < count; base += 512) begin
      int bits;
      int bytes;
      bits = (count - base > 512) ? 512 : count - base;
      bytes = (bits + 7) / 8;
      beat.data = '0;
      for (int i = 0; i < bits; i++) begin
        beat.data[i] = stream_bits[base + i];
      end
      beat.keep = (bytes == 64) ? {64{1'b1}} : ((64'd1 << bytes) - 64'd1);
      beat.last = base + 512 >= count && !empty_end;
      expected.push_back(beat);
      sent_bytes += bytes;
    end
    if (empty_end) begin
      beat.data = '0;
      beat.keep = '0;
      beat.last = 1'b1;
      expected.push_back(beat);
    end
    stream_bits.delete();
  endtask

  // Offer one ingress beat and wait until it is taken
  // Handshakes are driven and sampled at the falling edge, where the
  // registered ready of the block is stable.
  task automatic send_beat(input bit [511:0] data, input bit first, input bit last, input bit user);
    while ($urandom_range(99) < 20) begin
      @(negedge clk);
    end
    s_axis_tdata = data;
    s_axis_tuser = first ? user : 1'b0;
    s_axis_tlast = last;
    s_axis_tvalid = 1'b1;
    while (!s_axis_tready) begin
      @(negedge clk);
    end
    @(negedge clk);
    s_axis_tvalid = 1'b0;
  endtask

  // Send one meta-block and record its bits
  task automatic send_block(input int bits, input bit stream_end, input int delay, input bit [3:0] error_bits);
    bit [511:0] descriptor;
    bit [511:0] row;
    int rows;
    rows = (bits + 511) / 512;
    descriptor = '0;
    descriptor[17:0] = bits;
    descriptor[47:32] = delay;
    descriptor[51:48] = error_bits;
    send_beat(descriptor, 1'b1, rows == 0, stream_end);
    for (int r = 0; r < rows; r++) begin
      for (int w = 0; w < 16; w++) begin
        row[32*w +: 32] = $urandom();
      end
      for (int i = 0; i < 512 && 512 * r + i < bits; i++) begin
        stream_bits.push_back(row[i]);
      end
      send_beat(row, 1'b0, r == rows - 1, 1'b0);
    end
    sent_blocks++;
    encode_total += delay;
    error_total |= error_bits;
    if (stream_end) begin
      close_stream(bits == 0);
    end
  endtask

  // Take egress beats at a random rate
  always @(negedge clk) begin
    m_axis_tready <= $urandom_range(99) < ready_percent;
  end

  always @(posedge clk) begin
    if (m_axis_tvalid && m_axis_tready && receiving) begin
      beat_t beat;
      beat.data = m_axis_tdata;
      beat.keep = m_axis_tkeep;
      beat.last = m_axis_tlast;
      received.push_back(beat);
    end
  end

  // Hold tvalid and the beat until it is taken
  reg          held_valid = 1'b0;
  reg  [511:0] held_data;
  always @(posedge clk) begin
    if (rst_n && dut.core_rst_n) begin
      if (held_valid) begin
        check(m_axis_tvalid && m_axis_tdata == held_data, "egress beat changed before it was taken");
      end
      held_valid <= m_axis_tvalid && !m_axis_tready;
      held_data <= m_axis_tdata;
    end else begin
      held_valid <= 1'b0;
    end
  end

  // Check that no control output is unknown once the resets are out
  always @(negedge clk) begin
    if (dut.core_rst_n && dut.axil_core_rst_n) begin
      if ($isunknown({s_axis_tready, m_axis_tvalid, s_axil_awready, s_axil_wready, s_axil_bvalid,
                      s_axil_arready, s_axil_rvalid, axil_irq, mbist_done, mbist_fail})) begin
        check(1'b0, "control output unknown");
      end
      if (m_axis_tvalid && $isunknown({m_axis_tkeep, m_axis_tlast})) begin
        check(1'b0, "egress keep or last unknown");
      end
    end
  end

  // Compare the received stream
  task automatic compare_stream(input string name);
    check(received.size() == expected.size(),
          $sformatf("%s: %0d beats received, %0d expected", name, received.size(), expected.size()));
    for (int i = 0; i < received.size() && i < expected.size(); i++) begin
      if (received[i].data !== expected[i].data || received[i].keep !== expected[i].keep
          || received[i].last !== expected[i].last) begin
        int first_bit;
        first_bit = -1;
        for (int j = 511; j >= 0; j--) begin
          if (received[i].data[j] !== expected[i].data[j]) begin
            first_bit = j;
          end
        end
        check(1'b0, $sformatf("%s: beat %0d differs from bit %0d (keep %h/%h last %0d/%0d)", name, i,
                              first_bit, received[i].keep, expected[i].keep, received[i].last, expected[i].last));
        break;
      end
    end
    $display("%s: %0d beats compared", name, received.size());
    received.delete();
    expected.delete();
  endtask

  // Wait until the egress is quiet
  task automatic drain();
    int quiet;
    quiet = 0;
    while (quiet < 200) begin
      @(posedge clk);
      quiet = m_axis_tvalid || dut.u_order_queue.count != 0 || dut.engine_busy != 0 ? 0 : quiet + 1;
    end
  endtask

  // Check that the ingress opens within 8 cycles of the reset's end
  task automatic check_ready_rise();
    repeat (8) @(negedge clk);
    check(s_axis_tready, "s_axis_tready later than 8 cycles after reset");
  endtask

  // AXI4-Lite write
  task automatic axil_write(input bit [11:0] address, input bit [31:0] data, input bit [3:0] strobe,
                            output bit [1:0] response);
    @(negedge axil_clk);
    s_axil_awaddr = address;
    s_axil_awvalid = 1'b1;
    s_axil_wdata = data;
    s_axil_wstrb = strobe;
    s_axil_wvalid = 1'b1;
    s_axil_bready = 1'b1;
    fork
      begin
        while (!s_axil_awready) @(negedge axil_clk);
        @(negedge axil_clk);
        s_axil_awvalid = 1'b0;
      end
      begin
        while (!s_axil_wready) @(negedge axil_clk);
        @(negedge axil_clk);
        s_axil_wvalid = 1'b0;
      end
    join
    while (!s_axil_bvalid) @(negedge axil_clk);
    response = s_axil_bresp;
    @(negedge axil_clk);
    s_axil_bready = 1'b0;
  endtask

  // AXI4-Lite read
  task automatic axil_read(input bit [11:0] address, output bit [31:0] data, output bit [1:0] response);
    @(negedge axil_clk);
    s_axil_araddr = address;
    s_axil_arvalid = 1'b1;
    s_axil_rready = 1'b1;
    while (!s_axil_arready) @(negedge axil_clk);
    @(negedge axil_clk);
    s_axil_arvalid = 1'b0;
    while (!s_axil_rvalid) @(negedge axil_clk);
    data = s_axil_rdata;
    response = s_axil_rresp;
    @(negedge axil_clk);
    s_axil_rready = 1'b0;
  endtask

  task automatic expect_register(input bit [11:0] address, input bit [31:0] value, input bit [1:0] response);
    bit [31:0] data;
    bit [1:0] answer;
    axil_read(address, data, answer);
    check(data == value && answer == response,
          $sformatf("register %h reads %h/%0d, expected %h/%0d", address, data, answer, value, response));
  endtask

  // Directed streams that end at and around beat boundaries
  task automatic directed_streams();
    send_block(512, 1'b0, 10, 4'h0);
    send_block(0, 1'b1, 0, 4'h0);
    send_block(0, 1'b1, 5, 4'h0);
    send_block(300, 1'b0, 50, 4'h0);
    send_block(400, 1'b1, 0, 4'h0);
    send_block(1024, 1'b1, 3, 4'h0);
    send_block(7, 1'b0, 0, 4'h0);
    send_block(505, 1'b0, 0, 4'h0);
    send_block(0, 1'b0, 0, 4'h0);
    send_block(1, 1'b1, 0, 4'h0);
    send_block(131072, 1'b1, 20, 4'h0);
  endtask

  // Random streams with engines that finish out of order
  task automatic random_streams(input int count);
    for (int n = 0; n < count; n++) begin
      int bits;
      case ($urandom_range(5))
        0: bits = 0;
        1: bits = 512 * $urandom_range(1, 4);
        2: bits = $urandom_range(1, 64);
        default: bits = $urandom_range(1, 3000);
      endcase
      send_block(bits, $urandom_range(3) == 0, $urandom_range(400), ($urandom_range(9) == 0) ? 4'h4 : 4'h0);
    end
  endtask

  int fault_bank;

  // Run BIST over a bank with an injected fault
  task automatic fault_test();
    $display("memory BIST, bank %0d faulty", fault_bank);
    mbist_en = 1'b1;
    fork
      begin
        wait (mbist_done);
      end
      begin
        repeat (3000) @(posedge clk);
        check(1'b0, "mbist_done missing");
      end
    join_any
    disable fork;
    check(mbist_fail, "mbist_fail missing");
    expect_register(12'h040, 32'd1 << fault_bank, 2'b00);
    mbist_en = 1'b0;
    repeat (10) @(posedge clk);
    check(!mbist_done && !mbist_fail, "BIST results not cleared");
  endtask

  // Run traffic, registers, resets and BIST
  task automatic traffic_test();
    bit [1:0] response;

    // Registers
    $display("registers");
    expect_register(12'h000, 32'h42524F54, 2'b00);
    expect_register(12'h00C, 32'd0, 2'b10);
    axil_write(12'h004, 32'h1, 4'h1, response);
    check(response == 2'b00, "CONTROL write response");
    expect_register(12'h004, 32'h1, 2'b00);
    axil_write(12'h004, 32'h0, 4'h0, response);
    expect_register(12'h004, 32'h1, 2'b00);
    axil_write(12'h004, 32'h0, 4'h1, response);
    axil_write(12'h008, 32'hF, 4'h1, response);

    // Stitching at full egress rate
    $display("directed streams");
    ready_percent = 100;
    directed_streams();
    drain();
    compare_stream("directed streams");

    // Stitching under back-pressure
    $display("random streams with back-pressure");
    ready_percent = 60;
    random_streams(60);
    send_block(10, 1'b1, 0, 4'h0);
    drain();
    compare_stream("random streams");

    // Counters and errors
    $display("counters");
    expect_register(12'h018, sent_blocks, 2'b00);
    expect_register(12'h01C, sent_blocks, 2'b00);
    expect_register(12'h020, encode_total, 2'b00);
    expect_register(12'h024, sent_bytes, 2'b00);
    expect_register(12'h010, 32'd0, 2'b00);
    expect_register(12'h014, error_total, 2'b00);
    check(axil_irq == (error_total != 0), "axil_irq does not follow ERROR");
    axil_write(12'h014, 32'hF, 4'h1, response);
    expect_register(12'h014, 32'd0, 2'b00);
    check(!axil_irq, "axil_irq stays set after the clear");

    // Core reset in mid-traffic
    $display("core reset in mid-traffic");
    ready_percent = 80;
    fork
      random_streams(20);
    join_none
    repeat (1500) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b0;
    disable fork;
    s_axis_tvalid = 1'b0;
    receiving = 1'b0;
    repeat (4) @(posedge clk);
    check(!s_axis_tready && !m_axis_tvalid, "handshake not held in reset");
    expect_register(12'h010, 32'd0, 2'b10);
    expect_register(12'h000, 32'h42524F54, 2'b00);
    axil_write(12'h014, 32'hF, 4'h1, response);
    check(response == 2'b10, "ERROR write during the core reset");
    repeat (16) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    check_ready_rise();
    stream_bits.delete();
    expected.delete();
    received.delete();
    receiving = 1'b1;
    sent_blocks = 0;
    $display("traffic after the reset");
    random_streams(10);
    send_block(700, 1'b1, 0, 4'h0);
    drain();
    compare_stream("after core reset");
    expect_register(12'h018, sent_blocks, 2'b00);

    // AXI4-Lite reset in mid-traffic
    $display("axil reset in mid-traffic");
    fork
      begin
        random_streams(10);
        send_block(9, 1'b1, 0, 4'h0);
      end
      begin
        repeat (300) @(posedge clk);
        axil_rst_n = 1'b0;
        repeat (16) @(posedge clk);
        check(!s_axil_awready && !s_axil_arready && !axil_irq, "AXI4-Lite handshake not held in reset");
        @(negedge axil_clk);
        axil_rst_n = 1'b1;
        repeat (4) @(negedge axil_clk);
        check(s_axil_awready && s_axil_wready && s_axil_arready, "AXI4-Lite ready later than 4 cycles after reset");
      end
    join
    drain();
    compare_stream("across axil reset");
    expect_register(12'h004, 32'd0, 2'b00);

    // BIST
    $display("memory BIST");
    mbist_en = 1'b1;
    repeat (4) @(posedge clk);
    check(!s_axis_tready, "ingress open during BIST");
    fork
      begin
        wait (mbist_done);
      end
      begin
        repeat (3000) @(posedge clk);
        check(1'b0, "mbist_done missing");
      end
    join_any
    disable fork;
    check(!mbist_fail, "mbist_fail set on good memories");
    expect_register(12'h040, 32'd0, 2'b00);
    expect_register(12'h010, 32'h10, 2'b00);
    mbist_en = 1'b0;
    repeat (10) @(posedge clk);
  endtask

  // Reset, then run one test
  initial begin
    if ($value$plusargs("seed=%d", seed)) begin
      $display("seed %0d", seed);
    end
    void'($urandom(seed));

    // Reset both domains
    $display("reset");
    repeat (20) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    axil_rst_n = 1'b1;
    repeat (10) @(posedge clk);
    if ($value$plusargs("fault_bank=%d", fault_bank)) begin
      fault_test();
    end else begin
      traffic_test();
    end
    $display("%s: %0d errors", errors == 0 ? "PASS" : "FAIL", errors);
    if (errors != 0) begin
      $fatal(1, "unit test failed");
    end
    $finish;
  end

endmodule
