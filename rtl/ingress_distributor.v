// Ingress and distributor

module ingress_distributor (
  input              clk,
  input              rst_n,
  input              port_rst_n,
  input              bist_active,

  input  [511:0]     s_axis_tdata,
  input              s_axis_tuser,
  input              s_axis_tlast,
  input              s_axis_tvalid,
  output             s_axis_tready,

  input  [3:0]       release_engine,
  output [3:0]       engine_busy,
  output             dispatch,
  output [1:0]       dispatch_engine,

  output [3:0]       in_valid,
  output [3:0]       in_first,
  output [3:0]       in_last,
  output [3:0]       in_end,
  output [4*512-1:0] in_data
);

  reg          ready;
  reg          expect_first;
  reg          ingress_valid;
  reg          ingress_first;
  reg          ingress_last;
  reg          ingress_user;
  reg  [511:0] ingress_data;

  reg  [3:0]   busy;
  reg  [1:0]   search_start;
  reg  [1:0]   current_engine;
  reg          current_end;
  reg  [1:0]   chosen_engine;

  reg          forward_valid;
  reg  [3:0]   forward_target;
  reg          forward_first;
  reg          forward_last;
  reg          forward_end;
  reg  [511:0] forward_data;

  reg  [3:0]   engine_valid;
  reg  [3:0]   engine_first;
  reg  [3:0]   engine_last;
  reg  [3:0]   engine_end;
  reg  [511:0] engine_data [0:3];

  wire         accept;
  wire [2:0]   idle_count;
  wire [1:0]   held_count;
  wire [1:0]   taken_count;
  wire         ready_held;
  wire         ready_taken;
  wire         beat_engine_end;
  wire [1:0]   beat_engine;

  integer k;

  // Hold the handshake while the domain is in reset
  assign s_axis_tready = ready & port_rst_n;
  assign accept = s_axis_tvalid & s_axis_tready;

  // Register the port
  always @(posedge clk) begin
    if (!rst_n) begin
      ingress_valid <= 1'b0;
      ingress_first <= 1'b0;
      ingress_last <= 1'b0;
      ingress_user <= 1'b0;
      expect_first <= 1'b1;
    end else begin
      ingress_valid <= accept;
      if (accept) begin
        ingress_first <= expect_first;
        ingress_last <= s_axis_tlast;
        ingress_user <= s_axis_tuser;
        expect_first <= s_axis_tlast;
      end
    end
  end

  always @(posedge clk) begin
    if (accept) begin
      ingress_data <= s_axis_tdata;
    end
  end

  // Count engines that are free for the next descriptor
  // The ready flop decides one cycle ahead, so a descriptor still in the
  // ingress register and one taken in this cycle both hold an engine already.
  assign idle_count = {2'b00, ~busy[0]} + {2'b00, ~busy[1]} + {2'b00, ~busy[2]} + {2'b00, ~busy[3]};
  assign held_count = {1'b0, ingress_valid & ingress_first};
  assign taken_count = held_count + {1'b0, expect_first};

  // Decide the ready of the next cycle
  // Both outcomes are prepared before the handshake, which arrives late from
  // the port and only selects between them. After a last beat the next one
  // is a descriptor and needs an idle engine.
  assign ready_held = !expect_first || idle_count > {1'b0, held_count};
  assign ready_taken = !s_axis_tlast || idle_count > {1'b0, taken_count};

  always @(posedge clk) begin
    if (!rst_n) begin
      ready <= 1'b0;
    end else begin
      ready <= !bist_active && (accept ? ready_taken : ready_held);
    end
  end

  // Choose the next idle engine in round-robin order
  always @(*) begin
    chosen_engine = search_start;
    for (k = 3; k >= 0; k = k - 1) begin
      if (!busy[search_start + k[1:0]]) begin
        chosen_engine = search_start + k[1:0];
      end
    end
  end

  assign dispatch = ingress_valid & ingress_first;
  assign dispatch_engine = chosen_engine;
  assign beat_engine = ingress_first ? chosen_engine : current_engine;
  assign beat_engine_end = ingress_first ? ingress_user : current_end;

  // Track busy engines
  always @(posedge clk) begin
    if (!rst_n) begin
      busy <= 4'b0000;
      search_start <= 2'd0;
      current_engine <= 2'd0;
      current_end <= 1'b0;
    end else begin
      busy <= (busy | (dispatch ? 4'b0001 << chosen_engine : 4'b0000)) & ~release_engine;
      if (dispatch) begin
        search_start <= chosen_engine + 2'd1;
        current_engine <= chosen_engine;
        current_end <= ingress_user;
      end
    end
  end

  assign engine_busy = busy;

  // Forward along the west strip
  always @(posedge clk) begin
    if (!rst_n) begin
      forward_valid <= 1'b0;
    end else begin
      forward_valid <= ingress_valid;
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      forward_target <= 4'b0000;
      forward_first <= 1'b0;
      forward_last <= 1'b0;
      forward_end <= 1'b0;
    end else if (ingress_valid) begin
      forward_target <= 4'b0001 << beat_engine;
      forward_first <= ingress_first;
      forward_last <= ingress_last;
      forward_end <= beat_engine_end;
    end
  end

  always @(posedge clk) begin
    if (ingress_valid) begin
      forward_data <= ingress_data;
    end
  end

  // Deliver to each engine
  always @(posedge clk) begin
    if (!rst_n) begin
      engine_valid <= 4'b0000;
    end else begin
      engine_valid <= forward_target & {4{forward_valid}};
    end
  end

  genvar e;
  generate
    for (e = 0; e < 4; e = e + 1) begin : delivery
      always @(posedge clk) begin
        if (!rst_n) begin
          engine_first[e] <= 1'b0;
          engine_last[e] <= 1'b0;
          engine_end[e] <= 1'b0;
        end else if (forward_valid && forward_target[e]) begin
          engine_first[e] <= forward_first;
          engine_last[e] <= forward_last;
          engine_end[e] <= forward_end;
        end
      end

      always @(posedge clk) begin
        if (forward_valid && forward_target[e]) begin
          engine_data[e] <= forward_data;
        end
      end

      assign in_data[512*e+511:512*e] = engine_data[e];
    end
  endgenerate

  assign in_valid = engine_valid;
  assign in_first = engine_first;
  assign in_last = engine_last;
  assign in_end = engine_end;

endmodule
