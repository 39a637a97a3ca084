// Staging bank BIST

module top_bist (
  input             clk,
  input             rst_n,
  input             mbist_enable,

  // Port to every staging bank
  output reg        bist_mode,
  output reg        bist_ce,
  output reg        bist_we,
  output reg [7:0]  bist_addr,
  output reg        bist_value,
  output reg        bist_check,
  output reg        bist_expected,
  output reg        bist_clear,

  input      [15:0] bank_fail,
  output reg [15:0] fail_map,
  output            done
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
  reg  [3:0] drain;
  reg        finished;
  reg        check_port;
  reg        expected_port;

  wire       start;
  wire       single_operation;
  wire       is_write;
  wire       read_value;
  wire       write_value;
  wire       descending;
  wire       last_address;
  wire       element_end;
  wire       operation_end;
  wire       last_operation;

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
  assign last_operation = running && mbist_enable && element_end && (element == READ_ZERO);

  // Step through the march
  always @(posedge clk) begin
    if (!rst_n) begin
      enable_previous <= 1'b0;
      running <= 1'b0;
      element <= WRITE_ZERO;
      address <= 8'd0;
      write_phase <= 1'b0;
      finished <= 1'b0;
    end else begin
      enable_previous <= mbist_enable;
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
        if (last_operation) begin
          running <= 1'b0;
        end else if (element_end) begin
          element <= element + 3'd1;
          address <= (element == UP_R1_W0 || element == DOWN_R0_W1) ? 8'd255 : 8'd0;
        end else if (operation_end) begin
          address <= descending ? address - 8'd1 : address + 8'd1;
        end
      end else if (drain[3]) begin
        finished <= 1'b1;
      end
    end
  end

  // Wait for the last compare
  // The last read sets its bank's fail flag four cycles after its state, and
  // the fail map takes the flag one cycle later, together with done.
  always @(posedge clk) begin
    if (!rst_n) begin
      drain <= 4'd0;
    end else begin
      drain <= {drain[2:0], last_operation};
    end
  end

  // Drive the bank port
  // Each bank registers the port again beside its macro, so the macro
  // samples an operation three cycles after its state.
  always @(posedge clk) begin
    if (!rst_n) begin
      bist_mode <= 1'b0;
      bist_ce <= 1'b0;
      bist_we <= 1'b0;
      bist_addr <= 8'd0;
      bist_value <= 1'b0;
      bist_clear <= 1'b1;
    end else begin
      bist_mode <= mbist_enable;
      bist_ce <= running & mbist_enable;
      bist_we <= is_write;
      bist_addr <= address;
      bist_value <= write_value;
      bist_clear <= ~mbist_enable;
    end
  end

  // Delay the compare by one more cycle
  // The bank registers it once more, which meets the read data.
  always @(posedge clk) begin
    if (!rst_n) begin
      check_port <= 1'b0;
      expected_port <= 1'b0;
      bist_check <= 1'b0;
      bist_expected <= 1'b0;
    end else begin
      check_port <= running & mbist_enable & ~is_write;
      expected_port <= read_value;
      bist_check <= check_port;
      bist_expected <= expected_port;
    end
  end

  // Collect the bank fail flags
  always @(posedge clk) begin
    if (!rst_n || !mbist_enable) begin
      fail_map <= 16'd0;
    end else begin
      fail_map <= bank_fail;
    end
  end

  assign done = finished;

endmodule
