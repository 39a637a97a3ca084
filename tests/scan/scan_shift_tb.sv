// Scan shift test

`timescale 1ns / 1ps

module scan_shift_tb;

  localparam SCAN_WIDTH = `SCAN_WIDTH;
  localparam FLUSH_MARGIN = 8;
  localparam PATTERN_TAIL = 128;

  reg clk = 1'b0;
  reg reset_n = 1'b0;
  reg test_mode = 1'b1;
  reg scan_en = 1'b1;
  reg [SCAN_WIDTH-1:0] scan_in = {SCAN_WIDTH{1'b0}};
  wire [SCAN_WIDTH-1:0] scan_out;

  // Shift clock at 100 MHz
  always #5 clk = ~clk;

  // Design under test
  // Both clock ports take the shift clock, as the scan controller drives them.
  `DESIGN dut (
    .clk        (clk),
`ifdef SECOND_CLOCK
    .axil_clk   (clk),
    .axil_rst_n (reset_n),
`endif
    .rst_n      (reset_n),
    .mbist_en   (1'b0),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // Chains under test
  integer chain_count;
  integer chain_index [0:SCAN_WIDTH-1];
  integer chain_length [0:SCAN_WIDTH-1];
  reg chain_invert [0:SCAN_WIDTH-1];
  integer max_length;

  // Shift patterns and results
  reg [31:0] lfsr [0:SCAN_WIDTH-1];
  reg pattern [0:SCAN_WIDTH-1][0:4095];
  integer first_change [0:SCAN_WIDTH-1];
  integer mismatches [0:SCAN_WIDTH-1];
  integer failed_chains;
  integer total_mismatches;

  // Read the chain list
  // Each line holds a scan port index and the chain's flop count. Each scan
  // flop has only an inverting output, so an odd chain inverts its input.
  task automatic read_chains(input string path);
    integer file;
    integer index;
    integer length;
    integer fields;
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "scan: cannot open chain list %s", path);
    end
    chain_count = 0;
    max_length = 0;
    while (!$feof(file)) begin
      fields = $fscanf(file, "%d %d\n", index, length);
      if (fields == 2) begin
        if (chain_count >= SCAN_WIDTH || index < 0 || index >= SCAN_WIDTH || length < 1 || length > 4095 - PATTERN_TAIL) begin
          $fatal(1, "scan: bad chain list entry %0d %0d", index, length);
        end
        chain_index[chain_count] = index;
        chain_length[chain_count] = length;
        chain_invert[chain_count] = length[0];
        if (length > max_length) begin
          max_length = length;
        end
        chain_count = chain_count + 1;
      end else if (fields != -1) begin
        $fatal(1, "scan: cannot read chain list %s", path);
      end
    end
    $fclose(file);
    if (chain_count == 0) begin
      $fatal(1, "scan: chain list %s is empty", path);
    end
    $display("scan: %0d chains, longest %0d flops", chain_count, max_length);
  endtask

  // Build each chain's pattern
  // A single one leads, so that its arrival gives the chain's length, and a
  // pseudo-random sequence seeded by the chain's port index follows it.
  task automatic build_patterns();
    integer c;
    integer k;
    for (c = 0; c < chain_count; c = c + 1) begin
      lfsr[c] = 32'h1 + 32'h9e3779b9 * chain_index[c];
      pattern[c][0] = 1'b1;
      for (k = 1; k < max_length + PATTERN_TAIL; k = k + 1) begin
        lfsr[c] = {lfsr[c][30:0], lfsr[c][31] ^ lfsr[c][21] ^ lfsr[c][1] ^ lfsr[c][0]};
        pattern[c][k] = lfsr[c][0];
      end
    end
  endtask

  // Compare one sample of every chain
  // The sample is taken before rising edge k, so a chain of length L shows
  // the bit shifted in L edges earlier, or its flushed value before that.
  task automatic check_sample(input integer k);
    integer c;
    reg expected;
    reg observed;
    for (c = 0; c < chain_count; c = c + 1) begin
      observed = scan_out[chain_index[c]];
      if (k < chain_length[c]) begin
        expected = chain_invert[c];
      end else begin
        expected = pattern[c][k - chain_length[c]] ^ chain_invert[c];
      end
      if (first_change[c] < 0 && observed != chain_invert[c]) begin
        first_change[c] = k;
      end
      if (observed !== expected) begin
        if (mismatches[c] < 4) begin
          $display("scan: chain %0d cycle %0d scan_out %b, expected %b", chain_index[c], k, observed, expected);
        end
        mismatches[c] = mismatches[c] + 1;
      end
    end
  endtask

  initial begin
    string chain_list;
    string polarity;
    integer c;
    integer k;

    if (!$value$plusargs("chains=%s", chain_list)) begin
      $fatal(1, "scan: no +chains=FILE");
    end
    read_chains(chain_list);
    build_patterns();
    for (c = 0; c < chain_count; c = c + 1) begin
      first_change[c] = -1;
      mismatches[c] = 0;
    end

    // Flush every chain with zeros
    $display("scan: flushing %0d cycles", max_length + FLUSH_MARGIN);
    repeat (max_length + FLUSH_MARGIN) begin
      @(negedge clk);
      scan_in = {SCAN_WIDTH{1'b0}};
    end

    // Shift the patterns and compare each cycle
    $display("scan: shifting %0d cycles", max_length + PATTERN_TAIL);
    for (k = 0; k < max_length + PATTERN_TAIL; k = k + 1) begin
      @(negedge clk);
      check_sample(k);
      for (c = 0; c < chain_count; c = c + 1) begin
        scan_in[chain_index[c]] = pattern[c][k];
      end
    end

    // Report each chain
    failed_chains = 0;
    total_mismatches = 0;
    for (c = 0; c < chain_count; c = c + 1) begin
      polarity = chain_invert[c] ? "inverting" : "non-inverting";
      $display("scan: chain %0d length %0d measured %0d %s, %0d mismatches",
               chain_index[c], chain_length[c], first_change[c], polarity, mismatches[c]);
      if (mismatches[c] != 0 || first_change[c] != chain_length[c]) begin
        failed_chains = failed_chains + 1;
      end
      total_mismatches = total_mismatches + mismatches[c];
    end
    if (failed_chains != 0) begin
      $fatal(1, "scan: FAIL, %0d of %0d chains, %0d mismatches", failed_chains, chain_count, total_mismatches);
    end
    $display("scan: PASS, %0d chains", chain_count);
    $finish;
  end

endmodule
