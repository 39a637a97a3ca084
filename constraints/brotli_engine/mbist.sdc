# Engine constraints, memory BIST mode

# Clock clk
create_clock -name clk -period 714 [get_ports clk]
set_clock_uncertainty -setup 20 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# Derates, 5% on cells and nets
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Derate the SRAMs by 10%
# The fakeram views are typical only, so they take twice the common derate.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram*]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram*]

# Test inputs
# Hold test_mode low, so that each clock gate follows its enable.
set_case_analysis 0 [get_ports test_mode]
# Hold scan_en low, so that every scan flop takes its functional data.
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads
set data_inputs [all_inputs -no_clocks]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $data_inputs
set_driving_cell -lib_cell BUFx8_ASAP7_75t_R -pin Y [get_ports clk]
set_load 4 [all_outputs]

# Port budgets against the mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Inputs from the top's registers
# Outside: clock to Q 60, wire and two buffers 80, clock OCV on the unshared
# branches 45, tree matching 25, so 210 ps, taken as 250. The engine keeps
# 444 ps from the pin to its input register. mbist_en is one of these inputs
# and is not held here, so that its edge, which starts the march and clears
# the results, is timed into the mbist_enable register.
set_input_delay {*}$outside -max 250 $data_inputs
set_input_delay {*}$outside -min 20 $data_inputs

# Status and test outputs to the top's registers
# Outside: wire and two buffers 80, register setup 30, clock OCV 45, tree
# matching 25, so 180 ps, taken as 250.
set bank_outputs [get_ports {stage_we stage_addr* stage_wdata*}]
set status_outputs [get_ports {stage_done stage_bits* stage_error* stage_end stat_* mbist_done mbist_fail* scan_out*}]
set_output_delay {*}$outside -max 250 $status_outputs
set_output_delay {*}$outside -min 0 $status_outputs

# Staging writes into the top's SRAM banks
# Outside: wire and one buffer 60, the bank wrapper's BIST mux 40, SRAM setup
# 50 with its 10% derate 55, the bank's gated clock against the engine's
# 45 and matching 25, so 225 ps, taken as 320. The write port leaves the
# packer's registers with no logic behind them.
set_output_delay {*}$outside -max 320 $bank_outputs
set_output_delay {*}$outside -min 0 $bank_outputs
