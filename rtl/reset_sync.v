// Reset synchronizer

module reset_sync #(
  parameter COPIES = 1
) (
  input               clk,
  input               rst_async_n,
  output [COPIES-1:0] rst_sync_n
);

  reg              first;
  reg [COPIES-1:0] second;

  // Synchronize both edges
  // No asynchronous clear, because no scan flop of the kit has one. The
  // reset therefore reaches the logic two clock edges after the pin.
  // Copies of the second stage let each edge of the block gate its
  // handshake in the same cycle from a flop placed near it.
  always @(posedge clk) begin
    first <= rst_async_n;
    second <= {COPIES{first}};
  end

  assign rst_sync_n = second;

endmodule
