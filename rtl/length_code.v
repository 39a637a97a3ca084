// Length prefix code and extra bits

module length_code #(
  parameter TABLE = 0,
  parameter WIDTH = 16
) (
  input                  clk,
  input      [WIDTH-1:0] value,
  output reg [4:0]       code,
  output reg [WIDTH-1:0] extra,
  output reg [4:0]       extra_length
);

  // TABLE selects the code: 0 insert length, 1 copy length, 2 block count
  localparam CODES = (TABLE == 2) ? 26 : 24;
  localparam [4:0] TOP_CODE = CODES - 1;

  // Look up the first value of a code
  function [15:0] base;
    input [4:0] index;
    begin
      if (TABLE == 0) begin
        case (index)
          5'd0:    base = 16'd0;
          5'd1:    base = 16'd1;
          5'd2:    base = 16'd2;
          5'd3:    base = 16'd3;
          5'd4:    base = 16'd4;
          5'd5:    base = 16'd5;
          5'd6:    base = 16'd6;
          5'd7:    base = 16'd8;
          5'd8:    base = 16'd10;
          5'd9:    base = 16'd14;
          5'd10:   base = 16'd18;
          5'd11:   base = 16'd26;
          5'd12:   base = 16'd34;
          5'd13:   base = 16'd50;
          5'd14:   base = 16'd66;
          5'd15:   base = 16'd98;
          5'd16:   base = 16'd130;
          5'd17:   base = 16'd194;
          5'd18:   base = 16'd322;
          5'd19:   base = 16'd578;
          5'd20:   base = 16'd1090;
          5'd21:   base = 16'd2114;
          5'd22:   base = 16'd6210;
          default: base = 16'd22594;
        endcase
      end else if (TABLE == 1) begin
        case (index)
          5'd0:    base = 16'd2;
          5'd1:    base = 16'd3;
          5'd2:    base = 16'd4;
          5'd3:    base = 16'd5;
          5'd4:    base = 16'd6;
          5'd5:    base = 16'd7;
          5'd6:    base = 16'd8;
          5'd7:    base = 16'd9;
          5'd8:    base = 16'd10;
          5'd9:    base = 16'd12;
          5'd10:   base = 16'd14;
          5'd11:   base = 16'd18;
          5'd12:   base = 16'd22;
          5'd13:   base = 16'd30;
          5'd14:   base = 16'd38;
          5'd15:   base = 16'd54;
          5'd16:   base = 16'd70;
          5'd17:   base = 16'd102;
          5'd18:   base = 16'd134;
          5'd19:   base = 16'd198;
          5'd20:   base = 16'd326;
          5'd21:   base = 16'd582;
          5'd22:   base = 16'd1094;
          default: base = 16'd2118;
        endcase
      end else begin
        case (index)
          5'd0:    base = 16'd1;
          5'd1:    base = 16'd5;
          5'd2:    base = 16'd9;
          5'd3:    base = 16'd13;
          5'd4:    base = 16'd17;
          5'd5:    base = 16'd25;
          5'd6:    base = 16'd33;
          5'd7:    base = 16'd41;
          5'd8:    base = 16'd49;
          5'd9:    base = 16'd65;
          5'd10:   base = 16'd81;
          5'd11:   base = 16'd97;
          5'd12:   base = 16'd113;
          5'd13:   base = 16'd145;
          5'd14:   base = 16'd177;
          5'd15:   base = 16'd209;
          5'd16:   base = 16'd241;
          5'd17:   base = 16'd305;
          5'd18:   base = 16'd369;
          5'd19:   base = 16'd497;
          5'd20:   base = 16'd753;
          5'd21:   base = 16'd1265;
          5'd22:   base = 16'd2289;
          5'd23:   base = 16'd4337;
          5'd24:   base = 16'd8433;
          default: base = 16'd16625;
        endcase
      end
    end
  endfunction

  // Look up the extra bits of a code
  function [4:0] bits;
    input [4:0] index;
    begin
      if (TABLE == 0) begin
        case (index)
          5'd0, 5'd1, 5'd2, 5'd3, 5'd4, 5'd5: bits = 5'd0;
          5'd6, 5'd7:                         bits = 5'd1;
          5'd8, 5'd9:                         bits = 5'd2;
          5'd10, 5'd11:                       bits = 5'd3;
          5'd12, 5'd13:                       bits = 5'd4;
          5'd14, 5'd15:                       bits = 5'd5;
          5'd16:                              bits = 5'd6;
          5'd17:                              bits = 5'd7;
          5'd18:                              bits = 5'd8;
          5'd19:                              bits = 5'd9;
          5'd20:                              bits = 5'd10;
          5'd21:                              bits = 5'd12;
          5'd22:                              bits = 5'd14;
          default:                            bits = 5'd24;
        endcase
      end else if (TABLE == 1) begin
        case (index)
          5'd0, 5'd1, 5'd2, 5'd3,
          5'd4, 5'd5, 5'd6, 5'd7:             bits = 5'd0;
          5'd8, 5'd9:                         bits = 5'd1;
          5'd10, 5'd11:                       bits = 5'd2;
          5'd12, 5'd13:                       bits = 5'd3;
          5'd14, 5'd15:                       bits = 5'd4;
          5'd16, 5'd17:                       bits = 5'd5;
          5'd18:                              bits = 5'd6;
          5'd19:                              bits = 5'd7;
          5'd20:                              bits = 5'd8;
          5'd21:                              bits = 5'd9;
          5'd22:                              bits = 5'd10;
          default:                            bits = 5'd24;
        endcase
      end else begin
        case (index)
          5'd0, 5'd1, 5'd2, 5'd3:             bits = 5'd2;
          5'd4, 5'd5, 5'd6, 5'd7:             bits = 5'd3;
          5'd8, 5'd9, 5'd10, 5'd11:           bits = 5'd4;
          5'd12, 5'd13, 5'd14, 5'd15:         bits = 5'd5;
          5'd16, 5'd17:                       bits = 5'd6;
          5'd18:                              bits = 5'd7;
          5'd19:                              bits = 5'd8;
          5'd20:                              bits = 5'd9;
          5'd21:                              bits = 5'd10;
          5'd22:                              bits = 5'd11;
          5'd23:                              bits = 5'd12;
          5'd24:                              bits = 5'd13;
          default:                            bits = 5'd24;
        endcase
      end
    end
  endfunction

  // Pack the bases into one constant
  function [16*CODES-1:0] table_of_bases;
    input [4:0] count;
    integer k;
    begin
      table_of_bases = {(16 * CODES){1'b0}};
      for (k = 0; k < count; k = k + 1)
        table_of_bases[16*k +: 16] = base(k[4:0]);
    end
  endfunction

  localparam [16*CODES-1:0] BASES = table_of_bases(CODES);

  reg [CODES-1:0] reached;
  reg [4:0] code_next;
  reg [WIDTH-1:0] value_held;
  integer i;

  // Compare the value with every base
  always @(*) begin
    for (i = 0; i < CODES; i = i + 1)
      reached[i] = {{(17 - WIDTH){1'b0}}, value} >= {1'b0, BASES[16*i +: 16]};
  end

  // Encode the highest base reached
  always @(*) begin
    code_next = 5'd0;
    for (i = 1; i < CODES - 1; i = i + 1)
      if (reached[i] & ~reached[i + 1])
        code_next = code_next | i[4:0];
    if (reached[CODES - 1])
      code_next = code_next | TOP_CODE;
  end

  // Register the code, then the extra bits
  always @(posedge clk) begin
    code <= code_next;
    value_held <= value;
    extra <= value_held - BASES[16*code +: WIDTH];
    extra_length <= bits(code);
  end

endmodule
