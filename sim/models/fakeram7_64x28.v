// Behavioural model of fakeram7_64x28

module fakeram7_64x28 (
  output reg [27:0]   rd_out,
  input      [5:0]    addr_in,
  input               we_in,
  input      [27:0]   wd_in,
  input               clk,
  input               ce_in
);

  reg [27:0] memory [0:63];
  reg [27:0] fault_mask;

  // Find an injected fault for this instance
  string fault_path;
  string own_path;
  integer fault_bit;
  integer i;
  initial begin
    fault_mask = {28{1'b0}};
    own_path = $sformatf("%m");
    if ($value$plusargs("sram_fault_path=%s", fault_path) && $value$plusargs("sram_fault_bit=%d", fault_bit)
        && fault_path.len() > 0) begin
      for (i = 0; i + fault_path.len() <= own_path.len(); i = i + 1) begin
        if (own_path.substr(i, i + fault_path.len() - 1) == fault_path) begin
          fault_mask[fault_bit] = 1'b1;
        end
      end
      if (fault_mask != {28{1'b0}}) begin
        $display("%m: bit %0d reads as 0", fault_bit);
      end
    end
  end

  // Read the old word, then write
  always @(posedge clk) begin
    if (ce_in) begin
      rd_out <= memory[addr_in] & ~fault_mask;
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end
    end
  end

endmodule
