# Top constraints, scan shift mode

# Clock scan_clk
# The chip's clock controller puts the tester clock on both clock ports in
# shift, so one clock is defined on the two ports.
create_clock -name scan_clk -period 10000 [get_ports {clk axil_clk}]
set_clock_uncertainty -setup 20 [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [get_clocks scan_clk]

# Test controls
# The tester holds test_mode and scan_en high for the whole shift.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx8_ASAP7_75t_R -pin Y [get_ports {clk axil_clk}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_load 10 [all_outputs]

# Derates, 5% on cells and nets
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Derate the staging banks by 10%
# The fakeram view is typical only, so it takes twice the common derate.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x128]

# Port budgets against the mean clock arrival, 40% of the period outside
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival scan_clk]
set synchronous_inputs [get_ports {s_axis_* m_axis_tready s_axil_* test_mode scan_en scan_in*} -filter "direction == input"]
set_input_delay {*}$outside -max 4000 $synchronous_inputs
set_input_delay {*}$outside -min 0 $synchronous_inputs
set_output_delay {*}$outside -max 4000 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]

# Asynchronous inputs
set async_inputs [get_ports {rst_n axil_rst_n mbist_en}]
set_input_delay {*}$outside -max 4000 $async_inputs
set_input_delay {*}$outside -min 0 $async_inputs

# Bound the asynchronous inputs by one shift period
# rst_n, axil_rst_n and mbist_en change at any time and each enters through
# a two-flop synchronizer. Their paths are bounded so that the first flop sees
# an edge within one shift cycle, and hold is not checked since the second
# flop absorbs a late sample.
set_max_delay -ignore_clock_latency -from $async_inputs 10000
set_false_path -hold -from $async_inputs
