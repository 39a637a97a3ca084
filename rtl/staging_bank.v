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

  reg  fail;
  reg  check;
  reg  expected;
  wire access;
  wire mismatch;

  // Share the port between the engine and the stitcher
  // The engine never writes a bank while the stitcher reads it, because it
  // gets its next meta-block only after the stitcher has released it.
  assign access = write_enable | read_enable;

  sram_256x128 u_sram (
    .clk          (clk),
    .clock_enable (access | gate_open),
    .test_mode    (test_mode),
    .bist_mode    (bist_mode),
    .bist_ce      (bist_ce),
    .bist_we      (bist_we),
    .bist_addr    (bist_addr),
    .bist_value   (bist_value),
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
    if (!rst_n || bist_clear) begin
      fail <= 1'b0;
    end else if (check && mismatch) begin
      fail <= 1'b1;
    end
  end

  assign bist_fail = fail;

endmodule
