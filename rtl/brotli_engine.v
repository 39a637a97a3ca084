// Brotli engine

module brotli_engine #(
  parameter LANES = 6
) (
  input                  clk,
  input                  rst_n,

  // Ingress beats
  input                  in_valid,
  input                  in_first,
  input                  in_last,
  input                  in_end,
  input  [511:0]         in_data,

  // Staging banks
  output                 stage_we,
  output [7:0]           stage_addr,
  output [511:0]         stage_wdata,
  output reg             stage_done,
  output reg [17:0]      stage_bits,
  output reg [3:0]       stage_error,
  output reg             stage_end,

  // Configuration and counters
  output reg             stat_encode,
  input                  cfg_gate_open,

  // Test
  input                  mbist_en,
  output reg             mbist_done,
  output reg             mbist_fail,
  output reg [2*LANES+5:0] mbist_fail_map,
  input                  test_mode,
  input                  scan_en,
  input  [15:0]          scan_in,
  output [15:0]          scan_out
);

  // Input registers
  reg reset_n;
  reg in_valid_q;
  reg in_first_q;
  reg in_last_q;
  reg in_end_q;
  reg [511:0] in_data_q;
  reg gate_open;
  reg mbist_enable;

  always @(posedge clk) begin
    reset_n <= rst_n;
  end

  always @(posedge clk) begin
    if (!reset_n) begin
      in_valid_q <= 1'b0;
      gate_open <= 1'b0;
      mbist_enable <= 1'b0;
    end else begin
      in_valid_q <= in_valid;
      gate_open <= cfg_gate_open;
      mbist_enable <= mbist_en;
    end
  end

  always @(posedge clk) begin
    in_first_q <= in_first;
    in_last_q <= in_last;
    in_end_q <= in_end;
    in_data_q <= in_data;
  end

  // Scan ports
  // Chains are stitched in the layout. test_mode reaches the clock gates
  // without a register, because a scan flop there would close the gates
  // while the chains shift.
  assign scan_out = 16'd0;

  // Table loader
  wire [15:0] command_words;
  wire [87:0] distances;
  wire [3:0] literal_types;
  wire [1:0] command_types;
  wire [1:0] distance_types;
  wire [15:0] context_modes;
  wire [47:0] distance_map;
  wire stream_end;
  wire [108*20-1:0] switch_codes;
  wire block_start;
  wire [15:0] header_bits;
  wire header_row_we;
  wire [6:0] header_row_addr;
  wire [511:0] header_row_data;
  wire window_load;
  wire [511:0] window_data;
  wire abort;
  wire table_we;
  wire [7:0] table_addr;
  wire [127:0] literal_code_wdata;
  wire [191:0] insert_copy_wdata;
  wire [127:0] command_wdata;
  wire [63:0] literal_wdata;
  wire distance_we;
  wire [5:0] distance_addr;
  wire [255:0] distance_wdata;
  wire map_we;
  wire [5:0] map_addr;
  wire [27:0] map_wdata;
  wire coder_start;

  table_loader u_loader (
    .clk                (clk),
    .rst_n              (reset_n),
    .test_mode          (test_mode),
    .in_valid           (in_valid_q),
    .in_first           (in_first_q),
    .in_last            (in_last_q),
    .in_end             (in_end_q),
    .in_data            (in_data_q),
    .command_words      (command_words),
    .distances          (distances),
    .literal_types      (literal_types),
    .command_types      (command_types),
    .distance_types     (distance_types),
    .context_modes      (context_modes),
    .distance_map       (distance_map),
    .stream_end         (stream_end),
    .switch_codes       (switch_codes),
    .block_start        (block_start),
    .header_bits        (header_bits),
    .header_row_we      (header_row_we),
    .header_row_addr    (header_row_addr),
    .header_row_data    (header_row_data),
    .window_load        (window_load),
    .window_data        (window_data),
    .abort              (abort),
    .table_we           (table_we),
    .table_addr         (table_addr),
    .literal_code_wdata (literal_code_wdata),
    .insert_copy_wdata  (insert_copy_wdata),
    .command_wdata      (command_wdata),
    .literal_wdata      (literal_wdata),
    .distance_we        (distance_we),
    .distance_addr      (distance_addr),
    .distance_wdata     (distance_wdata),
    .map_we             (map_we),
    .map_addr           (map_addr),
    .map_wdata          (map_wdata),
    .coder_start        (coder_start)
  );

  // Coder
  wire cmd_ce;
  wire [7:0] cmd_addr;
  wire [127:0] cmd_rdata;
  wire literal_fifo_ce;
  wire [7:0] literal_fifo_addr;
  wire [63:0] literal_fifo_rdata;
  wire [LANES-1:0] code_ce;
  wire [LANES*8-1:0] code_addr;
  wire [LANES*128-1:0] code_rdata;
  wire [LANES-1:0] map_ce;
  wire [LANES*6-1:0] map_read_addr;
  wire [LANES*28-1:0] map_rdata;
  wire [2:0] insert_copy_ce;
  wire [23:0] insert_copy_addr;
  wire [191:0] insert_copy_rdata;
  wire distance_ce;
  wire [5:0] distance_read_addr;
  wire [255:0] distance_rdata;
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
  ) u_coder (
    .clk                (clk),
    .rst_n              (reset_n),
    .start              (coder_start),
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
    .map_addr           (map_read_addr),
    .map_rdata          (map_rdata),
    .insert_copy_ce     (insert_copy_ce),
    .insert_copy_addr   (insert_copy_addr),
    .insert_copy_rdata  (insert_copy_rdata),
    .distance_ce        (distance_ce),
    .distance_addr      (distance_read_addr),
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

  // Packer
  wire packer_done;
  wire [17:0] packer_bits;
  wire [3:0] packer_error;

  bit_packer #(
    .LANES (LANES)
  ) u_packer (
    .clk             (clk),
    .rst_n           (reset_n),
    .test_mode       (test_mode),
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
    .done            (packer_done),
    .bit_count       (packer_bits),
    .error           (packer_error)
  );

  // Encode phase
  // The coder may read in the cycle of its start pulse, so the start itself
  // already turns the SRAM ports over to it.
  reg encode_phase;

  always @(posedge clk) begin
    if (!reset_n) begin
      encode_phase <= 1'b0;
    end else if (coder_start) begin
      encode_phase <= 1'b1;
    end else if (packer_done) begin
      encode_phase <= 1'b0;
    end
  end

  wire encode = encode_phase | coder_start;

  // Memory BIST
  wire [2*LANES+5:0] bist_mode;
  wire bist_ce;
  wire bist_ce_short;
  wire bist_we;
  wire [7:0] bist_addr;
  wire bist_value;
  wire bist_done;
  wire [2*LANES+5:0] bist_fail_map;

  engine_bist #(
    .LANES (LANES)
  ) u_bist (
    .clk                (clk),
    .rst_n              (reset_n),
    .enable             (mbist_enable),
    .bist_mode          (bist_mode),
    .bist_ce            (bist_ce),
    .bist_ce_short      (bist_ce_short),
    .bist_we            (bist_we),
    .bist_addr          (bist_addr),
    .bist_value         (bist_value),
    .literal_code_rdata (code_rdata),
    .map_rdata          (map_rdata),
    .insert_copy_rdata  (insert_copy_rdata),
    .distance_rdata     (distance_rdata),
    .command_rdata      (cmd_rdata),
    .literal_rdata      (literal_fifo_rdata),
    .done               (bist_done),
    .fail_map           (bist_fail_map)
  );

  // Lane SRAMs
  genvar g;
  generate
    for (g = 0; g < LANES; g = g + 1) begin : lane
      sram_256x128 u_literal_code (
        .clk          (clk),
        .clock_enable (table_we | encode | gate_open),
        .test_mode    (test_mode),
        .bist_mode    (bist_mode[g]),
        .bist_ce      (bist_ce),
        .bist_we      (bist_we),
        .bist_addr    (bist_addr),
        .bist_value   (bist_value),
        .ce           (encode ? code_ce[g] : table_we),
        .we           (table_we),
        .addr         (encode ? code_addr[g*8 +: 8] : table_addr),
        .wdata        (literal_code_wdata),
        .rdata        (code_rdata[g*128 +: 128])
      );

      sram_64x28 u_context_map (
        .clk          (clk),
        .clock_enable (map_we | encode | gate_open),
        .test_mode    (test_mode),
        .bist_mode    (bist_mode[LANES + g]),
        .bist_ce      (bist_ce_short),
        .bist_we      (bist_we),
        .bist_addr    (bist_addr[5:0]),
        .bist_value   (bist_value),
        .ce           (encode ? map_ce[g] : map_we),
        .we           (map_we),
        .addr         (encode ? map_read_addr[g*6 +: 6] : map_addr),
        .wdata        (map_wdata),
        .rdata        (map_rdata[g*28 +: 28])
      );
    end

    // Insert-and-copy SRAMs
    for (g = 0; g < 3; g = g + 1) begin : insert_copy
      sram_256x64 u_insert_copy (
        .clk          (clk),
        .clock_enable (table_we | encode | gate_open),
        .test_mode    (test_mode),
        .bist_mode    (bist_mode[2*LANES + g]),
        .bist_ce      (bist_ce),
        .bist_we      (bist_we),
        .bist_addr    (bist_addr),
        .bist_value   (bist_value),
        .ce           (encode ? insert_copy_ce[g] : table_we),
        .we           (table_we),
        .addr         (encode ? insert_copy_addr[g*8 +: 8] : table_addr),
        .wdata        (insert_copy_wdata[g*64 +: 64]),
        .rdata        (insert_copy_rdata[g*64 +: 64])
      );
    end
  endgenerate

  // Distance SRAM
  sram_64x256 u_distance (
    .clk          (clk),
    .clock_enable (distance_we | encode | gate_open),
    .test_mode    (test_mode),
    .bist_mode    (bist_mode[2*LANES + 3]),
    .bist_ce      (bist_ce_short),
    .bist_we      (bist_we),
    .bist_addr    (bist_addr[5:0]),
    .bist_value   (bist_value),
    .ce           (encode ? distance_ce : distance_we),
    .we           (distance_we),
    .addr         (encode ? distance_read_addr : distance_addr),
    .wdata        (distance_wdata),
    .rdata        (distance_rdata)
  );

  // Command FIFO
  sram_256x128 u_command_fifo (
    .clk          (clk),
    .clock_enable (table_we | encode | gate_open),
    .test_mode    (test_mode),
    .bist_mode    (bist_mode[2*LANES + 4]),
    .bist_ce      (bist_ce),
    .bist_we      (bist_we),
    .bist_addr    (bist_addr),
    .bist_value   (bist_value),
    .ce           (encode ? cmd_ce : table_we),
    .we           (table_we),
    .addr         (encode ? cmd_addr : table_addr),
    .wdata        (command_wdata),
    .rdata        (cmd_rdata)
  );

  // Literal FIFO
  sram_256x64 u_literal_fifo (
    .clk          (clk),
    .clock_enable (table_we | encode | gate_open),
    .test_mode    (test_mode),
    .bist_mode    (bist_mode[2*LANES + 5]),
    .bist_ce      (bist_ce),
    .bist_we      (bist_we),
    .bist_addr    (bist_addr),
    .bist_value   (bist_value),
    .ce           (encode ? literal_fifo_ce : table_we),
    .we           (table_we),
    .addr         (encode ? literal_fifo_addr : table_addr),
    .wdata        (literal_wdata),
    .rdata        (literal_fifo_rdata)
  );

  // Output registers
  always @(posedge clk) begin
    if (!reset_n) begin
      stage_done <= 1'b0;
      stage_bits <= 18'd0;
      stage_error <= 4'd0;
      stage_end <= 1'b0;
      stat_encode <= 1'b0;
      mbist_done <= 1'b0;
      mbist_fail <= 1'b0;
      mbist_fail_map <= {(2*LANES+6){1'b0}};
    end else begin
      stage_done <= packer_done;
      stage_bits <= packer_bits;
      stage_error <= packer_error;
      stage_end <= stream_end;
      stat_encode <= encode_active;
      mbist_done <= bist_done;
      mbist_fail <= bist_done & (|bist_fail_map);
      mbist_fail_map <= bist_fail_map;
    end
  end

endmodule
