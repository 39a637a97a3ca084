// Brotli block encoder

module brotli_encoder (
  input          clk,
  input          rst_n,
  input          axil_clk,
  input          axil_rst_n,

  input  [511:0] s_axis_tdata,
  input          s_axis_tuser,
  input          s_axis_tlast,
  input          s_axis_tvalid,
  output         s_axis_tready,

  output [511:0] m_axis_tdata,
  output [63:0]  m_axis_tkeep,
  output         m_axis_tlast,
  output         m_axis_tvalid,
  input          m_axis_tready,

  input  [11:0]  s_axil_awaddr,
  input          s_axil_awvalid,
  output         s_axil_awready,
  input  [31:0]  s_axil_wdata,
  input  [3:0]   s_axil_wstrb,
  input          s_axil_wvalid,
  output         s_axil_wready,
  output [1:0]   s_axil_bresp,
  output         s_axil_bvalid,
  input          s_axil_bready,
  input  [11:0]  s_axil_araddr,
  input          s_axil_arvalid,
  output         s_axil_arready,
  output [31:0]  s_axil_rdata,
  output [1:0]   s_axil_rresp,
  output         s_axil_rvalid,
  input          s_axil_rready,
  output         axil_irq,

  input          test_mode,
  input          scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  [75:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output [75:0]  scan_out,
  input          mbist_en,
  output         mbist_done,
  output         mbist_fail
);

  localparam LANES = 6;
  localparam ENGINE_MEMORIES = 2 * LANES + 6;

  wire                          core_rst_n;
  wire                          west_port_rst_n;
  wire                          east_port_rst_n;
  wire                          south_port_rst_n;
  wire                          axil_core_rst_n;
  wire                          mbist_active;
  reg  [3:0]                    engine_rst_n;
  reg                           west_rst_n;
  reg                           east_rst_n;
  reg                           south_rst_n;

  wire [3:0]                    engine_busy;
  wire                          dispatch;
  wire [1:0]                    dispatch_engine;
  wire [3:0]                    in_valid;
  wire [3:0]                    in_first;
  wire [3:0]                    in_last;
  wire [3:0]                    in_end;
  wire [4*512-1:0]              in_data;

  wire [3:0]                    stage_we;
  wire [4*8-1:0]                stage_addr;
  wire [4*512-1:0]              stage_wdata;
  wire [3:0]                    stage_done;
  wire [4*18-1:0]               stage_bits;
  wire [4*4-1:0]                stage_error;
  wire [3:0]                    stage_end;
  reg  [3:0]                    report_done;
  reg  [4*18-1:0]               report_bits;
  reg  [4*4-1:0]                report_error;
  reg  [3:0]                    report_end;
  wire [3:0]                    stat_encode;
  wire [3:0]                    engine_bist_done;
  wire [3:0]                    engine_bist_fail;
  wire [4*ENGINE_MEMORIES-1:0]  engine_bist_fail_map;

  wire [1:0]                    queue_head;
  wire [2:0]                    queue_count;
  wire                          queue_pop;

  wire [3:0]                    read_enable;
  wire [4*8-1:0]                read_address;
  wire [4*512-1:0]              read_data;
  wire [3:0]                    release_engine;

  wire                          egress_ready;
  wire                          egress_control_ready;
  wire                          stitch_valid;
  wire [511:0]                  stitch_data;
  wire [63:0]                   stitch_keep;
  wire                          stitch_last;
  wire [6:0]                    stitch_bytes;
  wire                          bytes_taken;
  wire [6:0]                    bytes_count;

  wire                          gate_open_request;
  wire                          gate_open;
  reg  [3:0]                    engine_gate_open;
  wire                          error_clear_request;
  wire [3:0]                    error_clear_mask;
  wire [31:0]                   status;
  wire [3:0]                    error;
  wire [31:0]                   meta_in;
  wire [31:0]                   meta_out;
  wire [31:0]                   encode_cycles;
  wire [31:0]                   bytes_out;
  wire [4*ENGINE_MEMORIES-1:0]  bist_fail_engine;
  wire [15:0]                   bist_fail_top;
  wire                          bist_done;
  wire                          bist_fail;

  wire                          bist_mode;
  wire                          bist_ce;
  wire                          bist_we;
  wire [7:0]                    bist_addr;
  wire                          bist_value;
  wire                          bist_check;
  wire                          bist_expected;
  wire                          bist_clear;
  wire                          top_bist_done;
  wire [15:0]                   bank_fail;

  // Synchronize resets and the BIST enable
  // The core synchronizer keeps one registered copy for the logic and one
  // for the handshake gates on each of the west, east and south edges, so
  // that no edge waits on a wire from the others.
  reset_sync #(
    .COPIES (4)
  ) u_core_reset_sync (
    .clk         (clk),
    .rst_async_n (rst_n),
    .rst_sync_n  ({south_port_rst_n, east_port_rst_n, west_port_rst_n, core_rst_n})
  );

  reset_sync u_axil_reset_sync (
    .clk         (axil_clk),
    .rst_async_n (axil_rst_n),
    .rst_sync_n  (axil_core_rst_n)
  );

  bit_sync u_mbist_sync (
    .clk (clk),
    .d   (mbist_en),
    .q   (mbist_active)
  );

  // Register the resets of the engines and the top's logic
  // The synchronizer outputs themselves only gate the handshake ports. They
  // fall a cycle before the logic enters reset, and the flops behind them are
  // still cleared in the cycle after the gate opens, so no port takes a
  // transfer while its logic is in reset.
  always @(posedge clk) begin
    engine_rst_n <= {4{core_rst_n}};
    west_rst_n <= west_port_rst_n;
    east_rst_n <= east_port_rst_n;
    south_rst_n <= south_port_rst_n;
  end

  // Register each engine's report and configuration beside its pins
  // The stitcher and the error register reach every engine, so they take
  // the report a cycle later from these registers rather than from the pins.
  always @(posedge clk) begin
    if (!east_rst_n) begin
      report_done <= 4'b0000;
    end else begin
      report_done <= stage_done;
    end
  end

  always @(posedge clk) begin
    report_bits <= stage_bits;
    report_error <= stage_error;
    report_end <= stage_end;
  end

  genvar e;
  generate
    for (e = 0; e < 4; e = e + 1) begin : configuration
      always @(posedge clk) begin
        if (!engine_rst_n[e]) begin
          engine_gate_open[e] <= 1'b0;
        end else begin
          engine_gate_open[e] <= gate_open;
        end
      end
    end
  endgenerate

  // Ingress and distributor
  ingress_distributor u_ingress (
    .clk             (clk),
    .rst_n           (west_rst_n),
    .port_rst_n      (west_port_rst_n),
    .bist_active     (mbist_active),
    .s_axis_tdata    (s_axis_tdata),
    .s_axis_tuser    (s_axis_tuser),
    .s_axis_tlast    (s_axis_tlast),
    .s_axis_tvalid   (s_axis_tvalid),
    .s_axis_tready   (s_axis_tready),
    .release_engine  (release_engine),
    .engine_busy     (engine_busy),
    .dispatch        (dispatch),
    .dispatch_engine (dispatch_engine),
    .in_valid        (in_valid),
    .in_first        (in_first),
    .in_last         (in_last),
    .in_end          (in_end),
    .in_data         (in_data)
  );

  order_queue u_order_queue (
    .clk         (clk),
    .rst_n       (east_rst_n),
    .push        (dispatch),
    .push_engine (dispatch_engine),
    .pop         (queue_pop),
    .head_engine (queue_head),
    .count       (queue_count)
  );

  // Engines
  brotli_engine u_engine0 (
    .clk            (clk),
    .rst_n          (engine_rst_n[0]),
    .in_valid       (in_valid[0]),
    .in_first       (in_first[0]),
    .in_last        (in_last[0]),
    .in_end         (in_end[0]),
    .in_data        (in_data[0*512+511:0*512]),
    .stage_we       (stage_we[0]),
    .stage_addr     (stage_addr[0*8+7:0*8]),
    .stage_wdata    (stage_wdata[0*512+511:0*512]),
    .stage_done     (stage_done[0]),
    .stage_bits     (stage_bits[0*18+17:0*18]),
    .stage_error    (stage_error[0*4+3:0*4]),
    .stage_end      (stage_end[0]),
    .stat_encode    (stat_encode[0]),
    .cfg_gate_open  (engine_gate_open[0]),
    .mbist_en       (mbist_active),
    .mbist_done     (engine_bist_done[0]),
    .mbist_fail     (engine_bist_fail[0]),
    .mbist_fail_map (engine_bist_fail_map[0*ENGINE_MEMORIES +: ENGINE_MEMORIES]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[0*16+15:0*16]),
    .scan_out       (scan_out[0*16+15:0*16])
  );

  brotli_engine u_engine1 (
    .clk            (clk),
    .rst_n          (engine_rst_n[1]),
    .in_valid       (in_valid[1]),
    .in_first       (in_first[1]),
    .in_last        (in_last[1]),
    .in_end         (in_end[1]),
    .in_data        (in_data[1*512+511:1*512]),
    .stage_we       (stage_we[1]),
    .stage_addr     (stage_addr[1*8+7:1*8]),
    .stage_wdata    (stage_wdata[1*512+511:1*512]),
    .stage_done     (stage_done[1]),
    .stage_bits     (stage_bits[1*18+17:1*18]),
    .stage_error    (stage_error[1*4+3:1*4]),
    .stage_end      (stage_end[1]),
    .stat_encode    (stat_encode[1]),
    .cfg_gate_open  (engine_gate_open[1]),
    .mbist_en       (mbist_active),
    .mbist_done     (engine_bist_done[1]),
    .mbist_fail     (engine_bist_fail[1]),
    .mbist_fail_map (engine_bist_fail_map[1*ENGINE_MEMORIES +: ENGINE_MEMORIES]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[1*16+15:1*16]),
    .scan_out       (scan_out[1*16+15:1*16])
  );

  brotli_engine u_engine2 (
    .clk            (clk),
    .rst_n          (engine_rst_n[2]),
    .in_valid       (in_valid[2]),
    .in_first       (in_first[2]),
    .in_last        (in_last[2]),
    .in_end         (in_end[2]),
    .in_data        (in_data[2*512+511:2*512]),
    .stage_we       (stage_we[2]),
    .stage_addr     (stage_addr[2*8+7:2*8]),
    .stage_wdata    (stage_wdata[2*512+511:2*512]),
    .stage_done     (stage_done[2]),
    .stage_bits     (stage_bits[2*18+17:2*18]),
    .stage_error    (stage_error[2*4+3:2*4]),
    .stage_end      (stage_end[2]),
    .stat_encode    (stat_encode[2]),
    .cfg_gate_open  (engine_gate_open[2]),
    .mbist_en       (mbist_active),
    .mbist_done     (engine_bist_done[2]),
    .mbist_fail     (engine_bist_fail[2]),
    .mbist_fail_map (engine_bist_fail_map[2*ENGINE_MEMORIES +: ENGINE_MEMORIES]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[2*16+15:2*16]),
    .scan_out       (scan_out[2*16+15:2*16])
  );

  brotli_engine u_engine3 (
    .clk            (clk),
    .rst_n          (engine_rst_n[3]),
    .in_valid       (in_valid[3]),
    .in_first       (in_first[3]),
    .in_last        (in_last[3]),
    .in_end         (in_end[3]),
    .in_data        (in_data[3*512+511:3*512]),
    .stage_we       (stage_we[3]),
    .stage_addr     (stage_addr[3*8+7:3*8]),
    .stage_wdata    (stage_wdata[3*512+511:3*512]),
    .stage_done     (stage_done[3]),
    .stage_bits     (stage_bits[3*18+17:3*18]),
    .stage_error    (stage_error[3*4+3:3*4]),
    .stage_end      (stage_end[3]),
    .stat_encode    (stat_encode[3]),
    .cfg_gate_open  (engine_gate_open[3]),
    .mbist_en       (mbist_active),
    .mbist_done     (engine_bist_done[3]),
    .mbist_fail     (engine_bist_fail[3]),
    .mbist_fail_map (engine_bist_fail_map[3*ENGINE_MEMORIES +: ENGINE_MEMORIES]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[3*16+15:3*16]),
    .scan_out       (scan_out[3*16+15:3*16])
  );

  // Top scan chains are stitched in the layout
  assign scan_out[75:64] = 12'd0;

  // Staging banks, four per engine
  genvar b;
  generate
    for (b = 0; b < 16; b = b + 1) begin : staging
      staging_bank u_bank (
        .clk           (clk),
        .rst_n         (east_rst_n),
        .gate_open     (gate_open),
        .test_mode     (test_mode),
        .bist_mode     (bist_mode),
        .bist_ce       (bist_ce),
        .bist_we       (bist_we),
        .bist_addr     (bist_addr),
        .bist_value    (bist_value),
        .bist_check    (bist_check),
        .bist_expected (bist_expected),
        .bist_clear    (bist_clear),
        .bist_fail     (bank_fail[b]),
        .write_enable  (stage_we[b / 4]),
        .write_address (stage_addr[8*(b / 4) +: 8]),
        .write_data    (stage_wdata[512*(b / 4) + 128*(b % 4) +: 128]),
        .read_enable   (read_enable[b / 4]),
        .read_address  (read_address[8*(b / 4) +: 8]),
        .read_data     (read_data[128*b +: 128])
      );
    end
  endgenerate

  top_bist u_top_bist (
    .clk           (clk),
    .rst_n         (south_rst_n),
    .mbist_enable  (mbist_active),
    .bist_mode     (bist_mode),
    .bist_ce       (bist_ce),
    .bist_we       (bist_we),
    .bist_addr     (bist_addr),
    .bist_value    (bist_value),
    .bist_check    (bist_check),
    .bist_expected (bist_expected),
    .bist_clear    (bist_clear),
    .bank_fail     (bank_fail),
    .fail_map      (bist_fail_top),
    .done          (top_bist_done)
  );

  // Stitcher and egress
  stitcher u_stitcher (
    .clk              (clk),
    .rst_n            (east_rst_n),
    .advance          (egress_ready),
    .sequence_advance (egress_control_ready),
    .queue_count      (queue_count),
    .queue_head       (queue_head),
    .queue_pop        (queue_pop),
    .stage_done       (report_done),
    .stage_bits       (report_bits),
    .stage_end        (report_end),
    .read_enable      (read_enable),
    .read_address     (read_address),
    .read_data        (read_data),
    .release_engine   (release_engine),
    .out_valid        (stitch_valid),
    .out_data         (stitch_data),
    .out_keep         (stitch_keep),
    .out_last         (stitch_last),
    .out_bytes        (stitch_bytes)
  );

  egress_port u_egress (
    .clk           (clk),
    .rst_n         (east_rst_n),
    .port_rst_n    (east_port_rst_n),
    .in_valid      (stitch_valid),
    .in_data       (stitch_data),
    .in_keep       (stitch_keep),
    .in_last       (stitch_last),
    .in_bytes      (stitch_bytes),
    .in_ready      (egress_ready),
    .control_ready (egress_control_ready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tkeep  (m_axis_tkeep),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .taken         (bytes_taken),
    .taken_bytes   (bytes_count)
  );

  // Registers
  status_registers #(
    .ENGINE_MEMORIES (ENGINE_MEMORIES)
  ) u_status (
    .clk                  (clk),
    .rst_n                (south_rst_n),
    .gate_open_request    (gate_open_request),
    .gate_open            (gate_open),
    .stage_done           (report_done),
    .stage_error          (report_error),
    .stat_encode          (stat_encode),
    .dispatch             (dispatch),
    .release_engine       (release_engine),
    .bytes_taken          (bytes_taken),
    .bytes_count          (bytes_count),
    .engine_busy          (engine_busy),
    .queue_count          (queue_count),
    .error_clear_request  (error_clear_request),
    .error_clear_mask     (error_clear_mask),
    .engine_bist_done     (engine_bist_done),
    .engine_bist_fail     (engine_bist_fail),
    .engine_bist_fail_map (engine_bist_fail_map),
    .top_bist_done        (top_bist_done),
    .top_bist_fail_map    (bist_fail_top),
    .status               (status),
    .error                (error),
    .meta_in              (meta_in),
    .meta_out             (meta_out),
    .encode_cycles        (encode_cycles),
    .bytes_out            (bytes_out),
    .bist_fail_engine     (bist_fail_engine),
    .bist_done            (bist_done),
    .bist_fail            (bist_fail)
  );

  axil_regs #(
    .ENGINE_MEMORIES (ENGINE_MEMORIES)
  ) u_axil_regs (
    .axil_clk            (axil_clk),
    .rst_n               (axil_core_rst_n),
    .clk_rst_n           (south_port_rst_n),
    .s_axil_awaddr       (s_axil_awaddr),
    .s_axil_awvalid      (s_axil_awvalid),
    .s_axil_awready      (s_axil_awready),
    .s_axil_wdata        (s_axil_wdata),
    .s_axil_wstrb        (s_axil_wstrb),
    .s_axil_wvalid       (s_axil_wvalid),
    .s_axil_wready       (s_axil_wready),
    .s_axil_bresp        (s_axil_bresp),
    .s_axil_bvalid       (s_axil_bvalid),
    .s_axil_bready       (s_axil_bready),
    .s_axil_araddr       (s_axil_araddr),
    .s_axil_arvalid      (s_axil_arvalid),
    .s_axil_arready      (s_axil_arready),
    .s_axil_rdata        (s_axil_rdata),
    .s_axil_rresp        (s_axil_rresp),
    .s_axil_rvalid       (s_axil_rvalid),
    .s_axil_rready       (s_axil_rready),
    .axil_irq            (axil_irq),
    .gate_open_request   (gate_open_request),
    .error_clear_request (error_clear_request),
    .error_clear_mask    (error_clear_mask),
    .status              (status),
    .error               (error),
    .meta_in             (meta_in),
    .meta_out            (meta_out),
    .encode_cycles       (encode_cycles),
    .bytes_out           (bytes_out),
    .bist_fail_engine    (bist_fail_engine),
    .bist_fail_top       (bist_fail_top)
  );

  // Hold the BIST outputs while the domain is in reset
  assign mbist_done = bist_done & south_port_rst_n;
  assign mbist_fail = bist_fail & south_port_rst_n;

endmodule
