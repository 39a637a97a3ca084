// Reset synchronizer

module reset_sync #(
  parameter COPIES = 1
) (
  input               clk,
  input               rst_async_n,
  output [COPIES-1:0] rst_sync_n
);

  reg first;
  reg second;

  // Synchronize both edges
  // No asynchronous clear, because no scan flop of the kit has one. The
  // first flop feeds the second alone, so that a late edge settles in one
  // flop before anything uses it.
  always @(posedge clk) begin
    first <= rst_async_n;
    second <= first;
  end

  // Copy the reset for each edge of the block
  // A third stage lets each edge gate its handshake from a flop placed near
  // it, and every copy changes in the same cycle.
  generate
    if (COPIES == 1) begin : single
      assign rst_sync_n = second;
    end else begin : copied
      reg [COPIES-1:0] copies;

      always @(posedge clk) begin
        copies <= {COPIES{second}};
      end

      assign rst_sync_n = copies;
    end
  endgenerate

endmodule
