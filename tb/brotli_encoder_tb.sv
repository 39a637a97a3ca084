// Brotli encoder top-level testbench

`timescale 1ns / 1ps

module brotli_encoder_tb;
  import brotli_tb_pkg::*;

  // Register map
  localparam bit [11:0] ID = 12'h000;
  localparam bit [11:0] CONTROL = 12'h004;
  localparam bit [11:0] IRQ_ENABLE = 12'h008;
  localparam bit [11:0] STATUS = 12'h010;
  localparam bit [11:0] ERROR = 12'h014;
  localparam bit [11:0] META_IN = 12'h018;
  localparam bit [11:0] META_OUT = 12'h01C;
  localparam bit [11:0] ENCODE_CYCLES = 12'h020;
  localparam bit [11:0] BYTES_OUT = 12'h024;
  localparam bit [11:0] BIST_FAIL_ENGINE = 12'h030;
  localparam bit [11:0] BIST_FAIL_TOP = 12'h040;
  localparam bit [31:0] ID_VALUE = 32'h42524F54;
  localparam int ENGINES = 4;
  localparam int BIST_BITS = 2 * LANES + 6;
  localparam bit [1:0] OKAY = 2'b00;
  localparam bit [1:0] SLVERR = 2'b10;

  // Reset lengths and latencies of the specification
  localparam int CLK_RESET_CYCLES = 16;
  localparam int AXIL_RESET_CYCLES = 8;
  localparam int TREADY_AFTER_RESET = 8;
  localparam int AXIL_READY_AFTER_RESET = 4;
  localparam int BIST_CYCLES = 3000;

  // Clocks and resets
  logic clk = 1'b0;
  logic axil_clk = 1'b0;
  logic rst_n = 1'b0;
  logic axil_rst_n = 1'b0;
  real period_ns = 0.714;

  // Inputs change an eighth of a cycle after the edge, because Verilator can commit
  // the bench's non-blocking writes before the design's flops have sampled them.
  real drive_delay = 0.1;

  // Ingress
  logic [511:0] s_axis_tdata = '0;
  logic s_axis_tuser = 1'b0;
  logic s_axis_tlast = 1'b0;
  logic s_axis_tvalid = 1'b0;
  wire s_axis_tready;

  // Egress
  wire [511:0] m_axis_tdata;
  wire [63:0] m_axis_tkeep;
  wire m_axis_tlast;
  wire m_axis_tvalid;
  logic m_axis_tready = 1'b0;

  // Configuration
  logic [11:0] s_axil_awaddr = '0;
  logic s_axil_awvalid = 1'b0;
  wire s_axil_awready;
  logic [31:0] s_axil_wdata = '0;
  logic [3:0] s_axil_wstrb = '0;
  logic s_axil_wvalid = 1'b0;
  wire s_axil_wready;
  wire [1:0] s_axil_bresp;
  wire s_axil_bvalid;
  logic s_axil_bready = 1'b0;
  logic [11:0] s_axil_araddr = '0;
  logic s_axil_arvalid = 1'b0;
  wire s_axil_arready;
  wire [31:0] s_axil_rdata;
  wire [1:0] s_axil_rresp;
  wire s_axil_rvalid;
  logic s_axil_rready = 1'b0;
  wire axil_irq;

  // Test
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [75:0] scan_in = '0;
  wire [75:0] scan_out;
  logic mbist_en = 1'b0;
  wire mbist_done;
  wire mbist_fail;

  brotli_encoder dut (
    .clk(clk),
    .rst_n(rst_n),
    .axil_clk(axil_clk),
    .axil_rst_n(axil_rst_n),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tuser(s_axis_tuser),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tkeep(m_axis_tkeep),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .s_axil_awaddr(s_axil_awaddr),
    .s_axil_awvalid(s_axil_awvalid),
    .s_axil_awready(s_axil_awready),
    .s_axil_wdata(s_axil_wdata),
    .s_axil_wstrb(s_axil_wstrb),
    .s_axil_wvalid(s_axil_wvalid),
    .s_axil_wready(s_axil_wready),
    .s_axil_bresp(s_axil_bresp),
    .s_axil_bvalid(s_axil_bvalid),
    .s_axil_bready(s_axil_bready),
    .s_axil_araddr(s_axil_araddr),
    .s_axil_arvalid(s_axil_arvalid),
    .s_axil_arready(s_axil_arready),
    .s_axil_rdata(s_axil_rdata),
    .s_axil_rresp(s_axil_rresp),
    .s_axil_rvalid(s_axil_rvalid),
    .s_axil_rready(s_axil_rready),
    .axil_irq(axil_irq),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .mbist_en(mbist_en),
    .mbist_done(mbist_done),
    .mbist_fail(mbist_fail)
  );

  // Run state
  string test_name = "random";
  int unsigned seed = 1;
  int failures = 0;
  longint clk_cycles = 0;
  longint watchdog_limit = 60000;
  bit powered_up = 1'b0;

  // Clock-gate windows, judged by the gate bench
  gate_window_t gate_window = WINDOW_NONE;
  int gate_windows_opened = 0;
  int gate_windows_checked = 0;

  // Traffic knobs
  int ingress_gap_percent = 0;
  int egress_ready_percent = 100;

  // Scoreboard and statistics
  stream_scoreboard scoreboard = new();
  meta_block_model model = new();
  bit [3:0] expected_errors = '0;
  int meta_blocks_sent = 0;
  int egress_beats = 0;
  longint egress_bytes = 0;
  longint command_slots = 0;
  realtime last_beat_time = 0;
  realtime first_egress_time = 0;
  realtime egress_times[$];
  bit compare_with_file = 1'b0;
  egress_beat_t file_beats[$];

  // Egress beats with the clk cycle that took each, while a run asks for them
  bit log_egress = 1'b0;
  egress_beat_t egress_log[$];
  longint egress_log_cycle[$];

  function automatic void note(string message);
    $display("[%10.1f ns] %s: %s", $realtime, test_name, message);
  endfunction

  function automatic void fail(string message);
    failures++;
    $display("BENCH FAIL [%10.1f ns] %s: %s", $realtime, test_name, message);
    if (failures >= 20) begin
      $display("BENCH FAIL: %0d failures, run stopped", failures);
      $finish;
    end
  endfunction

  task automatic finish_run();
    if (failures == 0) begin
      note($sformatf("done after %0d clk cycles", clk_cycles));
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d failures", failures);
    end
    $finish;
  endtask

  // Clocks with rising edges aligned
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    drive_delay = period_ns / 8.0;
    forever begin
      #(period_ns / 2.0);
      clk = 1'b1;
      axil_clk = ~axil_clk;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  // Watchdog
  always @(posedge clk) begin
    clk_cycles <= clk_cycles + 1;
    if (clk_cycles == watchdog_limit) begin
      fail($sformatf("watchdog: the run did not end within %0d clk cycles", watchdog_limit));
      finish_run();
    end
  end

  // Egress back-pressure
  always @(posedge clk) begin
    #(drive_delay);
    m_axis_tready = ($urandom_range(99, 0) < egress_ready_percent);
  end

  // Reset of the clk domain drops every meta-block in flight
  always @(posedge rst_n) begin
    scoreboard.clear();
    egress_beats = 0;
    egress_bytes = 0;
    egress_times.delete();
    meta_blocks_sent = 0;
    expected_errors = '0;
  end

  // Monitors

  int clk_reset_edges = 0;
  int axil_reset_edges = 0;
  int mbist_edges = 0;
  bit inside_meta_block = 1'b0;
  bit egress_waiting = 1'b0;
  egress_beat_t egress_held;
  int meta_blocks_taken = 0;
  int streams_ended = 0;

  function automatic void check_egress_beat(egress_beat_t seen);
    egress_beat_t expected;
    if (!scoreboard.next_beat(expected)) begin
      fail($sformatf("egress beat %0d was sent before the bench sent the bits it carries (tkeep %h, tlast %0d)",
                     egress_beats, seen.keep, seen.last));
      return;
    end
    compare_beat($sformatf("egress beat %0d", egress_beats), expected, seen, scoreboard);
    if (compare_with_file) begin
      if (file_beats.size() == 0) begin
        fail($sformatf("egress beat %0d is beyond the case file's output", egress_beats));
      end else begin
        compare_beat($sformatf("egress beat %0d against the case file", egress_beats), file_beats.pop_front(), seen,
                     scoreboard);
      end
    end
    egress_beats++;
    egress_bytes += $countones(seen.keep);
    if (seen.last) streams_ended++;
    if (log_egress) begin
      egress_log.push_back(seen);
      egress_log_cycle.push_back(clk_cycles);
    end
  endfunction

  function automatic void compare_beat(string name, egress_beat_t expected, egress_beat_t seen,
                                       stream_scoreboard streams);
    int first_bit;
    int differing;
    first_bit = -1;
    differing = 0;
    for (int i = 0; i < 512; i++) begin
      if (expected.keep[i / 8] && expected.data[i] != seen.data[i]) begin
        if (first_bit < 0) first_bit = i;
        differing++;
      end
    end
    if (expected.keep != seen.keep || expected.last != seen.last || differing > 0) begin
      fail($sformatf("%s: expected tkeep %h tlast %0d, seen tkeep %h tlast %0d, %0d bits differ%s", name,
                     expected.keep, expected.last, seen.keep, seen.last, differing,
                     (first_bit < 0) ? "" :
                     $sformatf(", the first at tdata[%0d], %s; bytes %0d to %0d expected %h seen %h", first_bit,
                               streams.locate(streams.beat_start + longint'(first_bit)), first_bit / 8, first_bit / 8 + 3,
                               expected.data[8 * (first_bit / 8) +: 32], seen.data[8 * (first_bit / 8) +: 32])));
    end
  endfunction

  // Check the clk-domain ports at every edge, before the design's flops update
  initial forever begin
    egress_beat_t seen;
    @(posedge clk);
    clk_reset_edges = rst_n ? 0 : clk_reset_edges + 1;
    mbist_edges = mbist_en ? mbist_edges + 1 : 0;
    seen.data = m_axis_tdata;
    seen.keep = m_axis_tkeep;
    seen.last = m_axis_tlast;

    if (!rst_n) begin
      inside_meta_block = 1'b0;
      egress_waiting = 1'b0;
    end

    // Check the held outputs from the fourth edge, since the synchronizer and its copy stage also delay the assertion
    if (clk_reset_edges > 3) begin
      if (s_axis_tready !== 1'b0 || m_axis_tvalid !== 1'b0 || mbist_done !== 1'b0 || mbist_fail !== 1'b0) begin
        fail($sformatf("rst_n is asserted for %0d edges but tready %b, tvalid %b, mbist_done %b, mbist_fail %b",
                       clk_reset_edges, s_axis_tready, m_axis_tvalid, mbist_done, mbist_fail));
      end
    end else if (powered_up && rst_n) begin
      if ($isunknown({s_axis_tready, m_axis_tvalid, mbist_done, mbist_fail})) begin
        fail($sformatf("unknown clk-domain output after reset: tready %b, tvalid %b, mbist_done %b, mbist_fail %b",
                       s_axis_tready, m_axis_tvalid, mbist_done, mbist_fail));
      end
      if (mbist_edges > 4 && s_axis_tready !== 1'b0) begin
        fail("s_axis_tready is 1 while mbist_en is high");
      end

      // Ingress stays ready within a meta-block
      if (inside_meta_block && s_axis_tready !== 1'b1) begin
        fail("s_axis_tready fell inside a meta-block");
      end
      if (s_axis_tvalid && s_axis_tready === 1'b1) begin
        if (!inside_meta_block) meta_blocks_taken++;
        inside_meta_block = !s_axis_tlast;
      end

      // Egress beat held until taken
      if (egress_waiting && (m_axis_tvalid !== 1'b1 || seen != egress_held)) begin
        fail("egress beat changed or was withdrawn before it was taken");
      end
      if (m_axis_tvalid === 1'b1) begin
        if (m_axis_tready) begin
          if (egress_beats == 0 && first_egress_time == 0) first_egress_time = $realtime;
          egress_times.push_back($realtime);
          check_egress_beat(seen);
          egress_waiting = 1'b0;
        end else begin
          egress_waiting = 1'b1;
          egress_held = seen;
        end
      end else begin
        egress_waiting = 1'b0;
      end
    end
  end

  // Check the AXI4-Lite outputs at every edge
  bit read_outstanding = 1'b0;
  bit write_outstanding = 1'b0;
  int read_address_wait = 0;

  initial forever begin
    @(posedge axil_clk);
    axil_reset_edges = axil_rst_n ? 0 : axil_reset_edges + 1;
    if (axil_reset_edges > 2) begin
      if ({s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_arready, s_axil_rvalid, axil_irq} !== 6'b0) begin
        fail($sformatf("axil_rst_n is asserted for %0d edges but awready %b wready %b bvalid %b arready %b rvalid %b irq %b",
                       axil_reset_edges, s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_arready,
                       s_axil_rvalid, axil_irq));
      end
    end else if (powered_up && axil_rst_n) begin
      if ($isunknown({s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_arready, s_axil_rvalid, axil_irq})) begin
        fail("unknown AXI4-Lite output after reset");
      end
      if (s_axil_rvalid === 1'b1 && !read_outstanding) begin
        fail("AXI4-Lite read response with no read outstanding");
      end
      if (s_axil_bvalid === 1'b1 && !write_outstanding) begin
        fail("AXI4-Lite write response with no write outstanding");
      end
    end
  end

  // AXI4-Lite master

  task automatic axil_write(input bit [11:0] address, input bit [31:0] data, input bit [3:0] strobe,
                            output bit [1:0] response, output bit answered);
    bit address_done;
    bit data_done;
    bit address_taken;
    bit data_taken;
    int waited;
    answered = 1'b0;
    response = 2'b11;
    address_done = 1'b0;
    data_done = 1'b0;
    waited = 0;
    @(posedge axil_clk);
    #(drive_delay);
    s_axil_awaddr = address;
    s_axil_awvalid = 1'b1;
    s_axil_wdata = data;
    s_axil_wstrb = strobe;
    s_axil_wvalid = 1'b1;
    s_axil_bready = 1'b1;

    // Address and data, in either order
    while (!(address_done && data_done) && waited <= 64) begin
      @(posedge axil_clk);
      if (!axil_rst_n) break;
      address_taken = s_axil_awvalid && s_axil_awready === 1'b1;
      data_taken = s_axil_wvalid && s_axil_wready === 1'b1;
      #(drive_delay);
      if (address_taken) begin
        address_done = 1'b1;
        s_axil_awvalid = 1'b0;
      end
      if (data_taken) begin
        data_done = 1'b1;
        s_axil_wvalid = 1'b0;
      end
      write_outstanding = address_done && data_done;
      waited++;
    end

    // Response
    while (address_done && data_done && axil_rst_n && waited <= 64) begin
      @(posedge axil_clk);
      if (!axil_rst_n) break;
      if (s_axil_bvalid === 1'b1) begin
        response = s_axil_bresp;
        answered = 1'b1;
        break;
      end
      waited++;
    end
    #(drive_delay);
    write_outstanding = 1'b0;
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    s_axil_bready = 1'b0;
    if (!answered && axil_rst_n) begin
      fail($sformatf("AXI4-Lite write to 0x%03h got no response", address));
    end
  endtask

  task automatic axil_read(input bit [11:0] address, output bit [31:0] data, output bit [1:0] response,
                           output bit answered);
    bit address_done;
    int waited;
    answered = 1'b0;
    response = 2'b11;
    data = '0;
    address_done = 1'b0;
    waited = 0;
    @(posedge axil_clk);
    #(drive_delay);
    s_axil_araddr = address;
    s_axil_arvalid = 1'b1;
    s_axil_rready = 1'b1;

    // Address
    while (!address_done && waited <= 64) begin
      @(posedge axil_clk);
      if (!axil_rst_n) break;
      waited++;
      if (s_axil_arready === 1'b1) begin
        read_address_wait = waited;
        address_done = 1'b1;
        #(drive_delay);
        read_outstanding = 1'b1;
        s_axil_arvalid = 1'b0;
      end
    end

    // Data
    while (address_done && axil_rst_n && waited <= 64) begin
      @(posedge axil_clk);
      if (!axil_rst_n) break;
      if (s_axil_rvalid === 1'b1) begin
        data = s_axil_rdata;
        response = s_axil_rresp;
        answered = 1'b1;
        break;
      end
      waited++;
    end
    #(drive_delay);
    read_outstanding = 1'b0;
    s_axil_arvalid = 1'b0;
    s_axil_rready = 1'b0;
    if (!answered && axil_rst_n) begin
      fail($sformatf("AXI4-Lite read of 0x%03h got no response", address));
    end
  endtask

  task automatic write_register(bit [11:0] address, bit [31:0] data, bit [3:0] strobe = 4'hF);
    bit [1:0] response;
    bit answered;
    axil_write(address, data, strobe, response, answered);
    if (answered && response != OKAY) begin
      fail($sformatf("write of %h to 0x%03h answered %0d, expected OKAY", data, address, response));
    end
  endtask

  task automatic read_register(bit [11:0] address, output bit [31:0] data);
    bit [1:0] response;
    bit answered;
    axil_read(address, data, response, answered);
    if (answered && response != OKAY) begin
      fail($sformatf("read of 0x%03h answered %0d, expected OKAY", address, response));
    end
  endtask

  task automatic expect_register(bit [11:0] address, bit [31:0] expected, string name);
    bit [31:0] data;
    read_register(address, data);
    if (data !== expected) begin
      fail($sformatf("%s (0x%03h) reads %h, expected %h", name, address, data, expected));
    end
  endtask

  // Resets

  // Assert both resets for their minimum lengths from a random phase
  task automatic reset_both();
    realtime phase;
    @(posedge clk);
    phase = period_ns * (0.1 + 0.8 * real'($urandom_range(1000, 0)) / 1000.0);
    #(phase);
    rst_n = 1'b0;
    axil_rst_n = 1'b0;
    #(period_ns * CLK_RESET_CYCLES);
    rst_n = 1'b1;
    axil_rst_n = 1'b1;
    powered_up = 1'b1;
  endtask

  task automatic reset_clk_domain(realtime phase);
    #(phase);
    rst_n = 1'b0;
    #(period_ns * CLK_RESET_CYCLES);
    rst_n = 1'b1;
  endtask

  task automatic reset_axil_domain(realtime phase);
    #(phase);
    axil_rst_n = 1'b0;
    #(2.0 * period_ns * AXIL_RESET_CYCLES);
    axil_rst_n = 1'b1;
  endtask

  // Wait for the ingress after a reset of the clk domain, which must take at most 8 cycles
  task automatic wait_ready_after_reset();
    int waited;
    waited = 0;
    while (s_axis_tready !== 1'b1 && waited < 100) begin
      @(posedge clk);
      waited++;
    end
    if (waited > TREADY_AFTER_RESET + 1) begin
      fail($sformatf("s_axis_tready rose %0d cycles after rst_n was released", waited));
    end
  endtask

  // Ingress driver

  // Send one meta-block, registering its expected output when its first beat is taken
  realtime ingress_free_time = -1.0;

  task automatic send_beats(beat_t beats[$], bit last_of_stream, output bit sent, input int slots = 0);
    bit [3:0] errors;
    int bits;
    string summary;
    sent = 1'b0;
    model.encode(beats);
    errors = model.errors;
    bits = model.out.bits.size();

    // Start right behind the previous meta-block when it has just left
    if ($realtime != ingress_free_time) begin
      @(posedge clk);
      #(drive_delay);
    end
    for (int i = 0; i < beats.size(); i++) begin
      if (ingress_gap_percent > 0 && $urandom_range(99, 0) < ingress_gap_percent) begin
        s_axis_tvalid = 1'b0;
        repeat ($urandom_range(3, 1)) @(posedge clk);
        #(drive_delay);
      end
      s_axis_tvalid = 1'b1;
      s_axis_tdata = beats[i];
      s_axis_tlast = (i == beats.size() - 1);
      s_axis_tuser = (i == 0) ? last_of_stream : 1'($urandom);
      do begin
        @(posedge clk);
        if (!rst_n) begin
          #(drive_delay);
          s_axis_tvalid = 1'b0;
          return;
        end
      end while (s_axis_tready !== 1'b1);
      #(drive_delay);
      if (i == 0) begin
        scoreboard.add_meta_block(model, last_of_stream, meta_blocks_sent);
        expected_errors |= errors;
        meta_blocks_sent++;
        command_slots += longint'(slots);
      end
    end
    s_axis_tvalid = 1'b0;
    s_axis_tlast = 1'b0;
    last_beat_time = $realtime;
    ingress_free_time = $realtime;
    sent = 1'b1;
    summary = $sformatf("meta-block %0d taken: %0d beats, %0d words, %0d literals, %0d bits", meta_blocks_sent - 1,
                        beats.size(), model.words_encoded, model.literals_encoded, bits);
    if (last_of_stream) summary = {summary, ", last of its stream"};
    if (errors != 0) summary = {summary, $sformatf(", error bits %b", errors)};
    note(summary);
  endtask

  task automatic send_stimulus(meta_block_stimulus stimulus, output bit sent);
    beat_t beats[$];
    stimulus.pack(beats);
    send_beats(beats, stimulus.last_of_stream, sent, stimulus.slots);
  endtask

  // Wait until every expected beat has left
  task automatic wait_for_drain(int limit);
    int waited;
    waited = 0;
    while (!scoreboard.empty() && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (!scoreboard.empty()) begin
      fail($sformatf("%0d stream bits and %0d stream ends still expected after %0d cycles",
                     scoreboard.pending.size(), scoreboard.stream_ends.size(), limit));
    end
    repeat (32) @(posedge clk);
  endtask

  // Check the counters and the error bits against the traffic since reset
  task automatic check_registers_after_traffic();
    bit [31:0] data;
    expect_register(META_IN, meta_blocks_sent, "META_IN");
    expect_register(META_OUT, meta_blocks_sent, "META_OUT");
    expect_register(BYTES_OUT, 32'(egress_bytes), "BYTES_OUT");
    expect_register(ERROR, {28'b0, expected_errors}, "ERROR");
    read_register(STATUS, data);
    if (data[3:0] != 0 || data[10:8] != 0) begin
      fail($sformatf("STATUS reads %h when every meta-block has left", data));
    end
    note($sformatf("counters agree: %0d meta-blocks, %0d beats, %0d bytes", meta_blocks_sent, egress_beats,
                   egress_bytes));
  endtask

  function automatic meta_block_stimulus random_meta_block(bit last_of_stream);
    meta_block_stimulus stimulus;
    int header_length;
    header_length = ($urandom_range(9, 0) == 0) ? 0 : $urandom_range(1600, 1);
    stimulus = new($urandom_range(8, 1), $urandom_range(3, 1), $urandom_range(3, 1), header_length);
    stimulus.maximum_code_length = ($urandom_range(3, 0) == 0) ? $urandom_range(4, 0) : 15;
    stimulus.randomize_tables();
    for (int t = 0; t < 8; t++) stimulus.modes[t] = (t + $urandom_range(3, 0)) % 4;
    stimulus.literal_switch_percent = $urandom_range(60, 0);
    stimulus.further_switch_percent = $urandom_range(30, 0);
    stimulus.command_switch_percent = $urandom_range(50, 0);
    stimulus.distance_switch_percent = $urandom_range(50, 0);

    // Now and then end the output inside the row of the last, partial header beat
    if ($urandom_range(5, 0) == 0 && header_length % 512 != 0) begin
      if ($urandom_range(1, 0) == 1) stimulus.random_commands(1, $urandom_range(20, 0));
      note($sformatf("short meta-block: %0d header bits, %0d command words", header_length, stimulus.words.size()));
    end else begin
      stimulus.random_commands($urandom_range(256, 1), $urandom_range(2048, 0));
    end
    stimulus.last_of_stream = last_of_stream;
    return stimulus;
  endfunction

  // Tests

  // Model case files
  logic [519:0] case_in[0:16383];
  logic [579:0] case_out[0:8191];

  task automatic test_cases();
    int file;
    string line;
    string name;
    int in_beats;
    int out_beats;
    int error_bits;
    int cases;
    file = $fopen("tests/cases/cases.txt", "r");
    if (file == 0) begin
      fail("tests/cases/cases.txt cannot be read");
      return;
    end
    egress_ready_percent = 70;
    ingress_gap_percent = 10;
    cases = 0;
    while (!$feof(file)) begin
      if ($fgets(line, file) == 0) break;
      if (line.len() < 2 || line.substr(0, 1) == "//") continue;
      if ($sscanf(line, "%s %d %d %d", name, in_beats, out_beats, error_bits) != 4) continue;
      run_case(name, in_beats, out_beats, 4'(error_bits));
      cases++;
    end
    $fclose(file);
    if (cases == 0) fail("tests/cases/cases.txt lists no case");
  endtask

  task automatic run_case(string name, int in_beats, int out_beats, bit [3:0] file_errors);
    beat_t beats[$];
    bit last_flags[$];
    stream_scoreboard model_streams;
    egress_beat_t expected;
    egress_beat_t from_file;
    bit [3:0] case_errors;
    bit sent;
    int mismatches;
    note($sformatf("case %s: %0d beats in, %0d beats out", name, in_beats, out_beats));
    $readmemh({"tests/cases/", name, ".in.hex"}, case_in, 0, in_beats - 1);
    $readmemh({"tests/cases/", name, ".out.hex"}, case_out, 0, out_beats - 1);

    // Compare the bench's own model with the case file first
    model_streams = new();
    case_errors = '0;
    for (int i = 0; i < in_beats; i++) begin
      beats.push_back(case_in[i][511:0]);
      if (case_in[i][512]) begin
        model.encode(beats);
        case_errors |= model.errors;
        model_streams.add_meta_block(model, case_in[i - beats.size() + 1][513], model_streams.records.size());
        beats.delete();
      end
    end
    mismatches = 0;
    file_beats.delete();
    for (int i = 0; i < out_beats; i++) begin
      from_file.last = case_out[i][576];
      from_file.keep = case_out[i][575:512];
      from_file.data = case_out[i][511:0];
      file_beats.push_back(from_file);
      if (!model_streams.next_beat(expected)) begin
        fail($sformatf("case %s: the bench model gives no beat %0d", name, i));
        mismatches++;
      end else begin
        compare_beat($sformatf("case %s: bench model, beat %0d", name, i), expected, from_file, model_streams);
      end
    end
    if (!model_streams.empty()) fail($sformatf("case %s: the bench model gives more beats than the file", name));
    if (case_errors != file_errors) begin
      fail($sformatf("case %s: the bench model gives error bits %b, the file %b", name, case_errors, file_errors));
    end

    // Send the case through the block
    compare_with_file = 1'b1;
    beats.delete();
    for (int i = 0; i < in_beats; i++) begin
      beats.push_back(case_in[i][511:0]);
      if (case_in[i][512]) begin
        send_beats(beats, case_in[i - beats.size() + 1][513], sent);
        beats.delete();
      end
    end
    wait_for_drain(20000);
    if (file_beats.size() != 0) fail($sformatf("case %s: %0d beats of the file did not arrive", name, file_beats.size()));
    compare_with_file = 1'b0;
    expect_register(ERROR, {28'b0, case_errors}, "ERROR");
    write_register(ERROR, 32'hF);
    expected_errors = '0;
  endtask

  // Random traffic over several streams with back-pressure and gaps
  task automatic test_random();
    int count;
    bit sent;
    bit [31:0] data;
    count = 6;
    write_register(IRQ_ENABLE, 32'hF);
    for (int round = 0; round < 2; round++) begin
      egress_ready_percent = $urandom_range(80, 40);
      ingress_gap_percent = $urandom_range(25, 5);
      note($sformatf("round %0d: %0d meta-blocks, egress ready %0d%%, ingress gaps %0d%%", round, count,
                     egress_ready_percent, ingress_gap_percent));
      fork
        for (int i = 0; i < count; i++) begin
          meta_block_stimulus stimulus;
          stimulus = random_meta_block(i == count - 1 || $urandom_range(2, 0) == 0);
          send_stimulus(stimulus, sent);
        end
        for (int i = 0; i < 12; i++) begin
          repeat (150) @(posedge axil_clk);
          read_register(META_IN, data);
          if (data > meta_blocks_sent + 1) fail($sformatf("META_IN reads %0d after %0d meta-blocks", data, meta_blocks_sent));
          if (axil_irq !== 1'b0) fail("axil_irq is set with no error");
        end
      join
      wait_for_drain(20000);
      check_registers_after_traffic();
    end
  endtask

  // Commands that each fill one cycle with the longest pieces the interface allows
  // Six 15-bit literal codes, a literal switch and the switches of the other two
  // categories with their longest counts come to 282 bits in one cycle.
  function automatic meta_block_stimulus widest_cycle_meta_block();
    meta_block_stimulus stimulus;
    stimulus = new(8, 3, 3, $urandom_range(700, 1));
    stimulus.minimum_code_length = 15;
    stimulus.randomize_tables();
    while (stimulus.words.size() < WORD_LIMIT) begin
      int positions[$];
      int distance;
      distance = $urandom_range(MAXIMUM_DISTANCE, 2097152);
      positions.push_back($urandom_range(LANES - 1, 0));
      stimulus.add_command(LANES, $urandom_range(65535, 2118), distance, positions, 1'b1, 1'b1, 1'b1);
      stimulus.words[$][104:93] = 12'($urandom_range(4095, 2289));
      stimulus.words[$][115:107] = 9'($urandom_range(511, 497));
      stimulus.words[$][126:118] = 9'($urandom_range(511, 497));
    end
    stimulus.command_words = stimulus.words.size();
    stimulus.last_of_stream = 1'b0;
    return stimulus;
  endfunction

  // Block switches on every lane boundary and in further switch words
  task automatic test_switches();
    bit sent;
    egress_ready_percent = 75;
    ingress_gap_percent = 5;

    // Widest cycles first, so that engine 0 takes them
    begin
      meta_block_stimulus stimulus;
      note("commands that fill the bit packer to its widest");
      stimulus = widest_cycle_meta_block();
      send_stimulus(stimulus, sent);
      if (model.out.bits.size() < 270 * WORD_LIMIT) begin
        fail($sformatf("the widest-cycle meta-block models as only %0d bits", model.out.bits.size()));
      end
    end

    for (int m = 0; m < 3; m++) begin
      meta_block_stimulus stimulus;
      stimulus = new(8 - 3 * m, 3 - m, 3 - m, $urandom_range(700, 0));
      stimulus.randomize_tables();
      for (int t = 0; t < 8; t++) stimulus.modes[t] = t % 4;

      // Switch in the command word before each literal of the first two cycles
      for (int p = 0; p < 2 * LANES; p++) begin
        int positions[$];
        positions.push_back(p);
        stimulus.add_command(2 * LANES + $urandom_range(LANES, 0), stimulus.random_copy(), stimulus.random_distance(),
                             positions, 1'b1, 1'b1, 1'b1);
      end

      // Further switch words with every run length up to two cycles
      for (int run = 1; run <= 2 * LANES + 1; run++) begin
        int positions[$];
        int insert;
        insert = 0;
        positions.push_back($urandom_range(LANES - 1, 0));
        for (int w = 0; w < 3; w++) begin
          insert = positions[$] + run;
          positions.push_back(insert);
        end
        insert += $urandom_range(LANES, 1);
        stimulus.add_command(insert, stimulus.random_copy(), stimulus.random_distance(), positions, 1'b1,
                             1'b1, 1'b1);
      end

      // A command word with a run of zero, then switch words only
      begin
        int positions[$];
        positions.push_back(0);
        positions.push_back(LANES);
        stimulus.add_command(2 * LANES, stimulus.random_copy(), stimulus.random_distance(), positions, 1'b0,
                             1'b1, 1'b1);
      end

      // Words without a switch over several cycles, with unused switch fields that
      // name a literal of a later cycle
      for (int run = LANES + 1; run <= 3 * LANES; run++) begin
        int no_switches[$];
        stimulus.add_command(run, stimulus.random_copy(), stimulus.random_distance(), no_switches, 1'b0, 1'b0, 1'b0);
        stimulus.words[$][89:79] = 11'($urandom_range(run - 1, LANES));
        stimulus.words[$][92:90] = 3'($urandom_range(7, 1));
      end

      // Switches placed beyond the run, after a full run and after an empty one
      for (int run = 0; run <= LANES; run += LANES) begin
        int no_switches[$];
        stimulus.add_command(run, stimulus.random_copy(), stimulus.random_distance(), no_switches, 1'b0, 1'b0, 1'b0);
        stimulus.words[$][89:79] = 11'(run + $urandom_range(3, 0));
        stimulus.words[$][92:90] = 3'(stimulus.random_type(0));
        stimulus.words[$][104:93] = 12'(stimulus.random_count(4095));
      end
      stimulus.random_commands(WORD_LIMIT, LITERAL_LIMIT);
      stimulus.last_of_stream = (m == 2) || $urandom_range(1, 0) == 1;
      send_stimulus(stimulus, sent);
    end
    wait_for_drain(20000);
    check_registers_after_traffic();
  endtask

  // Wait for the error bits, check the interrupt and clear them
  task automatic check_error_bits(bit [3:0] expected, bit [3:0] enabled);
    bit [31:0] data;
    write_register(IRQ_ENABLE, {28'b0, enabled});
    expect_register(ERROR, {28'b0, expected}, "ERROR");
    repeat (4) @(posedge axil_clk);
    if (axil_irq !== |(expected & enabled)) begin
      fail($sformatf("axil_irq is %b with ERROR %b and IRQ_ENABLE %b", axil_irq, expected, enabled));
    end

    // Clear one bit that is not set, then all
    write_register(ERROR, {28'b0, ~expected});
    expect_register(ERROR, {28'b0, expected}, "ERROR after clearing other bits");
    write_register(ERROR, 32'hF);
    expect_register(ERROR, 32'h0, "ERROR after clearing");
    repeat (4) @(posedge axil_clk);
    if (axil_irq !== 1'b0) fail("axil_irq stays set after ERROR was cleared");
    expected_errors = '0;
  endtask

  // Limits and errors, each followed by a correct meta-block
  task automatic test_limits();
    meta_block_stimulus stimulus;
    beat_t beats[$];
    int no_switches[$];
    bit sent;
    egress_ready_percent = 80;
    ingress_gap_percent = 5;

    // Output over 131,072 bits
    note("meta-block over the output limit");
    stimulus = new(8, 3, 3, 65535);
    stimulus.minimum_code_length = 15;
    stimulus.randomize_tables();
    for (int c = 0; c < WORD_LIMIT; c++) begin
      int positions[$];
      positions.push_back($urandom_range(7, 0));
      stimulus.add_command(8, $urandom_range(65535, 2118), $urandom_range(MAXIMUM_DISTANCE, 2000000), positions,
                           1'b1, 1'b1, 1'b1);
    end
    stimulus.command_words = WORD_LIMIT;
    stimulus.last_of_stream = 1'b0;
    send_stimulus(stimulus, sent);
    if (model.out.bits.size() != OUTPUT_LIMIT || model.errors != 4'b1000) begin
      fail($sformatf("the over-limit meta-block models as %0d bits with error bits %b", model.out.bits.size(),
                     model.errors));
    end
    stimulus = random_meta_block(1'b1);
    send_stimulus(stimulus, sent);
    wait_for_drain(20000);
    check_error_bits(4'b1000, 4'b1000);

    // More than 256 command words
    note("meta-block over the command-word limit");
    stimulus = new(4, 2, 2, $urandom_range(600, 0));
    stimulus.random_commands(WORD_LIMIT, LITERAL_LIMIT);
    while (stimulus.words.size() < WORD_LIMIT) begin
      stimulus.add_command(0, stimulus.random_copy(), stimulus.random_distance(), no_switches, 1'b0, 1'b0, 1'b0);
    end
    stimulus.command_words = $urandom_range(65535, WORD_LIMIT + 1);
    stimulus.last_of_stream = 1'b1;
    send_stimulus(stimulus, sent);
    stimulus = random_meta_block(1'b1);
    send_stimulus(stimulus, sent);
    wait_for_drain(20000);
    check_error_bits(4'b0010, 4'b0001);

    // More than 2,048 literals
    note("meta-block over the literal limit");
    stimulus = new(3, 1, 1, $urandom_range(600, 0));
    stimulus.random_commands(200, 1500);
    while (stimulus.literal_count <= LITERAL_LIMIT) begin
      stimulus.add_command(60, stimulus.random_copy(), stimulus.random_distance(), no_switches, 1'b0, 1'b0, 1'b0);
    end
    stimulus.command_words = stimulus.words.size();
    stimulus.last_of_stream = 1'b0;
    send_stimulus(stimulus, sent);
    stimulus = random_meta_block(1'b1);
    send_stimulus(stimulus, sent);
    wait_for_drain(20000);
    check_error_bits(4'b0100, 4'b0110);

    // Framing: early, late and at the descriptor, one of them a stream on its own
    note("meta-blocks with s_axis_tlast early and late");
    stimulus = random_meta_block(1'b0);
    stimulus.pack(beats);
    beats = beats[0:$urandom_range(beats.size() - 2, 1)];
    send_beats(beats, 1'b0, sent);
    stimulus = random_meta_block(1'b0);
    stimulus.pack(beats);
    repeat ($urandom_range(5, 1)) beats.push_back({16{$urandom}});
    send_beats(beats, 1'b0, sent);
    stimulus = random_meta_block(1'b1);
    send_stimulus(stimulus, sent);
    stimulus = random_meta_block(1'b1);
    stimulus.pack(beats);
    beats = beats[0:0];
    send_beats(beats, 1'b1, sent);
    wait_for_drain(20000);
    check_error_bits(4'b0001, 4'b1111);
    check_registers_after_traffic();
  endtask

  // Streams on a beat boundary at the end of a meta-block
  localparam int BOUNDARY_IDLE_CYCLES = 3000;
  localparam int BEAT_LATENCY = 48;

  // Pad the header so that the meta-block's output fills whole beats
  function automatic void fill_last_beat(meta_block_stimulus stimulus);
    beat_t beats[$];
    int extra;
    stimulus.pack(beats);
    model.encode(beats);
    extra = (512 - model.out.bits.size() % 512) % 512;
    repeat (extra) stimulus.header.push_back(1'($urandom));
    stimulus.header_bits += extra;
    stimulus.pack(beats);
    model.encode(beats);
    if (model.out.bits.size() % 512 != 0 || model.errors != 0) begin
      fail($sformatf("the padded meta-block models as %0d bits with error bits %b", model.out.bits.size(),
                     model.errors));
    end
  endfunction

  // Cycles of the encoded words, max(1, ceil(run / LANES)) each
  function automatic int word_cycles(meta_block_stimulus stimulus);
    int cycles;
    int run;
    cycles = 0;
    for (int w = 0; w < stimulus.command_words && w < WORD_LIMIT; w++) begin
      run = stimulus.words[w][0] ? int'(stimulus.words[w][12:1]) : int'(stimulus.words[w][24:13]);
      cycles += (run > LANES) ? (run + LANES - 1) / LANES : 1;
    end
    return cycles;
  endfunction

  // Send a meta-block that leaves its stream open, and watch the egress while the ingress idles
  // Its beats must all leave as full beats without tlast, the last one no later than
  // BEAT_LATENCY cycles after its words and rows, and nothing may follow them.
  task automatic send_before_idle(meta_block_stimulus stimulus, string name);
    longint taken_cycle;
    int beats_expected;
    int latency;
    int limit;
    bit sent;
    egress_log.delete();
    egress_log_cycle.delete();
    log_egress = 1'b1;
    send_stimulus(stimulus, sent);
    taken_cycle = clk_cycles;
    beats_expected = model.out.bits.size() / 512;
    repeat (BOUNDARY_IDLE_CYCLES) @(posedge clk);
    log_egress = 1'b0;
    note($sformatf("%s: %0d bits, %0d egress beats in the %0d idle cycles after it", name, model.out.bits.size(),
                   egress_log.size(), BOUNDARY_IDLE_CYCLES));
    if (egress_log.size() != beats_expected) begin
      fail($sformatf("%s: %0d egress beats while the ingress idled, expected %0d", name, egress_log.size(),
                     beats_expected));
    end
    foreach (egress_log[i]) begin
      if (egress_log[i].keep != '1 || egress_log[i].last) begin
        fail($sformatf("%s: beat %0d of a stream left open has tkeep %h tlast %0d", name, i, egress_log[i].keep,
                       egress_log[i].last));
      end
    end
    if (egress_log.size() > 0) begin
      latency = int'(egress_log_cycle[$] - taken_cycle);
      limit = word_cycles(stimulus) + beats_expected + BEAT_LATENCY;
      note($sformatf("%s: last beat %0d cycles after the last ingress beat, %0d word cycles", name, latency,
                     word_cycles(stimulus)));
      if (latency > limit) begin
        fail($sformatf("%s: the last full beat left %0d cycles after the last ingress beat, more than %0d", name,
                       latency, limit));
      end
    end
  endtask

  // Send the last meta-block of the stream and check the beats that end it
  task automatic send_stream_end(beat_t beats[$], int beats_expected, bit [63:0] last_keep, string name);
    bit sent;
    egress_log.delete();
    log_egress = 1'b1;
    send_beats(beats, 1'b1, sent);
    wait_for_drain(5000);
    log_egress = 1'b0;
    if (egress_log.size() != beats_expected) begin
      fail($sformatf("%s: %0d egress beats end the stream, expected %0d", name, egress_log.size(), beats_expected));
    end else if (egress_log[$].keep != last_keep || !egress_log[$].last) begin
      fail($sformatf("%s: the stream ends with tkeep %h tlast %0d, expected tkeep %h tlast 1", name,
                     egress_log[$].keep, egress_log[$].last, last_keep));
    end else begin
      note($sformatf("%s: the stream ends with %0d beats, the last with tkeep %h", name, beats_expected, last_keep));
    end
  endtask

  task automatic test_boundary();
    meta_block_stimulus stimulus;
    beat_t beats[$];
    bit sent;
    int bytes;
    egress_ready_percent = 100;
    ingress_gap_percent = 0;

    // One header beat, then an empty last meta-block long after it
    note("one full beat, then an empty last meta-block");
    stimulus = new(1, 1, 1, 512);
    send_before_idle(stimulus, "one header beat");
    stimulus = new(1, 1, 1, 0);
    stimulus.last_of_stream = 1'b1;
    stimulus.pack(beats);
    send_stream_end(beats, 1, '0, "empty last meta-block");

    // Commands that end on a beat boundary, then a last meta-block with bits
    note("commands that end on a beat boundary, then a last meta-block with bits");
    stimulus = new($urandom_range(8, 1), $urandom_range(3, 1), $urandom_range(3, 1), $urandom_range(1600, 0));
    stimulus.random_commands($urandom_range(40, 2), $urandom_range(300, 0));
    fill_last_beat(stimulus);
    send_before_idle(stimulus, "commands on a beat boundary");
    stimulus = new(2, 2, 2, $urandom_range(700, 1));
    stimulus.random_commands($urandom_range(20, 1), $urandom_range(200, 0));
    stimulus.last_of_stream = 1'b1;
    stimulus.pack(beats);
    model.encode(beats);
    bytes = (model.out.bits.size() + 7) / 8;
    send_stream_end(beats, (bytes + 63) / 64, (bytes % 64 == 0) ? '1 : (64'd1 << (bytes % 64)) - 64'd1,
                    "last meta-block with bits");

    // Two header beats, then a last meta-block with a framing error
    note("two full beats, then a last meta-block cut after its descriptor");
    stimulus = new(1, 1, 1, 1024);
    send_before_idle(stimulus, "two header beats");
    stimulus = random_meta_block(1'b1);
    stimulus.pack(beats);
    beats = beats[0:0];
    send_stream_end(beats, 1, '0, "framing error at the descriptor");
    check_registers_after_traffic();
    check_error_bits(4'b0001, 4'b0000);

    // Commands on a beat boundary, an empty meta-block, then an empty last one
    note("commands on a beat boundary and an empty meta-block, then an empty last meta-block");
    stimulus = new(3, 1, 2, $urandom_range(1600, 0));
    stimulus.random_commands($urandom_range(40, 2), $urandom_range(300, 0));
    fill_last_beat(stimulus);
    send_before_idle(stimulus, "commands on a beat boundary");
    stimulus = new(1, 1, 1, 0);
    send_before_idle(stimulus, "empty meta-block");
    stimulus = new(1, 1, 1, 0);
    stimulus.last_of_stream = 1'b1;
    stimulus.pack(beats);
    send_stream_end(beats, 1, '0, "empty last meta-block");

    // One header beat and an empty last meta-block back to back
    note("one full beat and an empty last meta-block back to back");
    egress_log.delete();
    log_egress = 1'b1;
    stimulus = new(1, 1, 1, 512);
    send_stimulus(stimulus, sent);
    stimulus = new(1, 1, 1, 0);
    stimulus.last_of_stream = 1'b1;
    send_stimulus(stimulus, sent);
    wait_for_drain(5000);
    log_egress = 1'b0;
    if (egress_log.size() != 2 || egress_log[0].keep != '1 || egress_log[0].last || egress_log[1].keep != '0
        || !egress_log[1].last) begin
      fail($sformatf("%0d egress beats after a full beat and an empty last meta-block, expected a full beat and a beat of no bytes",
                     egress_log.size()));
    end
    check_registers_after_traffic();
  endtask

  // ENCODE_CYCLES over meta-blocks without command words, framing errors and commands
  task automatic expect_encode_cycles(int expected, string name);
    bit [31:0] data;
    read_register(ENCODE_CYCLES, data);
    note($sformatf("%s: ENCODE_CYCLES %0d, expected %0d", name, data, expected));
    if (data != expected) fail($sformatf("%s: ENCODE_CYCLES reads %0d, expected %0d", name, data, expected));
  endtask

  task automatic test_encode_cycles();
    meta_block_stimulus stimulus;
    beat_t beats[$];
    int no_switches[$];
    bit [31:0] data;
    int expected;
    bit sent;
    egress_ready_percent = 100;
    ingress_gap_percent = 0;

    // Count from the value that earlier traffic left
    read_register(ENCODE_CYCLES, data);
    expected = int'(data);

    // Three meta-blocks without command words
    note("three meta-blocks without command words");
    for (int i = 0; i < 3; i++) begin
      stimulus = new(1, 1, 1, 100 + i);
      stimulus.last_of_stream = (i == 2);
      send_stimulus(stimulus, sent);
    end
    wait_for_drain(5000);
    expect_encode_cycles(expected, "after three meta-blocks without command words");

    // Framing errors, early, late and at the descriptor
    note("meta-blocks with framing errors");
    stimulus = random_meta_block(1'b0);
    stimulus.pack(beats);
    beats = beats[0:$urandom_range(beats.size() - 2, 1)];
    send_beats(beats, 1'b0, sent);
    stimulus = random_meta_block(1'b0);
    stimulus.pack(beats);
    repeat ($urandom_range(5, 1)) beats.push_back({16{$urandom}});
    send_beats(beats, 1'b0, sent);
    stimulus = random_meta_block(1'b1);
    stimulus.pack(beats);
    beats = beats[0:0];
    send_beats(beats, 1'b1, sent);
    wait_for_drain(5000);
    expect_encode_cycles(expected, "after three framing errors");
    check_error_bits(4'b0001, 4'b0000);

    // Meta-blocks with words, each counted on its own
    for (int m = 0; m < 6; m++) begin
      stimulus = new($urandom_range(8, 1), $urandom_range(3, 1), $urandom_range(3, 1), $urandom_range(700, 0));
      case (m)
        0: begin
          stimulus.add_command(0, stimulus.random_copy(), 0, no_switches, 1'b0, 1'b0, 1'b0);
          stimulus.command_words = 1;
        end
        1: begin
          stimulus.add_command(LANES + 1, stimulus.random_copy(), stimulus.random_distance(), no_switches, 1'b0,
                               1'b0, 1'b0);
          stimulus.command_words = 1;
        end
        2: begin
          stimulus.further_switch_percent = 60;
          stimulus.random_commands(WORD_LIMIT, LITERAL_LIMIT);
        end
        3: begin
          stimulus.random_commands(WORD_LIMIT, LITERAL_LIMIT);
          while (stimulus.words.size() < WORD_LIMIT) begin
            stimulus.add_command(0, stimulus.random_copy(), stimulus.random_distance(), no_switches, 1'b0, 1'b0,
                                 1'b0);
          end
          stimulus.command_words = $urandom_range(65535, WORD_LIMIT + 1);
        end
        default: stimulus.random_commands($urandom_range(60, 1), $urandom_range(600, 0));
      endcase
      stimulus.last_of_stream = 1'b1;
      send_stimulus(stimulus, sent);
      wait_for_drain(20000);
      expected += word_cycles(stimulus);
      expect_encode_cycles(expected, $sformatf("after meta-block %0d with C = %0d", m, stimulus.command_words));

      // An empty meta-block between them adds nothing
      if (m == 4) begin
        stimulus = new(1, 1, 1, $urandom_range(1600, 1));
        stimulus.last_of_stream = 1'b1;
        send_stimulus(stimulus, sent);
        wait_for_drain(5000);
        expect_encode_cycles(expected, "after a meta-block without command words");
      end
    end
    check_error_bits(4'b0010, 4'b0000);
    check_registers_after_traffic();
  endtask

  // Register map, strobes and responses
  task automatic test_registers();
    bit [31:0] data;
    bit [1:0] response;
    bit answered;
    bit [11:0] unmapped[8] = '{12'h00C, 12'h028, 12'h02C, 12'h044, 12'h048, 12'h100, 12'h800, 12'hFFC};
    bit sent;
    int last_engine;

    // Reset values
    expect_register(ID, ID_VALUE, "ID");
    expect_register(CONTROL, 0, "CONTROL");
    expect_register(IRQ_ENABLE, 0, "IRQ_ENABLE");
    expect_register(STATUS, 0, "STATUS");
    expect_register(ERROR, 0, "ERROR");
    expect_register(META_IN, 0, "META_IN");
    expect_register(META_OUT, 0, "META_OUT");
    expect_register(ENCODE_CYCLES, 0, "ENCODE_CYCLES");
    expect_register(BYTES_OUT, 0, "BYTES_OUT");
    for (int e = 0; e < ENGINES; e++) expect_register(BIST_FAIL_ENGINE + 12'(4 * e), 0, $sformatf("BIST_FAIL_E%0d", e));
    expect_register(BIST_FAIL_TOP, 0, "BIST_FAIL_TOP");

    // Writable bits and strobes
    note("writes with strobes");
    write_register(CONTROL, 32'hFFFF_FFFF);
    expect_register(CONTROL, 1, "CONTROL");
    write_register(CONTROL, 32'h0000_0000, 4'b1110);
    expect_register(CONTROL, 1, "CONTROL after a write without byte 0");
    write_register(CONTROL, 32'hFFFF_FF00, 4'b0001);
    expect_register(CONTROL, 0, "CONTROL after a write of byte 0");
    write_register(IRQ_ENABLE, 32'hFFFF_FFFF);
    expect_register(IRQ_ENABLE, 32'hF, "IRQ_ENABLE");
    write_register(IRQ_ENABLE, 32'h0, 4'b0000);
    expect_register(IRQ_ENABLE, 32'hF, "IRQ_ENABLE after a write without strobes");
    write_register(IRQ_ENABLE, 32'h5);
    expect_register(IRQ_ENABLE, 32'h5, "IRQ_ENABLE");

    // Read-only registers keep their values
    axil_write(ID, 32'h0, 4'hF, response, answered);
    expect_register(ID, ID_VALUE, "ID after a write");
    axil_write(META_IN, 32'h1234, 4'hF, response, answered);
    expect_register(META_IN, 0, "META_IN after a write");

    // Unmapped addresses
    note("unmapped addresses");
    foreach (unmapped[i]) begin
      axil_read(unmapped[i], data, response, answered);
      if (response != SLVERR) fail($sformatf("read of unmapped 0x%03h answered %0d", unmapped[i], response));
      axil_write(unmapped[i], 32'hFFFF_FFFF, 4'hF, response, answered);
      if (response != SLVERR) fail($sformatf("write to unmapped 0x%03h answered %0d", unmapped[i], response));
    end
    expect_register(CONTROL, 0, "CONTROL after unmapped writes");
    expect_register(IRQ_ENABLE, 32'h5, "IRQ_ENABLE after unmapped writes");

    // Write and read in the same cycle
    note("write and read in the same cycle");
    fork
      write_register(IRQ_ENABLE, 32'hA);
      expect_register(IRQ_ENABLE, 32'hA, "IRQ_ENABLE read in the cycle of its write");
    join
    fork
      write_register(CONTROL, 32'h1);
      expect_register(CONTROL, 32'h1, "CONTROL read in the cycle of its write");
    join
    write_register(CONTROL, 32'h0);

    // Engines taken in round-robin order
    note("engine order");
    egress_ready_percent = 100;
    for (int m = 0; m < ENGINES + 1; m++) begin
      meta_block_stimulus stimulus;
      stimulus = new(1, 1, 1, 0);
      stimulus.random_commands(1, 6);
      stimulus.last_of_stream = 1'b1;
      fork
        send_stimulus(stimulus, sent);
        begin
          repeat (100) @(posedge axil_clk);
          read_register(STATUS, data);
          if (data[3:0] != 4'(1 << (m % ENGINES)) || data[10:8] != 1) begin
            fail($sformatf("STATUS reads %h while meta-block %0d is received, expected engine %0d busy",
                           data, m, m % ENGINES));
          end
        end
      join
      wait_for_drain(5000);
    end
    read_register(ENCODE_CYCLES, data);
    if (data == 0) fail("ENCODE_CYCLES is 0 after traffic");
    check_registers_after_traffic();

    // Engines held by a stalled egress, then freed in order
    note("engine order with the egress stalled");
    egress_ready_percent = 0;
    last_engine = 0;
    for (int m = 0; m < 2 * ENGINES + 2; m++) begin
      meta_block_stimulus stimulus;
      bit [3:0] busy_before;
      int expected_engine;
      read_register(STATUS, data);
      busy_before = data[3:0];
      expected_engine = -1;
      for (int k = ENGINES; k >= 1; k--) begin
        if (!busy_before[(last_engine + k) % ENGINES]) expected_engine = (last_engine + k) % ENGINES;
      end
      if (busy_before == 4'hF) begin
        repeat (8) @(posedge clk);
        if (s_axis_tready !== 1'b0) fail("s_axis_tready is 1 at a first beat with every engine busy");
        note("every engine busy, egress released");
        egress_ready_percent = 100;
        wait_for_drain(5000);
        egress_ready_percent = 0;
        read_register(STATUS, data);
        busy_before = data[3:0];
        expected_engine = (last_engine + 1) % ENGINES;
      end
      stimulus = new(1, 1, 1, $urandom_range(700, 0));
      if (m % ENGINES == 1) stimulus.random_commands(200, 2048);
      else stimulus.random_commands(1, 6);
      stimulus.last_of_stream = 1'b1;
      fork
        send_stimulus(stimulus, sent);
        begin
          repeat (60) @(posedge axil_clk);
          read_register(STATUS, data);
          if ((data[3:0] & ~busy_before) != 4'(1 << expected_engine)) begin
            fail($sformatf("STATUS reads %h after busy %b while meta-block %0d is received, expected engine %0d",
                           data, busy_before, m, expected_engine));
          end
        end
      join
      last_engine = expected_engine;
    end
    egress_ready_percent = 100;
    wait_for_drain(20000);
    check_registers_after_traffic();
  endtask

  // A read or write of a clk-domain register while rst_n falls at a given clk cycle of the access
  task automatic reset_during_access(bit write, int offset);
    bit [31:0] data;
    bit [1:0] response;
    bit answered;
    beat_t beats[$];
    bit sent;
    realtime phase;

    // Set ERROR bit 0 with a one-beat meta-block
    beats.push_back('0);
    send_beats(beats, 1'b0, sent);
    data = '0;
    for (int i = 0; i < 40 && data[0] == 1'b0; i++) read_register(ERROR, data);
    if (data[0] == 1'b0) fail("ERROR bit 0 did not rise after a one-beat meta-block");

    // Cut the access, which starts with the first edge of an axil_clk cycle
    phase = period_ns * (offset + 0.1 + 0.8 * real'($urandom_range(1000, 0)) / 1000.0);
    fork
      if (write) axil_write(ERROR, 32'h1, 4'hF, response, answered);
      else axil_read(ERROR, data, response, answered);
      begin
        @(posedge axil_clk);
        reset_clk_domain(phase);
      end
    join
    if (!answered) begin
      fail($sformatf("access cut by rst_n at clk cycle %0d got no response", offset));
    end else if (write) begin
      if (response != OKAY && response != SLVERR) fail($sformatf("write cut by rst_n answered %0d", response));
    end else if (!((response == OKAY && (data == 1 || data == 0)) || (response == SLVERR && data == 0))) begin
      fail($sformatf("read of ERROR cut by rst_n at clk cycle %0d answered %0d with %h", offset, response, data));
    end
    if (write) note($sformatf("write with rst_n falling in clk cycle %0d of the access: response %0d", offset, response));
    else note($sformatf("read with rst_n falling in clk cycle %0d of the access: response %0d, data %h", offset, response, data));

    // Access in the first cycle after rst_n
    fork
      axil_read(ERROR, data, response, answered);
      wait_ready_after_reset();
    join
    if (!answered || !((response == OKAY || response == SLVERR) && data == 0)) begin
      fail($sformatf("ERROR read in the first cycle after rst_n answered %0d with %h", response, data));
    end
    expect_register(ERROR, 0, "ERROR after rst_n");
  endtask

  // Random meta-blocks until told to stop, starting again after each clk-domain reset
  bit traffic_stop = 1'b0;

  task automatic background_traffic();
    bit sent;
    while (!traffic_stop) begin
      meta_block_stimulus stimulus;
      stimulus = random_meta_block($urandom_range(1, 0) == 1);
      send_stimulus(stimulus, sent);
      if (!sent) begin
        note("meta-block cut by rst_n");
        @(posedge rst_n);
      end
    end
  endtask

  // Close the stream left open by the background traffic
  task automatic close_stream();
    meta_block_stimulus stimulus;
    bit sent;
    stimulus = new(1, 1, 1, 0);
    stimulus.random_commands(1, 6);
    stimulus.last_of_stream = 1'b1;
    send_stimulus(stimulus, sent);
  endtask

  // Assert rst_n at one point of a stitch, then check the streams that follow
  task automatic reset_in_stitch(int point);
    string place;
    int ends_before;
    traffic_stop = 1'b0;
    fork
      background_traffic();
      begin
        repeat ($urandom_range(600, 200)) @(posedge clk);
        case (point)
          0: begin
            // Stall the egress inside a meta-block, so that the stitcher stops between two rows
            while (!(m_axis_tvalid === 1'b1 && scoreboard.bits_left_in_meta_block() > 2048)) @(posedge clk);
            egress_ready_percent = 0;
            repeat ($urandom_range(40, 10)) @(posedge clk);
            place = "between two rows, egress stalled";
          end
          1: begin
            while (!(m_axis_tvalid === 1'b1 && scoreboard.bits_left_in_meta_block() inside {[1 : 1024]})) begin
              @(posedge clk);
            end
            repeat ($urandom_range(4, 0)) @(posedge clk);
            place = "at the last row of a meta-block";
          end
          default: begin
            ends_before = streams_ended;
            while (streams_ended == ends_before) @(posedge clk);
            repeat ($urandom_range(4, 0)) @(posedge clk);
            place = "just after a stream ended";
          end
        endcase
        note($sformatf("rst_n asserted %s, after egress beat %0d", place, egress_beats));
        reset_clk_domain(period_ns * $urandom_range(100, 1) / 101.0);
        egress_ready_percent = 70;
        repeat ($urandom_range(700, 400)) @(posedge clk);
        traffic_stop = 1'b1;
      end
    join
    close_stream();
    wait_for_drain(20000);
    check_registers_after_traffic();
  endtask

  task automatic test_resets();
    int access_cycles;
    bit [31:0] data;
    bit [1:0] response;
    bit answered;
    bit sent;
    egress_ready_percent = 70;
    ingress_gap_percent = 10;

    // Power up, with an access and a meta-block offered in the first cycle after the resets
    note("access in the first cycle after both resets");
    fork
      begin
        @(posedge axil_rst_n);
        axil_read(ID, data, response, answered);
        if (!answered || response != OKAY || data != ID_VALUE) begin
          fail($sformatf("ID read in the first cycle after axil_rst_n answered %0d with %h", response, data));
        end
        if (read_address_wait > AXIL_READY_AFTER_RESET + 1) begin
          fail($sformatf("s_axil_arready rose %0d cycles after axil_rst_n was released", read_address_wait));
        end
      end
      begin
        meta_block_stimulus stimulus;
        stimulus = random_meta_block(1'b1);
        @(posedge rst_n);
        fork
          send_stimulus(stimulus, sent);
          wait_ready_after_reset();
        join
      end
      reset_both();
    join
    wait_for_drain(20000);
    check_registers_after_traffic();

    // rst_n alone in mid-traffic
    note("rst_n alone in mid-traffic");
    write_register(CONTROL, 32'h1);
    write_register(IRQ_ENABLE, 32'h6);
    traffic_stop = 1'b0;
    fork
      background_traffic();
      begin
        repeat ($urandom_range(900, 300)) @(posedge clk);

        // Wait for egress beats in the middle of a meta-block, so the stitcher is reading rows
        while (!(egress_beats > 0 && m_axis_tvalid === 1'b1 && scoreboard.pending.size() > 2048)) @(posedge clk);
        repeat ($urandom_range(3, 0)) @(posedge clk);
        note($sformatf("rst_n asserted after egress beat %0d, %0d bits still expected", egress_beats,
                       scoreboard.pending.size()));
        fork
          reset_clk_domain(period_ns * $urandom_range(100, 1) / 101.0);
          begin
            @(negedge rst_n);
            repeat (2) @(posedge axil_clk);
            axil_read(META_IN, data, response, answered);
            if (response != SLVERR || data != 0) begin
              fail($sformatf("META_IN read while rst_n is asserted answered %0d with %h", response, data));
            end
            expect_register(ID, ID_VALUE, "ID while rst_n is asserted");
            expect_register(CONTROL, 32'h1, "CONTROL while rst_n is asserted");
          end
        join
        repeat ($urandom_range(700, 400)) @(posedge clk);
        traffic_stop = 1'b1;
      end
    join
    close_stream();
    wait_for_drain(20000);
    expect_register(CONTROL, 32'h1, "CONTROL after rst_n");
    expect_register(IRQ_ENABLE, 32'h6, "IRQ_ENABLE after rst_n");
    check_registers_after_traffic();

    // rst_n between rows, at a meta-block's last row and after a stream's end
    for (int point = 0; point < 3; point++) reset_in_stitch(point);

    // axil_rst_n alone in mid-traffic, with an access in flight and an error bit set
    note("axil_rst_n alone in mid-traffic");
    begin
      beat_t beats[$];
      beats.push_back('0);
      send_beats(beats, 1'b0, sent);
    end
    write_register(IRQ_ENABLE, 32'h1);
    traffic_stop = 1'b0;
    fork
      background_traffic();
      begin
        repeat ($urandom_range(600, 200)) @(posedge clk);
        if (axil_irq !== 1'b1) fail("axil_irq is not set with a framing error enabled");
        fork
          axil_read(META_OUT, data, response, answered);
          begin
            @(posedge axil_clk);
            reset_axil_domain(period_ns * $urandom_range(180, 1) / 91.0);
          end
        join
        if (answered) fail("a read in flight at axil_rst_n was answered");
        axil_read(ID, data, response, answered);
        if (!answered || response != OKAY || data != ID_VALUE) begin
          fail($sformatf("ID read in the first cycle after axil_rst_n answered %0d with %h", response, data));
        end
        if (read_address_wait > AXIL_READY_AFTER_RESET + 1) begin
          fail($sformatf("s_axil_arready rose %0d cycles after axil_rst_n was released", read_address_wait));
        end
        expect_register(CONTROL, 0, "CONTROL after axil_rst_n");
        expect_register(IRQ_ENABLE, 0, "IRQ_ENABLE after axil_rst_n");
        if (axil_irq !== 1'b0) fail("axil_irq is set after axil_rst_n cleared IRQ_ENABLE");
        repeat ($urandom_range(600, 300)) @(posedge clk);
        traffic_stop = 1'b1;
      end
    join
    close_stream();
    wait_for_drain(20000);
    check_registers_after_traffic();
    check_error_bits(4'b0001, 4'b0001);

    // Both resets in mid-traffic
    note("both resets in mid-traffic");
    write_register(CONTROL, 32'h1);
    traffic_stop = 1'b0;
    fork
      background_traffic();
      begin
        repeat ($urandom_range(900, 300)) @(posedge clk);
        reset_both();
        repeat ($urandom_range(600, 300)) @(posedge clk);
        traffic_stop = 1'b1;
      end
    join
    close_stream();
    wait_for_drain(20000);
    expect_register(CONTROL, 0, "CONTROL after both resets");
    check_registers_after_traffic();

    // Let rst_n fall in each clk cycle of an access to a clk-domain register, both halves of axil_clk included
    note("rst_n during accesses to a clk-domain register");
    begin
      longint start;
      start = clk_cycles;
      read_register(ERROR, data);
      access_cycles = int'(clk_cycles - start);
      note($sformatf("a read of ERROR takes %0d clk cycles", access_cycles));
    end
    for (int offset = 0; offset < access_cycles; offset++) begin
      reset_during_access(1'b0, offset);
      reset_during_access(1'b1, offset);
    end

    // Traffic after all of it
    note("traffic after the resets");
    for (int i = 0; i < 2; i++) begin
      meta_block_stimulus stimulus;
      stimulus = random_meta_block(i == 1);
      send_stimulus(stimulus, sent);
    end
    wait_for_drain(20000);
    check_registers_after_traffic();
  endtask

  // Memory BIST, with a fault injected when the run names one
  task automatic test_bist(bit fault_expected);
    string fault_path;
    int fault_engine;
    int fault_mask;
    bit [3:0] fault_engines;
    bit [31:0] fault_bits;
    bit [31:0] fault_banks;
    bit exact_bits;
    bit exact_banks;
    bit [31:0] data;
    int waited;
    bit sent;
    realtime phase;

    fault_engine = -1;
    fault_engines = '0;
    fault_bits = '0;
    fault_banks = '0;
    exact_bits = 1'b0;
    exact_banks = 1'b0;
    if (fault_expected) begin
      if (!$value$plusargs("sram_fault_path=%s", fault_path)) begin
        fail("bist_fault needs +sram_fault_path and +sram_fault_bit");
        return;
      end
      for (int i = 0; i + 9 <= fault_path.len(); i++) begin
        if (fault_path.substr(i, i + 7) == "u_engine") fault_engine = fault_path.substr(i + 8, i + 8).atoi();
      end
      if (fault_engine >= 0) fault_engines = 4'(1 << fault_engine);

      // A path that names an engine memory but no engine gives the engines it matches as a mask
      if ($value$plusargs("fault_engines=%h", fault_mask)) fault_engines = 4'(fault_mask);

      // Exact fail registers, in the memory order of the specification, when the run gives them
      exact_bits = $value$plusargs("fault_bits=%h", fault_bits);
      exact_banks = $value$plusargs("fault_banks=%h", fault_banks);
      note($sformatf("fault in memories under %s, expected in %s", fault_path,
                     (fault_engines != 0) ? $sformatf("BIST_FAIL_E of engines %b", fault_engines) : "BIST_FAIL_TOP"));
    end

    // Fill the memories with traffic first, unless a stuck bit would corrupt it
    if (!fault_expected) begin
      meta_block_stimulus stimulus;
      stimulus = random_meta_block(1'b1);
      send_stimulus(stimulus, sent);
      wait_for_drain(20000);
    end

    // Start at a random phase of clk
    phase = period_ns * real'($urandom_range(997, 1)) / 1000.0;
    #(phase);
    mbist_en = 1'b1;
    note("mbist_en raised");
    waited = 0;
    while (mbist_done !== 1'b1 && waited < BIST_CYCLES + 100) begin
      @(posedge clk);
      waited++;
    end
    note($sformatf("mbist_done after %0d clk cycles, mbist_fail %b", waited, mbist_fail));
    if (mbist_done !== 1'b1) begin
      fail("mbist_done did not rise");
    end else if (waited > BIST_CYCLES) begin
      fail($sformatf("mbist_done rose %0d cycles after mbist_en, more than %0d", waited, BIST_CYCLES));
    end
    if (mbist_fail !== fault_expected) fail($sformatf("mbist_fail is %b", mbist_fail));

    // Results held while mbist_en is high
    repeat ($urandom_range(50, 10)) @(posedge clk);
    if (mbist_done !== 1'b1 || mbist_fail !== fault_expected) fail("BIST results did not hold");
    read_register(STATUS, data);
    if (data[5:4] != {fault_expected, 1'b1}) fail($sformatf("STATUS reads %h after BIST", data));
    for (int e = 0; e < ENGINES; e++) begin
      read_register(BIST_FAIL_ENGINE + 12'(4 * e), data);
      if (data >> BIST_BITS != 0) fail($sformatf("BIST_FAIL_E%0d reads %h, beyond its %0d memories", e, data, BIST_BITS));
      if ((data != 0) != fault_engines[e]) fail($sformatf("BIST_FAIL_E%0d reads %h", e, data));
      if (exact_bits && fault_engines[e] && data != fault_bits) begin
        fail($sformatf("BIST_FAIL_E%0d reads %h, expected %h", e, data, fault_bits));
      end
      if (data != 0) note($sformatf("BIST_FAIL_E%0d reads %h", e, data));
    end
    read_register(BIST_FAIL_TOP, data);
    if (exact_banks) begin
      if (data != fault_banks) fail($sformatf("BIST_FAIL_TOP reads %h, expected %h", data, fault_banks));
    end else if (data >> 16 != 0 || (data != 0) != (fault_expected && fault_engines == 0)) begin
      fail($sformatf("BIST_FAIL_TOP reads %h", data));
    end
    if (data != 0) note($sformatf("BIST_FAIL_TOP reads %h", data));

    // Results cleared when mbist_en falls
    #(period_ns * real'($urandom_range(997, 1)) / 1000.0);
    mbist_en = 1'b0;
    repeat (8) @(posedge clk);
    if (mbist_done !== 1'b0 || mbist_fail !== 1'b0) fail("BIST results stay after mbist_en fell");
    read_register(STATUS, data);
    if (data[5:4] != 0) fail($sformatf("STATUS reads %h after mbist_en fell", data));
    for (int e = 0; e < ENGINES; e++) expect_register(BIST_FAIL_ENGINE + 12'(4 * e), 0, $sformatf("BIST_FAIL_E%0d", e));
    expect_register(BIST_FAIL_TOP, 0, "BIST_FAIL_TOP");

    // Encoding after BIST
    if (!fault_expected) begin
      for (int i = 0; i < 2; i++) begin
        meta_block_stimulus stimulus;
        stimulus = random_meta_block(i == 1);
        send_stimulus(stimulus, sent);
      end
      wait_for_drain(20000);
      check_registers_after_traffic();
    end
  endtask

  // Command mix that keeps every lane busy
  function automatic meta_block_stimulus full_lane_meta_block(bit last_of_stream, bit virus);
    meta_block_stimulus stimulus;
    stimulus = new(8, 3, 3, virus ? 64 : $urandom_range(1000, 100));
    if (virus) stimulus.minimum_code_length = 8;
    stimulus.randomize_tables();
    for (int t = 0; t < 8; t++) stimulus.modes[t] = t % 4;
    while (stimulus.words.size() < WORD_LIMIT) begin
      int insert;
      int positions[$];
      int room;
      bit between_lanes;
      room = (LITERAL_LIMIT - stimulus.literal_count) / LANES;
      if (room == 0) break;
      insert = LANES * ((room < 4) ? room : $urandom_range(4, 1));

      // Every fourth command of the sustained mix has two or three literal switches off the lane boundaries
      between_lanes = !virus && stimulus.command_count % 4 == 3 && room >= 2 && stimulus.words.size() + 3 <= WORD_LIMIT;
      if (between_lanes && insert < 2 * LANES) insert = 2 * LANES;

      if (virus) begin
        if (stimulus.words.size() + insert / LANES > WORD_LIMIT) insert = LANES * (WORD_LIMIT - stimulus.words.size());
        for (int p = 0; p < insert; p += LANES) positions.push_back(p + ((p == 0) ? $urandom_range(LANES - 1, 0) : 0));
      end else if (between_lanes) begin
        positions.push_back($urandom_range(LANES - 1, 1));
        for (int further = $urandom_range(2, 1); further > 0 && positions[$] < insert - 1; further--) begin
          int position;
          do position = $urandom_range(insert - 1, positions[$] + 1); while (position % LANES == 0);
          positions.push_back(position);
        end
      end else if ($urandom_range(9, 0) == 0 && stimulus.words.size() + 2 < WORD_LIMIT) begin
        positions.push_back($urandom_range(LANES - 1, 0));
        positions.push_back(LANES * $urandom_range(insert / LANES, 1));
        if (positions[1] >= insert) positions.pop_back();
      end
      stimulus.add_command(insert, stimulus.random_copy(), stimulus.random_distance(), positions, positions.size() > 0,
                           virus || $urandom_range(9, 0) == 0, virus || $urandom_range(9, 0) == 0);
    end
    stimulus.command_words = stimulus.words.size();
    stimulus.last_of_stream = last_of_stream;
    return stimulus;
  endfunction

  // Sustained workload
  task automatic test_workload();
    bit [31:0] cycles;
    bit sent;
    int count;
    count = 8;
    egress_ready_percent = 100;
    ingress_gap_percent = 0;
    for (int i = 0; i < count; i++) begin
      meta_block_stimulus stimulus;
      stimulus = full_lane_meta_block(i == count - 1, 1'b0);
      send_stimulus(stimulus, sent);
    end
    note($sformatf("%0d meta-blocks sent by cycle %0d", count, clk_cycles));
    wait_for_drain(20000);
    check_registers_after_traffic();
    read_register(ENCODE_CYCLES, cycles);
    $display("FIGURE encode_cycles %0d", cycles);
    $display("FIGURE command_slots %0d", command_slots);
    note($sformatf("encode cycles over command slots: %0d / %0d = %0.3f", cycles, command_slots,
                   real'(cycles) / real'(command_slots)));
  endtask

  // Inserts of two cycles whose second literal switch lands between lanes
  function automatic meta_block_stimulus lane_switch_meta_block(bit last_of_stream);
    meta_block_stimulus stimulus;
    int positions[$];
    stimulus = new(8, 1, 1, $urandom_range(1000, 100));
    positions = '{1, LANES + 1};
    for (int c = 0; c < 128; c++) begin
      stimulus.add_command(2 * LANES, 4, $urandom_range(10, 1), positions, 1'b1, 1'b0, 1'b0);
    end
    stimulus.command_words = stimulus.words.size();
    stimulus.last_of_stream = last_of_stream;
    return stimulus;
  endfunction

  // Throughput with a switch word inside every insert
  task automatic test_lane_switches();
    bit [31:0] cycles;
    bit sent;
    int count;
    count = 3;
    egress_ready_percent = 100;
    ingress_gap_percent = 0;
    for (int i = 0; i < count; i++) begin
      meta_block_stimulus stimulus;
      stimulus = lane_switch_meta_block(i == count - 1);
      send_stimulus(stimulus, sent);
    end
    note($sformatf("%0d meta-blocks of 128 commands of %0d literals sent by cycle %0d", count, 2 * LANES, clk_cycles));
    wait_for_drain(20000);
    check_registers_after_traffic();
    read_register(ENCODE_CYCLES, cycles);
    $display("FIGURE lane_switch_cycles %0d", cycles);
    $display("FIGURE lane_switch_slots %0d", command_slots);
    note($sformatf("encode cycles over command slots: %0d / %0d = %0.3f", cycles, command_slots,
                   real'(cycles) / real'(command_slots)));
  endtask

  // Power virus
  // The engine's window is u_engine0's encode phase. The top's window opens
  // when the engine of meta-block TOP_ENCODING takes its last beat and closes
  // at the last beat of the egress burst then running, so the stitcher streams
  // while that engine encodes and the next meta-block arrives. Receiving takes
  // longer than encoding, so no engine starts while another encodes, and the
  // overlap is about 35 cycles.
  localparam int VIRUS_BLOCKS = 4;
  localparam int TOP_ENCODING = 2;
  localparam int TOP_MINIMUM_CYCLES = 16;

  task automatic test_virus();
    bit sent;
    realtime encode_start;
    realtime top_start;
    realtime top_end;
    realtime last_ingress;
    longint window_from;
    longint window_to;
    int first;
    int last;
    int cycles;
    egress_ready_percent = 100;
    ingress_gap_percent = 0;
    write_register(CONTROL, 32'h1);
    for (int i = 0; i < VIRUS_BLOCKS; i++) begin
      meta_block_stimulus stimulus;
      stimulus = full_lane_meta_block(i == VIRUS_BLOCKS - 1, 1'b1);
      send_stimulus(stimulus, sent);
      if (i == 0) encode_start = last_beat_time;
      if (i == TOP_ENCODING) top_start = last_beat_time;
    end
    last_ingress = last_beat_time;
    wait_for_drain(20000);
    check_registers_after_traffic();

    // Find the egress burst that runs when the top's window opens
    first = 0;
    while (first < egress_times.size() && egress_times[first] < top_start) first++;
    if (first == 0 || first == egress_times.size() || top_start - egress_times[first - 1] > 1.5 * period_ns) begin
      fail($sformatf("no egress burst runs at %0.1f ns, when meta-block %0d starts encoding", top_start, TOP_ENCODING));
      return;
    end
    last = first;
    while (last + 1 < egress_times.size() && egress_times[last + 1] - egress_times[last] < 1.5 * period_ns) last++;
    top_end = egress_times[last];

    // Round the window inward to whole nanoseconds
    window_from = longint'($ceil(top_start));
    window_to = longint'($floor(top_end));
    cycles = int'(real'(window_to - window_from) / period_ns);
    note($sformatf("top window: %0d to %0d ns, %0d cycles, %0d egress beats in a row, meta-block %0d arriving",
                   window_from, window_to, cycles, last - first + 1, TOP_ENCODING + 1));
    if (top_end >= last_ingress) fail("the ingress finished inside the top's window");
    if (cycles < TOP_MINIMUM_CYCLES) fail($sformatf("the top's window is %0d cycles long", cycles));

    $display("FIGURE virus_from_ns %0d", longint'($floor(encode_start)));
    $display("FIGURE virus_to_ns %0d", longint'($ceil(first_egress_time)));
    $display("FIGURE virus_top_from_ns %0d", window_from);
    $display("FIGURE virus_top_to_ns %0d", window_to);
  endtask

  // Clock gates while idle, while busy and with GATE_OPEN
  localparam int GATE_IDLE_CYCLES = 64;
  localparam int GATE_SETTLE_CYCLES = 16;

  task automatic open_gate_window(gate_window_t kind);
    @(posedge clk);
    gate_window = kind;
    gate_windows_opened++;
  endtask

  task automatic close_gate_window();
    @(posedge clk);
    gate_window = WINDOW_NONE;
  endtask

  task automatic idle_gate_window(gate_window_t kind);
    open_gate_window(kind);
    repeat (GATE_IDLE_CYCLES) @(posedge clk);
    close_gate_window();
  endtask

  // Send one meta-block to each engine and wait until the last one has left
  task automatic gate_traffic();
    bit sent;
    for (int i = 0; i < ENGINES; i++) begin
      meta_block_stimulus stimulus;
      stimulus = random_meta_block(i == ENGINES - 1);
      send_stimulus(stimulus, sent);
    end
    wait_for_drain(20000);
  endtask

  task automatic test_gates();
    egress_ready_percent = 80;
    ingress_gap_percent = 5;

    // Stay idle after reset
    note("idle after reset with GATE_OPEN clear");
    idle_gate_window(WINDOW_CLOSED);

    // Open every gate with traffic, then let them close
    note("traffic through every engine with GATE_OPEN clear");
    open_gate_window(WINDOW_ACTIVE);
    gate_traffic();
    close_gate_window();
    note("idle after traffic with GATE_OPEN clear");
    idle_gate_window(WINDOW_CLOSED);

    // Hold the gates open, idle and under traffic
    write_register(CONTROL, 32'h1);
    repeat (GATE_SETTLE_CYCLES) @(posedge clk);
    note("idle with GATE_OPEN set");
    idle_gate_window(WINDOW_OPEN);
    note("traffic through every engine with GATE_OPEN set");
    open_gate_window(WINDOW_OPEN);
    gate_traffic();
    close_gate_window();

    // Clear GATE_OPEN and stay idle
    write_register(CONTROL, 32'h0);
    repeat (GATE_SETTLE_CYCLES) @(posedge clk);
    note("idle after GATE_OPEN was cleared");
    idle_gate_window(WINDOW_CLOSED);
    check_registers_after_traffic();

    // Fail when nothing judged the windows, as when this bench runs without the gate bench
    repeat (2) @(posedge clk);
    if (gate_windows_checked != gate_windows_opened) begin
      fail($sformatf("%0d of %0d clock-gate windows were judged; the gates run needs the gate bench as its top",
                     gate_windows_checked, gate_windows_opened));
    end
  endtask

  // Main

  initial begin
    void'($value$plusargs("test=%s", test_name));
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    note($sformatf("seed %0d", seed));

    case (test_name)
      "cases": watchdog_limit = 400000;
      "resets": watchdog_limit = 80000;
      default: watchdog_limit = 60000;
    endcase

    // Power up with both resets at their minimum length
    if (test_name != "resets") begin
      reset_both();
      wait_ready_after_reset();
    end

    case (test_name)
      "cases": test_cases();
      "random": test_random();
      "switches": test_switches();
      "limits": begin
        test_limits();
        test_boundary();
        test_encode_cycles();
      end
      "boundary": test_boundary();
      "encode_cycles": test_encode_cycles();
      "registers": test_registers();
      "resets": test_resets();
      "bist": test_bist(1'b0);
      "bist_fault": test_bist(1'b1);
      "workload": test_workload();
      "lane_switches": test_lane_switches();
      "virus": test_virus();
      "gates": test_gates();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
