// Bit synchronizer

module bit_sync (
  input  clk,
  input  d,
  output q
);

  reg first;
  reg second;

  // Sample the asynchronous input twice
  always @(posedge clk) begin
    first <= d;
    second <= first;
  end

  assign q = second;

endmodule
