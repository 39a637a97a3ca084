// Clock-gate testbench

`timescale 1ns / 1ps

module brotli_gate_tb;
  import brotli_tb_pkg::*;

  localparam int ENGINES = 4;
  localparam int ENGINE_GATES = 2 * LANES + 8;
  localparam int MEMORY_GATES = 2 * LANES + 6;
  localparam int BANKS = 16;
  localparam int GATES = ENGINES * ENGINE_GATES + BANKS;

  brotli_encoder_tb bench ();

  // Gated clocks of each engine
  // Bits 0 to 17 are the SRAM gates in the order of BIST_FAIL_E, bit 18 the
  // table loader's switch-code gate and bit 19 the packer's row gate.
  wire [ENGINES-1:0][ENGINE_GATES-1:0] engine_clock;
  wire [BANKS-1:0] bank_clock;

  for (genvar g = 0; g < LANES; g++) begin : lane
    assign engine_clock[0][g] = bench.dut.u_engine0.lane[g].u_literal_code.u_clock_gate.gated_clk;
    assign engine_clock[1][g] = bench.dut.u_engine1.lane[g].u_literal_code.u_clock_gate.gated_clk;
    assign engine_clock[2][g] = bench.dut.u_engine2.lane[g].u_literal_code.u_clock_gate.gated_clk;
    assign engine_clock[3][g] = bench.dut.u_engine3.lane[g].u_literal_code.u_clock_gate.gated_clk;
    assign engine_clock[0][LANES + g] = bench.dut.u_engine0.lane[g].u_context_map.u_clock_gate.gated_clk;
    assign engine_clock[1][LANES + g] = bench.dut.u_engine1.lane[g].u_context_map.u_clock_gate.gated_clk;
    assign engine_clock[2][LANES + g] = bench.dut.u_engine2.lane[g].u_context_map.u_clock_gate.gated_clk;
    assign engine_clock[3][LANES + g] = bench.dut.u_engine3.lane[g].u_context_map.u_clock_gate.gated_clk;
  end

  for (genvar g = 0; g < 3; g++) begin : insert_copy
    assign engine_clock[0][2 * LANES + g] = bench.dut.u_engine0.insert_copy[g].u_insert_copy.u_clock_gate.gated_clk;
    assign engine_clock[1][2 * LANES + g] = bench.dut.u_engine1.insert_copy[g].u_insert_copy.u_clock_gate.gated_clk;
    assign engine_clock[2][2 * LANES + g] = bench.dut.u_engine2.insert_copy[g].u_insert_copy.u_clock_gate.gated_clk;
    assign engine_clock[3][2 * LANES + g] = bench.dut.u_engine3.insert_copy[g].u_insert_copy.u_clock_gate.gated_clk;
  end

  assign engine_clock[0][ENGINE_GATES-1:2*LANES+3] = {bench.dut.u_engine0.u_packer.u_row_gate.gated_clk,
                                                      bench.dut.u_engine0.u_loader.u_switch_gate.gated_clk,
                                                      bench.dut.u_engine0.u_literal_fifo.u_clock_gate.gated_clk,
                                                      bench.dut.u_engine0.u_command_fifo.u_clock_gate.gated_clk,
                                                      bench.dut.u_engine0.u_distance.u_clock_gate.gated_clk};
  assign engine_clock[1][ENGINE_GATES-1:2*LANES+3] = {bench.dut.u_engine1.u_packer.u_row_gate.gated_clk,
                                                      bench.dut.u_engine1.u_loader.u_switch_gate.gated_clk,
                                                      bench.dut.u_engine1.u_literal_fifo.u_clock_gate.gated_clk,
                                                      bench.dut.u_engine1.u_command_fifo.u_clock_gate.gated_clk,
                                                      bench.dut.u_engine1.u_distance.u_clock_gate.gated_clk};
  assign engine_clock[2][ENGINE_GATES-1:2*LANES+3] = {bench.dut.u_engine2.u_packer.u_row_gate.gated_clk,
                                                      bench.dut.u_engine2.u_loader.u_switch_gate.gated_clk,
                                                      bench.dut.u_engine2.u_literal_fifo.u_clock_gate.gated_clk,
                                                      bench.dut.u_engine2.u_command_fifo.u_clock_gate.gated_clk,
                                                      bench.dut.u_engine2.u_distance.u_clock_gate.gated_clk};
  assign engine_clock[3][ENGINE_GATES-1:2*LANES+3] = {bench.dut.u_engine3.u_packer.u_row_gate.gated_clk,
                                                      bench.dut.u_engine3.u_loader.u_switch_gate.gated_clk,
                                                      bench.dut.u_engine3.u_literal_fifo.u_clock_gate.gated_clk,
                                                      bench.dut.u_engine3.u_command_fifo.u_clock_gate.gated_clk,
                                                      bench.dut.u_engine3.u_distance.u_clock_gate.gated_clk};

  // Gated clocks of the staging banks
  for (genvar b = 0; b < BANKS; b++) begin : staging
    assign bank_clock[b] = bench.dut.staging[b].u_bank.u_sram.u_clock_gate.gated_clk;
  end

  function automatic string gate_name(int index);
    int engine;
    int gate;
    string names[ENGINE_GATES - 2 * LANES] = '{"insert-and-copy table 0", "insert-and-copy table 1",
                                               "insert-and-copy table 2", "distance table", "command FIFO",
                                               "literal FIFO", "switch-code registers", "row register"};
    if (index >= ENGINES * ENGINE_GATES) return $sformatf("staging bank %0d", index - ENGINES * ENGINE_GATES);
    engine = index / ENGINE_GATES;
    gate = index % ENGINE_GATES;
    if (gate < LANES) return $sformatf("u_engine%0d literal-code table %0d", engine, gate);
    if (gate < 2 * LANES) return $sformatf("u_engine%0d context map %0d", engine, gate - LANES);
    return $sformatf("u_engine%0d %s", engine, names[gate - 2 * LANES]);
  endfunction

  // GATE_OPEN reaches the SRAM gates of the engines and the staging banks, not the register gates
  function automatic bit held_open(int index);
    return index >= ENGINES * ENGINE_GATES || index % ENGINE_GATES < MEMORY_GATES;
  endfunction

  // Window being counted
  gate_window_t window = WINDOW_NONE;
  int window_cycles = 0;
  int passed_edges[GATES];

  function automatic void judge_window();
    int wrong;
    string listed;
    string kind;
    bit good;
    wrong = 0;
    listed = "";
    for (int i = 0; i < GATES; i++) begin
      case (window)
        WINDOW_CLOSED: good = passed_edges[i] == 0;
        WINDOW_ACTIVE: good = passed_edges[i] > 0;
        default: good = !held_open(i) || passed_edges[i] == window_cycles;
      endcase
      if (!good) begin
        if (wrong < 4) listed = {listed, $sformatf("; %s passed %0d", gate_name(i), passed_edges[i])};
        wrong++;
      end
    end
    case (window)
      WINDOW_CLOSED: kind = "closed";
      WINDOW_ACTIVE: kind = "opened by traffic";
      default: kind = "held open";
    endcase
    if (wrong > 0) begin
      bench.fail($sformatf("%0d of %0d clock gates wrong over %0d cycles, expected %s%s", wrong, GATES, window_cycles,
                           kind, listed));
    end else begin
      bench.note($sformatf("all %0d clock gates %s over %0d cycles", GATES, kind, window_cycles));
    end
    bench.gate_windows_checked++;
  endfunction

  // Sample every gated clock a quarter cycle after each clk edge, when a gate that passed the edge is still high
  initial forever begin
    logic [GATES-1:0] gates;
    @(posedge bench.clk);
    #(bench.period_ns / 4.0);
    if (bench.gate_window != window) begin
      if (window != WINDOW_NONE) judge_window();
      window = bench.gate_window;
      window_cycles = 0;
      foreach (passed_edges[i]) passed_edges[i] = 0;
    end
    if (window != WINDOW_NONE) begin
      gates = {bank_clock, engine_clock};
      window_cycles++;
      for (int i = 0; i < GATES; i++) passed_edges[i] += int'(gates[i]);
    end
  end

endmodule
