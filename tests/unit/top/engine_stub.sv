// Engine stub for the top's unit test

module brotli_engine #(
  parameter LANES = 6
) (
  input                 clk,
  input                 rst_n,
  input                 in_valid,
  input                 in_first,
  input                 in_last,
  input                 in_end,
  input  [511:0]        in_data,
  output reg            stage_we,
  output reg [7:0]      stage_addr,
  output reg [511:0]    stage_wdata,
  output reg            stage_done,
  output reg [17:0]     stage_bits,
  output reg [3:0]      stage_error,
  output reg            stage_end,
  output reg            stat_encode,
  input                 cfg_gate_open,
  input                 mbist_en,
  output reg            mbist_done,
  output                mbist_fail,
  output [2*LANES+5:0]  mbist_fail_map,
  input                 test_mode,
  input                 scan_en,
  input  [15:0]         scan_in,
  output [15:0]         scan_out
);

  // The stub reads its descriptor as: bits 17:0 output length, bits 47:32
  // delay before the end report, bits 51:48 error bits. Every further beat
  // is written as the next row, so the stream is the beats' own bits.
  reg [17:0]  bits;
  reg [15:0]  delay;
  reg [3:0]   errors;
  reg         end_flag;
  reg [8:0]   row;
  reg         holding;
  reg         waiting;
  reg [15:0]  count;
  reg         bist_previous;
  reg [11:0]  bist_count;

  assign mbist_fail = 1'b0;
  assign mbist_fail_map = '0;
  assign scan_out = 16'd0;

  // Take beats and write rows
  always @(posedge clk) begin
    stage_we <= 1'b0;
    stage_done <= 1'b0;
    if (!rst_n) begin
      holding <= 1'b0;
      waiting <= 1'b0;
      stat_encode <= 1'b0;
      stage_bits <= '0;
      stage_error <= '0;
      stage_end <= 1'b0;
    end else begin
      if (in_valid && in_first) begin
        if (holding || waiting) begin
          $error("%m: descriptor while the previous meta-block is held");
        end
        bits <= in_data[17:0];
        delay <= in_data[47:32];
        errors <= in_data[51:48];
        end_flag <= in_end;
        row <= 9'd0;
        holding <= !in_last;
        waiting <= in_last;
        count <= 16'd0;
      end else if (in_valid && holding) begin
        stage_we <= 1'b1;
        stage_addr <= row[7:0];
        stage_wdata <= in_data;
        row <= row + 9'd1;
        if (in_last) begin
          holding <= 1'b0;
          waiting <= 1'b1;
        end
      end
      stat_encode <= waiting && count < delay;
      if (waiting) begin
        count <= count + 16'd1;
        if (count >= delay) begin
          waiting <= 1'b0;
          stage_done <= 1'b1;
          stage_bits <= bits;
          stage_error <= errors;
          stage_end <= end_flag;
        end
      end
    end
  end

  // Finish BIST after one march
  always @(posedge clk) begin
    if (!rst_n) begin
      bist_previous <= 1'b0;
      bist_count <= '0;
      mbist_done <= 1'b0;
    end else begin
      bist_previous <= mbist_en;
      if (!mbist_en) begin
        mbist_done <= 1'b0;
        bist_count <= '0;
      end else if (!mbist_done && (bist_count != 12'd0 || !bist_previous)) begin
        bist_count <= bist_count + 12'd1;
        mbist_done <= bist_count == 12'd2561;
      end
    end
  end

endmodule
