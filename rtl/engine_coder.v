// Engine encode datapath

module engine_coder #(
  parameter LANES = 6
) (
  input                     clk,
  input                     rst_n,
  input                     start,
  input      [15:0]         command_words,
  input      [87:0]         distances,
  input      [3:0]          literal_types,
  input      [1:0]          command_types,
  input      [1:0]          distance_types,
  input      [15:0]         context_modes,
  input      [47:0]         distance_map,
  input      [108*20-1:0]   switch_codes,
  output                    cmd_ce,
  output     [7:0]          cmd_addr,
  input      [127:0]        cmd_rdata,
  output                    literal_fifo_ce,
  output     [7:0]          literal_fifo_addr,
  input      [63:0]         literal_fifo_rdata,
  output     [LANES-1:0]    code_ce,
  output     [LANES*8-1:0]  code_addr,
  input      [LANES*128-1:0] code_rdata,
  output     [LANES-1:0]    map_ce,
  output     [LANES*6-1:0]  map_addr,
  input      [LANES*28-1:0] map_rdata,
  output     [2:0]          insert_copy_ce,
  output     [23:0]         insert_copy_addr,
  input      [191:0]        insert_copy_rdata,
  output                    distance_ce,
  output     [5:0]          distance_addr,
  input      [255:0]        distance_rdata,
  output reg                piece_valid,
  output     [91:0]         head_bits,
  output     [6:0]          head_len,
  output     [LANES*56-1:0] lane_bits,
  output     [LANES*6-1:0]  lane_len,
  output     [76:0]         tail_bits,
  output     [6:0]          tail_len,
  output reg                piece_last,
  output                    command_limit,
  output                    literal_limit,
  output reg                encode_active
);

  wire slot_valid;
  wire slot_word;
  wire slot_last;
  wire slot_final;
  wire [2:0] slot_count;
  wire [1:0] slot_position;
  wire slot_switch;
  wire [12:0] slot_switch_offset;
  wire [7:0] slot_byte1;
  wire [7:0] slot_byte2;
  wire [2:0] literal_type_before;
  wire [2:0] literal_type_after;
  wire [40:0] literal_switch_bits;
  wire [5:0] literal_switch_length;
  wire [8*(LANES+2)-1:0] bytes;

  command_unit #(
    .LANES (LANES)
  ) u_command (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .start                 (start),
    .command_words         (command_words),
    .distances             (distances),
    .literal_types         (literal_types),
    .command_types         (command_types),
    .distance_types        (distance_types),
    .distance_map          (distance_map),
    .switch_codes          (switch_codes),
    .cmd_ce                (cmd_ce),
    .cmd_addr              (cmd_addr),
    .cmd_rdata             (cmd_rdata),
    .insert_copy_ce        (insert_copy_ce),
    .insert_copy_addr      (insert_copy_addr),
    .insert_copy_rdata     (insert_copy_rdata),
    .distance_ce           (distance_ce),
    .distance_addr         (distance_addr),
    .distance_rdata        (distance_rdata),
    .slot_valid            (slot_valid),
    .slot_word             (slot_word),
    .slot_last             (slot_last),
    .slot_final            (slot_final),
    .slot_count            (slot_count),
    .slot_position         (slot_position),
    .slot_switch           (slot_switch),
    .slot_switch_offset    (slot_switch_offset),
    .slot_byte1            (slot_byte1),
    .slot_byte2            (slot_byte2),
    .literal_type_before   (literal_type_before),
    .literal_type_after    (literal_type_after),
    .literal_switch_bits   (literal_switch_bits),
    .literal_switch_length (literal_switch_length),
    .head_bits             (head_bits),
    .head_len              (head_len),
    .tail_bits             (tail_bits),
    .tail_len              (tail_len),
    .command_limit         (command_limit),
    .literal_limit         (literal_limit)
  );

  literal_aligner #(
    .LANES (LANES)
  ) u_aligner (
    .clk                (clk),
    .rst_n              (rst_n),
    .start              (start),
    .slot_count         (slot_count),
    .slot_position      (slot_position),
    .slot_byte1         (slot_byte1),
    .slot_byte2         (slot_byte2),
    .literal_fifo_ce    (literal_fifo_ce),
    .literal_fifo_addr  (literal_fifo_addr),
    .literal_fifo_rdata (literal_fifo_rdata),
    .bytes              (bytes)
  );

  // Literal lanes
  genvar lane;

  generate
    for (lane = 0; lane < LANES; lane = lane + 1) begin : g_lane
      literal_lane #(
        .INDEX (lane)
      ) u_lane (
        .clk                (clk),
        .slot_count         (slot_count),
        .slot_switch        (slot_switch),
        .slot_switch_offset (slot_switch_offset),
        .second_previous    (bytes[8*lane +: 8]),
        .previous           (bytes[8*lane + 8 +: 8]),
        .literal            (bytes[8*lane + 16 +: 8]),
        .type_before        (literal_type_before),
        .type_after         (literal_type_after),
        .context_modes      (context_modes),
        .switch_bits        (literal_switch_bits),
        .switch_length      (literal_switch_length),
        .map_ce             (map_ce[lane]),
        .map_addr           (map_addr[6*lane +: 6]),
        .map_rdata          (map_rdata[28*lane +: 28]),
        .code_ce            (code_ce[lane]),
        .code_addr          (code_addr[8*lane +: 8]),
        .code_rdata         (code_rdata[128*lane +: 128]),
        .lane_bits          (lane_bits[56*lane +: 56]),
        .lane_len           (lane_len[6*lane +: 6])
      );
    end
  endgenerate

  // Carry the slot flags to the pieces
  reg [5:2] valid_stage;
  reg [5:2] final_stage;

  always @(posedge clk) begin
    if (!rst_n) begin
      valid_stage <= 4'd0;
      final_stage <= 4'd0;
      piece_valid <= 1'b0;
      piece_last <= 1'b0;
      encode_active <= 1'b0;
    end else begin
      valid_stage <= {valid_stage[4:2], slot_valid};
      final_stage <= {final_stage[4:2], slot_valid & slot_last & slot_final};
      piece_valid <= valid_stage[5];
      piece_last <= final_stage[5];
      encode_active <= slot_word;
    end
  end

endmodule
