// Engine memory BIST

module engine_bist #(
  parameter LANES = 6
) (
  input                      clk,
  input                      rst_n,
  input                      enable,

  // Port to every SRAM wrapper
  output reg [2*LANES+5:0]   bist_mode,
  output reg                 bist_ce,
  output reg                 bist_ce_short,
  output reg                 bist_we,
  output reg [7:0]           bist_addr,
  output reg                 bist_value,

  // Read data, in the order of the fail bits
  input  [LANES*128-1:0]     literal_code_rdata,
  input  [LANES*28-1:0]      map_rdata,
  input  [191:0]             insert_copy_rdata,
  input  [255:0]             distance_rdata,
  input  [127:0]             command_rdata,
  input  [63:0]              literal_rdata,

  output reg                 done,
  output reg [2*LANES+5:0]   fail_map
);

  localparam MEMORIES = 2 * LANES + 6;

  // March C- elements
  // 0 up (w0), 1 up (r0,w1), 2 up (r1,w0), 3 down (r0,w1), 4 down (r1,w0),
  // 5 up (r0)
  reg enable_q;
  reg running;
  reg [2:0] element;
  reg second_op;
  reg [7:0] count;
  reg [2:0] drain;

  wire start = enable & !enable_q;
  wire two_ops = (element != 3'd0) & (element != 3'd5);
  wire down = (element == 3'd3) | (element == 3'd4);
  wire write_op = (element == 3'd0) | second_op;
  wire read_value = (element == 3'd2) | (element == 3'd4);
  wire write_value = (element == 3'd1) | (element == 3'd3);
  wire element_end = (count == 8'd255) & (second_op | !two_ops);
  wire [7:0] address = down ? ~count : count;

  // Step through the elements
  always @(posedge clk) begin
    if (!rst_n) begin
      enable_q <= 1'b0;
      running <= 1'b0;
      element <= 3'd0;
      second_op <= 1'b0;
      count <= 8'd0;
      drain <= 3'd0;
      done <= 1'b0;
    end else begin
      enable_q <= enable;
      if (start) begin
        running <= 1'b1;
        element <= 3'd0;
        second_op <= 1'b0;
        count <= 8'd0;
        done <= 1'b0;
      end else if (!enable) begin
        running <= 1'b0;
      end else if (running) begin
        if (two_ops & !second_op) begin
          second_op <= 1'b1;
        end else begin
          second_op <= 1'b0;
          count <= count + 8'd1;
          if (element_end) begin
            element <= element + 3'd1;
            if (element == 3'd5) begin
              running <= 1'b0;
            end
          end
        end
      end
      drain <= {drain[1:0], running & (element == 3'd5) & element_end};
      if (!enable) begin
        done <= 1'b0;
      end else if (drain[2]) begin
        done <= 1'b1;
      end
    end
  end

  // Drive the SRAM port
  // Each SRAM gets its own copy of the mode, which steers every bit of its
  // port multiplexer.
  always @(posedge clk) begin
    if (!rst_n) begin
      bist_mode <= {MEMORIES{1'b0}};
      bist_ce <= 1'b0;
      bist_ce_short <= 1'b0;
      bist_we <= 1'b0;
      bist_addr <= 8'd0;
      bist_value <= 1'b0;
    end else begin
      bist_mode <= {MEMORIES{enable}};
      bist_ce <= running & !start;
      bist_ce_short <= running & !start & (address < 8'd64);
      bist_we <= write_op;
      bist_addr <= address;
      bist_value <= write_value;
    end
  end

  // Follow each read to its data
  // Read data appears one cycle after the SRAM samples the port, which is
  // one cycle after these registers.
  reg read_port;
  reg read_port_short;
  reg expected_port;
  reg read_data;
  reg read_data_short;
  reg expected_data;

  always @(posedge clk) begin
    if (!rst_n) begin
      read_port <= 1'b0;
      read_port_short <= 1'b0;
      read_data <= 1'b0;
      read_data_short <= 1'b0;
    end else begin
      read_port <= running & !start & !write_op;
      read_port_short <= running & !start & !write_op & (address < 8'd64);
      read_data <= read_port;
      read_data_short <= read_port_short;
    end
  end

  always @(posedge clk) begin
    expected_port <= read_value;
    expected_data <= expected_port;
  end

  // Compare each word with all zeros or all ones
  wire [MEMORIES-1:0] all_zero;
  wire [MEMORIES-1:0] all_one;
  wire [MEMORIES-1:0] short_memory;

  genvar m;
  generate
    for (m = 0; m < LANES; m = m + 1) begin : lane_memory
      assign all_zero[m] = ~|literal_code_rdata[m*128 +: 128];
      assign all_one[m] = &literal_code_rdata[m*128 +: 128];
      assign short_memory[m] = 1'b0;
      assign all_zero[LANES + m] = ~|map_rdata[m*28 +: 28];
      assign all_one[LANES + m] = &map_rdata[m*28 +: 28];
      assign short_memory[LANES + m] = 1'b1;
    end

    for (m = 0; m < 3; m = m + 1) begin : insert_copy_memory
      assign all_zero[2*LANES + m] = ~|insert_copy_rdata[m*64 +: 64];
      assign all_one[2*LANES + m] = &insert_copy_rdata[m*64 +: 64];
      assign short_memory[2*LANES + m] = 1'b0;
    end
  endgenerate

  assign all_zero[2*LANES + 3] = ~|distance_rdata;
  assign all_one[2*LANES + 3] = &distance_rdata;
  assign short_memory[2*LANES + 3] = 1'b1;
  assign all_zero[2*LANES + 4] = ~|command_rdata;
  assign all_one[2*LANES + 4] = &command_rdata;
  assign short_memory[2*LANES + 4] = 1'b0;
  assign all_zero[2*LANES + 5] = ~|literal_rdata;
  assign all_one[2*LANES + 5] = &literal_rdata;
  assign short_memory[2*LANES + 5] = 1'b0;

  // Register each mismatch, then collect it
  reg [MEMORIES-1:0] mismatch;

  wire [MEMORIES-1:0] compared = {MEMORIES{read_data}} & (~short_memory | {MEMORIES{read_data_short}});

  always @(posedge clk) begin
    if (!rst_n) begin
      mismatch <= {MEMORIES{1'b0}};
      fail_map <= {MEMORIES{1'b0}};
    end else begin
      if (expected_data) begin
        mismatch <= compared & ~all_one;
      end else begin
        mismatch <= compared & ~all_zero;
      end
      if (start | !enable) begin
        fail_map <= {MEMORIES{1'b0}};
      end else begin
        fail_map <= fail_map | mismatch;
      end
    end
  end

endmodule
