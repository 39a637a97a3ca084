// AXI4-Lite register file

module axil_regs #(
  parameter ENGINE_MEMORIES = 18
) (
  input                          axil_clk,
  input                          rst_n,
  input                          clk_rst_n,

  input  [11:0]                  s_axil_awaddr,
  input                          s_axil_awvalid,
  output                         s_axil_awready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  [31:0]                  s_axil_wdata,
  input  [3:0]                   s_axil_wstrb,
  /* verilator lint_on UNUSEDSIGNAL */
  input                          s_axil_wvalid,
  output                         s_axil_wready,
  output [1:0]                   s_axil_bresp,
  output                         s_axil_bvalid,
  input                          s_axil_bready,
  input  [11:0]                  s_axil_araddr,
  input                          s_axil_arvalid,
  output                         s_axil_arready,
  output [31:0]                  s_axil_rdata,
  output [1:0]                   s_axil_rresp,
  output                         s_axil_rvalid,
  input                          s_axil_rready,
  output                         axil_irq,

  output                         gate_open_request,
  output                         error_clear_request,
  output [3:0]                   error_clear_mask,

  input  [31:0]                  status,
  input  [3:0]                   error,
  input  [31:0]                  meta_in,
  input  [31:0]                  meta_out,
  input  [31:0]                  encode_cycles,
  input  [31:0]                  bytes_out,
  input  [4*ENGINE_MEMORIES-1:0] bist_fail_engine,
  input  [15:0]                  bist_fail_top
);

  localparam [31:0] IDENTITY = 32'h42524F54;
  localparam [1:0] OKAY = 2'b00;
  localparam [1:0] SLVERR = 2'b10;

  localparam [11:0] ADDRESS_ID = 12'h000;
  localparam [11:0] ADDRESS_CONTROL = 12'h004;
  localparam [11:0] ADDRESS_IRQ_ENABLE = 12'h008;
  localparam [11:0] ADDRESS_STATUS = 12'h010;
  localparam [11:0] ADDRESS_ERROR = 12'h014;
  localparam [11:0] ADDRESS_META_IN = 12'h018;
  localparam [11:0] ADDRESS_META_OUT = 12'h01C;
  localparam [11:0] ADDRESS_ENCODE_CYCLES = 12'h020;
  localparam [11:0] ADDRESS_BYTES_OUT = 12'h024;
  localparam [11:0] ADDRESS_BIST_FAIL_E0 = 12'h030;
  localparam [11:0] ADDRESS_BIST_FAIL_E1 = 12'h034;
  localparam [11:0] ADDRESS_BIST_FAIL_E2 = 12'h038;
  localparam [11:0] ADDRESS_BIST_FAIL_E3 = 12'h03C;
  localparam [11:0] ADDRESS_BIST_FAIL_TOP = 12'h040;

  reg         aw_held;
  reg  [11:0] aw_address;
  reg         w_held;
  reg  [3:0]  w_data;
  reg         w_strobe;
  reg         ar_held;
  reg  [11:0] ar_address;

  reg         b_valid;
  reg  [1:0]  b_response;
  reg         r_valid;
  reg  [1:0]  r_response;
  reg  [31:0] r_data;

  reg         control_gate_open;
  reg  [3:0]  irq_enable;
  reg         irq;
  reg         clear_request;
  reg  [3:0]  clear_mask;

  reg         write_known;
  reg         write_core_domain;
  reg         read_known;
  reg         read_core_domain;
  reg  [31:0] read_value;

  wire        aw_take;
  wire        w_take;
  wire        ar_take;
  wire        write_go;
  wire        read_go;
  wire        write_error;
  wire        read_error;

  // Hold the handshake while the domain is in reset
  assign s_axil_awready = !aw_held && rst_n;
  assign s_axil_wready = !w_held && rst_n;
  assign s_axil_arready = !ar_held && rst_n;
  assign s_axil_bvalid = b_valid && rst_n;
  assign s_axil_rvalid = r_valid && rst_n;
  assign axil_irq = irq && rst_n;

  assign aw_take = s_axil_awvalid && s_axil_awready;
  assign w_take = s_axil_wvalid && s_axil_wready;
  assign ar_take = s_axil_arvalid && s_axil_arready;

  // Serve a write before a read of the same cycle
  assign write_go = aw_held && w_held && !b_valid;
  assign read_go = ar_held && !r_valid && !write_go;

  // Take the address and data channels
  always @(posedge axil_clk) begin
    if (!rst_n) begin
      aw_held <= 1'b0;
      w_held <= 1'b0;
      ar_held <= 1'b0;
    end else begin
      if (aw_take) begin
        aw_held <= 1'b1;
      end else if (write_go) begin
        aw_held <= 1'b0;
      end
      if (w_take) begin
        w_held <= 1'b1;
      end else if (write_go) begin
        w_held <= 1'b0;
      end
      if (ar_take) begin
        ar_held <= 1'b1;
      end else if (read_go) begin
        ar_held <= 1'b0;
      end
    end
  end

  always @(posedge axil_clk) begin
    if (aw_take) begin
      aw_address <= s_axil_awaddr;
    end
    if (w_take) begin
      w_data <= s_axil_wdata[3:0];
      w_strobe <= s_axil_wstrb[0];
    end
    if (ar_take) begin
      ar_address <= s_axil_araddr;
    end
  end

  // Decode the write address
  always @(*) begin
    write_known = 1'b1;
    write_core_domain = 1'b1;
    case (aw_address)
      ADDRESS_ID,
      ADDRESS_CONTROL,
      ADDRESS_IRQ_ENABLE: write_core_domain = 1'b0;
      ADDRESS_STATUS,
      ADDRESS_ERROR,
      ADDRESS_META_IN,
      ADDRESS_META_OUT,
      ADDRESS_ENCODE_CYCLES,
      ADDRESS_BYTES_OUT,
      ADDRESS_BIST_FAIL_E0,
      ADDRESS_BIST_FAIL_E1,
      ADDRESS_BIST_FAIL_E2,
      ADDRESS_BIST_FAIL_E3,
      ADDRESS_BIST_FAIL_TOP: write_core_domain = 1'b1;
      default: write_known = 1'b0;
    endcase
  end

  // A core clock register answers SLVERR while rst_n holds its domain
  assign write_error = !write_known || (write_core_domain && !clk_rst_n);

  // Write the registers
  always @(posedge axil_clk) begin
    if (!rst_n) begin
      control_gate_open <= 1'b0;
      irq_enable <= 4'b0000;
      clear_request <= 1'b0;
      clear_mask <= 4'b0000;
      b_valid <= 1'b0;
      b_response <= OKAY;
    end else begin
      clear_request <= 1'b0;
      if (write_go) begin
        b_valid <= 1'b1;
        b_response <= write_error ? SLVERR : OKAY;
        if (aw_address == ADDRESS_CONTROL && w_strobe) begin
          control_gate_open <= w_data[0];
        end
        if (aw_address == ADDRESS_IRQ_ENABLE && w_strobe) begin
          irq_enable <= w_data[3:0];
        end
        if (aw_address == ADDRESS_ERROR && w_strobe && clk_rst_n) begin
          clear_request <= 1'b1;
          clear_mask <= w_data[3:0];
        end
      end else if (s_axil_bready) begin
        b_valid <= 1'b0;
      end
    end
  end

  // Decode the read address
  always @(*) begin
    read_known = 1'b1;
    read_core_domain = 1'b1;
    read_value = 32'd0;
    case (ar_address)
      ADDRESS_ID: begin
        read_core_domain = 1'b0;
        read_value = IDENTITY;
      end
      ADDRESS_CONTROL: begin
        read_core_domain = 1'b0;
        read_value = {31'd0, control_gate_open};
      end
      ADDRESS_IRQ_ENABLE: begin
        read_core_domain = 1'b0;
        read_value = {28'd0, irq_enable};
      end
      ADDRESS_STATUS: read_value = status;
      ADDRESS_ERROR: read_value = {28'd0, error};
      ADDRESS_META_IN: read_value = meta_in;
      ADDRESS_META_OUT: read_value = meta_out;
      ADDRESS_ENCODE_CYCLES: read_value = encode_cycles;
      ADDRESS_BYTES_OUT: read_value = bytes_out;
      ADDRESS_BIST_FAIL_E0: read_value = {{32-ENGINE_MEMORIES{1'b0}}, bist_fail_engine[0*ENGINE_MEMORIES +: ENGINE_MEMORIES]};
      ADDRESS_BIST_FAIL_E1: read_value = {{32-ENGINE_MEMORIES{1'b0}}, bist_fail_engine[1*ENGINE_MEMORIES +: ENGINE_MEMORIES]};
      ADDRESS_BIST_FAIL_E2: read_value = {{32-ENGINE_MEMORIES{1'b0}}, bist_fail_engine[2*ENGINE_MEMORIES +: ENGINE_MEMORIES]};
      ADDRESS_BIST_FAIL_E3: read_value = {{32-ENGINE_MEMORIES{1'b0}}, bist_fail_engine[3*ENGINE_MEMORIES +: ENGINE_MEMORIES]};
      ADDRESS_BIST_FAIL_TOP: read_value = {16'd0, bist_fail_top};
      default: read_known = 1'b0;
    endcase
  end

  assign read_error = !read_known || (read_core_domain && !clk_rst_n);

  // Answer the read
  // Core clock registers are sampled directly, because axil_clk is divided
  // from clk and both clocks are timed as one.
  always @(posedge axil_clk) begin
    if (!rst_n) begin
      r_valid <= 1'b0;
      r_response <= OKAY;
      r_data <= 32'd0;
    end else if (read_go) begin
      r_valid <= 1'b1;
      r_response <= read_error ? SLVERR : OKAY;
      r_data <= read_error ? 32'd0 : read_value;
    end else if (s_axil_rready) begin
      r_valid <= 1'b0;
    end
  end

  // Raise the interrupt
  always @(posedge axil_clk) begin
    if (!rst_n) begin
      irq <= 1'b0;
    end else begin
      irq <= |(error & irq_enable);
    end
  end

  assign s_axil_bresp = b_response;
  assign s_axil_rdata = r_data;
  assign s_axil_rresp = r_response;
  assign gate_open_request = control_gate_open;
  assign error_clear_request = clear_request;
  assign error_clear_mask = clear_mask;

endmodule
