# Brotli block encoder, top level: the specification's limits
kind = "block"
kit = "asap7"

# planned 30,000 cells of its own; the ceiling is twice that, since synthesis settings move the count by half
cells = 60000

[limits]
# 3% per rail at 1.25 times the virus power, shared with the engines (1.0%): 2.0% / 1.25
ir_drop_pct = 1.60

[routing]
# the top routes on up to M7; M8 and M9 carry power
top_layer = "M7"
top_supply_layer = "M9"

[power]
# targets are stated at SS, 0.63 V, 100 C
corner = "SS"

# functional clock and memory BIST at 1.4 GHz
[[timing.clock]]
name = ["clk"]
modes = ["func", "mbist"]
period_ns = 0.714
uncertainty_ns = [0.010, 0.020]

# AXI4-Lite clock, divided by two from the source of clk
[[timing.clock]]
name = ["axil_clk"]
modes = ["func", "mbist"]
period_ns = 1.428
uncertainty_ns = [0.010, 0.020]

# scan shift at 100 MHz, through the clk and axil_clk ports
[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.020]

# clock ports: driven by the chip's clock distribution
[[timing.port]]
name = ["clk", "axil_clk"]
driver = "BUFx8_ASAP7_75t_R"

# ingress from the match finder, which abuts the block
[[timing.port]]
name = ["s_axis_*"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.285]
output_ns = [0.0, 0.285]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# egress to the stream DMA
[[timing.port]]
name = ["m_axis_*"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.320]
output_ns = [0.0, 0.320]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# AXI4-Lite configuration and its interrupt, on axil_clk
[[timing.port]]
name = ["s_axil_*", "axil_*"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.700]
output_ns = [0.0, 0.700]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

# test and other functional-mode ports: 40% of the clock's period outside the block
[[timing.port]]
name = ["*"]
modes = ["func", "mbist"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

# every port in scan shift: the tester's share is 40% of the shift period
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

# sustained throughput: cycles from each meta-block's first command to its last, against the sum of
# max(1, ceil(n/LANES)) over the same commands, n being a command's inserted literals, whatever
# block switches land between its lanes (requirements, Function)
[[goal]]
figure = "encode_rate"
value = "bench_encode_cycles / bench_command_slots"
max = 1.0

# outline at RTL freeze: four engines at 62% start utilization stacked with 10 um
# channels, the frozen floorplan's strips (141.2 um across, 52.2 um up) and 1.3:1
# give at least 229,400 um2; the bound leaves an engine die 275 to 284 um wide
[[goal]]
figure = "die_area_um2"
max = 235000
