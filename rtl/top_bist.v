// Staging bank BIST

module top_bist (
  input        clk,
  input        rst_n,
  input        mbist_enable,
  output       bist_mode,
  output       bist_ce,
  output       bist_we,
  output [7:0] bist_addr,
  output       bist_value,
  output       bist_check,
  output       bist_expected,
  output       bist_clear,
  output       done
);

  // March C- elements
  localparam WRITE_ZERO = 3'd0;
  localparam UP_R0_W1 = 3'd1;
  localparam UP_R1_W0 = 3'd2;
  localparam DOWN_R0_W1 = 3'd3;
  localparam DOWN_R1_W0 = 3'd4;
  localparam READ_ZERO = 3'd5;

  reg        enable_previous;
  reg        running;
  reg  [2:0] element;
  reg  [7:0] address;
  reg        write_phase;
  reg        finishing;
  reg        finished;

  wire       start;
  wire       single_operation;
  wire       is_write;
  wire       read_value;
  wire       write_value;
  wire       descending;
  wire       last_address;
  wire       element_end;
  wire       operation_end;

  assign start = mbist_enable & ~enable_previous;

  // Decode the current operation
  assign single_operation = (element == WRITE_ZERO) || (element == READ_ZERO);
  assign is_write = (element == WRITE_ZERO) || (!single_operation && write_phase);
  assign read_value = (element == UP_R1_W0) || (element == DOWN_R1_W0);
  assign write_value = (element == UP_R0_W1) || (element == DOWN_R0_W1);
  assign descending = (element == DOWN_R0_W1) || (element == DOWN_R1_W0);
  assign last_address = descending ? (address == 8'd0) : (address == 8'd255);
  assign operation_end = single_operation || write_phase;
  assign element_end = operation_end && last_address;

  // Step through the march
  always @(posedge clk) begin
    if (!rst_n) begin
      enable_previous <= 1'b0;
      running <= 1'b0;
      element <= WRITE_ZERO;
      address <= 8'd0;
      write_phase <= 1'b0;
      finishing <= 1'b0;
      finished <= 1'b0;
    end else begin
      enable_previous <= mbist_enable;
      finishing <= 1'b0;
      if (start) begin
        running <= 1'b1;
        element <= WRITE_ZERO;
        address <= 8'd0;
        write_phase <= 1'b0;
        finished <= 1'b0;
      end else if (!mbist_enable) begin
        running <= 1'b0;
        finished <= 1'b0;
      end else if (running) begin
        if (!single_operation) begin
          write_phase <= !write_phase;
        end
        if (element_end && element == READ_ZERO) begin
          running <= 1'b0;
          finishing <= 1'b1;
        end else if (element_end) begin
          element <= element + 3'd1;
          address <= (element == UP_R1_W0 || element == DOWN_R0_W1) ? 8'd255 : 8'd0;
        end else if (operation_end) begin
          address <= descending ? address - 8'd1 : address + 8'd1;
        end
      end else if (finishing) begin
        finished <= 1'b1;
      end
    end
  end

  assign bist_mode = running & mbist_enable;
  assign bist_ce = 1'b1;
  assign bist_we = is_write;
  assign bist_addr = address;
  assign bist_value = write_value;
  assign bist_check = bist_mode & ~is_write;
  assign bist_expected = read_value;
  assign bist_clear = ~mbist_enable;
  assign done = finished;

endmodule
