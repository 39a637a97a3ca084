// Egress port

module egress_port (
  input          clk,
  input          rst_n,
  input          port_rst_n,

  input          in_valid,
  input  [511:0] in_data,
  input  [63:0]  in_keep,
  input          in_last,
  input  [6:0]   in_bytes,
  output         in_ready,
  output         control_ready,

  output [511:0] m_axis_tdata,
  output [63:0]  m_axis_tkeep,
  output         m_axis_tlast,
  output         m_axis_tvalid,
  input          m_axis_tready,

  output         taken,
  output [6:0]   taken_bytes
);

  reg          out_valid;
  reg  [511:0] out_data;
  reg  [63:0]  out_keep;
  reg          out_last;
  reg  [6:0]   out_bytes;

  reg          skid_valid;
  reg          skid_copy;
  reg  [511:0] skid_data;
  reg  [63:0]  skid_keep;
  reg          skid_last;
  reg  [6:0]   skid_bytes;

  reg          taken_beat;
  reg  [6:0]   taken_count;

  wire         port_valid;
  wire         out_free;
  wire         in_take;

  // Hold the handshake while the domain is in reset
  assign port_valid = out_valid & port_rst_n;
  assign out_free = !out_valid || m_axis_tready;
  assign in_ready = !skid_valid;
  assign control_ready = !skid_copy;
  assign in_take = in_valid && !skid_valid;

  // Load the port register
  always @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (out_free) begin
      out_valid <= skid_valid || in_take;
    end
  end

  always @(posedge clk) begin
    if (out_free && skid_valid) begin
      out_data <= skid_data;
      out_keep <= skid_keep;
      out_last <= skid_last;
      out_bytes <= skid_bytes;
    end else if (out_free && in_take) begin
      out_data <= in_data;
      out_keep <= in_keep;
      out_last <= in_last;
      out_bytes <= in_bytes;
    end
  end

  // Park a beat that arrives while the port is held
  // A second copy of the skid flag gives the stitcher's sequencer a ready
  // of its own, apart from the one that enables every pipeline register.
  always @(posedge clk) begin
    if (!rst_n) begin
      skid_valid <= 1'b0;
      skid_copy <= 1'b0;
    end else if (out_free) begin
      skid_valid <= 1'b0;
      skid_copy <= 1'b0;
    end else if (in_take) begin
      skid_valid <= 1'b1;
      skid_copy <= 1'b1;
    end
  end

  // Copy every beat taken, so that m_axis_tready drives only the port
  // register's enables
  always @(posedge clk) begin
    if (in_take) begin
      skid_data <= in_data;
      skid_keep <= in_keep;
      skid_last <= in_last;
      skid_bytes <= in_bytes;
    end
  end

  // Count the bytes taken
  always @(posedge clk) begin
    if (!rst_n) begin
      taken_beat <= 1'b0;
      taken_count <= 7'd0;
    end else begin
      taken_beat <= port_valid && m_axis_tready;
      taken_count <= out_bytes;
    end
  end

  assign m_axis_tdata = out_data;
  assign m_axis_tkeep = out_keep;
  assign m_axis_tlast = out_last;
  assign m_axis_tvalid = port_valid;
  assign taken = taken_beat;
  assign taken_bytes = taken_count;

endmodule
