// Literal context lookup

module context_lut (
  input  [7:0] previous,
  input  [7:0] before_previous,
  input  [1:0] mode,
  output [5:0] literal_context
);

  reg [5:0] utf8_last;
  reg [1:0] utf8_before;

  // Classify a byte for the signed mode
  function [2:0] signed_class;
    input [7:0] value;
    begin
      if (value == 8'hff)
        signed_class = 3'd7;
      else if (value >= 8'hf0)
        signed_class = 3'd6;
      else if (value >= 8'hc0)
        signed_class = 3'd5;
      else if (value >= 8'h80)
        signed_class = 3'd4;
      else if (value >= 8'h40)
        signed_class = 3'd3;
      else if (value >= 8'h10)
        signed_class = 3'd2;
      else if (value != 8'h00)
        signed_class = 3'd1;
      else
        signed_class = 3'd0;
    end
  endfunction

  // Classify the last byte for UTF8
  always @(*) begin
    case (previous)
      8'h09, 8'h0a, 8'h0d:                         utf8_last = 6'd4;
      8'h20:                                       utf8_last = 6'd8;
      8'h21, 8'h23, 8'h24, 8'h26, 8'h2a, 8'h2b,
      8'h2d, 8'h2f, 8'h3f, 8'h40, 8'h5c, 8'h5e,
      8'h5f, 8'h60, 8'h7c, 8'h7e:                  utf8_last = 6'd12;
      8'h22, 8'h27:                                utf8_last = 6'd16;
      8'h25:                                       utf8_last = 6'd20;
      8'h28, 8'h3c, 8'h5b, 8'h7b:                  utf8_last = 6'd24;
      8'h29, 8'h3e, 8'h5d, 8'h7d:                  utf8_last = 6'd28;
      8'h2c, 8'h3a, 8'h3b:                         utf8_last = 6'd32;
      8'h2e:                                       utf8_last = 6'd36;
      8'h3d:                                       utf8_last = 6'd40;
      8'h41, 8'h45, 8'h49, 8'h4f, 8'h55:           utf8_last = 6'd48;
      8'h61, 8'h65, 8'h69, 8'h6f, 8'h75:           utf8_last = 6'd56;
      default: begin
        if (previous >= 8'hc0)
          utf8_last = {4'd0, 1'b1, previous[0]};
        else if (previous >= 8'h80)
          utf8_last = {5'd0, previous[0]};
        else if (previous >= 8'h61 && previous <= 8'h7a)
          utf8_last = 6'd60;
        else if (previous >= 8'h41 && previous <= 8'h5a)
          utf8_last = 6'd52;
        else if (previous >= 8'h30 && previous <= 8'h39)
          utf8_last = 6'd44;
        else
          utf8_last = 6'd0;
      end
    endcase
  end

  // Classify the byte before it for UTF8
  always @(*) begin
    if (before_previous >= 8'he0)
      utf8_before = 2'd2;
    else if (before_previous >= 8'h80)
      utf8_before = 2'd0;
    else if (before_previous >= 8'h61 && before_previous <= 8'h7a)
      utf8_before = 2'd3;
    else if (before_previous >= 8'h41 && before_previous <= 8'h5a)
      utf8_before = 2'd2;
    else if (before_previous >= 8'h30 && before_previous <= 8'h39)
      utf8_before = 2'd2;
    else if (before_previous >= 8'h21 && before_previous <= 8'h7e)
      utf8_before = 2'd1;
    else
      utf8_before = 2'd0;
  end

  // Select by mode
  assign literal_context = (mode == 2'd0) ? previous[5:0] :
                   (mode == 2'd1) ? previous[7:2] :
                   (mode == 2'd2) ? (utf8_last | {4'd0, utf8_before}) :
                                    {signed_class(previous), signed_class(before_previous)};

endmodule
