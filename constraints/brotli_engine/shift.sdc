# Engine constraints, scan shift mode

# Clock scan_clk on the clk port
create_clock -name scan_clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 20 [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [get_clocks scan_clk]

# Derates, 5% on cells and nets
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Derate the SRAMs by 10%
# The fakeram views are typical only, so they take twice the common derate.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram*]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram*]

# Test inputs
# Hold test_mode high, so that every clock gate passes the shift clock.
set_case_analysis 1 [get_ports test_mode]
# Hold scan_en high, so that every scan flop takes SI.
set_case_analysis 1 [get_ports scan_en]
# Hold mbist_en low, since the top keeps its BIST synchronizer low in shift.
set_case_analysis 0 [get_ports mbist_en]

# Drivers and loads
set data_inputs [all_inputs -no_clocks]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $data_inputs
set_driving_cell -lib_cell BUFx8_ASAP7_75t_R -pin Y [get_ports clk]
set_load 4 [all_outputs]

# Port budgets against the mean clock arrival
# The tester's share is 40% of the shift period on every port.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival scan_clk]
set_input_delay {*}$outside -max 4000 $data_inputs

# Inputs from the top's registers and scan port buffers
# Every engine input comes from a register or a scan port buffer of the top,
# as in the functional mode, so it leaves at least 20 ps after the clock.
set_input_delay {*}$outside -min 20 $data_inputs

set_output_delay {*}$outside -max 4000 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
