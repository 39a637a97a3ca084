// Reset synchronizer

module reset_sync (
  input  clk,
  input  rst_async_n,
  output rst_sync_n
);

  reg first;
  reg second;

  // Synchronize both edges
  // No asynchronous clear, because no scan flop of the kit has one. The
  // reset therefore reaches the logic two clock edges after the pin.
  always @(posedge clk) begin
    first <= rst_async_n;
    second <= first;
  end

  assign rst_sync_n = second;

endmodule
