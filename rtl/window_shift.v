// Sliced barrel shifter

module window_shift #(
  parameter IN_WIDTH = 300,
  parameter UNIT = 1,
  parameter STEPS = 5,
  parameter COPIES = 8
) (
  input  [IN_WIDTH-1:0]                           value,
  input  [COPIES*STEPS-1:0]                       amount,
  output [IN_WIDTH+UNIT*((1 << STEPS) - 1)-1:0]   shifted
);

  function integer step_width;
    input integer step;
    begin
      step_width = IN_WIDTH + UNIT * ((1 << step) - 1);
    end
  endfunction

  function integer step_offset;
    input integer step;
    integer k;
    begin
      step_offset = 0;
      for (k = 0; k < step; k = k + 1) begin
        step_offset = step_offset + step_width(k);
      end
    end
  endfunction

  localparam TOTAL_WIDTH = step_offset(STEPS + 1);

  wire [TOTAL_WIDTH-1:0] steps;

  assign steps[step_offset(0) +: IN_WIDTH] = value;

  // Shift by UNIT << k in step k
  // Copy c of the amount steers slice c of every step, so that no select
  // drives more than a slice of the window.
  genvar k;
  genvar c;
  generate
    for (k = 0; k < STEPS; k = k + 1) begin : step
      localparam DISTANCE = UNIT << k;
      localparam WIDTH_IN = step_width(k);
      localparam WIDTH_OUT = step_width(k + 1);
      localparam SLICE = (WIDTH_OUT + COPIES - 1) / COPIES;

      wire [WIDTH_IN-1:0] source = steps[step_offset(k) +: WIDTH_IN];
      wire [WIDTH_OUT-1:0] kept = {{DISTANCE{1'b0}}, source};
      wire [WIDTH_OUT-1:0] moved = {source, {DISTANCE{1'b0}}};

      for (c = 0; c < COPIES; c = c + 1) begin : slice
        localparam LOW = c * SLICE;
        localparam SIZE = (WIDTH_OUT - LOW < SLICE) ? WIDTH_OUT - LOW : SLICE;

        assign steps[step_offset(k + 1) + LOW +: SIZE] = amount[c * STEPS + k] ? moved[LOW +: SIZE] : kept[LOW +: SIZE];
      end
    end
  endgenerate

  assign shifted = steps[step_offset(STEPS) +: step_width(STEPS)];

endmodule
