// Table loader

module table_loader (
  input                   clk,
  input                   rst_n,
  input                   test_mode,

  // Ingress beats
  input                   in_valid,
  input                   in_first,
  input                   in_last,
  input                   in_end,
  input  [511:0]          in_data,

  // Descriptor
  output reg [15:0]       command_words,
  output reg [87:0]       distances,
  output reg [3:0]        literal_types,
  output reg [1:0]        command_types,
  output reg [1:0]        distance_types,
  output reg [15:0]       context_modes,
  output reg [47:0]       distance_map,
  output reg              stream_end,
  output     [108*20-1:0] switch_codes,

  // Header to the packer
  output                  block_start,
  output     [15:0]       header_bits,
  output                  header_row_we,
  output     [6:0]        header_row_addr,
  output     [511:0]      header_row_data,
  output                  window_load,
  output     [511:0]      window_data,
  output                  abort,

  // Table writes, one row of every table SRAM a beat
  output reg              table_we,
  output reg [7:0]        table_addr,
  output reg [127:0]      literal_code_wdata,
  output reg [191:0]      insert_copy_wdata,
  output reg [127:0]      command_wdata,
  output reg [63:0]       literal_wdata,

  // Distance and context map writes
  output reg              distance_we,
  output reg [5:0]        distance_addr,
  output reg [255:0]      distance_wdata,
  output reg              map_we,
  output reg [5:0]        map_addr,
  output reg [27:0]       map_wdata,

  // Coder start, after the last table row is written
  output reg              coder_start
);

  // Beats after the header
  localparam SIDE_BEATS = 64;
  localparam SWITCH_BEATS = 54;
  localparam LAST_BEAT = 319;

  reg receiving;
  reg dropping;
  reg header_phase;
  reg [6:0] header_count;
  reg [6:0] header_beats;
  reg [8:0] body_count;
  reg [15:0] header_length;

  wire beat = in_valid & receiving;
  wire descriptor = in_valid & in_first & !receiving & !dropping;
  wire header_beat = beat & header_phase;
  wire body_beat = beat & !header_phase;
  wire last_body_beat = body_beat & (body_count == LAST_BEAT);

  // Descriptor fields
  wire [6:0] full_rows = in_data[15:9];
  wire has_tail = in_data[8:0] != 9'd0;

  always @(posedge clk) begin
    if (descriptor) begin
      header_length <= in_data[15:0];
      command_words <= in_data[31:16];
      distances <= {in_data[157:136], in_data[133:112], in_data[109:88], in_data[85:64]};
      literal_types <= in_data[179:176];
      command_types <= in_data[181:180];
      distance_types <= in_data[183:182];
      context_modes <= in_data[199:184];
      distance_map <= in_data[247:200];
      header_beats <= full_rows + {6'd0, has_tail};
    end
  end

  // The packer takes the header length with block_start, from the beat itself
  assign header_bits = in_data[15:0];

  always @(posedge clk) begin
    if (!rst_n) begin
      stream_end <= 1'b0;
    end else if (descriptor) begin
      stream_end <= in_end;
    end
  end

  // Track the beat position
  always @(posedge clk) begin
    if (!rst_n) begin
      receiving <= 1'b0;
      dropping <= 1'b0;
      header_phase <= 1'b0;
      header_count <= 7'd0;
      body_count <= 9'd0;
    end else if (descriptor) begin
      receiving <= !in_last;
      header_phase <= (full_rows != 7'd0) | has_tail;
      header_count <= 7'd0;
      body_count <= 9'd0;
    end else if (beat) begin
      if (header_phase) begin
        header_count <= header_count + 7'd1;
        if (header_count == header_beats - 7'd1) begin
          header_phase <= 1'b0;
        end
      end else begin
        body_count <= body_count + 9'd1;
      end
      if (in_last) begin
        receiving <= 1'b0;
      end else if (last_body_beat) begin
        receiving <= 1'b0;
        dropping <= 1'b1;
      end
    end else if (dropping & in_valid & in_last) begin
      dropping <= 1'b0;
    end
  end

  // Report a misplaced tlast
  // A tlast before the last table beat ends the meta-block at once. A
  // missing one drops the beats that follow up to the late tlast.
  assign abort = (descriptor & in_last) | (beat & in_last & !last_body_beat) | (dropping & in_valid & in_last);

  // Header rows and the last partial header beat
  // A descriptor clears the packer window, and a partial beat refills it
  // with the bits below the header length.
  wire tail_beat = header_beat & (header_count == header_length[15:9]);
  wire [511:0] tail_mask = ~({512{1'b1}} << header_length[8:0]);

  assign block_start = descriptor;
  assign header_row_we = header_beat & !tail_beat;
  assign header_row_addr = header_count;
  assign header_row_data = in_data & {512{header_row_we}};
  assign window_load = descriptor | tail_beat;
  assign window_data = in_data & tail_mask & {512{tail_beat}};

  // Decode the body beat
  wire side_beat = body_beat & (body_count < SIDE_BEATS);
  wire switch_beat = side_beat & (body_count < SWITCH_BEATS);
  wire table_beat = body_beat & (body_count >= SIDE_BEATS);
  wire [7:0] table_row = body_count[7:0] - 8'd64;

  // Write the distance and context map rows
  // Side beat k brings row k of both tables. Bits 255:240 of a distance row
  // and 27:24 of a map row carry no code and are not kept.
  always @(posedge clk) begin
    if (!rst_n) begin
      distance_we <= 1'b0;
      map_we <= 1'b0;
    end else begin
      distance_we <= side_beat;
      map_we <= side_beat;
    end
  end

  always @(posedge clk) begin
    distance_addr <= body_count[5:0];
    distance_wdata <= {16'd0, in_data[239:0]};
    map_addr <= body_count[5:0];
    map_wdata <= {4'd0, in_data[279:256]};
  end

  // Block-switch code registers
  // Side beat k brings entries 2k and 2k+1. Entries 36c+5 to 36c+9 of
  // categories 1 and 2 are never used and have no register.
  wire switch_gated_clk;

  clock_gate u_switch_gate (
    .clk         (clk),
    .enable      (switch_beat),
    .test_enable (test_mode),
    .gated_clk   (switch_gated_clk)
  );

  genvar e;
  generate
    for (e = 0; e < 108; e = e + 1) begin : entry
      if ((e >= 41 && e <= 45) || (e >= 77 && e <= 81)) begin : unused
        assign switch_codes[e*20 +: 20] = 20'd0;
      end else begin : used
        localparam integer SOURCE_BEAT = e / 2;
        reg [19:0] code;

        always @(posedge switch_gated_clk) begin
          if (body_count[5:0] == SOURCE_BEAT[5:0]) begin
            code <= in_data[284 + (e % 2) * 20 +: 20];
          end
        end

        assign switch_codes[e*20 +: 20] = code;
      end
    end
  endgenerate

  // Table rows
  always @(posedge clk) begin
    if (!rst_n) begin
      table_we <= 1'b0;
    end else begin
      table_we <= table_beat;
    end
  end

  always @(posedge clk) begin
    table_addr <= table_row;
    literal_code_wdata <= in_data[127:0];
    insert_copy_wdata <= in_data[319:128];
    command_wdata <= in_data[447:320];
    literal_wdata <= in_data[511:448];
  end

  // Start the coder once the last row has reached the SRAMs
  reg table_complete;

  always @(posedge clk) begin
    if (!rst_n) begin
      table_complete <= 1'b0;
      coder_start <= 1'b0;
    end else begin
      table_complete <= last_body_beat & in_last;
      coder_start <= table_complete;
    end
  end

endmodule
