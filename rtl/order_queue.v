// Order queue of engine numbers

module order_queue (
  input        clk,
  input        rst_n,
  input        push,
  input  [1:0] push_engine,
  input        pop,
  output [1:0] head_engine,
  output [2:0] count
);

  reg [1:0] entry [0:3];
  reg [1:0] write_pointer;
  reg [1:0] read_pointer;
  reg [2:0] occupancy;

  // Store the engine of each descriptor
  always @(posedge clk) begin
    if (push) begin
      entry[write_pointer] <= push_engine;
    end
  end

  // Move the pointers
  always @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 2'd0;
      read_pointer <= 2'd0;
      occupancy <= 3'd0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 2'd1;
      end
      occupancy <= occupancy + {2'b00, push} - {2'b00, pop};
    end
  end

  assign head_engine = entry[read_pointer];
  assign count = occupancy;

endmodule
