# Top constraints, memory BIST mode

# Clock clk
create_clock -name clk -period 714 [get_ports clk]
set_clock_uncertainty -setup 20 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# Clock axil_clk
# The chip divides axil_clk from the source of clk and brings it in on its
# own port, so the divider stands outside the block and the clock is defined
# on the port with clk as its master.
create_generated_clock -name axil_clk -source [get_ports clk] -divide_by 2 [get_ports axil_clk]
set_clock_uncertainty -setup 20 [get_clocks axil_clk]
set_clock_uncertainty -hold 10 [get_clocks axil_clk]

# Transfers between clk and axil_clk
# The two ports are timed as synchronous, and the divider's phase offset
# outside the block is taken as 40 ps of uncertainty both ways.
set_clock_uncertainty -from [get_clocks clk] -to [get_clocks axil_clk] -setup 40
set_clock_uncertainty -from [get_clocks clk] -to [get_clocks axil_clk] -hold 40
set_clock_uncertainty -from [get_clocks axil_clk] -to [get_clocks clk] -setup 40
set_clock_uncertainty -from [get_clocks axil_clk] -to [get_clocks clk] -hold 40

# Test controls
# BIST runs on the functional clocks, and the tester holds test_mode and
# scan_en low while it runs.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# BIST enable after its synchronizer
# The synchronized enable is not held in this mode. Its rise starts the march
# and its fall clears the results, so the single-cycle paths from the second
# flop into each engine's mbist_en, the BIST start detector and the ingress
# ready are timed here, together with the BIST paths into every SRAM.

# Drivers and loads
set_driving_cell -lib_cell BUFx8_ASAP7_75t_R -pin Y [get_ports {clk axil_clk}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_load 4 [get_ports {s_axis_tready m_axis_tdata* m_axis_tkeep* m_axis_tlast m_axis_tvalid}]
set_load 10 [get_ports {s_axil_* axil_irq scan_out* mbist_done mbist_fail} -filter "direction == output"]

# Derates, 5% on cells and nets
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Derate the staging banks by 10%
# The fakeram view is typical only, so it takes twice the common derate.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x128]

# Port budgets against the mean clock arrival
source /opt/signoff/sdc.tcl
set outside_clk [at_mean_arrival clk]
set outside_axil [at_mean_arrival axil_clk]

# Ingress from the match finder
set ingress_inputs [get_ports {s_axis_tdata* s_axis_tuser s_axis_tlast s_axis_tvalid}]
set_input_delay {*}$outside_clk -max 285 $ingress_inputs
set_input_delay {*}$outside_clk -min 0 $ingress_inputs
set_output_delay {*}$outside_clk -max 285 [get_ports s_axis_tready]
set_output_delay {*}$outside_clk -min 0 [get_ports s_axis_tready]

# Egress to the stream DMA
set egress_outputs [get_ports {m_axis_tdata* m_axis_tkeep* m_axis_tlast m_axis_tvalid}]
set_output_delay {*}$outside_clk -max 320 $egress_outputs
set_output_delay {*}$outside_clk -min 0 $egress_outputs
set_input_delay {*}$outside_clk -max 320 [get_ports m_axis_tready]
set_input_delay {*}$outside_clk -min 0 [get_ports m_axis_tready]

# AXI4-Lite and its interrupt
set axil_inputs [get_ports s_axil_* -filter "direction == input"]
set axil_outputs [get_ports {s_axil_* axil_irq} -filter "direction == output"]
set_input_delay {*}$outside_axil -max 700 $axil_inputs
set_input_delay {*}$outside_axil -min 0 $axil_inputs
set_output_delay {*}$outside_axil -max 700 $axil_outputs
set_output_delay {*}$outside_axil -min 0 $axil_outputs

# Test and status ports, 40% of the period outside
set test_inputs [get_ports {test_mode scan_en scan_in*}]
set test_outputs [get_ports {scan_out* mbist_done mbist_fail}]
set_input_delay {*}$outside_clk -max [expr {0.4 * 714}] $test_inputs
set_input_delay {*}$outside_clk -min 0 $test_inputs
set_output_delay {*}$outside_clk -max [expr {0.4 * 714}] $test_outputs
set_output_delay {*}$outside_clk -min 0 $test_outputs

# Asynchronous inputs
set async_clk_inputs [get_ports {rst_n mbist_en}]
set_input_delay {*}$outside_clk -max [expr {0.4 * 714}] $async_clk_inputs
set_input_delay {*}$outside_clk -min 0 $async_clk_inputs
set_input_delay {*}$outside_axil -max 700 [get_ports axil_rst_n]
set_input_delay {*}$outside_axil -min 0 [get_ports axil_rst_n]

# Bound the asynchronous inputs by one period of their clock
# rst_n, axil_rst_n and mbist_en change at any time and each enters through
# a two-flop synchronizer. Their paths are bounded so that the first flop sees
# an edge within one cycle, and hold is not checked since the second flop
# absorbs a late sample. The input delays count from the mean clock arrival,
# which -ignore_clock_latency keeps in the launch, so each bound ends one
# period after that arrival. With two corners loaded, the flow names its slow
# one in ::slow_corner.
set arrival_corner [expr {[info exists ::slow_corner] ? $::slow_corner : ""}]
set clk_bound [expr {714 + [mean_clock_arrival clk $arrival_corner]}]
set axil_bound [expr {1428 + [mean_clock_arrival axil_clk $arrival_corner]}]
set_max_delay -ignore_clock_latency -from $async_clk_inputs $clk_bound
set_max_delay -ignore_clock_latency -from [get_ports axil_rst_n] $axil_bound
set_false_path -hold -from $async_clk_inputs
set_false_path -hold -from [get_ports axil_rst_n]

# Leave the scan ports out of this mode
# scan_in reaches only the scan inputs of the chains, which scan_en holds
# unselected, and scan_out only shows the last flop of each chain, so neither
# carries data here. The shift mode times both.
set_false_path -from [get_ports scan_in*]
set_false_path -to [get_ports scan_out*]
