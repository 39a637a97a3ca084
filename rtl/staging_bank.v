// Staging bank

module staging_bank (
  input          clk,
  input          rst_n,
  input          gate_open,
  input          test_mode,

  input          bist_mode,
  input          bist_ce,
  input          bist_we,
  input  [7:0]   bist_addr,
  input          bist_value,
  input          bist_check,
  input          bist_expected,
  input          bist_clear,
  output         bist_fail,

  input          write_enable,
  input  [7:0]   write_address,
  input  [127:0] write_data,

  input          read_enable,
  input  [7:0]   read_address,
  output [127:0] read_data
);

  reg        port_mode;
  reg        port_ce;
  reg        port_we;
  reg  [7:0] port_addr;
  reg        port_value;
  reg        clear;
  reg        fail;
  reg        check;
  reg        expected;
  wire       access;
  wire       mismatch;

  // Share the port between the engine and the stitcher
  // The engine never writes a bank while the stitcher reads it, because it
  // gets its next meta-block only after the stitcher has released it.
  assign access = write_enable | read_enable;

  // Copy the BIST port beside the macro
  // Each bank keeps its own copy of the mode, which selects every bit of the
  // macro port, so the controller's wires to the banks end at flops.
  always @(posedge clk) begin
    if (!rst_n) begin
      port_mode <= 1'b0;
      port_ce <= 1'b0;
      port_we <= 1'b0;
      port_addr <= 8'd0;
      port_value <= 1'b0;
      clear <= 1'b1;
    end else begin
      port_mode <= bist_mode;
      port_ce <= bist_ce;
      port_we <= bist_we;
      port_addr <= bist_addr;
      port_value <= bist_value;
      clear <= bist_clear;
    end
  end

  sram_256x128 u_sram (
    .clk          (clk),
    .clock_enable (access | gate_open),
    .test_mode    (test_mode),
    .bist_mode    (port_mode),
    .bist_ce      (port_ce),
    .bist_we      (port_we),
    .bist_addr    (port_addr),
    .bist_value   (port_value),
    .ce           (access),
    .we           (write_enable),
    .addr         (read_enable ? read_address : write_address),
    .wdata        (write_data),
    .rdata        (read_data)
  );

  // Delay the compare to the read data
  // The controller stands in the south strip, so its compare signals are
  // registered here and the long wire gets a whole cycle.
  always @(posedge clk) begin
    if (!rst_n) begin
      check <= 1'b0;
      expected <= 1'b0;
    end else begin
      check <= bist_check;
      expected <= bist_expected;
    end
  end

  // Compare the BIST read beside the macro
  assign mismatch = |(read_data ^ {128{expected}});

  always @(posedge clk) begin
    if (!rst_n || clear) begin
      fail <= 1'b0;
    end else if (check && mismatch) begin
      fail <= 1'b1;
    end
  end

  assign bist_fail = fail;

endmodule
