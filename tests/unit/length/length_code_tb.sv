// Length code unit test

module length_code_tb;

  // First values and extra bits of RFC 7932, sections 5 and 6
  localparam int INSERT_BASE [24] = '{0, 1, 2, 3, 4, 5, 6, 8, 10, 14, 18, 26, 34, 50,
                                      66, 98, 130, 194, 322, 578, 1090, 2114, 6210, 22594};
  localparam int INSERT_BITS [24] = '{0, 0, 0, 0, 0, 0, 1, 1, 2, 2, 3, 3, 4, 4,
                                      5, 5, 6, 7, 8, 9, 10, 12, 14, 24};
  localparam int COPY_BASE [24] = '{2, 3, 4, 5, 6, 7, 8, 9, 10, 12, 14, 18, 22, 30,
                                    38, 54, 70, 102, 134, 198, 326, 582, 1094, 2118};
  localparam int COPY_BITS [24] = '{0, 0, 0, 0, 0, 0, 0, 0, 1, 1, 2, 2, 3, 3,
                                    4, 4, 5, 5, 6, 7, 8, 9, 10, 24};
  localparam int COUNT_BASE [26] = '{1, 5, 9, 13, 17, 25, 33, 41, 49, 65, 81, 97, 113,
                                     145, 177, 209, 241, 305, 369, 497, 753, 1265,
                                     2289, 4337, 8433, 16625};
  localparam int COUNT_BITS [26] = '{2, 2, 2, 2, 3, 3, 3, 3, 4, 4, 4, 4, 5, 5, 5, 5,
                                     6, 6, 7, 8, 9, 10, 11, 12, 13, 24};

  logic clk = 1'b0;
  logic [15:0] value;
  logic [4:0] code [3];
  logic [15:0] extra [3];
  logic [4:0] extra_length [3];
  int errors = 0;

  always #1 clk = ~clk;

  length_code #(.TABLE(0), .WIDTH(16)) u_insert (
    .clk(clk), .value(value), .code(code[0]), .extra(extra[0]), .extra_length(extra_length[0]));
  length_code #(.TABLE(1), .WIDTH(16)) u_copy (
    .clk(clk), .value(value), .code(code[1]), .extra(extra[1]), .extra_length(extra_length[1]));
  length_code #(.TABLE(2), .WIDTH(16)) u_count (
    .clk(clk), .value(value), .code(code[2]), .extra(extra[2]), .extra_length(extra_length[2]));

  // Look up the expected code of a value
  function automatic int expected_code(int kind, int number);
    int found = 0;
    for (int k = 0; k < 26; k++) begin
      if (kind == 0 && k < 24 && number >= INSERT_BASE[k]) found = k;
      if (kind == 1 && k < 24 && number >= COPY_BASE[k]) found = k;
      if (kind == 2 && number >= COUNT_BASE[k]) found = k;
    end
    return found;
  endfunction

  function automatic int expected_base(int kind, int index);
    return kind == 0 ? INSERT_BASE[index] : kind == 1 ? COPY_BASE[index] : COUNT_BASE[index];
  endfunction

  function automatic int expected_bits(int kind, int index);
    return kind == 0 ? INSERT_BITS[index] : kind == 1 ? COPY_BITS[index] : COUNT_BITS[index];
  endfunction

  // Compare one kind's outputs for a value
  task automatic compare(int kind, int number);
    int index = expected_code(kind, number);
    int want = number - expected_base(kind, index);
    if (code[kind] !== index[4:0] || extra[kind] !== want[15:0] ||
        extra_length[kind] !== expected_bits(kind, index)) begin
      errors++;
      if (errors <= 10)
        $display("length codes: table %0d value %0d gives code %0d extra %0d bits %0d, expected %0d %0d %0d",
                 kind, number, code[kind], extra[kind], extra_length[kind],
                 index, want, expected_bits(kind, index));
    end
  endtask

  // Sweep every 16-bit value through the two-stage pipeline
  initial begin
    for (int number = 0; number < 65536; number++) begin
      value = number[15:0];
      @(posedge clk);
      @(posedge clk);
      #0.5;
      if (number >= 0) compare(0, number);
      if (number >= 2) compare(1, number);
      if (number >= 1) compare(2, number);
      if (number % 16384 == 16383)
        $display("length codes: %0d values compared, %0d errors", number + 1, errors);
    end
    if (errors != 0)
      $error("length codes: %0d mismatches", errors);
    else
      $display("length codes: every value matches");
    $finish;
  end

endmodule
