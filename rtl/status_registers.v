// Core clock registers

module status_registers #(
  parameter ENGINE_MEMORIES = 18
) (
  input                          clk,
  input                          rst_n,

  input                          gate_open_request,
  output                         gate_open,

  input  [3:0]                   stage_done,
  input  [15:0]                  stage_error,
  input  [3:0]                   stat_encode,
  input                          dispatch,
  input  [3:0]                   release_engine,
  input                          bytes_taken,
  input  [6:0]                   bytes_count,
  input  [3:0]                   engine_busy,
  input  [2:0]                   queue_count,

  input                          error_clear_request,
  input  [3:0]                   error_clear_mask,

  input  [3:0]                   engine_bist_done,
  input  [3:0]                   engine_bist_fail,
  input  [4*ENGINE_MEMORIES-1:0] engine_bist_fail_map,
  input                          top_bist_done,
  input  [15:0]                  top_bist_fail_map,

  output [31:0]                  status,
  output [3:0]                   error,
  output [31:0]                  meta_in,
  output [31:0]                  meta_out,
  output [31:0]                  encode_cycles,
  output [31:0]                  bytes_out,
  output [4*ENGINE_MEMORIES-1:0] bist_fail_engine,
  output                         bist_done,
  output                         bist_fail
);

  reg                          gate_open_copy;
  reg  [3:0]                   error_bits;
  reg  [3:0]                   error_set;
  reg                          clear_previous;
  reg  [3:0]                   encode_active;
  reg  [31:0]                  meta_in_count;
  reg  [31:0]                  meta_out_count;
  reg  [31:0]                  encode_count;
  reg  [31:0]                  bytes_count_total;
  reg  [3:0]                   engine_done;
  reg  [3:0]                   engine_fail;
  reg  [4*ENGINE_MEMORIES-1:0] engine_fail_map;
  reg                          done_all;
  reg                          fail_any;

  wire                         clear_now;
  wire [2:0]                   encode_sum;

  // Copy the gate configuration into this domain
  always @(posedge clk) begin
    if (!rst_n) begin
      gate_open_copy <= 1'b0;
    end else begin
      gate_open_copy <= gate_open_request;
    end
  end

  assign gate_open = gate_open_copy;

  // Collect the error reports
  always @(posedge clk) begin
    if (!rst_n) begin
      error_set <= 4'b0000;
    end else begin
      error_set <= ({4{stage_done[0]}} & stage_error[3:0])
                 | ({4{stage_done[1]}} & stage_error[7:4])
                 | ({4{stage_done[2]}} & stage_error[11:8])
                 | ({4{stage_done[3]}} & stage_error[15:12]);
    end
  end

  // Update ERROR
  // The request lasts one axil_clk cycle, which spans two clk edges, so only
  // its first edge clears. An error in that cycle wins over the clear.
  assign clear_now = error_clear_request & ~clear_previous;

  always @(posedge clk) begin
    if (!rst_n) begin
      clear_previous <= 1'b0;
      error_bits <= 4'b0000;
    end else begin
      clear_previous <= error_clear_request;
      error_bits <= (error_bits & ~({4{clear_now}} & error_clear_mask)) | error_set;
    end
  end

  // Count meta-blocks, encode cycles and bytes
  always @(posedge clk) begin
    if (!rst_n) begin
      encode_active <= 4'b0000;
    end else begin
      encode_active <= stat_encode;
    end
  end

  assign encode_sum = {2'b00, encode_active[0]} + {2'b00, encode_active[1]}
                    + {2'b00, encode_active[2]} + {2'b00, encode_active[3]};

  always @(posedge clk) begin
    if (!rst_n) begin
      meta_in_count <= 32'd0;
      meta_out_count <= 32'd0;
      encode_count <= 32'd0;
      bytes_count_total <= 32'd0;
    end else begin
      meta_in_count <= meta_in_count + {31'd0, dispatch};
      meta_out_count <= meta_out_count + {31'd0, |release_engine};
      encode_count <= encode_count + {29'd0, encode_sum};
      if (bytes_taken) begin
        bytes_count_total <= bytes_count_total + {25'd0, bytes_count};
      end
    end
  end

  // Register the BIST results
  always @(posedge clk) begin
    if (!rst_n) begin
      engine_done <= 4'b0000;
      engine_fail <= 4'b0000;
      engine_fail_map <= {4*ENGINE_MEMORIES{1'b0}};
      done_all <= 1'b0;
      fail_any <= 1'b0;
    end else begin
      engine_done <= engine_bist_done;
      engine_fail <= engine_bist_fail;
      engine_fail_map <= engine_bist_fail_map;
      done_all <= (&engine_done) & top_bist_done;
      fail_any <= (|engine_fail) | (|top_bist_fail_map);
    end
  end

  assign status = {21'd0, queue_count, 2'b00, fail_any, done_all, engine_busy};
  assign error = error_bits;
  assign meta_in = meta_in_count;
  assign meta_out = meta_out_count;
  assign encode_cycles = encode_count;
  assign bytes_out = bytes_count_total;
  assign bist_fail_engine = engine_fail_map;
  assign bist_done = done_all;
  assign bist_fail = fail_any;

endmodule
